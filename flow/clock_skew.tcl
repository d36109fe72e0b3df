# ============================================================================
# clock_skew.tcl : core clock latency and skew across the hierarchy
# ============================================================================

source flow/flat_load.tcl
set out $::env(FLAT_OUT)
file mkdir $out
set clock clk

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------
# A register or macro clock pin that carries no clock at all means a broken
# tree or netlist, and stops the check.
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]]} { lappend unclocked [get_full_name $pin] }
}

# Latency at each rising-edge sink
# The port budgets count from the mean of early and late arrival.
proc sink_group {pin} {
    set level [level_of [get_full_name $pin]]
    if {$level eq "top"} { set level $::top }
    set cell [get_property [get_property $pin instance] ref_name]
    return "$level [expr {[string match fakeram* $cell] ? "SRAMs" : "registers"}]"
}
set latency {}
set group_of {}
set groups {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set name [get_full_name $pin]
    dict set latency $name [list $early $late [expr {($early + $late) / 2.0}]]
    dict set group_of $name [sink_group $pin]
    dict lappend groups [dict get $group_of $name] $name
}

# ----------------------------------------------------------------------------
# Exchange across the partition pins
# ----------------------------------------------------------------------------
# The worst setup path of every endpoint reached through a partition's pins
# pairs a launching and a capturing sink. The skew is capture minus launch, on
# the mean latencies. Paths from or to ports are left out, because they have
# no launching or capturing register.
set clock_pin_of {}
dict for {name times} $latency {
    dict set clock_pin_of [file dirname $name] $name
}
set exchange {}
set boundary [get_pins -quiet [lmap instance $partitions { string cat $instance /* }]]
if {[llength $boundary]} {
    foreach path [find_timing_paths -path_delay max -through $boundary \
                      -group_path_count 100000000 -endpoint_path_count 1] {
        if {[get_name [get_property $path startpoint_clock]] ne $clock} continue
        if {[get_name [get_property $path endpoint_clock]] ne $clock} continue
        set start [get_property $path startpoint]
        if {[get_property $start is_port] || [get_property [get_property $path endpoint] is_port]} continue
        set launch_cell [get_full_name [get_property $start instance]]
        if {![dict exists $clock_pin_of $launch_cell]} continue
        set launch  [dict get $clock_pin_of $launch_cell]
        set capture [get_full_name [get_property $path endpoint_clock_pin]]
        if {![dict exists $latency $capture]} continue
        set skew [expr {[lindex [dict get $latency $capture] 2] - [lindex [dict get $latency $launch] 2]}]
        dict lappend exchange "[lindex [dict get $group_of $launch] 0] -> [lindex [dict get $group_of $capture] 0]" $skew
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc stats {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set result [expr {[llength $unclocked] || ![dict size $latency] ? "FAIL" : "PASS"}]
set report [open $out/skew.$CORNER.rpt w]
puts $report "Latency of $clock at register and SRAM clock pins of $top, corner $CORNER (ps)"
puts $report "Mean is midway between early and late arrival, derates included.\n"
puts $report [format "%-22s %7s %9s %9s %9s %9s %8s %9s" group pins "early min" "late max" "mean min" "mean max" spread "mean avg"]
set rows {}
foreach key [lsort [dict keys $groups]] {
    set names [dict get $groups $key]
    set early [lmap name $names { lindex [dict get $latency $name] 0 }]
    set late  [lmap name $names { lindex [dict get $latency $name] 1 }]
    lassign [stats [lmap name $names { lindex [dict get $latency $name] 2 }]] low high mean
    set line [format "%-22s %7d %9.1f %9.1f %9.1f %9.1f %8.1f %9.1f" $key [llength $names] \
                  [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $low $high [expr {$high - $low}] $mean]
    puts $report $line
    lappend rows "$CORNER $top $line"
}
if {[dict size $latency]} {
    lassign [stats [lmap times [dict values $latency] { lindex $times 2 }]] low high mean
    set line [format "%-22s %7d %9s %9s %9.1f %9.1f %8.1f %9.1f" "all sinks" [dict size $latency] - - $low $high [expr {$high - $low}] $mean]
} else {
    set line [format "%-22s %7d" "all sinks" 0]
}
puts $report $line
lappend rows "$CORNER $top $line"

# A partition's clock pin that no clock reaches shows as none.
if {[llength $partitions]} { puts $report "" }
foreach instance $partitions {
    set pin [get_pins $instance/clk]
    set times [lmap side {min max} {
        set time [get_property $pin arrival_${side}_rise]
        if {[string is double -strict $time]} { format %.1f $time } else { string cat none }
    }]
    puts $report [format "clock pin %-14s early %s  late %s" $instance/clk {*}$times]
}

if {[dict size $exchange]} {
    puts $report "\nSkew between the sinks that exchange data through the partition pins (capture - launch, ps)"
    puts $report [format "%-22s %7s %9s %9s %9s" "launch -> capture" pairs min max mean]
    foreach key [lsort [dict keys $exchange]] {
        lassign [stats [dict get $exchange $key]] low high mean
        set line [format "%-22s %7d %9.1f %9.1f %9.1f" $key [llength [dict get $exchange $key]] $low $high $mean]
        puts $report $line
        lappend rows "$CORNER $top skew $line"
    }
} elseif {[llength $partitions]} {
    set result FAIL
    puts $report "\nno register pair exchanges data through the partition pins"
}

if {[llength $unclocked]} {
    puts $report "\n[llength $unclocked] clock pins without a clock, the first ones:"
    foreach name [lrange $unclocked 0 19] { puts $report "  $name" }
}
puts $report "\nresult: $result"
close $report

set summary [open $out/skew.$CORNER.summary w]
puts $summary [join $rows \n]
close $summary

puts "clock skew $top $CORNER: [dict size $latency] sinks, [llength $unclocked] unclocked, $result"
if {$result ne "PASS"} { exit 1 }
