# ============================================================================
# handoff_lef.tcl : block abstract with supply pins at the bumps
# ============================================================================

set results $::env(RESULTS_DIR)
set handoff $::env(HANDOFF)
read_db $results/final.odb

set block [ord::get_db_block]
set m9    [[ord::get_db_tech] findLayer M9]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
set table [open $handoff/shrike_mdet.bumps.txt]
set pad {}
set bumps {}
while {[gets $table line] >= 0} {
    if {[regexp {pad is ([0-9.]+) um square} $line -> size]} { set pad [expr {round($size * $dbu)}] }
    if {[regexp {^\s*#} $line] || ![llength $line]} continue
    lassign $line name net x y
    lappend bumps [list $name $net [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $table
if {$pad eq "" || ![llength $bumps]} { error "abstract: no pad size or no bumps in the bump table" }

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# The grid's own supply pins at the straps' ends are replaced by one M9 shape
# for each bump, where the package lands. The shape is the part of the pad on
# a strap of its net, because the pad also covers the other net's strap
# beside it.
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    set bterm [$block findBTerm $net]
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }

    set count 0
    foreach bump [lsearch -all -inline -index 1 $bumps $net] {
        lassign $bump name - x y
        set half [expr {$pad / 2}]
        set landed 0
        foreach strap $straps {
            lassign $strap strap_xlo strap_ylo strap_xhi strap_yhi
            set xlo [expr {max($strap_xlo, $x - $half)}]
            set xhi [expr {min($strap_xhi, $x + $half)}]
            set ylo [expr {max($strap_ylo, $y - $half)}]
            set yhi [expr {min($strap_yhi, $y + $half)}]
            if {$xlo >= $xhi || $ylo >= $yhi} continue
            set pin [odb::dbBPin_create $bterm]
            $pin setPlacementStatus FIRM
            odb::dbBox_create $pin $m9 $xlo $ylo $xhi $yhi
            set landed 1
        }
        if {!$landed} { error "abstract: no M9 $net strap under bump $name" }
        incr count
    }
    puts "abstract: $net pins at $count bumps"
}

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------
set die   [$block getDieArea]
set edges 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMin] > [$die xMin] && [$box xMax] < [$die xMax] &&
                [$box yMin] > [$die yMin] && [$box yMax] < [$die yMax]} {
                error "abstract: pin [$bterm getName] lies inside the die"
            }
        }
    }
    incr edges
}
puts "abstract: $edges signal pins on the die edges"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer that the block uses is blocked over the whole die. Only the
# pins stay open to the routing outside.
write_abstract_lef -bloat_occupied_layers $handoff/shrike_mdet.lef
