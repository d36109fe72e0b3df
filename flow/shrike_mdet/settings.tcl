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

# Partition places by instance (column and row). North partitions are R0 and
# south ones MX, so every pin edge faces the spine.
set PARTITION_SLOTS   {u_part0 {west north} u_part1 {east north} u_part2 {west south} u_part3 {east south}}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Bumps at 50 um over the whole die, alternating VDD and VSS in both directions.
# M8 and M9 carry VDD and VSS straps in turn over the whole die. The straps
# are 2 um, the widest the layers allow, and a little more than the 1 um that
# width needs apart, so eight pairs fit in one bump pitch. The offset is the
# centre of the first strap, a VSS one, and puts a VSS strap 1.56 um west and a
# VDD strap 1.56 um east of every bump line, so every pad lands on the same
# share of its net. Nothing is placed below the offset, so it must stay within
# the first pitch.
set TOP_STRAP_WIDTH   2.0
set TOP_STRAP_SPACING 1.125
set TOP_STRAP_PITCH   6.25
set TOP_STRAP_OFFSET  4.688

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set SCAN_CHAINS       16

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set MAX_ROUTING_LAYER M7
set SUPPLY_TOP_LAYER  M9

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The rows in the 12 um channel between the partition columns are 8 um
# wide inside the halos, so a module keeps no more than the halo from a
# partition. Two spare flops sit beside the ring's registers on the ring
# clock.
set SPARE_MACRO_KEEPOUT   2.0
set SPARE_CLOCK_FLOPS     {ring u_cfg_ring.* 2}
