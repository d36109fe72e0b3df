# ============================================================================
# grid.tcl : partition grid, rails to M6 supply pins
# ============================================================================

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M5 straps run over the macros too, where they meet the macros' M4 supply
# pins. The M6 straps are the partition's supply pins. Rows that end at a
# macro halo get a strap pair at their end.
source flow/row_end_straps.tcl

define_pdn_grid -name core -voltage_domains CORE -pins $SUPPLY_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 1.500
add_row_end_straps core M5 0.120 0.072 5.40 1.500 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 1.504
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} \
    -halo [list $MACRO_ROWS_HALO_X $MACRO_ROWS_HALO_Y $MACRO_ROWS_HALO_X $MACRO_ROWS_HALO_Y]
add_pdn_connect -grid sram -layers {M4 M5}
