# ============================================================================
# 1_floorplan.tcl : outline, macros, taps and pins
# ============================================================================

set netlist $::env(NETLIST)
source flow/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline, macros and pins of the level
# ----------------------------------------------------------------------------
source flow/$level/floorplan.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $TAP_DISTANCE \
        -tapcell_master $TAP_CELL_NAME \
        -endcap_master $TAP_CELL_NAME \
        -halo_width_x $MACRO_ROWS_HALO_X \
        -halo_width_y $MACRO_ROWS_HALO_Y

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_design_area
write_db  $results/1_floorplan.odb
write_def $results/1_floorplan.def
