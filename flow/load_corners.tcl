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
proc corner_libraries {corner} {
    global PLATFORM_DIR VT_LIST MACRO_NAMES BLOCK_LIBS
    set libraries {}
    foreach vt $VT_LIST {
        foreach {group release} {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib} {
            lappend libraries $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
        }
    }
    foreach name $MACRO_NAMES { lappend libraries $PLATFORM_DIR/lib/NLDM/$name.lib }
    foreach lib $BLOCK_LIBS { lappend libraries [regsub {_[a-z]+\.lib$} $lib _[string tolower $corner].lib] }
    return $libraries
}

define_corners ss ff
read_db $results/$previous_stage.odb

foreach corner {SS FF} {
    foreach library [corner_libraries $corner] { read_liberty -corner [string tolower $corner] $library }
}

set_thread_count $NUM_CORES

# Settings of the layout tool
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The mode ports are freed as in the earlier stages. The SDC is read again
# once the tree stands, so that the port budgets take its mean latency.
proc read_constraints {} {
    global level SCAN_ENABLE_PORT FREE_TEST_PORTS FLOW_SETUP_FREE_INPUTS
    read_sdc constraints/$level.func.sdc
    unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
    set_false_path -setup -from [get_ports $SCAN_ENABLE_PORT]
    foreach pattern $FLOW_SETUP_FREE_INPUTS { set_false_path -setup -from [get_ports $pattern] }
    foreach port $FREE_TEST_PORTS { unset_case_analysis [get_ports $port] }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

set ::clock_tree_built [expr {$previous_stage ni {4_place}}]
read_constraints

# Scan shift at the fast corner as a scene of its own, for hold repair where
# the shift clock reaches both sides of a path that the functional mode times
# as a crossing or not at all. Its mode takes the place of the functional one.
proc add_shift_scene {} {
    global level
    read_sdc -mode shift constraints/$level.shift.sdc
    define_scene shift_ff -mode shift -liberty [corner_libraries FF]
    set_propagated_clock [all_clocks]
}

# The repair command buffered thousands of nets for a few endpoints, so
# each endpoint below the margin takes one buffer at its pin a round
# instead. Scan shift uses this, and the functional view with the test
# ports held.
set HOLD_MEND_ROUNDS 12
set HOLD_MEND_BUFFER BUFx2_ASAP7_75t_R

proc mend_hold {label margin estimate} {
    global HOLD_MEND_ROUNDS HOLD_MEND_BUFFER
    set added 0
    for {set round 0} {$round < $HOLD_MEND_ROUNDS} {incr round} {
        set ends [find_timing_paths -path_delay min -slack_max $margin \
                      -group_path_count 1000 -endpoint_path_count 1]
        if {![llength $ends]} break
        foreach end $ends {
            insert_buffer -load_pins [get_full_name [$end pin]] -buffer_cell $HOLD_MEND_BUFFER \
                -buffer_name ${label}_hold -net_name ${label}_hold
            incr added
        }
        if {$estimate} { estimate_parasitics -global_routing }
    }
    puts [format "Hold, %s: %d buffers, worst %.1f ps" $label $added [expr {[sta::worst_slack_cmd min] * 1e12}]]
    return $added
}

source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_routing_layers -clock  $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
