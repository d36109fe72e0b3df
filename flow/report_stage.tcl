# ============================================================================
# report_stage.tcl : timing, tree and limit figures of a stage
# ============================================================================

proc report_stage {stage} {
    global results
    file mkdir $results/reports
    set report [open $results/reports/$stage.rpt w]
    foreach command {
        {report_design_area}
        {report_worst_slack -max -digits 1}
        {report_tns -max -digits 1}
        {report_worst_slack -min -digits 1}
        {report_tns -min -digits 1}
        {report_clock_latency -scenes ss -digits 1}
        {report_clock_latency -scenes ff -digits 1}
        {report_clock_skew -digits 1}
        {report_clock_skew -hold -digits 1}
        {report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20}
        {report_checks -path_delay max -sort_by_slack -group_path_count 10 -format end}
        {report_checks -path_delay min -sort_by_slack -group_path_count 10 -format end}
        {report_checks -path_delay max -sort_by_slack -format full_clock_expanded -digits 1}
        {report_checks -path_delay min -sort_by_slack -format full_clock_expanded -digits 1}
    } {
        with_output_to_variable text $command
        puts "== $stage: $command\n$text"
        puts $report "== $command\n$text"
    }
    set spares 0
    set spare_flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        incr spares
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr spare_flops }
    }
    puts "== $stage: spare cells $spares, spare flops $spare_flops"
    puts $report "== spare cells $spares, spare flops $spare_flops"
    close $report
}
