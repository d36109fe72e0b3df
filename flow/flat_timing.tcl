# ============================================================================
# flat_timing.tcl : flat setup or hold of one mode and corner
# ============================================================================

source flow/flat_load.tcl
set out $::env(FLAT_OUT)
file mkdir $out

# Setup at SS, hold at FF
set side  [dict get {SS max FF min} $CORNER]
set check [dict get {max setup min hold} $side]

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
# The worst path of every endpoint through the partitions' pins. Its slack
# tells whether the worst path of that endpoint crosses a boundary.
set boundary [get_pins -quiet [lmap instance $partitions { string cat $instance /* }]]
set crossing_slack {}
set through {}
if {[llength $boundary]} {
    foreach path [find_timing_paths -path_delay $side -through $boundary \
                      -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack] {
        set finish [get_full_name [get_property $path endpoint]]
        if {[dict exists $crossing_slack $finish]} continue
        set slack [get_property $path slack]
        dict set crossing_slack $finish $slack
        if {[llength $through] < 5} {
            lappend through [list $slack crossing [get_full_name [get_property $path startpoint]] $finish]
        }
    }
}

# A path belongs to a partition if it starts and ends inside that instance
# and passes none of its pins, and to the top if it touches no partition.
# Every other path crosses a boundary. The points of a path are not read, as
# the layout tool loses them for most path ends past the first thousand.
proc path_class {start finish slack} {
    set level [level_of $start]
    if {[level_of $finish] ne $level} { return crossing }
    if {[dict exists $::crossing_slack $finish] && [dict get $::crossing_slack $finish] <= $slack + 1e-3} {
        return crossing
    }
    return [expr {$level eq "top" ? "top" : "partition"}]
}

# The worst path of every endpoint, sorted by slack
set paths [find_timing_paths -path_delay $side -group_path_count 100000000 \
               -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} { error "flat: no constrained endpoint in mode $mode" }

set classes [expr {[llength $partitions] ? {all partition crossing top} : {all top}}]
foreach class $classes {
    dict set figures $class {endpoints 0 violating 0 wns {} tns 0.0}
    dict set worst $class {}
}
set seen {}
set failing_pins {}
foreach path $paths {
    set finish [get_full_name [get_property $path endpoint]]
    if {[dict exists $seen $finish]} continue
    dict set seen $finish 1
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    set class [path_class $start $finish $slack]
    foreach group [list all $class] {
        dict with figures $group {
            incr endpoints
            if {$wns eq "" || $slack < $wns} { set wns $slack }
            if {$slack < 0} { incr violating; set tns [expr {$tns + $slack}] }
        }
        if {[llength [dict get $worst $group]] < 5} { dict lappend worst $group [list $slack $class $start $finish] }
    }
    if {$slack < 0} {
        dict incr failing_pins "$class [expr {[string first / $finish] < 0 ? {port} : [file tail $finish]}]"
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set labels [dict create all "all endpoints" partition "inside partitions" \
                crossing "across a boundary" top "inside $top"]
set wns_all [dict get $figures all wns]
set result [expr {$wns_all < 0 ? "FAIL" : "PASS"}]

set report [open $out/$mode.$CORNER.rpt w]
puts $report "Flat $check timing of $top, mode $mode, corner $CORNER"
puts $report ""
foreach level [lsort -unique [list $top mdet_part]] {
    foreach suffix {v spef} {
        set file $inputs/$level.final.$suffix
        puts $report [format "input  %-40s %s" $file [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S} -gmt 1]]
    }
}
puts $report "partitions: [expr {[llength $partitions] ? $partitions : {none}}]"
puts $report "\n$annotation"

# The SDC's port budgets count from the sink nearest the mean latency. Flat,
# that mean takes in the partitions' registers, so the pin is shown.
foreach clock [all_clocks] {
    set options [at_mean_arrival [get_name $clock]]
    if {[dict exists $options -reference_pin]} {
        set pin [dict get $options -reference_pin]
        puts $report [format "port reference of %-9s %s (early %.1f, late %.1f ps)" [get_name $clock] \
                          [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    } else {
        puts $report "port reference of [get_name $clock]: none"
    }
}
puts $report ""

puts $report [format "%-20s %10s %10s %12s %14s" class endpoints violating "WNS (ps)" "TNS (ps)"]
foreach class $classes {
    dict with figures $class {
        set shown [if {$wns eq ""} { string cat - } else { format %.2f $wns }]
        puts $report [format "%-20s %10d %10d %12s %14.2f" [dict get $labels $class] $endpoints $violating $shown $tns]
    }
}

if {[dict size $failing_pins]} {
    puts $report "\nViolating endpoints by class and pin"
    foreach key [lsort [dict keys $failing_pins]] {
        puts $report [format "  %-24s %8d" $key [dict get $failing_pins $key]]
    }
}

proc path_lines {paths} {
    lmap path $paths {
        lassign $path slack class start finish
        format "%10.2f  %-11s  %s -> %s" $slack [string map [list top $::top] $class] $start $finish
    }
}
foreach class $classes {
    puts $report "\nWorst paths, [dict get $labels $class] (slack ps, class, start -> end)"
    foreach line [path_lines [dict get $worst $class]] { puts $report $line }
}
if {[llength $boundary]} {
    puts $report "\nWorst paths through a partition's pins (slack ps, class, start -> end)"
    foreach line [path_lines $through] { puts $report $line }
}

with_output_to_variable detail {
    report_checks -path_delay $side -format full_clock_expanded -digits 2 -fields {slew capacitance}
}
puts $report "\nWorst path of each group\n$detail"
if {[llength $boundary]} {
    with_output_to_variable detail {
        report_checks -path_delay $side -through $boundary -format full_clock_expanded -digits 2 -fields {slew capacitance}
    }
    puts $report "\nWorst path of each group through a partition's pins\n$detail"
}
puts $report "result: $result"
close $report

# One line a class for the summary table of all modes and corners
set summary [open $out/$mode.$CORNER.summary w]
foreach class $classes {
    dict with figures $class {
        set shown [if {$wns eq ""} { string cat - } else { format %.2f $wns }]
        puts $summary [format "%-6s %-6s %-6s %-20s %10d %10d %10s %12.2f" $mode $CORNER $check \
                           [dict get $labels $class] $endpoints $violating $shown $tns]
    }
}
close $summary

puts "flat $top $mode $CORNER $check: WNS [format %.2f $wns_all] ps, [dict get $figures all violating] violating, $result"
if {$result ne "PASS"} { exit 1 }
