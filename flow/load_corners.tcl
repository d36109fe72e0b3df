# ============================================================================
# load_corners.tcl : previous stage at the slow and fast corners
# ============================================================================

set level   $::env(LEVEL)
set results $::env(RESULTS_DIR)
source flow/settings.tcl
source flow/$level/settings.tcl
source flow/$level/route.tcl
source flow/report_stage.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Setup is repaired at SS and hold at FF in one session. The SRAM macros have
# a typical view only, which serves both corners under the SDC's derates.
define_corners ss ff
read_db $results/$previous_stage.odb

foreach corner {SS FF} {
    set scene [string tolower $corner]
    foreach vt $VT_LIST {
        foreach {group release} {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib} {
            read_liberty -corner $scene $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
        }
    }
    foreach name $MACRO_NAMES { read_liberty -corner $scene $PLATFORM_DIR/lib/NLDM/$name.lib }
    foreach lib $BLOCK_LIBS {
        read_liberty -corner $scene [regsub {_[a-z]+\.lib$} $lib _$scene.lib]
    }
}

set_thread_count $NUM_CORES

# Settings that only the layout tool knows come from its own folder.
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The mode ports are freed as in the earlier stages. The SDC is read again
# once the tree stands, so that the port budgets take its mean latency.
proc read_constraints {} {
    global level SCAN_ENABLE_PORT SCAN_INPUT_PORTS FREE_TEST_PORTS
    read_sdc constraints/$level.func.sdc
    unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
    set_false_path -setup -from [get_ports $SCAN_ENABLE_PORT]
    # With scan_en free, the scan inputs also reach the first flop of each chain
    # in the functional mode, where neither their input delay nor a crossing
    # bound on a chain head applies. Shift setup is timed at sign-off.
    set_false_path -setup -from [get_ports $SCAN_INPUT_PORTS]
    foreach port $FREE_TEST_PORTS { unset_case_analysis [get_ports $port] }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

set ::clock_tree_built [expr {$previous_stage ni {4_place}}]
read_constraints

source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_routing_layers -clock  $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
