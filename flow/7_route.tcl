# ============================================================================
# 7_route.tcl : fill, detailed route and antenna check
# ============================================================================

set previous_stage 6_groute
source flow/load_corners.tcl

file mkdir $results/reports
read_guides $results/6_groute.guide

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill and decap cells go in ahead of the router, so that its wires keep
# their spacing to the decap cells' metal. Taps stay as placed.
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
detailed_route -output_drc $results/reports/7_route_drc.rpt \
               -bottom_routing_layer $MIN_ROUTING_LAYER \
               -top_routing_layer $MAX_ROUTING_LAYER \
               -verbose 1

set markers 0
set drc [open $results/reports/7_route_drc.rpt]
while {[gets $drc line] >= 0} {
    if {[string match "*violation type*" $line]} { incr markers }
}
close $drc

# ----------------------------------------------------------------------------
# Antennas and summary
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file $results/reports/7_route_antennas.rpt]

set fill 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER_* [$inst getName]]} { incr fill }
}

set summary [open $results/reports/7_route.rpt w]
puts $summary "router violations   $markers"
puts $summary "antenna violations  $antennas"
puts $summary "fill cells          $fill"
close $summary
puts "Detailed route: $markers router violations, $antennas antenna violations, $fill fill cells"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# The database is written before the extraction, which drops the router's
# patches. The ECO stage times on these wires.
write_db  $results/7_route.odb
write_def $results/7_route.def
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $results/7_route.spef
