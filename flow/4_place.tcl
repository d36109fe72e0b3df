# ============================================================================
# 4_place.tcl : placement, scan chains and repair
# ============================================================================

set previous_stage 3_pdn
source flow/load.tcl

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_routing_layers -clock  $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
# Chains are stitched by location, so the flops need places first.
global_placement -density $PLACE_DENSITY -skip_io

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The modules take fixed spots before the flops are stitched, so that the
# spare flops join the chains by location.
source flow/spare_cells.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
buffer_ports

# buffer_ports passes by inputs that case analysis holds in the flow's
# constraints, so those that feed logic get their buffer here.
foreach port $UNBUFFERED_INPUTS {
    insert_buffer -net $port -buffer_cell $PORT_BUFFER -buffer_name input_$port -net_name input_$port
}
global_placement -density $PLACE_DENSITY -timing_driven -incremental

# The hand-off's timing model lumps a port's wire into its pin, so each scan
# input's buffer is moved to its pin and kept through repair. The chain's wire
# to its first flop then lies behind the buffer, where the model times it.
set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach bterm [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$bterm getName]]} continue
    set loads [lmap iterm [[$bterm getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} {
        error "scan: [$bterm getName] has [llength $loads] loads after buffering, not one buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    set master [$buffer getMaster]
    set pin    [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    set_dont_touch [get_cells [$buffer getName]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

# Pin swaps and rebuilt cones are allowed, because the datapaths are
# carry-save trees of full adders whose inputs differ in delay. Registers keep
# their names.
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
file mkdir $results/reports
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded > $results/reports/4_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/4_place_electrical.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $results/4_place.odb
write_def $results/4_place.def
write_verilog $results/4_place.v
