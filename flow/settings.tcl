# ============================================================================
# settings.tcl : flow settings shared by both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------
set PLATFORM_DIR          [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set TECH_LEF              $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set SC_LEF                [lsort [glob $PLATFORM_DIR/lef/asap7sc7p5t_28_*_1x_220121a.lef]]
set MACRO_NAMES           {fakeram_256x128 fakeram7_64x256 fakeram_256x64}
set CORNER                [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set VT_LIST               {LVT RVT SLVT}
set DONT_USE_CELLS        {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* SDFL*}
set NUM_CORES             [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set PLACE_SITE            asap7sc7p5t
set ROW_HEIGHT            0.270
set SITE_WIDTH            0.054
set TAP_CELL_NAME         TAPCELL_ASAP7_75t_R
set TAP_DISTANCE          25
set MACRO_ROWS_HALO_X     2.0
set MACRO_ROWS_HALO_Y     2.0
set PORT_BUFFER           BUFx4_ASAP7_75t_R
set UNBUFFERED_INPUTS     {}
set IO_PLACER_H           M4
set IO_PLACER_V           M5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# DFFHQNxN takes SDFHxN of the same flavour. Both have QN only.
set SCAN_FLOP_MAP         {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set SCAN_ENABLE_PORT      scan_en

# Inputs left out of setup repair, named by a level
set FLOW_SETUP_FREE_INPUTS {}

# Stage names of two-flop synchronizers, first then second
set SCAN_SYNC_STAGES      {.meta .data_out}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set MIN_ROUTING_LAYER     M2
set MIN_CLK_ROUTING_LAYER M4
set PLACE_DENSITY         0.70

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# One module by role and cell, in RVT like the registers. The 2:1 select is
# ao22 with inv_0 on its select. The hold buffers are named here because the
# list of cells not to use bars them elsewhere.
set SPARE_CELLS {
    tie_lo  TIELOx1_ASAP7_75t_R
    inv_0   INVx2_ASAP7_75t_R
    inv_1   INVx2_ASAP7_75t_R
    buf     BUFx2_ASAP7_75t_R
    nand2   NAND2x1_ASAP7_75t_R
    nor2    NOR2x1_ASAP7_75t_R
    aoi21   AOI21x1_ASAP7_75t_R
    oai21   OAI21x1_ASAP7_75t_R
    ao32    AO32x1_ASAP7_75t_R
    ao22    AO22x1_ASAP7_75t_R
    xor2    XOR2x2_ASAP7_75t_R
    hold_0  HB1xp67_ASAP7_75t_R
    hold_1  HB1xp67_ASAP7_75t_R
    flop_0  SDFHx1_ASAP7_75t_R
    flop_1  SDFHx1_ASAP7_75t_R
    tie_hi  TIEHIx1_ASAP7_75t_R
}
set SPARE_REACH           30.0
set SPARE_REACH_MARGIN    1.0
set SPARE_PITCH           28.0
set SPARE_SEARCH          10.0

# The band along the core's edge holds the port registers. It is narrow,
# because rows 8 um tall run under the input buffer's macros and the top's
# west column is 20 um wide.
set SPARE_EDGE_KEEPOUT    4.0
set SPARE_CORE_FLOPS      *
