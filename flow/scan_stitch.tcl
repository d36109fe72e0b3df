# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# Clock domain of a flop
# The domain is the net that feeds the clock pin through clock gates and
# buffers. Before the clock tree these are few.
proc clock_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return $net }
        set master [[$driver getInst] getMaster]
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} { set input $iterm }
        }
        if {$input eq "" || [$input getNet] eq "NULL" ||
            !([string match ICG* [$master getName]] || [string match BUF* [$master getName]])} {
            return $net
        }
        set net [$input getNet]
    }
}

# Bands of 5 um in y, alternating in x
proc serpentine {insts upward} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {$y / 5000}]
        lappend keyed [list [expr {$upward ? $band : -$band}] [expr {$band % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Up the west half and down the east half
# Both ends of the chain then lie near the spine edge.
proc chain_order {insts} {
    set by_x [lsort -integer -index 0 [lmap inst $insts { list [lindex [$inst getLocation] 0] $inst }]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] { lindex $item 1 }]
    set east [lmap item [lrange $by_x $half end] { lindex $item 1 }]
    concat [serpentine $west 1] [serpentine $east 0]
}

# A synchroniser's second stage rides behind its first stage, so the first
# stage feeds that flop alone and never ends a chain.
lassign $SCAN_SYNC_STAGES first_stage second_stage
set followers [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && [string first $first_stage $name] >= 0} {
        set partner [$block findInst [string map [list $first_stage $second_stage] $name]]
        if {$partner ne "NULL"} { dict set followers $name $partner }
    }
}
set riders [dict values $followers]

set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $riders} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend domains [$root getName] $inst
}
set flop_count [tcl::mathop::+ {*}[lmap {root insts} $domains { llength $insts }]]

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------
# Each domain gets whole chains in proportion to its flops, at least one, and
# the largest takes the rest, so a chain crosses no clock domain except into a
# partition.
set segments {}
set segment_roots {}
set chains_left $SCAN_CHAINS
set roots [lmap item [lsort -integer -index 0 [lmap {root insts} $domains { list [llength $insts] $root }]] { lindex $item 1 }]
foreach root $roots {
    set insts [dict get $domains $root]
    if {$root eq [lindex $roots end]} {
        set chains $chains_left
    } else {
        set chains [expr {max(1, round(double($SCAN_CHAINS) * [llength $insts] / $flop_count))}]
    }
    set chains_left [expr {$chains_left - $chains}]

    # Strips of equal flop count, west to east
    set by_x [lsort -integer -index 0 [lmap inst $insts { list [lindex [$inst getLocation] 0] $inst }]]
    for {set strip 0} {$strip < $chains} {incr strip} {
        set first [expr {$strip * [llength $by_x] / $chains}]
        set last  [expr {($strip + 1) * [llength $by_x] / $chains - 1}]
        set segment {}
        foreach inst [chain_order [lmap item [lrange $by_x $first $last] { lindex $item 1 }]] {
            lappend segment $inst
            if {[dict exists $followers [$inst getName]]} { lappend segment [dict get $followers [$inst getName]] }
        }
        lappend segments $segment
        lappend segment_roots $root
    }
    puts "Scan: domain $root, [llength $insts] flops in $chains chains"
}
if {$chains_left != 0 || [llength $segments] != $SCAN_CHAINS} {
    error "scan: $SCAN_CHAINS chains asked for, [llength $segments] made"
}

# A scan input is timed against the core clock, so a segment of another
# domain starts with the core flop nearest its first flop, taken from the
# core segment that held it. Synchroniser pairs stay together.
set core_root [lindex $roots end]
for {set index 0} {$index < [llength $segments]} {incr index} {
    if {[lindex $segment_roots $index] eq $core_root} continue
    lassign [[lindex $segments $index 0] getLocation] head_x head_y
    set best ""
    for {set other 0} {$other < [llength $segments]} {incr other} {
        if {[lindex $segment_roots $other] ne $core_root} continue
        set position 0
        foreach inst [lindex $segments $other] {
            if {![dict exists $followers [$inst getName]] && $inst ni $riders} {
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - $head_x) + abs($y - $head_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $other $position $inst] }
            }
            incr position
        }
    }
    if {$best eq ""} continue
    lassign $best distance other position inst
    lset segments $other [lreplace [lindex $segments $other] $position $position]
    lset segments $index [linsert [lindex $segments $index] 0 $inst]
    puts [format "Scan: segment %d starts at core flop %s, %.1f um from its first flop" $index [$inst getName] \
              [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc output_net {iterm} {
    if {[$iterm getNet] eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    $iterm getNet
}

# Chain end onto the port net
proc drive_from {target source_net} {
    if {$target eq $source_net} return
    foreach iterm [$target getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
        }
    }
    # Brackets in an instance name would not survive the parasitics' escaping.
    set name "scan_out_buffer_[string map {[ _ ] {}} [$target getName]]"
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $target
}

# Partition chains
# At the top, chain c runs through the top's segment c and then through chain
# (c mod 4) of partition (c div 4).
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm scan_in\[0\]] eq "NULL" || ![[$inst getMaster] isBlock]} continue
    $inst getName
}]]

# Segments and partition chains are paired nearest first, by the distance
# from a segment's last flop to the partition's scan input pin, so each
# segment ends next to the chain that it feeds.
set chain_segment [dict create]
if {[llength $partitions]} {
    set pairs {}
    for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
        set partition [$block findInst [lindex $partitions [expr {$chain / 4}]]]
        lassign [[$partition findITerm "scan_in\[[expr {$chain % 4}]\]"] getAvgXY] found pin_x pin_y
        set index 0
        foreach segment $segments {
            lassign [[lindex $segment end] getLocation] x y
            lappend pairs [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $chain $index]
            incr index
        }
    }
    set used [dict create]
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance chain index
        if {[dict exists $chain_segment $chain] || [dict exists $used $index]} continue
        dict set chain_segment $chain $index
        dict set used $index 1
    }
} else {
    for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} { dict set chain_segment $chain $chain }
}

for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set segment [lindex $segments [dict get $chain_segment $chain]]

    set previous [$block findNet "scan_in\[$chain\]"]
    if {$previous eq "NULL"} { error "scan: no net on port scan_in\[$chain\]" }
    foreach inst $segment {
        [$inst findITerm SI] connect $previous
        set previous [output_net [$inst findITerm QN]]
    }

    if {[llength $partitions]} {
        set partition [$block findInst [lindex $partitions [expr {$chain / 4}]]]
        set pin_in  [$partition findITerm "scan_in\[[expr {$chain % 4}]\]"]
        set pin_out [$partition findITerm "scan_out\[[expr {$chain % 4}]\]"]
        $pin_in disconnect
        $pin_in connect $previous
        set previous [output_net $pin_out]
    }

    drive_from [$block findNet "scan_out\[$chain\]"] $previous
    puts "Scan: chain $chain, [llength $segment] flops[expr {[llength $partitions] ? " and a partition chain" : ""}]"
}
