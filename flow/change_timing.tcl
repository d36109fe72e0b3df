# ============================================================================
# change_timing.tcl : slack of the paths that the change made
# ============================================================================

set previous_stage final
source flow/load_corners.tcl
foreach scene {ss ff} { read_spef -corner $scene $results/final.spef }


# Endpoints: the used spare flops and the sticky flops
set endpoints {}
foreach line [lrange [split [string trim [read [open $results/reports/10_change_spares.rpt]]] \n] 1 end] {
    set name [lindex $line 0]
    if {[string match *_flop_* $name]} { lappend endpoints $name/D }
}
foreach pattern {u_rxv_ingress.last_error* u_rxv_ingress.gap_error* u_llr_collect.unloaded_error* u_llr_collect.chest_partial_error*} {
    foreach inst [get_cells $pattern] { lappend endpoints [get_full_name $inst]/D }
}

# Sign-off's functional view. Scan shift, in which the ring and the core
# share the test clock, is judged by sign-off's slack check.
set report [open $results/reports/change_timing.rpt w]
set worst_setup 1e9
set worst_hold 1e9
foreach mode {func} {
    read_sdc constraints/$level.$mode.sdc
    set_propagated_clock [all_clocks]
    puts $report [format "%-44s %12s %12s" "endpoint, $mode" "setup SS ps" "hold FF ps"]
    foreach endpoint $endpoints {
        set pin [get_pins $endpoint]
        set setup [get_property $pin slack_max]
        set hold  [get_property $pin slack_min]
        set worst_setup [expr {min($worst_setup, $setup)}]
        set worst_hold  [expr {min($worst_hold, $hold)}]
        puts $report [format "%-44s %12.1f %12.1f" $endpoint $setup $hold]
    }
}
puts $report [format "%-44s %12.1f %12.1f" worst $worst_setup $worst_hold]
close $report
puts [format "Change timing: worst setup %.1f ps (SS), hold %.1f ps (FF) over %d endpoints" $worst_setup $worst_hold [llength $endpoints]]
