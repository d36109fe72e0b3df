# ============================================================================
# load.tcl : settings, libraries and the previous stage
# ============================================================================

set level   $::env(LEVEL)
set results $::env(RESULTS_DIR)
source flow/settings.tcl
source flow/$level/settings.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# A stage's database holds the LEF views, so they are read only for the netlist.
if {[info exists previous_stage]} {
    read_db $results/$previous_stage.odb
} else {
    read_lef $TECH_LEF
    foreach lef $SC_LEF { read_lef $lef }
    foreach name $MACRO_NAMES { read_lef $PLATFORM_DIR/lef/$name.lef }
    foreach lef $BLOCK_LEFS { read_lef $lef }
}

foreach vt $VT_LIST {
    foreach {group release} {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib} {
        read_liberty $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_${vt}_${CORNER}_nldm_$release
    }
}
foreach name $MACRO_NAMES { read_liberty $PLATFORM_DIR/lib/NLDM/$name.lib }
foreach lib $BLOCK_LIBS { read_liberty $lib }

set_thread_count $NUM_CORES

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[info exists previous_stage] || [info exists netlist]} {
    if {[info exists netlist]} {
        read_verilog $netlist
        link_design $level
    }
    read_sdc constraints/$level.func.sdc

    # Scan shift paths get hold repair only while scan_en is free. Its own setup
    # counts only in shift, at the test clock, so the flow leaves it out. A
    # partition's views keep every arc of the test ports, for the top's modes.
    unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
    if {![info exists partition_views]} {
        set_false_path -setup -from [get_ports $SCAN_ENABLE_PORT]
        foreach pattern $FLOW_SETUP_FREE_INPUTS { set_false_path -setup -from [get_ports $pattern] }
    }
    foreach port $FREE_TEST_PORTS { unset_case_analysis [get_ports $port] }

    source $PLATFORM_DIR/setRC.tcl
    set_dont_use $DONT_USE_CELLS
}
