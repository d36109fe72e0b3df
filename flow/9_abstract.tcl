# ============================================================================
# 9_abstract.tcl : partition LEF and one corner's timing view
# ============================================================================

# The SDC leaves out its driving cell for the views, or every arc would carry
# the slow buffer's delay (about 25 ps).
set partition_views 1
set previous_stage $::env(ABSTRACT_SOURCE)
set ::clock_tree_built [expr {$previous_stage ne "4_place"}]
source flow/load.tcl

# Clock tree and parasitics of the source
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    read_spef $results/$previous_stage.spef
} else {
    estimate_parasitics -placement
}

# Views
# Each corner gets a session of its own, because with several corners loaded
# every view takes the slow clock-to-output.
file mkdir $results/views
if {$CORNER eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/views/$level.lef
}
write_timing_model -library_name ${level}_[string tolower $CORNER] $results/views/${level}_[string tolower $CORNER].lib

# Mean register latency below the clock pin
# The top's clock tree adds this to the pin's arrival, to align the
# partition's registers with the top's own.
if {$::clock_tree_built} {
    set pins [all_registers -clock clk -clock_pins]
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
    set latency [open $results/views/${level}_[string tolower $CORNER].latency w]
    puts $latency [format "%.2f" [expr {$total / max(1, [llength $pins])}]]
    close $latency
}

