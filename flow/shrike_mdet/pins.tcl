# ============================================================================
# pins.tcl : south pins moved off the supply straps
# ============================================================================

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set pin_layer  [[ord::get_db_tech] findLayer $IO_PLACER_V]
set pitch      [$pin_layer getPitch]
set clearance  [expr {2 * $pitch}]

# Strap spans at the south edge
# The pins are placed before the grid exists, and the south channel's M5
# straps run down to the die edge. A pin on or beside a strap would short to
# it, so it moves to the nearest free track.
set taken {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $pin_layer || [$box yMin] > 0} continue
            lappend taken [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
    }
}
if {![llength $taken]} { error "no $IO_PLACER_V supply strap reaches the south edge" }

proc span_is_free {low high spans} {
    foreach span $spans {
        lassign $span span_low span_high
        if {$high > $span_low && $low < $span_high} { return 0 }
    }
    return 1
}

# South pins, apart from those on a strap
set south {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        set box [$pin getBBox]
        if {[$box yMin] != 0} continue
        lappend south [list $term [$box xMin] [$box xMax] [$box dy]]
    }
}

set strap_spans $taken
set blocked {}
foreach entry $south {
    lassign $entry term low high height
    if {[span_is_free $low $high $strap_spans]} {
        lappend taken [list [expr {$low - $pitch}] [expr {$high + $pitch}]]
    } else {
        lappend blocked $entry
    }
}

set track_grid [$block findTrackGrid $pin_layer]
set tracks     [lsort -integer [$track_grid getGridX]]
set moved 0
foreach entry $blocked {
    lassign $entry term low high height
    set width [expr {$high - $low}]

    # Nearest track whose pin span clears every strap and placed pin
    set centre [expr {($low + $high) / 2}]
    set best {}
    foreach track $tracks {
        set track_low  [expr {$track - $width / 2}]
        set track_high [expr {$track_low + $width}]
        if {![span_is_free $track_low $track_high $taken]} continue
        if {$best eq "" || abs($track - $centre) < abs($best - $centre)} { set best $track }
    }
    if {$best eq ""} { error "no free track for pin [$term getName]" }

    place_pin -pin_name [$term getName] -layer $IO_PLACER_V \
        -location [list [expr {double($best) / $dbu}] 0] \
        -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]] \
        -force_to_die_boundary
    set new_low [expr {$best - $width / 2}]
    lappend taken [list [expr {$new_low - $pitch}] [expr {$new_low + $width + $pitch}]]
    puts [format "Pin %s moved from %.3f to %.3f um" [$term getName] [expr {double($centre) / $dbu}] [expr {double($best) / $dbu}]]
    incr moved
}
puts "South pins moved off the straps: $moved"
