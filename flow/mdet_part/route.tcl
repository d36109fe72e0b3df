# ============================================================================
# route.tcl : partition clock tree and routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Sign-off holds registers on port paths within 30 ps of the mean latency.
# The bound leaves a few picoseconds of that for routing.
set CTS_ROOT_BUFFER      BUFx12_ASAP7_75t_L
set CTS_BUFFERS          {BUFx12_ASAP7_75t_L}
set CTS_MAX_SKEW         25
set CTS_WIRE_LAYER       M5

# The SRAM macros are taken off the tree while it is built and then hung on
# the nearest leaf of the ungated register tree.
set CTS_DETACHED_MACROS  {fakeram_256x128 fakeram7_64x256}
set CTS_MACRO_CLOCK_PIN  clk

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Flat timing reads hold inside a partition 4 to 6 ps worse than the
# partition alone, so that much more is kept here.
set HOLD_MARGIN          10
set SETUP_MARGIN         0

# The routed ECO repairs setup to 3 ps above zero. Routing the changed nets
# again and the test ports that sign-off holds took back 2.6 ps of it on
# release 1.1, so a second round on the extracted wires brings both views
# up to the reserve below.
set ECO_SETUP_MARGIN     3

# A change made later in metal alone routes its nets again and may not
# resize, so the routed base keeps a setup reserve on the extracted wires.
# Flat timing read 0.05 ps below the flow here, so the reserve is aimed
# 0.5 ps above the 3 ps asked for.
set ECO_SETUP_RESERVE    3.5

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set ROUTING_ADJUSTMENT   0.25

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------
set FILL_CELLS           {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
