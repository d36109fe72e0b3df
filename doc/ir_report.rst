==========================================
shrike-mdet IR drop report
==========================================

1. Design
=========

shrike-mdet is built as a top level, ``shrike_mdet`` (701.946 x 350.190 um),
that holds four copies of the partition ``mdet_part``. Each level has its own
power grid, and the top is fed at 0.7 V through 98 bumps on a 50 um pitch,
49 for each rail, which alternate between VDD and VSS in both directions.

.. figure:: images/bump_map.png
   :width: 100%

   Supply bumps of the top over the die outline, each drawn as its 16 um pad
   (red VDD, blue VSS). Rendered by ``scripts/ir_map.py`` from the top's
   feed-point file as committed with commit 989fce1.

2. Method
=========

Each level is analysed on its own by the ir check of the sign-off command,
one rail at a time. The check solves the grid's resistance network for
static currents, with every cell and macro drawing its average power from
the TT power analysis of the workload testbench, and reports the worst drop
at a supply pin. The supply is ideal at the sources listed in the following
table, so the package and the bumps add nothing.

=========  ================================================  =====================
level      ideal sources per rail                            limit at the
                                                             workload's power
=========  ================================================  =====================
partition  its 29 supply pin shapes on M6                    0.8%
top        the feed points of its bump pads on M9, 2 um      1.6%
           apart
=========  ================================================  =====================

A cell inside a partition sees the partition's own drop on top of the top's
drop at the partition's pins, so the two are summed per rail. The limit of
3% per rail applies at 1.25 times the workload's power and is shared as
1.0% for the partition and 2.0% for the top (specification, section 12). A
static drop scales with the power, so each level's worst drop is multiplied
by 1.25 before the sum (``make ir-sum``).

Each macro draws the power of its model under the workload plus the figure
that the specification assigns to it: 2.6 mW per 256x128, 2.2 mW per 64x256
and 1.6 mW per 256x64 macro. The activity is taken over the workload's
full-load window, from its first release to its last acceptance. All
results are estimates, because the macro figures are assumed, the layers'
resistances are nominal and the sources are ideal.

2.1 Runs
--------

Every figure of this report comes from the release 1.3 run of commit
15e23d2 (run record r31), namely the partition's whole sign-off run, the
top's whole sign-off run and the project's stand-in for the top,
``make ir-grid``, on that build. Each run takes its activity over the
workload's full-load window, from 387.5 to 1,127.0 ns of the run (1,043
clock cycles), where the partition draws 132.1 mW at TT in total, 24.5 mW
of it in its eight macros, and the top's own cells and macros 42.7 mW.
Release 1.1 drew 130.3 mW and 41.2 mW (run record r27), before the spare
cells were added, and release 1.0 159.1 mW and 48.2 mW (run record r25),
before the macro clocks were gated.

The build is named by the sha256 of each level's final DEF in the following
fields. ``make ir-maps-doc`` writes them once it has found that each level's
IR run read that DEF, and the hand-off delivers this report only with the
build that it names.

:shrike_mdet: 05feb2077885118a3e6d3c77c366fac22f0a130e5e8751eccb952efccb1327cd
:mdet_part: 409e19c8dce51ec6e19d3f67f09bb366f1c87ef0bf176d0e2db4731efa91e130

The sign-off check draws each partition's whole current into the top's grid
at one node, the partition's centre on one of its M6 pin shapes, so up to
9 mA climb each V6 array next to the four centres. The partition's cells
draw that current over its 29 pin shapes a rail and their 841 crossings
with the top's M7. The check's top figure is therefore held as a fault of
the check, and the top is judged by the stand-in, which solves the top's
grid from its final DEF with the resistances of the specification,
section 12.1. In the stand-in the top's cells and macros draw their power
per instance from the top's power analysis, and each partition copy draws
its current at the 1,856 points where its own ir run drew it through V5,
placed through the copy's origin and orientation. The M1 and M2 rails are
separate layers joined by the V1 rungs, as the check models them. On
release 1.2's build, whose final DEFs release 1.3 repeats byte for byte,
the stand-in gave the check's figures within 0.05 points on both rails,
with each partition drawn at the check's one node and with the partitions
drawing nothing (run record r30, section 6).

3. Results
==========

The worst drop of each rail and level at the workload's power is listed in
the following table, with its place in the level's own coordinates. The
top is given twice, as the stand-in solves it and as the sign-off check
reads it with each partition's current at one node.

=====  =================  =================  =====  ===================================
rail   level              worst drop         limit  place
=====  =================  =================  =====  ===================================
VDD    partition          0.558% (3.91 mV)   0.8%   ``clkbuf_leaf_342_clk``
                                                    at (264.816, 59.13) um
VSS    partition          0.568% (3.98 mV)   0.8%   ``clkbuf_leaf_342_clk``
                                                    at (264.816, 59.4) um
VDD    top, stand-in      1.120% (7.84 mV)   1.6%   ``clkbuf_15_9__f__12623_``
                                                    at (680.292, 116.91) um
VSS    top, stand-in      1.340% (9.38 mV)   1.6%   ``_25052_`` at (680.967, 173.34) um
VDD    top, check         4.647% (32.5 mV)   1.6%   ``u_part3`` at (508.173, 81.002) um
VSS    top, check         4.465% (31.3 mV)   1.6%   ``u_part2`` at (178.749, 81.386) um
=====  =================  =================  =====  ===================================

The top's worst points in the stand-in lie in the east column beside the
delay-buffer macros, between bump rows: a clock buffer on VDD and a gate on
VSS, with 0.26 points of the top's limit to spare on VSS. Each partition copy's pins see
at most 7.3 mV, and its current spreads over the 841 V6 arrays with at most
0.71 mA in one. The partition's worst point on both rails is a clock leaf
buffer at (264.8, 59.1) um; in release 1.1 it lay near the west edge, in
the rotation unit and at another leaf buffer (0.549% and 0.600%).

The sum per rail at 1.25 times the workload's power is given in the
following table against the limit of 3% (``make ir-sum``). The check's top
figure at 1.25 times is given beside it and is not judged.

=====  ================  ============  ======  =====  ======  =============
rail   partition x 1.25  top x 1.25    sum     limit  result  check's top
                         (stand-in)                           x 1.25
=====  ================  ============  ======  =====  ======  =============
VDD    0.698%            1.400%        2.098%  3%     met     5.809%
VSS    0.711%            1.675%        2.386%  3%     met     5.581%
=====  ================  ============  ======  =====  ======  =============

The partition stays within its 1.0% share and the top within its 2.0%,
with 0.90 points of the sum to spare on VDD and 0.61 on VSS.

4. Drop maps
============

Each map shows the worst drop among the supply pins in every bin of the
level, 1 um square for the partition and 2 um for the top, in % of 0.7 V.
The colour scale is fixed from 0 to 1.5 times the level's limit. It runs
from dark blue to yellow up to the limit, which is the black line across
the bar, and from red to dark red above it. The worst pin is ringed on the
map, and the arrow beside the bar points at its value. Grey bins hold no
supply pin. On the top's maps the pads of the rail's bumps are drawn as
white squares, and the dots over the partitions are the points at which
each copy draws its current.

The partition's maps are rendered by ``make ir-maps`` and the top's by
``make ir-grid-maps``, and both are copied here by ``make ir-maps-doc``.
Each picture also carries the name of its voltage file in its text chunk.

.. figure:: images/ir_mdet_part_VDD.png
   :width: 100%

   Static VDD drop of the partition (estimate), from its whole run in the
   release 1.3 run. Worst 0.558% at ``clkbuf_leaf_342_clk``, limit 0.8%.

.. figure:: images/ir_mdet_part_VSS.png
   :width: 100%

   Static VSS drop of the partition (estimate), from the same run. Worst
   0.568% at ``clkbuf_leaf_342_clk``, limit 0.8%.

.. figure:: images/ir_grid_VDD.png
   :width: 100%

   Static VDD drop of the top with the four partitions drawing at their
   pins (stand-in, estimate), on the release 1.3 build, with the VDD bumps.
   Worst 1.120% at ``clkbuf_15_9__f__12623_`` in the east column, limit
   1.6%.

.. figure:: images/ir_grid_VSS.png
   :width: 100%

   Static VSS drop of the top with the four partitions drawing at their
   pins (stand-in, estimate), on the release 1.3 build, with the VSS bumps.
   Worst 1.340% at ``_25052_`` in the east column, limit 1.6%.

5. Open
=======

The sign-off check's top figure draws each partition's current at one
point and stays a fault of the check, so the top is not signed off on IR
drop. The stand-in's figure judges the top's share and the sum. The
stand-in models the M1 and M2 rails with the check's merged nodes and V1
rungs, and both of its agreement cases agreed with the check on this
layout (run record r30, section 6).
