# ============================================================================
# 6_groute.tcl : global route and repair on its wires
# ============================================================================

set previous_stage 5_cts
source flow/load_corners.tcl

file mkdir $results/reports
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
global_route -congestion_report_file $results/reports/6_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 6_groute_first

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Cells that the repairs move or add are placed legally and routed again.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/6_groute_congestion.rpt

repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/6_groute_congestion.rpt

check_placement -verbose
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
puts "Global route: [check_antennas -report_file $results/reports/6_groute_antennas.rpt] antenna violations"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_stage 6_groute

# ----------------------------------------------------------------------------
# Hold in scan shift
# ----------------------------------------------------------------------------
# The shift scene replaces the functional constraints of this session, so it
# comes last.
if {[info exists SHIFT_HOLD_REPAIR] && $SHIFT_HOLD_REPAIR} {
    add_shift_scene
    estimate_parasitics -global_routing
    mend_hold shift $SHIFT_HOLD_MARGIN 1
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $results/reports/6_groute_congestion.rpt
    check_placement -verbose
    estimate_parasitics -global_routing
    report_stage 6_groute_shift
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_guides $results/6_groute.guide
write_db  $results/6_groute.odb
write_def $results/6_groute.def
