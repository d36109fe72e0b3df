# ============================================================================
# handoff_model.tcl : block timing model of one mode and corner
# ============================================================================

source flow/flat_load.tcl
set handoff $::env(HANDOFF)
set work    $::env(HANDOFF_WORK)
set corner  [string tolower $CORNER]

# ----------------------------------------------------------------------------
# Block constraints
# ----------------------------------------------------------------------------
# The mode's SDC as sign-off reads it, with every port reference resolved to
# a register pin of the flat netlists, so that it stands without the
# sign-off helpers. The references are those of the SS corner.
if {$CORNER eq "SS"} {
    write_sdc $handoff/shrike_mdet.$mode.sdc
}

# ----------------------------------------------------------------------------
# Constraints of the model
# ----------------------------------------------------------------------------
# The model is written from the mode's SDC without its driving cell, which
# would otherwise add the slow buffer's delay to every arc. The new mode
# replaces the one that the loading read, and drops its constraints.
set file  [open constraints/shrike_mdet.$mode.sdc]
set lines [split [read $file] \n]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} { error "model: the $mode SDC has no set_driving_cell to leave out" }

file mkdir $work
set sdc $work/shrike_mdet.$mode.model.sdc
set file [open $sdc w]
puts $file [join $kept \n]
close $file

set_mode $mode
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
write_timing_model -library_name shrike_mdet_${mode}_$corner -cell_name shrike_mdet \
    $handoff/shrike_mdet_${mode}_$corner.lib
