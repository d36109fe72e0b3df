# ============================================================================
# 10_change.tcl : error clear by ring write, on spare cells only
# ============================================================================

# Release 1.3's change on release 1.2's routed top. No cell is added, removed,
# moved or resized: spare gates and flops of specification section 15 are
# connected, and the changed nets are routed again.
# The session starts from the DEF, because nets are made special below.
set level   $::env(LEVEL)
set results $::env(RESULTS_DIR)
source flow/settings.tcl
source flow/$level/settings.tcl

read_lef $TECH_LEF
foreach lef $SC_LEF { read_lef $lef }
foreach name $MACRO_NAMES { read_lef $PLATFORM_DIR/lef/$name.lef }
foreach lef $BLOCK_LEFS { read_lef $lef }
read_def $results/start.def
set_thread_count $NUM_CORES

# The changed nets keep to the lower layers, so that fewer masks change.
set ECO_TOP_LAYER M5
set_routing_layers -signal $MIN_ROUTING_LAYER-$ECO_TOP_LAYER

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $results/reports
global_route -start_incremental

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
# Registers by their RTL name, as synthesis writes it ahead of the cell kind,
# with the database's escapes taken off
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> base]} {
        dict set registers [string map {\\ ""} $base] $inst
    }
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} { error "change: no register $name" }
    return [dict get $registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "change: [$inst getName]/$pin has no net" }
    return $net
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend result $iterm }
    }
    return $result
}

# Copies of a net through buffers and inverters, with their inversion and
# the number of cells from the net
proc copies {net} {
    set found [list [list $net 0 0]]
    set queue [list [list $net 0 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] current parity depth
        set queue [lrange $queue 1 end]
        foreach iterm [loads $current] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![regexp {^(BUF|INV)x} $master -> kind]} continue
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output eq "NULL"} continue
            set next [list $output [expr {$kind eq "INV" ? !$parity : $parity}] [expr {$depth + 1}]]
            lappend found $next
            lappend queue $next
        }
    }
    return $found
}

# The copy of a polarity whose driver lies nearest a point. A far copy would
# have its whole net routed again, on more layers.
proc nearest_copy {net parity x y} {
    set best ""
    foreach entry [copies $net] {
        lassign $entry candidate candidate_parity depth
        if {$candidate_parity != $parity} continue
        lassign [centre [driver $candidate]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "change: no copy of [$net getName] with inversion $parity" }
    return $best
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Gates are free while their output is open, flops while D is on the low tie.
set spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_x(\d+)_y(\d+))_([a-z_0-9]+)$} [$inst getName] -> module x y role]} continue
    dict lappend spares $role [list $inst $module [scan $x %d] [scan $y %d]]
}

# Spares whose pins the router could not reach in an earlier attempt
set banned [dict create]
if {[file exists $results/10_change_banned.txt]} {
    foreach name [split [string trim [read [open $results/10_change_banned.txt]]] \n] {
        dict set banned $name 1
    }
}

proc is_free {inst module role} {
    global banned
    if {[dict exists $banned [$inst getName]]} { return 0 }
    if {[string match flop_* $role]} {
        set net [[$inst findITerm D] getNet]
        return [expr {$net ne "NULL" && [$net getName] eq "${module}_const0"}]
    }
    return [expr {[[$inst findITerm Y] getNet] eq "NULL"}]
}

# Each gate already taken from a module counts as MODULE_CROWDING um more
# distance for the next gate, and a module gives at most MODULE_GATES gates
# (its flops and hold buffers, which pad them, aside),
# because pin access failed with three or four gates of one module in use
# and every other wire held.
set MODULE_CROWDING 12.0
set MODULE_GATES    2
set used [dict create]
set module_use [dict create]
proc take {roles x y} {
    global spares used module_use MODULE_CROWDING MODULE_GATES
    set best ""
    foreach role $roles {
        foreach entry [dict get $spares $role] {
            lassign $entry inst module mx my
            if {[dict exists $used [$inst getName]] || ![is_free $inst $module $role]} continue
            set crowding [expr {[dict exists $module_use $module] && ![regexp {^(flop|hold)_} $role] ? [dict get $module_use $module] : 0}]
            if {$crowding >= $MODULE_GATES} continue
            set distance [expr {abs($mx - $x) + abs($my - $y) + $MODULE_CROWDING * $crowding}]
            if {$best eq "" || $distance < $best_distance} {
                set best $entry
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "change: no free spare of [join $roles /] near $x $y" }
    set inst [lindex $best 0]
    dict set used [$inst getName] [lindex $best 1]
    if {![regexp {_(flop|hold)_[01]$} [$inst getName]]} { dict incr module_use [lindex $best 1] }
    $inst setDoNotTouch 0
    return $inst
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Every net that gains or loses a pin is routed again.
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} { dict set touched [$net getName] $net }
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        touch $old
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    touch $net
    return $net
}

# The module's low tie, for an input that a gate's function leaves unused
proc low_tie {inst} {
    global block used
    return [$block findNet "[dict get $used [$inst getName]]_const0"]
}

# A NOR of two inputs is also made of aoi21 with A2 and of oai21 with B left
# on the high tie, since a module has one nor2. Pins are given as the first
# kind names them.
set PIN_MAP {
    nor2 {
        aoi21 {A B  B A1}
        oai21 {A A1 B A2}
    }
}

proc role_pin {first role pin} {
    global PIN_MAP
    if {![dict exists $PIN_MAP $first $role]} { return $pin }
    return [dict get $PIN_MAP $first $role $pin]
}

# A gate from the free spare nearest the mean of its input drivers and its
# loads, its output on a new net or on one given
proc gate {roles name loads inputs {output ""}} {
    set points $loads
    foreach {pin net} $inputs {
        if {$net ne "low" && [driver $net] ne "NULL"} { lappend points [centre [driver $net]] }
    }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0] / [llength $points]}]
        set y [expr {$y + [lindex $point 1] / [llength $points]}]
    }
    set inst [take $roles $x $y]
    set role [lindex [split [$inst getName] _] end]
    if {[regexp {_(inv_[01])$} [$inst getName] -> whole]} { set role $whole }
    foreach {pin net} $inputs {
        if {$net eq "low"} { set net [low_tie $inst] }
        connect $inst [role_pin [lindex $roles 0] $role $pin] $net
    }
    if {$output eq ""} { set output [new_net eco13_$name] }
    connect $inst Y $output
    return $output
}

# An odd chain of inverters from a net to a pin, one stage about every
# CHAIN_STEP um along the straight line between them
set CHAIN_STEP 40.0
proc inverter_chain {name net from to} {
    global CHAIN_STEP
    lassign $from x0 y0
    lassign $to x1 y1
    set stages [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $CHAIN_STEP)))}]
    if {$stages % 2 == 0} { incr stages }
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set fraction [expr {double($stage) / ($stages + 1)}]
        set x [expr {$x0 + ($x1 - $x0) * $fraction}]
        set y [expr {$y0 + ($y1 - $y0) * $fraction}]
        set net [gate {inv_0 inv_1} ${name}_$stage [list [list $x $y] [list $x $y] [list $x $y]] [list A $net]]
    }
    return $net
}

# ----------------------------------------------------------------------------
# Ring stage: cfg_ring's error_clear
# ----------------------------------------------------------------------------
# The table below is the clear's logic on the spare kinds; equivalence with
# the patched RTL proves it.
#   toggle         xor2 of the synchronized request and its seen copy (both QN)
#   request        ao32: toggle, no load pending and ring bit 9
#   running        nor2 of the core reset and the ring reset, both asserted high
#   enable_n       nand2 of running and request
#   error_clear[i] nor2 (or aoi21, oai21) of enable_n and ring bit 16 + i
#                  inverted (QN), through a hold buffer into a flop
# In scan shift the ring bits and these flops share the test clock, and the
# path from a ring bit missed hold at FF by 1.8 ps without the hold buffer.
# The core reset arrives last, so it passes the fewest gates.
set ring_bits [register {u_cfg_ring.ring_bits[9]}]
lassign [centre $ring_bits] ring_x ring_y

# The flops come first, beside the ring bits that they sample, so that each
# gate can be taken between its inputs and its loads.
set ring_flops {}
set implemented {}
for {set i 0} {$i < 4} {incr i} {
    set bit [register "u_cfg_ring.ring_bits\[[expr {16 + $i}]\]"]
    set flop [take {flop_0 flop_1} {*}[centre $bit]]
    lappend ring_flops $flop
    lappend implemented [$flop getName] "u_cfg_ring.error_clear\[$i\]"
}
set flop_points [lmap flop $ring_flops { centre $flop }]

set sync_n    [pin_net [register u_cfg_ring.u_request_sync.data_out] QN]
set seen_n    [pin_net [register u_cfg_ring.request_seen] QN]
set pending_n [pin_net [register u_cfg_ring.load_pending] QN]
set active_n  [pin_net [register u_cfg_ring.u_ring_reset_sync.stage] QN]
set reset     [nearest_copy [pin_net [register spine_reset_n] QN] 0 $ring_x $ring_y]
set bit9      [nearest_copy [pin_net $ring_bits QN] 1 $ring_x $ring_y]

# The gates beside the flops are taken first, and the shared gates then
# between them and their inputs.
set enable_n [new_net eco13_enable_n]
for {set i 0} {$i < 4} {incr i} {
    set bit  [register "u_cfg_ring.ring_bits\[[expr {16 + $i}]\]"]
    set flop [lindex $ring_flops $i]
    set d [gate {nor2 aoi21 oai21} clear_ring_$i [list [centre $flop]] [list A $enable_n B [pin_net $bit QN]]]
    set padded [gate {hold_0 hold_1} hold_ring_$i [list [centre $flop] [centre $flop]] [list A $d]]
    connect $flop D $padded
}

set toggle  [gate xor2 toggle  {} [list A $sync_n B $seen_n]]
set request [gate ao32 request {} [list A1 $toggle A2 $pending_n A3 $bit9 B1 low]]
set running [gate nor2 running $flop_points [list A $reset B $active_n]]
gate nand2 enable_n $flop_points [list A $running B $request] $enable_n

# ----------------------------------------------------------------------------
# Sticky stage: error_clear_q and the sticky flops' next state
# ----------------------------------------------------------------------------
# A sticky flop's feedback enters its next-state logic once, within three gates. That pin takes the
# cleared value: q and not clear where it reads q, not q or clear where it
# reads QN. The pin is moved back through buffers that feed it alone, so no
# gate is left without a load.
proc feedback_pin {sticky} {
    set qn [pin_net $sticky QN]
    set copies [dict create]
    foreach entry [copies $qn] { dict set copies [[lindex $entry 0] getName] [lindex $entry 1] }
    set found {}
    set gates [list [driver [pin_net $sticky D]]]
    for {set depth 0} {$depth < 3 && [llength $gates]} {incr depth} {
        set next {}
        foreach gate $gates {
            foreach iterm [$gate getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                if {[dict exists $copies [[$iterm getNet] getName]]} {
                    lappend found $iterm
                    continue
                }
                set source [driver [$iterm getNet]]
                if {$source ne "NULL" && ![[$source getMaster] isSequential]} { lappend next $source }
            }
        }
        set gates $next
    }
    if {[llength $found] != 1} { error "change: [$sticky getName] feeds back on [llength $found] pins" }
    set pin [lindex $found 0]
    while {1} {
        set net [$pin getNet]
        set source [driver $net]
        if {$net eq $qn || [llength [loads $net]] != 1} break
        if {![regexp {^(BUF|INV)x} [[$source getMaster] getName]]} break
        set pin [$source findITerm A]
    }
    return [list $pin [dict get $copies [[$pin getNet] getName]]]
}

# clear_q is the flop's QN, the clear inverted
proc clear_sticky {name sticky clear_n} {
    lassign [feedback_pin $sticky] pin parity
    set load [list [centre [$pin getInst]]]
    set net [$pin getNet]
    if {$parity} {
        set masked [gate ao32 ${name}_masked $load [list A1 $net A2 $clear_n B1 low]]
    } else {
        set q [nearest_copy [pin_net $sticky QN] 1 {*}[lindex $load 0]]
        set masked [gate nand2 ${name}_masked $load [list A $q B $clear_n]]
    }
    connect [$pin getInst] [[$pin getMTerm] getName] $masked
}

# ring bit, sticky flop, clear name, register of the clear beside it
set stickies {
    0 u_rxv_ingress.last_error          last          u_rxv_ingress.error_clear_q[0]
    1 u_rxv_ingress.gap_error           gap           u_rxv_ingress.error_clear_q[1]
    2 u_llr_collect.chest_partial_error chest_partial u_llr_collect.error_clear_q[0]
    3 u_llr_collect.unloaded_error      unloaded      u_llr_collect.error_clear_q[1]
}
foreach {bit name label clear} $stickies {
    set sticky [register $name]
    set ring_flop [lindex $ring_flops $bit]
    set target [centre $sticky]
    set flop [take {flop_0 flop_1} {*}$target]
    lappend implemented [$flop getName] $clear
    set d [inverter_chain clear_$label [pin_net $ring_flop QN] [centre $ring_flop] [centre $flop]]
    connect $flop D $d
    clear_sticky $label $sticky [pin_net $flop QN]
}

# ----------------------------------------------------------------------------
# Gates left without a load
# ----------------------------------------------------------------------------
# Such a gate of the old logic has its inputs tied low at the nearest module
# and counts as a new spare.
set released {}
dict for {name net} $touched {
    if {[llength [loads $net]] || [llength [$net getBTerms]]} continue
    set source [driver $net]
    if {$source eq "NULL" || [dict exists $used [$source getName]]} continue
    if {[string match spare_* [$source getName]]} continue
    lassign [centre $source] x y
    set tie_module ""
    foreach entry [dict get $spares tie_lo] {
        lassign $entry tie module mx my
        set distance [expr {abs($mx - $x) + abs($my - $y)}]
        if {$tie_module eq "" || $distance < $best_distance} {
            set tie_module $module
            set best_distance $distance
        }
    }
    set low [$block findNet ${tie_module}_const0]
    foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} { connect $source [[$iterm getMTerm] getName] $low }
    }
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} { $iterm disconnect }
    }
    dict unset touched $name
    odb::dbNet_destroy $net
    lappend released [$source getName]
}
puts "Change: [llength $released] gates released as spares: $released"

# ----------------------------------------------------------------------------
# Report of the spares used
# ----------------------------------------------------------------------------
set report [open $results/reports/10_change_spares.rpt w]
puts $report [format "%-32s %-10s %s" cell kind module]
foreach name [lsort [dict keys $used]] {
    set inst [$block findInst $name]
    puts $report [format "%-32s %-10s %s" $name [[$inst getMaster] getName] [dict get $used $name]]
}
close $report
puts "Change: [dict size $used] spare cells used, [dict size $touched] nets touched"

# Spare flops and the RTL registers that they implement, for equivalence
set report [open $results/reports/10_change_registers.txt w]
foreach {flop register} $implemented { puts $report "$flop $register" }
close $report

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
set names [open $results/reports/10_change_nets.txt w]
dict for {name net} $touched {
    puts $names $name
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
close $names
write_def $results/10_change_edit.def

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------
# The router moves neighbours of the changed nets, and routes again every net
# with wire above its top layer. Every other net is therefore held: its wire
# becomes special wire of the same shapes, which the router takes as fixed.
# Only the changed nets' wires are taken from this session.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "Change: $held nets held"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# A further call of the router goes on from the wires of the last, and closed
# the pin access in a crowded module where one call left markers.
proc route_changed {} {
    global results MIN_ROUTING_LAYER ECO_TOP_LAYER
    detailed_route -output_drc $results/reports/10_change_drc.rpt \
                   -bottom_routing_layer $MIN_ROUTING_LAYER \
                   -top_routing_layer $ECO_TOP_LAYER \
                   -verbose 1
    set markers 0
    set drc [open $results/reports/10_change_drc.rpt]
    while {[gets $drc line] >= 0} {
        if {[string match "*violation type*" $line]} { incr markers }
    }
    close $drc
    puts "Change: $markers router markers"
    return $markers
}

global_route -end_incremental
set markers [route_changed]
for {set call 2} {$call <= 3 && $markers} {incr call} { set markers [route_changed] }

# Markers left on a used spare's pins bar that spare, and make runs the
# change again without it.
if {$markers} {
    set points {}
    set drc [open $results/reports/10_change_drc.rpt]
    while {[gets $drc line] >= 0} {
        if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\)} $line -> x y]} { lappend points [list $x $y] }
    }
    close $drc
    set list [open $results/10_change_banned.txt a]
    foreach name [dict keys $used] {
        if {[string match *_flop_* $name]} continue
        set box [[$block findInst $name] getBBox]
        foreach point $points {
            lassign $point x y
            if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] - 0.1 * $dbu && $y * $dbu <= [$box yMax] + 0.1 * $dbu} {
                puts $list $name
                puts "Change: $name is barred, its pins hold router markers"
                break
            }
        }
    }
    close $list
}
if {$markers} { error "change: $markers router markers, see $results/reports/10_change_drc.rpt" }

write_def $results/10_change_routed.def
