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
