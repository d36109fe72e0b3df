# ============================================================================
# floorplan.tcl : top outline, partitions, delay buffer and pins
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set partition_master [[ord::get_db] findMaster mdet_part]
set partition_width  [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]

set die_width  [expr {$WEST_COLUMN + 2 * $partition_width + $CHANNEL + $EAST_COLUMN}]
set die_height [expr {2 * $partition_height + $SPINE}]
set die_width  [expr {ceil($die_width / $SITE_WIDTH) * $SITE_WIDTH}]
set die_height [expr {ceil($die_height / $ROW_HEIGHT) * $ROW_HEIGHT}]
puts [format "Top: partition %.2f x %.2f um, die %.2f x %.2f um" \
          $partition_width $partition_height $die_width $die_height]

initialize_floorplan -site $PLACE_SITE \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $PLATFORM_DIR/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set columns [dict create west $WEST_COLUMN east [expr {$WEST_COLUMN + $partition_width + $CHANNEL}]]
set rows    [dict create north [expr {$die_height - $partition_height}] south 0]
dict for {name slot} $PARTITION_SLOTS {
    lassign $slot column row
    if {[$block findInst $name] eq "NULL"} { error "no partition instance $name" }
    set x [expr {floor([dict get $columns $column] / $SITE_WIDTH) * $SITE_WIDTH}]
    place_macro -macro_name $name -location [list $x [dict get $rows $row]] \
        -orientation [expr {$row eq "north" ? "R0" : "MX"}]
}

# ----------------------------------------------------------------------------
# Delay buffer
# ----------------------------------------------------------------------------
# The four macros stand in the east column about the spine, pins facing west
# to the output registers.
set delay_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend delay_macros [$inst getName] }
}
set delay_macros [lsort -dictionary $delay_macros]
if {[llength $delay_macros] != 4} { error "expected 4 delay-buffer macros, found [llength $delay_macros]" }

set delay_master [[ord::get_db] findMaster fakeram_256x64]
set delay_width  [expr {double([$delay_master getWidth]) / $dbu}]
set delay_height [expr {double([$delay_master getHeight]) / $dbu}]
set delay_gap    [expr {4 * $ROW_HEIGHT * ceil(1.0 / $ROW_HEIGHT)}]
set delay_pitch  [expr {ceil(($delay_height + $delay_gap) / $ROW_HEIGHT) * $ROW_HEIGHT}]
set delay_x      [expr {round(($die_width - $delay_width - 2.0) / $SITE_WIDTH) * $SITE_WIDTH}]
set delay_y      [expr {round(($die_height - 4 * $delay_pitch + $delay_gap) / 2 / $ROW_HEIGHT) * $ROW_HEIGHT}]
foreach name $delay_macros {
    place_macro -macro_name $name -location [list $delay_x $delay_y] -orientation R0
    set delay_y [expr {$delay_y + $delay_pitch}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Vectors and estimates on the west edge, soft bits on the east edge, and the
# ring, test, clock and reset pins in the mouth of the south channel, with
# clk and rst_n in its middle.
set channel_left  [expr {$WEST_COLUMN + $partition_width}]
set channel_right [expr {$channel_left + $CHANNEL}]
set channel_mid   [expr {($channel_left + $channel_right) / 2}]
place_pin -pin_name clk   -layer $IO_PLACER_V -location [list [expr {$channel_mid - 0.5}] 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer $IO_PLACER_V -location [list [expr {$channel_mid + 0.5}] 0] -force_to_die_boundary

set west  {}
set east  {}
set south {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {$name in {clk rst_n} || [$term getSigType] in {POWER GROUND}} continue
    switch -glob -- $name {
        rxv_*   -
        chest_* { lappend west $name }
        llr_*   { lappend east $name }
        default { lappend south $name }
    }
}
set_io_pin_constraint -pin_names $west  -region left:*
set_io_pin_constraint -pin_names $east  -region right:*
set_io_pin_constraint -pin_names $south -region bottom:[expr {$channel_left + 1}]-[expr {$channel_right - 1}]
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -exclude top:*
