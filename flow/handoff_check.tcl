# ============================================================================
# handoff_check.tcl : port timing of the flat block or its model
# ============================================================================

set side $::env(SIDE)
set out  $::env(CHECK_OUT)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The flat side is the routed block with both levels' netlists and SPEF. The
# model side is the model alone in a frame with the block's ports, taken from
# the top's netlist, and the buffer libraries that the SDC's driving cell
# needs.
if {$side eq "flat"} {
    source flow/flat_load.tcl
} else {
    set mode   $::env(MODE)
    set CORNER $::env(CORNER)
    source flow/settings.tcl
    foreach vt $VT_LIST {
        read_liberty $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${CORNER}_nldm_220122.lib.gz
    }
    read_liberty $::env(MODEL)

    set netlist [open $::env(HANDOFF)/shrike_mdet.v]
    set ports {}
    set declarations {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;} $line -> direction range name]} {
            lappend ports $name
            lappend declarations " $direction $range$name;"
        } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
            break
        }
    }
    close $netlist
    if {![llength $ports]} { error "check: no ports in the top's netlist" }

    set frame [file rootname $out].frame.v
    set file [open $frame w]
    puts $file "module shrike_mdet_frame ([join $ports {, }]);"
    puts $file [join $declarations \n]
    puts $file " shrike_mdet block ([join [lmap name $ports { string cat . $name ( $name ) }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $frame
    link_design shrike_mdet_frame
    set_thread_count $NUM_CORES
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The mode's whole SDC on both sides, in a mode that replaces any loaded one.
# The port budgets count from each clock's edge at its port, because the
# model holds no register for them to refer to. The derates scale the
# model's delay arcs as those of any cell. Its setup and hold arcs already
# hold the block's own.
#
# A bound from ports with -ignore_clock_latency (the resets' assertion) is
# read with the latency counted. The model's check arcs hold the block's
# clock insertion delay, which Liberty cannot take out again, so only the
# bound with latency compares like with like. Bounds between clocks stay as
# written.
set file  [open constraints/shrike_mdet.$mode.sdc]
set lines [split [read $file] \n]
close $file

set counted {}
set lines [lmap line $lines {
    if {[regexp {^\s*set_max_delay\s.*-ignore_clock_latency} $line] && ![regexp -- {-from\s+\[get_clocks\M} $line]} {
        lappend counted [string trim $line]
        regsub -- {\s+-ignore_clock_latency\M} $line {}
    } else {
        set line
    }
}]
foreach line $counted { puts "check: latency counted in: $line" }

set sdc [file rootname $out].sdc
set file [open $sdc w]
puts $file [join $lines \n]
close $file

set_mode $mode
set ::clock_tree_built 0
read_sdc $sdc
set_propagated_clock [all_clocks]

# The parasitics must outlive each change of mode.
proc check_parasitics {} {
    if {$::side ne "flat"} return
    with_output_to_variable kept { report_parasitic_annotation }
    if {$kept ne $::annotation} { error "check: parasitics changed with the mode:\n$::annotation\n$kept" }
}
check_parasitics

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# The worst path of each port is taken for each clock, late and early,
# because the model keeps one set of arcs for each clock pin. Inputs go by the
# capturing clock and outputs by the launching clock. Paths straight through
# the block to another port are kept apart from those inside it, so that
# neither hides the other. A clock source is listed but not compared, because
# the slack at its own port is that of the whole block.
set clocks  [lsort [lmap clock [all_clocks] { get_name $clock }]]
set sources {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] { dict set sources [get_full_name $pin] 1 }
}

# Each endpoint brings one path, so the first path inside the block comes
# within one more than the count of ports.
set limit [expr {[llength [get_ports *]] + 1}]

# Cell of a path's start or end, or a dash at a port
proc owner {pin} {
    if {[string first / [get_full_name $pin]] < 0} { return - }
    return [get_property [get_cells -of_objects $pin] ref_name]
}

# Worst path by far end (inside the block or at a port)
proc worst_by_far_end {paths far_end} {
    set found {}
    foreach path $paths {
        set far [get_full_name [get_property $path $far_end]]
        set kind [expr {[string first / $far] < 0 ? "port" : "inside"}]
        if {![dict exists $found $kind]} { dict set found $kind $path }
        if {[dict size $found] == 2} break
    }
    return $found
}

set file [open $out w]
puts $file [join {port direction clock far check slack start_cell end_cell start end} \t]
set ports [lsort -dictionary -index 0 [lmap object [get_ports *] { list [get_full_name $object] $object }]]
foreach entry $ports {
    lassign $entry port object
    set direction [get_property $object direction]
    if {[dict exists $sources $port]} {
        foreach check {setup hold} { puts $file [join [list $port $direction - - $check clock - - - -] \t] }
        continue
    }
    set far_end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]
    foreach clock $clocks {
        set ends [expr {$direction eq "input" ? [list -from $object -to [get_clocks $clock]]
                                                : [list -from [get_clocks $clock] -to $object]}]
        foreach {delay check} {max setup min hold} {
            set paths [find_timing_paths {*}$ends -path_delay $delay -group_path_count $limit \
                           -endpoint_path_count 1 -sort_by_slack]
            set worst [worst_by_far_end $paths $far_end]
            foreach kind {inside port} {
                if {![dict exists $worst $kind]} {
                    puts $file [join [list $port $direction $clock $kind $check none - - - -] \t]
                    continue
                }
                set path  [dict get $worst $kind]
                set start [get_property $path startpoint]
                set end   [get_property $path endpoint]
                puts $file [join [list $port $direction $clock $kind $check [format %.3f [get_property $path slack]] \
                                      [owner $start] [owner $end] [get_full_name $start] [get_full_name $end]] \t]
            }
        }
    }
}
close $file
puts "check: $side ports of $mode at $CORNER written to $out"

# ----------------------------------------------------------------------------
# Bounds without clock latency
# ----------------------------------------------------------------------------
# The ports whose bound was read with latency above are timed once more under
# the SDC as written, for the SoC's own bound on them (scripts/soc_bound.py).
# The ports are those that the bound's -from names once the SDC is read.
set bounds [file rootname $out].bound.txt
set file [open $bounds w]
puts $file [join {port clock bound slack} \t]
if {[llength $counted]} {
    set_mode ${mode}_as_written
    set ::clock_tree_built 0
    read_sdc constraints/shrike_mdet.$mode.sdc
    set_propagated_clock [all_clocks]
    check_parasitics

    foreach line $counted {
        if {![regexp {^set_max_delay\s+([0-9.]+)\s} $line -> bound] ||
            ![regexp -- {-from\s+(\[[^]]*\]|\S+)} $line -> from]} {
            error "check: no bound or no -from in: $line"
        }
        set objects [uplevel #0 [list subst $from]]
        if {![llength $objects]} { error "check: -from names no port in: $line" }
        foreach object $objects {
            foreach clock $clocks {
                set paths [find_timing_paths -from $object -to [get_clocks $clock] -path_delay max \
                               -group_path_count $limit -endpoint_path_count 1 -sort_by_slack]
                set worst [worst_by_far_end $paths endpoint]
                if {![dict exists $worst inside]} continue
                puts $file [join [list [get_full_name $object] $clock $bound \
                                      [format %.3f [get_property [dict get $worst inside] slack]]] \t]
            }
        }
    }
}
close $file
puts "check: $side bounds without latency of $mode at $CORNER written to $bounds"
