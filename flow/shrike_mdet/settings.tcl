# ============================================================================
# settings.tcl : flow settings of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The partition comes in as the abstract of its own placed run.
set PARTITION_VIEWS   [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "build/mdet_part/views"}]
set BLOCK_LEFS        [list $PARTITION_VIEWS/mdet_part.lef]
set BLOCK_LIBS        [list $PARTITION_VIEWS/mdet_part_[string tolower $CORNER].lib]

# ----------------------------------------------------------------------------
# Constraints in the flow
# ----------------------------------------------------------------------------
# scan_mode stays at 0, so that the clock muxes pass clk and ring_clk alone.
set FREE_TEST_PORTS   {mbist_mode}

# The test clock is stopped by case analysis in the functional constraints.
set UNBUFFERED_INPUTS {scan_clk}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set WEST_COLUMN       20.0
set EAST_COLUMN       35.0
set CHANNEL           12.0
set SPINE             31.0
set CORE_SPACE        0.0

# Partition places by instance: column and row. North partitions are R0,
# south ones MX, so every pin edge faces the spine.
set PARTITION_SLOTS   {u_part0 {west north} u_part1 {east north} u_part2 {west south} u_part3 {east south}}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Bumps at 50 um over the whole die, alternating VDD and VSS in both directions.
# M8 and M9 allow straps of 2 um at most, so both carry groups of them. The
# grid generator drops a strap that stands closer than about 2.5 um to another
# of its group, so the straps of a group stand 4.5 um apart.
set BUMP_PITCH        50.0
set BUMP_OFFSET       25.0
set BUMP_STRAP_GAP    2.0
set M9_STRAP_WIDTH    2.0
set M9_STRAP_PITCH    4.5
set M9_STRAPS         2
set M8_STRAP_WIDTH    2.0
set M8_STRAP_PITCH    4.5
set M8_STRAPS         2

# M8 and M9 carry no signals, so a second set of groups stands halfway
# between the bump lines, which halves the spreading paths of both layers.
set STRAP_GROUP_SETS  {0.0 25.0}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set SCAN_CHAINS       16

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set MAX_ROUTING_LAYER M7
set SUPPLY_TOP_LAYER  M9
