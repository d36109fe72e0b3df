# ============================================================================
# change_timing.tcl : slack of the paths that the change made
# ============================================================================

set previous_stage final
source flow/load_corners.tcl
foreach scene {ss ff} { read_spef -corner $scene $results/final.spef }

# Sign-off's view: the test ports held
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# Endpoints: the used spare flops and the sticky flops
set endpoints {}
foreach line [lrange [split [string trim [read [open $results/reports/10_change_spares.rpt]]] \n] 1 end] {
    set name [lindex $line 0]
    if {[string match *_flop_* $name]} { lappend endpoints $name/D }
}
foreach pattern {u_rxv_ingress.last_error* u_rxv_ingress.gap_error* u_llr_collect.unloaded_error* u_llr_collect.chest_partial_error*} {
    foreach inst [get_cells $pattern] { lappend endpoints [get_full_name $inst]/D }
}

set report [open $results/reports/change_timing.rpt w]
puts $report [format "%-44s %12s %12s" endpoint "setup SS ps" "hold FF ps"]
set worst_setup 1e9
set worst_hold 1e9
foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    set setup [expr {[get_property $pin slack_max]}]
    set hold  [expr {[get_property $pin slack_min]}]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold  [expr {min($worst_hold, $hold)}]
    puts $report [format "%-44s %12.1f %12.1f" $endpoint $setup $hold]
}
puts $report [format "%-44s %12.1f %12.1f" worst $worst_setup $worst_hold]
close $report
puts [format "Change timing: worst setup %.1f ps (SS), hold %.1f ps (FF) over %d endpoints" $worst_setup $worst_hold [llength $endpoints]]
report_checks -path_delay max -through [get_pins spare_*/Y] -format full -digits 1 -scene ss
