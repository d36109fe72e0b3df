# ============================================================================
# flat_load.tcl : both levels' final netlists at one corner, flat
# ============================================================================

set top     $::env(FLAT_TOP)
set inputs  $::env(FLAT_INPUTS)
set mode    $::env(MODE)
set CORNER  $::env(CORNER)
source flow/settings.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# One corner a session. The partition is linked from its netlist, so its
# abstract Liberty is not read.
foreach vt $VT_LIST {
    foreach {group release} {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib} {
        read_liberty $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_${vt}_${CORNER}_nldm_$release
    }
}
foreach name $MACRO_NAMES { read_liberty $PLATFORM_DIR/lib/NLDM/$name.lib }

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Fill, decap and tap cells have no Liberty and link as empty boxes.
read_verilog $inputs/mdet_part.final.v
if {$top ne "mdet_part"} { read_verilog $inputs/$top.final.v }
link_design $top
set_thread_count $NUM_CORES

set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == mdet_part" *] { get_full_name $cell }]]
if {$top ne "mdet_part" && [llength $partitions] != 4} {
    error "flat: [llength $partitions] partition instances found, 4 expected"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Each final SPEF is one extraction with the platform's rules, which hold a
# single RC model, so the same files serve both corners. The SPEF goes in
# ahead of the SDC, whose port budgets are measured on the annotated tree.
read_spef $inputs/$top.final.spef
foreach instance $partitions {
    read_spef -path $instance $inputs/mdet_part.final.spef
}
with_output_to_variable annotation { report_parasitic_annotation }

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Mode SDC behind a built tree
set ::clock_tree_built 1
read_sdc constraints/$top.$mode.sdc
set_propagated_clock [all_clocks]

# Level of a pin or instance by full name (top or u_partN)
proc level_of {name} {
    if {[regexp {^(u_part[0-9]+)/} $name -> instance]} { return $instance }
    return top
}
