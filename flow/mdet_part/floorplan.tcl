# ============================================================================
# floorplan.tcl : partition outline, macro rows and spine pins
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Flops are counted at the area of their scan twin, which replaces them after
# the floorplan.
set scan_twin [dict create]
foreach {flop twin} $SCAN_FLOP_MAP {
    foreach vt {L R SL} {
        dict set scan_twin ${flop}_ASAP7_75t_$vt [[ord::get_db] findMaster ${twin}_ASAP7_75t_$vt]
    }
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]]} {
        set master [dict get $scan_twin [$master getName]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The core was sized at the RTL freeze from the cells at CORE_UTILIZATION and
# is held there since, so later netlists only change its utilization.
set core_width  $FROZEN_CORE_WIDTH
set core_height $FROZEN_CORE_HEIGHT
puts [format "Partition: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, %.1f%% utilized" \
          $cell_area $macro_area $core_width $core_height \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set die_width  [expr {$core_width  + 2 * $CORE_SPACE}]
set die_height [expr {$core_height + 2 * $CORE_SPACE}]
initialize_floorplan -site $PLACE_SITE \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $CORE_SPACE $CORE_SPACE [expr {$CORE_SPACE + $core_width}] [expr {$CORE_SPACE + $core_height}]]
source $PLATFORM_DIR/openRoad/make_tracks.tcl

set core_left   $CORE_SPACE
set core_bottom $CORE_SPACE
set core_right  [expr {$CORE_SPACE + $core_width}]
set core_top    [expr {$CORE_SPACE + $core_height}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Macro pins sit on the west edge at R0, so MY turns them east.
set channel_memories {}
set lane_buffers {0 {} 1 {}}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} {
        lappend channel_memories [$inst getName]
    } elseif {$master eq "fakeram7_64x256"} {
        if {![regexp {u_lane([01])} [$inst getName] -> lane]} {
            error "no lane in the name of buffer macro [$inst getName]"
        }
        dict lappend lane_buffers $lane [$inst getName]
    }
}
set channel_memories [lsort -dictionary $channel_memories]
if {[llength $channel_memories] != 6} { error "expected 6 channel memory macros, found [llength $channel_memories]" }

# Lane buffers stand on the lane's outer edge, 10 um above the pin edge, with
# their pins facing the lane.
set buffer_master [[ord::get_db] findMaster fakeram7_64x256]
set buffer_width  [expr {double([$buffer_master getWidth]) / $dbu}]
set buffer_height [expr {double([$buffer_master getHeight]) / $dbu}]
set buffer_bottom [expr {$core_bottom + ceil(10.0 / $ROW_HEIGHT) * $ROW_HEIGHT}]
dict for {lane names} $lane_buffers {
    set y $buffer_bottom
    foreach name [lsort -dictionary $names] {
        if {$lane == 0} {
            place_macro -macro_name $name -location [list $core_left $y] -orientation MY
        } else {
            place_macro -macro_name $name -location [list [expr {$core_right - $buffer_width}] $y] -orientation R0
        }
        set y [expr {$y + ceil($buffer_height / $ROW_HEIGHT) * $ROW_HEIGHT}]
    }
}

# Channel memories stand along the far edge in back-to-back pairs, spread over
# the width between the lane buffers, so each pin edge faces a channel.
set memory_master [[ord::get_db] findMaster fakeram_256x128]
set memory_width  [expr {double([$memory_master getWidth]) / $dbu}]
set memory_height [expr {double([$memory_master getHeight]) / $dbu}]
set memory_bottom [expr {$core_bottom + floor(($core_height - $memory_height) / $ROW_HEIGHT) * $ROW_HEIGHT}]
set span_left     [expr {$core_left + $buffer_width + 15}]
set span_right    [expr {$core_right - $buffer_width - 15}]
for {set pair 0} {$pair < 3} {incr pair} {
    set center [expr {$span_left + ($span_right - $span_left) * (2 * $pair + 1) / 6.0}]
    set x [expr {$core_left + round(($center - $memory_width - $core_left) / $SITE_WIDTH) * $SITE_WIDTH}]
    place_macro -macro_name [lindex $channel_memories [expr {2 * $pair}]] \
        -location [list $x $memory_bottom] -orientation R0
    place_macro -macro_name [lindex $channel_memories [expr {2 * $pair + 1}]] \
        -location [list [expr {$x + $memory_width}] $memory_bottom] -orientation MY
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every pin is on the spine edge (south at R0), clear of the lane buffers.
# The clock is in the middle, inputs on the west half and outputs on the east.
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer $IO_PLACER_V -location [list $middle 0] -force_to_die_boundary

set inputs  {}
set outputs {}
foreach term [$block getBTerms] {
    if {[$term getName] eq "clk" || [$term getSigType] in {POWER GROUND}} continue
    if {[$term getIoType] eq "INPUT"} { lappend inputs [$term getName] } else { lappend outputs [$term getName] }
}
set edge_clear [expr {$core_left + $buffer_width + 5}]
set_io_pin_constraint -pin_names $inputs  -region bottom:$edge_clear-[expr {$middle - 2}]
set_io_pin_constraint -pin_names $outputs -region bottom:[expr {$middle + 2}]-[expr {$die_width - $edge_clear}]
# Pins two tracks apart left the top's router with end-of-line markers on
# M4 where wires met neighbouring pins, so they stand four tracks apart.
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V \
    -min_distance 4 -min_distance_in_tracks \
    -exclude left:* -exclude right:* -exclude top:*
