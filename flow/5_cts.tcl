# ============================================================================
# 5_cts.tcl : clock tree, constraints again, setup and hold repair
# ============================================================================

set previous_stage 4_place
source flow/load_corners.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macros off the tree
# ----------------------------------------------------------------------------
# Left on it, the SRAM clock pins get a macro tree of their own, clocked well
# ahead of the registers, and hold repair pays for the gap. A macro behind
# its own clock gate stays on the gate, which the tree clocks as a register.
set detached {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $CTS_DETACHED_MACROS} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ne $CTS_MACRO_CLOCK_PIN} continue
        if {[set net [$iterm getNet]] eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
        lappend detached [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "Clock tree: [llength $detached] macro clock pins detached"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
set_wire_rc -clock -layer $CTS_WIRE_LAYER
set cts_args [list -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS -max_skew $CTS_MAX_SKEW]
clock_tree_synthesis {*}$cts_args
set_propagated_clock [all_clocks]

# A level's own steps on the built tree
if {[file exists flow/$level/cts.tcl]} { source flow/$level/cts.tcl }

# ----------------------------------------------------------------------------
# Macros on the nearest leaf
# ----------------------------------------------------------------------------
# Leaves are the nets below the root that buffers and an even count of
# inverters drive. Nets behind a clock gate are passed over.
proc register_leaves {root} {
    set leaves {}
    set front [list [list $root 0]]
    while {[llength $front]} {
        set front [lassign $front head]
        lassign $head net inverted
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)x} $master -> kind]} {
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                        lappend front [list [$term getNet] [expr {$inverted ^ ($kind eq "INV")}]]
                    }
                }
            } elseif {[$iterm getSigType] eq "CLOCK" && ![string match ICG* $master]} {
                incr registers
            }
        }
        if {$registers && !$inverted} { lappend leaves $net }
    }
    return $leaves
}

foreach entry $detached {
    lassign $entry iterm root_name
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf [register_leaves [$block findNet $root_name]] {
        set driver [$leaf getFirstOutput]
        lassign [[$driver getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no register leaf of $root_name for [$iterm getName]" }
    $iterm connect $best
    puts [format "Clock tree: %s on %s, %.1f um away" [[$iterm getInst] getName] [$best getName] \
              [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# ----------------------------------------------------------------------------
# Scan chains along the leaves
# ----------------------------------------------------------------------------
source flow/scan_restitch.tcl

# ----------------------------------------------------------------------------
# Aligned trees
# ----------------------------------------------------------------------------
# The mean latency of a clock's registers, in ps, at the slow corner
proc mean_clock_arrival {clock} {
    set total 0.0
    set pins [all_registers -clock $clock -clock_pins]
    foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
    expr {$total / max(1, [llength $pins])}
}

# Net above a clock's register tree
# It is driven by the last cell other than a buffer on the way up from a
# register (a clock multiplexer, for example).
proc register_tree_root {clock} {
    set block [ord::get_db_block]
    set pin [lindex [all_registers -clock $clock -clock_pins] 0]
    set net [[$block findITerm [get_full_name $pin]] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $net }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } else {
            return $net
        }
    }
}

if {[info exists CTS_ALIGNED_CLOCKS]} {
    lassign $CTS_ALIGNED_CLOCKS short_clock long_clock
    set root [register_tree_root $short_clock]
    estimate_parasitics -placement
    set added 0
    while {1} {
        set gap [expr {[mean_clock_arrival $long_clock] - [mean_clock_arrival $short_clock]}]
        if {$gap < $CTS_ALIGN_TOLERANCE || $added >= 64} break
        insert_buffer -net [$root getName] -buffer_cell $CTS_ALIGN_BUFFER -buffer_name align_$short_clock -net_name align_$short_clock
        estimate_parasitics -placement
        incr added
    }
    puts [format "Clock tree: %d buffers above %s, mean latency %.1f ps below %s" $added [$root getName] $gap $long_clock]
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port delays now count from the registers' mean latency.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage 5_cts_tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_clock_nets
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 5_cts
report_cts -out_file $results/reports/5_cts_tree.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $results/5_cts.odb
write_def $results/5_cts.def
