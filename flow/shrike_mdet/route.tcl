# ============================================================================
# route.tcl : top clock tree and routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree is balanced to the partitions' clock pins with the latency that
# their views give, and to the top's own registers.
set CTS_ROOT_BUFFER      BUFx12_ASAP7_75t_L
set CTS_BUFFERS          {BUFx12_ASAP7_75t_L}
set CTS_MAX_SKEW         25
set CTS_WIRE_LAYER       M5

set CTS_DETACHED_MACROS  {fakeram_256x64}
set CTS_MACRO_CLOCK_PIN  clk

# In scan shift the ring and core trees both carry scan_clk, and the paths
# between the two domains are then timed as one clock. The ring tree is the
# shorter, so its root takes buffers until its mean latency meets the core's.
set CTS_ALIGNED_CLOCKS   {ring_clk clk}
set CTS_ALIGN_BUFFER     BUFx4_ASAP7_75t_L
set CTS_ALIGN_TOLERANCE  10

# The partitions' registers are placed on the mean latency of the top's own
# registers (cts.tcl).
set CTS_PARTITION_MASTER    mdet_part
set CTS_PARTITION_CLOCK_PIN clk
set CTS_PARTITION_BUFFER     BUFx12_ASAP7_75t_L
set CTS_PARTITION_BUFFER_GAP 12
set CTS_PARTITION_LEAF_SIZES {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set HOLD_MARGIN          5
set SETUP_MARGIN         0

# The routed ECO repairs setup to 3 ps above zero, because routing the
# changed nets again took back up to 2.6 ps of it.
set ECO_SETUP_MARGIN     3

# Ports held by case analysis whose nets the routed ECO repairs for slew
set SLEW_FREE_PORTS      {scan_mode}

# The ring and core trees both carry scan_clk in scan shift, where paths
# between them and from the ring reset pin need hold of their own.
set SHIFT_HOLD_REPAIR    1
set SHIFT_HOLD_MARGIN    6

# Setup reserve of the routed ECO's second round. With spare modules the
# top's routed ECO ended at -12.6 ps in sign-off's view, on llr_data outputs
# whose registers sit on late leaves, since its one round repaired the
# flow's view alone. The second round costs only resizes here: aimed at
# 3.5 ps it ended at +2.9 ps in the flow's extraction, at 8 ps at +8.0 ps.
set ECO_SETUP_RESERVE    8

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Over a partition only M7 is free, because its abstract blocks M1 to M6.
set ROUTING_ADJUSTMENT   0.25

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------
set FILL_CELLS           {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
