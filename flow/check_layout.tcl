# ============================================================================
# check_layout.tcl : routed-layout counts for continuous integration
# ============================================================================

set block [ord::get_db_block]
set counts [dict create]

# The functional constraints are read again, so the test ports that the flow
# frees are held as sign-off holds them.
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
dict set counts setup_wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
dict set counts hold_wns_ps  [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Endpoints that no clock or path constraint reaches
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
foreach line [split $text \n] {
    if {[regexp {^\s+\S+} $line] && ![regexp -nocase {warning|unconstrained endpoints} $line]} { incr unconstrained }
}
dict set counts unconstrained_endpoints $unconstrained

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# A macro must be fixed or firm, inside the core, on a legal orientation and
# clear of every other macro.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal 0
foreach inst $macros {
    set box [$inst getBBox]
    set ok [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}
                  && [$inst getOrient] in {R0 MX MY R180}
                  && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                  && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
            && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} { set ok 0 }
    }
    if {!$ok} {
        puts "Illegal macro [$inst getName]: [$inst getPlacementStatus] [$inst getOrient]"
        incr illegal
    }
}
dict set counts macros [llength $macros]
dict set counts illegal_macros $illegal

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin of every instance must sit on VDD or VSS.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            puts "Unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
dict set counts unconnected_supplies $unconnected

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# A signal net with more than one pin must carry wire.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    if {[$net getWire] eq "NULL"} {
        if {$unrouted < 20} { puts "Unrouted net: [$net getName]" }
        incr unrouted
    }
}
dict set counts unrouted_nets $unrouted

set markers 0
set drc [open $results/reports/${previous_stage}_drc.rpt]
while {[gets $drc line] >= 0} {
    if {[string match "*violation type*" $line]} { incr markers }
}
close $drc
dict set counts router_violations $markers

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# The continuous integration gate parses each line as "name value".
set report [open $results/reports/8_final_checks.rpt w]
dict for {name value} $counts {
    puts $report [format "%-24s %s" $name $value]
    puts [format "Layout check: %-24s %s" $name $value]
}
close $report
