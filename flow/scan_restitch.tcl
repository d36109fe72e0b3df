# ============================================================================
# scan_restitch.tcl : scan chains reordered along the clock tree's leaves
# ============================================================================

set block [ord::get_db_block]
lassign $SCAN_SYNC_STAGES first_stage second_stage

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
# Next flop of a chain
# Repair may have put buffers and inverters between a net and the scan input.
proc scan_load {net} {
    set front [list $net]
    while {[llength $front]} {
        set front [lassign $front net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
            if {[regexp {^(BUF|INV)x} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend front $output }
            }
        }
    }
    return ""
}

proc unit_leaf {unit} {
    [[[lindex $unit 0] findITerm CLK] getNet] getName
}

set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$bterm getName]]} continue
    $bterm getName
}]]

# ----------------------------------------------------------------------------
# Reordering
# ----------------------------------------------------------------------------
set cross_before 0
set cross_after  0
set old_nets     {}

# Chains reordered by leaf
# A shift hop between flops on different leaves carries the leaves' skew, and
# most such hops needed a hold buffer. Each chain keeps its flops and both
# ends, and the flops of one leaf are made to follow each other.
foreach port $ports {
    set head_net [[$block findBTerm $port] getNet]

    # Chain as units: one flop, or a synchronizer's two stages
    set units {}
    set net $head_net
    while {[set inst [scan_load $net]] ne ""} {
        set unit [list $inst]
        set net [[$inst findITerm QN] getNet]
        if {[string first $first_stage [$inst getName]] >= 0} {
            set partner [scan_load $net]
            if {$partner ne "" && [$partner getName] eq [string map [list $first_stage $second_stage] [$inst getName]]} {
                lappend unit $partner
                set net [[$partner findITerm QN] getNet]
            }
        }
        lappend units $unit
    }
    set tail_net $net
    if {[llength $units] < 3} continue

    # Leaf groups in the order the chain first meets them. The last flop's
    # leaf comes last, so the chain still ends where it did.
    set groups [dict create]
    foreach unit [lrange $units 1 end-1] {
        dict lappend groups [unit_leaf $unit] $unit
    }
    set tail_leaf [unit_leaf [lindex $units end]]
    set order [list [lindex $units 0]]
    set head_leaf [unit_leaf [lindex $units 0]]
    if {[dict exists $groups $head_leaf]} {
        lappend order {*}[dict get $groups $head_leaf]
        dict unset groups $head_leaf
    }
    dict for {leaf members} $groups {
        if {$leaf ne $tail_leaf} { lappend order {*}$members }
    }
    if {[dict exists $groups $tail_leaf]} { lappend order {*}[dict get $groups $tail_leaf] }
    lappend order [lindex $units end]

    # Count the hops between leaves before and after
    set previous ""
    foreach unit $units {
        if {$previous ne "" && [unit_leaf $unit] ne $previous} { incr cross_before }
        set previous [unit_leaf $unit]
    }
    set previous ""
    foreach unit $order {
        if {$previous ne "" && [unit_leaf $unit] ne $previous} { incr cross_after }
        set previous [unit_leaf $unit]
    }

    # Stitch again
    # The first flop keeps its own scan input net, so the port's buffer stays.
    set flops [concat {*}$order]
    set previous_net [[[lindex $flops 0] findITerm SI] getNet]
    foreach inst $flops {
        lappend old_nets [[[$inst findITerm SI] getNet] getName]
        [$inst findITerm SI] connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
    }

    # The chain's end still drives what it drove
    if {$previous_net ne $tail_net} {
        error "scan: chain from $port ends on [$previous_net getName], not [$tail_net getName]"
    }
}

# ----------------------------------------------------------------------------
# Buffers that fed only a scan input
# ----------------------------------------------------------------------------
set removed 0
while {[llength $old_nets]} {
    set old_nets [lassign $old_nets name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} continue
    lappend old_nets [[[$inst findITerm A] getNet] getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
}
puts "Scan: $cross_before hops between clock leaves before reordering, $cross_after after, $removed buffers removed"
