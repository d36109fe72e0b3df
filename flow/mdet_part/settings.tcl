# ============================================================================
# settings.tcl : flow settings of the partition
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set BLOCK_LEFS        {}
set BLOCK_LIBS        {}

# ----------------------------------------------------------------------------
# Constraints in the flow
# ----------------------------------------------------------------------------
# MBIST paths are timed at core speed with the functional ones.
set FREE_TEST_PORTS   {mbist_run}

# With scan_en free, the scan inputs reach each chain's first flop in the
# functional timing, where they are not captured. These paths count only in
# shift, at the test clock, which sign-off times.
set FLOW_SETUP_FREE_INPUTS {scan_in*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core holds cells and macros at 63%, with every flop counted as its scan
# twin, and is about twice as wide as tall.
set CORE_UTILIZATION  63
set CORE_ASPECT_RATIO 0.5
set CORE_SPACE        1.08

# Core frozen at the RTL freeze
# The outline is 317.466 x 159.570 um with CORE_SPACE on every side.
set FROZEN_CORE_WIDTH  315.306
set FROZEN_CORE_HEIGHT 157.410

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set SCAN_CHAINS       4

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set MAX_ROUTING_LAYER M6
set SUPPLY_PIN_LAYER  M6

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Room beside the macros' pin edges is left to their hold buffers.
set SPARE_MACRO_KEEPOUT   3.0
set SPARE_CLOCK_FLOPS     {}
