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
   feed-point file as committed with commit 61e8a39.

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

2.1 Partition run
-----------------

The partition's figures come from the partition's ir run of the layout
built from commit a1927ab. The run made the ir check and the steps it
needs, and no other check. Its layout measures 317.682 x 159.840 um.

The run predates the full-load window, which the testbench marks from
commit d8c8f52 on, so its activity is averaged over the whole workload run
of 2.02 us (2,853 clock cycles), the start-up and the drain included. Under
that activity the partition draws 146.2 mW from each rail, 94.6 mW in its
cells and 51.5 mW in its eight macros, of which 20.0 mW are the
specification's macro figures. The start-up and the drain draw less than
full load, so the drops over the full-load window are expected to be
higher. By how much is not known until the partition is run again with the
current testbench.

3. Results
==========

The worst drop of each rail and level at the workload's power is listed in
the following table, with its place in the level's own coordinates.

=====  =========  =================  =====  ===================================
rail   level      worst drop         limit  place
=====  =========  =================  =====  ===================================
VDD    partition  0.520% (3.64 mV)   0.8%   ``clkbuf_leaf_205_clk``
                                            at (253.8, 60.75) um
VSS    partition  0.510% (3.57 mV)   0.8%   ``_147338_`` at (253.746, 60.48) um
VDD    top        1.791% (12.5 mV)   1.6%   ``u_delay_buffer.u_sram1.u_macro``
                                            at (691.568, 151.872) um
VSS    top        1.846% (12.9 mV)   1.6%   ``u_delay_buffer.u_sram1.u_macro``
                                            at (691.568, 151.488) um
=====  =========  =================  =====  ===================================

Both of the partition's worst pins lie in the lane's K-best search
(``u_lane0.u_kbest``), a leaf clock buffer of its registers and an inverter
next to it, about 14 um below and 5 um east of the south-east corner of the
eastern pair of channel memory macros.
The row ends at the macro halos, which held the worst drop of the
partition's earlier whole run (0.94% VDD, 1.11% VSS, in run record r12),
no longer do.

The top's figures come from its ir check in the run with ``--only`` on the
final build of commit dde9661 (run record r16, sections 4 and 5), over the
workload's full-load window, where the top itself draws 48.1 mW at TT. The
top's drop lies over the east column between the second and sixth bump
rows, at the four delay-buffer macros, and exceeds the top's share after
three grids (run record r16, section 5).

The sum per rail at 1.25 times the workload's power is given in the
following table against the limit of 3%.

=====  ================  ============  =====  =====  ======
rail   partition x 1.25  top x 1.25    sum    limit  result
=====  ================  ============  =====  =====  ======
VDD    0.650%            2.239%        2.89%  3%     met
VSS    0.637%            2.308%        2.95%  3%     met
=====  ================  ============  =====  =====  ======

The partition stays within its 1.0% share, with 0.35% (VDD) and 0.36%
(VSS) to spare.

4. Drop maps
============

Each map shows the worst drop among the supply pins in every bin of the
level, 1 um square for the partition and 2 um for the top, in % of 0.7 V.
The colour scale is fixed from 0 to 1.5 times the level's limit. It runs
from dark blue to yellow up to the limit, which is the black line across
the bar, and from red to dark red above it. The worst pin is ringed on the
map, and the arrow beside the bar points at its value. Grey bins hold no
supply pin, which shows the macros with their halos and a few spots
between wide cells. On the top's maps the pads of the rail's bumps are
drawn as white squares.

The maps are rendered by ``make ir-maps`` and copied here by
``make ir-maps-doc``. Each picture also carries the name of its voltage
file in its text chunk.

.. figure:: images/ir_mdet_part_VDD.png
   :width: 100%

   Static VDD drop of the partition (estimate), from the partition's ir run
   of the layout built from commit a1927ab. Worst 0.520% at
   ``clkbuf_leaf_205_clk``, limit 0.8%.

.. figure:: images/ir_mdet_part_VSS.png
   :width: 100%

   Static VSS drop of the partition (estimate), from the partition's ir run
   of the layout built from commit a1927ab. Worst 0.510% at ``_147338_``,
   limit 0.8%.

.. figure:: images/ir_shrike_mdet_VDD.png
   :width: 100%

   Static VDD drop of the top (estimate), from the top's ir check on the
   final build of commit dde9661, with the VDD bumps. Worst 1.791% at the
   delay-buffer macro ``u_sram1``, limit 1.6%.

.. figure:: images/ir_shrike_mdet_VSS.png
   :width: 100%

   Static VSS drop of the top (estimate), from the same run, with the VSS
   bumps. Worst 1.846% at ``u_sram1``, limit 1.6%.

5. Open
=======

The top exceeds its share of the limit while the sum per rail meets the
specification's 3%. The partition's figures predate the full-load window
and the final partition build, whose own ir check was not run to its end.
