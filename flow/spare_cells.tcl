# ============================================================================
# spare_cells.tcl : spare gate and flop modules over the cell area
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set reach [expr {round(($SPARE_REACH - $SPARE_REACH_MARGIN) * $dbu)}]

# ----------------------------------------------------------------------------
# Module content
# ----------------------------------------------------------------------------
proc spare_masters {cells} {
    set masters [dict create]
    foreach {role name} $cells {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} { error "spare: no cell $name" }
        dict set masters $role $master
    }
    return $masters
}

proc row_width {masters} {
    tcl::mathop::+ {*}[lmap master [dict values $masters] { $master getWidth }]
}

set module_masters [spare_masters $SPARE_CELLS]
set module_width   [row_width $module_masters]

# ----------------------------------------------------------------------------
# Clock and scan enable of the spare flops
# ----------------------------------------------------------------------------
# A flop's clock root is the net ahead of its clock gates and buffers. Spare
# flops hang on the root, so they are ungated sinks of the tree.
proc spare_clock_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return $net }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match ICG* $master] && ![string match BUF* $master]} { return $net }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} { set input $iterm }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} { return $net }
        set net [$input getNet]
    }
}

# Most common root and scan enable among the flops whose names match
proc flop_nets {pattern} {
    set roots  [dict create]
    set enable ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} continue
        dict incr roots [[spare_clock_root [[$inst findITerm CLK] getNet]] getName]
        if {$enable eq "" && [[$inst findITerm SE] getNet] ne "NULL"} { set enable [[$inst findITerm SE] getNet] }
    }
    if {![dict size $roots] || $enable eq ""} { error "spare: no scan flop matches $pattern" }
    set root [lindex [lsort -stride 2 -index 1 -integer -decreasing $roots] 0]
    list [[ord::get_db_block] findNet $root] $enable
}

# ----------------------------------------------------------------------------
# Rows and blocked spans
# ----------------------------------------------------------------------------
# Row segments by their lower edge: {xmin xmax orient}
set row_segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Spans that a module may not overlap, by row: fixed cells, macros and
# partitions with their keep-out, and the core's edge band, where the port
# registers sit.
set blocked [dict create]
proc block_box {xmin ymin xmax ymax} {
    global blocked row_segments row_height
    dict for {y segments} $row_segments {
        if {$y + $row_height > $ymin && $y < $ymax} { dict lappend blocked $y [list $xmin $xmax] }
    }
}

set keep_macro [expr {round($SPARE_MACRO_KEEPOUT * $dbu)}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        block_box [expr {[$box xMin] - $keep_macro}] [expr {[$box yMin] - $keep_macro}] \
                  [expr {[$box xMax] + $keep_macro}] [expr {[$box yMax] + $keep_macro}]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

set keep_edge [expr {round($SPARE_EDGE_KEEPOUT * $dbu)}]
set usable [list [expr {[$core xMin] + $keep_edge}] [expr {[$core yMin] + $keep_edge}] \
                 [expr {[$core xMax] - $keep_edge}] [expr {[$core yMax] - $keep_edge}]]

# ----------------------------------------------------------------------------
# Legal spot nearest a target
# ----------------------------------------------------------------------------
# Returns {x y orient} of the lower left corner, or an empty list. Rows within
# the search distance of the target are tried, each at the free span nearest
# to it.
proc free_spot {target_x target_y width search} {
    global row_segments blocked row_height site_width usable
    lassign $usable ux0 uy0 ux1 uy1
    set best {}
    dict for {y segments} $row_segments {
        set dy [expr {abs($y + $row_height / 2 - $target_y)}]
        if {$dy > $search || $y < $uy0 || $y + $row_height > $uy1} continue
        set spans [lsort -integer -index 0 [expr {[dict exists $blocked $y] ? [dict get $blocked $y] : {}}]]
        foreach segment $segments {
            lassign $segment xmin xmax orient
            set lo [expr {max($xmin, $ux0)}]
            set hi [expr {min($xmax, $ux1)}]
            set gaps {}
            foreach span $spans {
                lassign $span bx0 bx1
                if {$bx1 <= $lo || $bx0 >= $hi} continue
                if {$bx0 > $lo} { lappend gaps [list $lo $bx0] }
                set lo [expr {max($lo, $bx1)}]
            }
            if {$hi > $lo} { lappend gaps [list $lo $hi] }
            foreach gap $gaps {
                lassign $gap g0 g1
                # Sites count from the segment's origin.
                set first [expr {$xmin + (($g0 - $xmin + $site_width - 1) / $site_width) * $site_width}]
                set last  [expr {$xmin + (($g1 - $width - $xmin) / $site_width) * $site_width}]
                if {$last < $first} continue
                set x [expr {$target_x - $width / 2}]
                set x [expr {$xmin + round(double($x - $xmin) / $site_width) * $site_width}]
                set x [expr {min(max($x, $first), $last)}]
                set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
                if {$cost <= $search && ($best eq "" || $cost < [lindex $best 0])} {
                    set best [list $cost $x $y $orient]
                }
            }
        }
    }
    lrange $best 1 end
}

# ----------------------------------------------------------------------------
# Module creation
# ----------------------------------------------------------------------------
# Gate inputs are split between the two ties, 17 pins on the high one and
# 11 on the low one. Each flop takes D from the low tie, its clock from the
# root and scan enable from the chains' net, and is stitched with the rest.
# Tie nets take names of their own, since a net may not share its name with
# an instance in the netlist.
set tie_high_roles {nand2 aoi21 oai21 ao32 ao22}

proc add_module {prefix masters x y orient clock enable} {
    global block tie_high_roles spare_modules
    set low  [odb::dbNet_create $block ${prefix}_const0]
    set high [odb::dbNet_create $block ${prefix}_const1]
    set cells {}
    dict for {role master} $masters {
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]
        lappend cells $inst
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[string match TIELO* [$master getName]]} {
                if {[$iterm isOutputSignal]} { $iterm connect $low }
            } elseif {[string match TIEHI* [$master getName]]} {
                if {[$iterm isOutputSignal]} { $iterm connect $high }
            } elseif {[string match SDFH* [$master getName]]} {
                switch -- $pin {
                    D   { $iterm connect $low }
                    CLK { $iterm connect $clock }
                    SE  { $iterm connect $enable }
                }
            } elseif {[$iterm isInputSignal]} {
                $iterm connect [expr {$role in $tie_high_roles ? $high : $low}]
            }
        }
    }
    foreach net [list $low $high] {
        if {[llength [$net getITerms]] < 2} { odb::dbNet_destroy $net }
    }
    lappend spare_modules $prefix
    return $cells
}

proc spare_prefix {x y width} {
    global dbu row_height
    format "spare_x%03d_y%03d" [expr {round(($x + $width / 2.0) / $dbu)}] [expr {round(($y + $row_height / 2.0) / $dbu)}]
}

# Module spans block the rows they sit on.
proc claim {x y width} {
    global blocked
    dict lappend blocked $y [list $x [expr {$x + $width}]]
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# The first site of a row segment whose centre lies beyond the reach of every
# module centre, or an empty list.
proc first_uncovered {centres from_y} {
    global row_segments row_height site_width reach
    foreach y [lsort -integer [dict keys $row_segments]] {
        if {$y < $from_y} continue
        set row_y [expr {$y + $row_height / 2}]
        set spans {}
        foreach centre $centres {
            lassign $centre cx cy
            set left [expr {$reach - abs($row_y - $cy)}]
            if {$left >= 0} { lappend spans [list [expr {$cx - $left}] [expr {$cx + $left}]] }
        }
        set spans [lsort -integer -index 0 $spans]
        foreach segment [lsort -integer -index 0 [dict get $row_segments $y]] {
            lassign $segment xmin xmax
            set x [expr {$xmin + $site_width / 2}]
            foreach span $spans {
                lassign $span s0 s1
                if {$s0 > $x} break
                if {$s1 >= $x} {
                    set x [expr {$xmin + $site_width / 2 + (($s1 - $xmin - $site_width / 2) / $site_width + 1) * $site_width}]
                }
            }
            if {$x < $xmax} { return [list $x $row_y $y] }
        }
    }
    return {}
}

# ----------------------------------------------------------------------------
# Modules on the lattice
# ----------------------------------------------------------------------------
# Centres stand on a checkerboard of pitch 2p along the rows and p across
# them, so a point is never more than p from one, measured Manhattan. A
# lattice point with no free spot nearby is left out, and the fill below
# covers its area.
set pitch   [expr {round($SPARE_PITCH * $dbu)}]
set search  [expr {round($SPARE_SEARCH * $dbu)}]
lassign [flop_nets $SPARE_CORE_FLOPS] core_clock core_enable
set spare_modules {}
set centres {}
set lattice_count 0
for {set row 0} {[$core yMin] + $row * $pitch <= [$core yMax] + $pitch / 2} {incr row} {
    set y [expr {[$core yMin] + $row * $pitch}]
    for {set x [expr {[$core xMin] + ($row % 2) * $pitch}]} {$x <= [$core xMax] + $pitch / 2} {incr x [expr {2 * $pitch}]} {
        set spot [free_spot $x $y $module_width $search]
        if {![llength $spot]} continue
        lassign $spot sx sy orient
        add_module [spare_prefix $sx $sy $module_width] $module_masters $sx $sy $orient $core_clock $core_enable
        claim $sx $sy $module_width
        lappend centres [list [expr {$sx + $module_width / 2}] [expr {$sy + $row_height / 2}]]
        incr lattice_count
    }
}

# ----------------------------------------------------------------------------
# Fill of the uncovered sites
# ----------------------------------------------------------------------------
# Rows are swept upward. A module goes half its reach up and along from the
# first uncovered site, or onto the site itself where that spot is not free
# or would not cover it.
# Rows below a miss are covered already, so each sweep starts at its row.
set fill_count 0
set from_y 0
while {[llength [set miss [first_uncovered $centres $from_y]]]} {
    lassign $miss mx my from_y
    set spot {}
    foreach {tx ty} [list [expr {$mx + $reach / 2}] [expr {$my + $reach / 2}] $mx $my] {
        set spot [free_spot $tx $ty $module_width $reach]
        if {[llength $spot]} {
            lassign $spot sx sy
            set distance [expr {abs($sx + $module_width / 2 - $mx) + abs($sy + $row_height / 2 - $my)}]
            if {$distance <= $reach} break
        }
        set spot {}
    }
    if {![llength $spot]} {
        error [format "spare: no free spot within %.1f um of the site at (%.3f, %.3f)" \
                   [expr {double($reach) / $dbu}] [expr {double($mx) / $dbu}] [expr {double($my) / $dbu}]]
    }
    lassign $spot sx sy orient
    add_module [spare_prefix $sx $sy $module_width] $module_masters $sx $sy $orient $core_clock $core_enable
    claim $sx $sy $module_width
    lappend centres [list [expr {$sx + $module_width / 2}] [expr {$sy + $row_height / 2}]]
    incr fill_count
}

# ----------------------------------------------------------------------------
# Spare flops of another clock
# ----------------------------------------------------------------------------
# SPARE_CLOCK_FLOPS lists a label, a name pattern of registers and a flop
# count. The flops go beside the registers' centre, on their clock root.
set extra_count 0
foreach {label pattern count} $SPARE_CLOCK_FLOPS {
    lassign [flop_nets $pattern] clock enable
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set cells [dict create tie_lo [dict get $module_masters tie_lo]]
    for {set index 0} {$index < $count} {incr index} { dict set cells flop_$index [dict get $module_masters flop_0] }
    set width [row_width $cells]
    set spot [free_spot [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
                  $width [expr {4 * $search}]]
    if {![llength $spot]} { error "spare: no free spot beside $pattern" }
    lassign $spot sx sy orient
    set prefix spare_${label}_[string range [spare_prefix $sx $sy $width] 6 end]
    add_module $prefix $cells $sx $sy $orient $clock $enable
    claim $sx $sy $width
    incr extra_count
}

# ----------------------------------------------------------------------------
# Protection
# ----------------------------------------------------------------------------
# Gates and ties are kept from repair, buffer removal and resizing. The flops
# stay free of it, because the clock tree builder stops on a protected sink.
global_connect
set protected {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
        lappend protected [$inst getName]
    }
}
set_dont_touch [get_cells $protected]
set_dont_touch [get_nets {spare_*_const0 spare_*_const1}]

puts [format "Spares: %d modules on the lattice, %d to fill, %d of other clocks, %.3f um wide, %d cells protected" \
          $lattice_count $fill_count $extra_count [expr {double($module_width) / $dbu}] [llength $protected]]
