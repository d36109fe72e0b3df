# ============================================================================
# layout_hooks.tcl : layout tool settings beyond OpenROAD's commands
# ============================================================================

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The repairs would also buffer nets into and over hardened blocks against
# crosstalk, which no limit of the project asks for. At the top this added
# 3,660 buffers in the spine at global route, so it is turned off. The
# setting is kept in the database.
set_signoff_parts -noise_cures 0

# ----------------------------------------------------------------------------
# Extraction in a trial
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database, so a stage that
# goes on routing extracts in a trial that is taken back.
proc extract_to_file {rules spef} {
    begin_trial
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    end_trial -undo
}
