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

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

# Pin swaps and rebuilt cones are allowed: the datapaths are carry-save trees
# of full adders whose inputs differ in delay. Registers keep their names.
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
