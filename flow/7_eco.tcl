# ============================================================================
# 7_eco.tcl : timing ECO on the routed database
# ============================================================================

set previous_stage 7_route
source flow/load_corners.tcl

set block [ord::get_db_block]
foreach scene {ss ff} { read_spef -corner $scene $results/7_route.spef }

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
proc cell_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isCore]} {
            dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        }
    }
    return $cells
}

# Fill removed and global routes opened, once a round
proc open_eco {} {
    global before
    if {[info exists before]} return
    remove_fillers
    set before [cell_snapshot]
    global_route -start_incremental
}

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "ECO: routed setup %.1f ps, hold %.1f ps" $setup $hold]
# Hold is repaired only where it is short of the level's margin, because the
# repair also pads endpoints that meet hold narrowly, and on the top's input
# ports those buffers took the setup that the earlier repair had won. Setup
# is repaired last.
if {$setup < 0 || $hold < $HOLD_MARGIN} {
    report_stage 7_eco_before
    open_eco
    if {$hold < $HOLD_MARGIN} {
        repair_timing -hold -hold_margin $HOLD_MARGIN
    }
    repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
}

# Slew of the nets under case analysis
# The functional view holds scan_mode at the top, so its nets carry no slew
# here while sign-off judges them, and one reached 367 ps against the 320 ps
# limit. The repair runs once with those ports free.
if {[info exists SLEW_FREE_PORTS]} {
    foreach port $SLEW_FREE_PORTS { unset_case_analysis [get_ports $port] }
    set misses [sta::max_slew_violation_count]
    puts "ECO: $misses slew misses with $SLEW_FREE_PORTS free"
    if {$misses > 0} {
        open_eco
        repair_design
    }
}

# Sign-off holds the test ports that the flow frees, which moves the
# registers' mean latency and with it the port budgets, so hold is mended in
# that view too. The repair command put 1,569 buffers on 92 endpoints here, so
# the view is mended endpoint by endpoint.
set HELD_HOLD_MARGIN 5
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "ECO: routed hold %.1f ps with the test ports held" $hold]
if {$hold < 0} {
    open_eco
    mend_hold func $HELD_HOLD_MARGIN 0
}

# Nets with router markers
proc marked_nets {file} {
    set marked [dict create]
    set report [open $file]
    foreach line [split [read $report] \n] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] { dict set marked $name 1 }
    }
    close $report
    return $marked
}
set marked [marked_nets $results/reports/7_route_drc.rpt]
if {[dict size $marked]} {
    puts "ECO: [dict size $marked] nets with router markers"
    open_eco
}

# A level with the shift scene always takes a round, since its shift hold
# is judged only after the rounds.
if {[info exists SHIFT_HOLD_REPAIR] && $SHIFT_HOLD_REPAIR} { open_eco }

# Nothing to repair
if {![info exists before]} {
    file copy -force $results/7_route.odb $results/7_eco.odb
    file copy -force $results/7_route.def $results/7_eco.def

    # The copies keep the routed stage's dates, older than this stage's
    # signature, which would run the stage again on every call.
    foreach name {7_eco.odb 7_eco.def} { file mtime $results/$name [clock seconds] }
    file copy -force $results/reports/7_route_drc.rpt $results/reports/7_eco_drc.rpt
    puts "ECO: nothing to repair"
    exit
}

# ----------------------------------------------------------------------------
# Legalize, fill and route a round
# ----------------------------------------------------------------------------
# Only new and resized cells may move. The rest are locked while the
# placement is legalized, and placed again after it. The nets of moved, new
# and resized cells, and the marked ones, are routed again; with
# resized_in_place 0, a cell that only changed its master in place leaves its
# nets to the incremental global route. Returns the cells added.
proc close_eco {marked {resized_in_place 1}} {
    global before results FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![[$inst getMaster] isCore]} continue
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        if {!$resized_in_place && [dict exists $before $name]
            && [lindex [dict get $before $name] 1] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach name [dict keys $marked] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { dict set touched $name $net }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set added [expr {[dict size [cell_snapshot]] - [dict size $before]}]
    puts "ECO: $added cells added, [dict size $touched] nets to route again"
    global_route -end_incremental

    filler_placement $FILL_CELLS
    global_connect
    detailed_route -output_drc $results/reports/7_eco_drc.rpt \
                   -bottom_routing_layer $MIN_ROUTING_LAYER \
                   -top_routing_layer $MAX_ROUTING_LAYER \
                   -verbose 1
    unset before
    return $added
}
close_eco $marked

# ----------------------------------------------------------------------------
# Second round on the extracted wires
# ----------------------------------------------------------------------------
# Setup is timed on the extraction of the routed wires, in the flow's view
# (test ports free) and in sign-off's (held). If either is short of
# ECO_SETUP_RESERVE, setup is repaired once more and the changed nets are
# routed again. The extraction would drop the router's patches, so the
# layout tool's hooks extract into a file and keep the database as it was.
proc extracted_slacks {} {
    global results PLATFORM_DIR
    extract_to_file $PLATFORM_DIR/rcx_patterns.rules $results/7_eco_round.spef
    read_spef $results/7_eco_round.spef
    file delete $results/7_eco_round.spef

    set slacks [dict create]
    foreach view {held free} {
        read_view $view
        set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
        set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
        puts [format "ECO: extracted setup %.1f ps, hold %.1f ps, test ports %s" $setup $hold $view]
        dict set slacks $view $setup
    }
    return $slacks
}

proc read_view {view} {
    global level
    if {$view eq "free"} {
        read_constraints
    } else {
        read_sdc constraints/$level.func.sdc
        set_propagated_clock [all_clocks]
    }
}

# Sign-off's view read 1.8 ps below the flow's on release 1.1, where a case
# on mbist_run picks slower arcs of a few gates, so it is repaired first.
# The repair leaves a miss of under about 1.4 ps (0.2 % of the period) as
# it is, so a second round aims ECO_RETRY_ALLOWANCE above the reserve, for
# the wires to be routed again. Cells on clock nets keep their masters:
# resizing a register had its clock net routed anew, which moved the
# launch of its neighbours by 1 ps. For the same reason the nets of cells
# resized in place are left to the incremental route, which routes again
# those whose wires the repair took off: rerouting a whole net for one of
# its 17 loads took 1.3 ps from another path.
set ECO_RETRY_ALLOWANCE 1.0

set slacks [extracted_slacks]
if {[dict get $slacks held] < $ECO_SETUP_RESERVE || [dict get $slacks free] < $ECO_SETUP_RESERVE} {
    set marked [marked_nets $results/reports/7_eco_drc.rpt]
    open_eco
    set clock_cells [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] { dict set clock_cells [[$iterm getInst] getName] 1 }
    }
    set clock_cells [lmap name [dict keys $clock_cells] { sta::find_instance $name }]
    set_dont_touch $clock_cells

    set aim [expr {$ECO_SETUP_RESERVE + $ECO_RETRY_ALLOWANCE}]
    foreach view {held free} {
        read_view $view
        if {[sta::worst_slack_cmd max] * 1e12 < $aim - 0.1} {
            repair_timing -setup -setup_margin $aim
        }
        puts [format "ECO: second round, estimated setup %.1f ps, hold %.1f ps, test ports %s" \
                  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $view]
    }
    unset_dont_touch $clock_cells
    close_eco $marked 0
}

# ----------------------------------------------------------------------------
# Hold in scan shift, last
# ----------------------------------------------------------------------------
# Its scene replaces the functional constraints of the session, so it comes
# after both rounds, on the extraction of their wires, and routes its own
# buffers.
if {[info exists SHIFT_HOLD_REPAIR] && $SHIFT_HOLD_REPAIR} {
    extract_to_file $PLATFORM_DIR/rcx_patterns.rules $results/7_eco_round.spef
    add_shift_scene
    read_spef $results/7_eco_round.spef
    file delete $results/7_eco_round.spef
    set shift_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    puts [format "ECO: extracted shift hold %.1f ps" $shift_hold]
    if {$shift_hold < $SHIFT_HOLD_MARGIN} {
        set marked [marked_nets $results/reports/7_eco_drc.rpt]
        open_eco
        mend_hold shift $SHIFT_HOLD_MARGIN 0
        close_eco $marked
    }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $results/7_eco.odb
write_def $results/7_eco.def
