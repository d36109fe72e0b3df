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

Both levels' figures come from their whole sign-off runs: the partition's
on commit f6a8e79 and the top's on commit 8c08294, on one build of the
partition's layout and the top's layout of the grid of section 12.1 of the
specification (run records r17 and r21). Each run takes its activity over
the workload's full-load window, from 387.5 to 1,127.0 ns of the run (1,043
clock cycles), where the partition draws 157.7 mW at TT in total, 51.6 mW
of it in its eight macros.

3. Results
==========

The worst drop of each rail and level at the workload's power is listed in
the following table, with its place in the level's own coordinates. The
top is given twice: as its whole run judged it, with each partition's
current drawn at one point, and with its own cells and macros alone, from
its ``--only ir`` run on the same layout before the partition's run existed
(run record r21, section 3), where the top draws 48.1 mW at TT.

=====  ===============  =================  =====  ===================================
rail   level            worst drop         limit  place
=====  ===============  =================  =====  ===================================
VDD    partition        0.500% (3.50 mV)   0.8%   ``clkbuf_leaf_314_clk``
                                                  at (297.54, 97.47) um
VSS    partition        0.469% (3.29 mV)   0.8%   ``rebuffer12639``
                                                  at (264.924, 76.68) um
VDD    top, whole run   5.547% (38.8 mV)   1.6%   ``u_part3`` at (508.173, 81.002) um
VSS    top, whole run   5.327% (37.3 mV)   1.6%   ``u_part2`` at (178.749, 81.386) um
VDD    top, own         0.989% (6.92 mV)   1.6%   ``u_delay_buffer.u_sram3.u_macro``
                                                  at (691.568, 244.752) um
VSS    top, own         1.199% (8.39 mV)   1.6%   ``hold10687`` at (680.859, 173.34) um
=====  ===============  =================  =====  ===================================

Both of the partition's worst pins lie in the lane's K-best search
(``u_lane0.u_kbest``), away from the row ends at the macro halos, which
held the worst drop of the partition's first whole run (0.94% VDD, 1.11%
VSS, in run record r12).

In the top's whole run each partition draws its 157.7 mW, and the check
puts all of it into the top's grid at one node, the partition's centre on
one of its M6 pin shapes. The V6 cuts next to the four centres carry 285
to 289 mA, where the partition's cells draw the current over its 29 pin
shapes a rail and their 841 crossings with the top's M7, and the drop of
the whole run lies in the M6 and V6 around those points (run record r21,
section 5.1). That figure is held as a fault of the check, and an own check
that spreads each partition's current over its pin shapes is not yet
written. The top's own drop lies at the east column's delay-buffer macros
and the hold buffers beside them, within the top's share with the grid of
alternating M8 and M9 straps (specification, section 12.1).

The sum per rail at 1.25 times the workload's power is given in the
following table against the limit of 3%, from ``make ir-sum`` on the two
whole runs and, in the last columns, with the top's own drop.

=====  ================  ============  =====  ======  ============  =====  ======
rail   partition x 1.25  top x 1.25    sum    result  top, own      sum    result
                         (whole run)                  x 1.25
=====  ================  ============  =====  ======  ============  =====  ======
VDD    0.625%            6.934%        7.56%  fails   1.236%        1.86%  met
VSS    0.587%            6.659%        7.25%  fails   1.499%        2.09%  met
=====  ================  ============  =====  ======  ============  =====  ======

The partition stays within its 1.0% share, with 0.38% (VDD) and 0.41%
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

   Static VDD drop of the partition (estimate), from the partition's whole
   run on commit f6a8e79. Worst 0.500% at ``clkbuf_leaf_314_clk``, limit 0.8%.

.. figure:: images/ir_mdet_part_VSS.png
   :width: 100%

   Static VSS drop of the partition (estimate), from the same run. Worst
   0.469% at ``rebuffer12639``, limit 0.8%.

.. figure:: images/ir_shrike_mdet_VDD.png
   :width: 100%

   Static VDD drop of the top's own cells and macros (estimate), from the
   top's ``--only ir`` run on commit 989fce1, with the VDD bumps. Worst
   0.989% at the delay-buffer macro ``u_sram3``, limit 1.6%.

.. figure:: images/ir_shrike_mdet_VSS.png
   :width: 100%

   Static VSS drop of the top's own cells and macros (estimate), from the
   same run, with the VSS bumps. Worst 1.199% at the hold buffer
   ``hold10687`` beside ``u_sram1``, limit 1.6%.

5. The top with the partitions at their pins
============================================

The project's own stand-in for the top, ``make ir-grid``
(``scripts/ir_grid.py``), solves the top's grid from its final DEF with the
resistances of the specification, section 12.1. The top's cells and macros
draw their power per instance from the top's power analysis, and each
partition copy draws its current at the 1,856 points where its own ir run
drew it through V5, placed through the copy's origin and orientation. With
the partitions drawing nothing, or each drawing its whole current at the
check's one node, it gives the check's figures within 0.05 points on both
rails (run record r22, section 5). The following table gives its figures
on the candidate build of commit ef09b37 (run record r24), next to the
check's and the partition's; all are estimates.

=====  ===============================  ==============  ===============  =====
rail   level, check                     at workload     x 1.25           limit
=====  ===============================  ==============  ===============  =====
VDD    partition, sign-off ir           0.510%          0.638%           1.0%
VSS    partition, sign-off ir           0.491%          0.613%           1.0%
VDD    top, stand-in                    1.112%          1.390%           2.0%
VSS    top, stand-in                    1.175%          1.469%           2.0%
VDD    top, sign-off ir (one point)     5.596%          6.995%           -
VSS    top, sign-off ir (one point)     5.375%          6.719%           -
VDD    sum                              -               2.03%            3%
VSS    sum                              -               2.08%            3%
=====  ===============================  ==============  ===============  =====

The stand-in's worst points lie at the east column, at the delay-buffer
macro ``u_sram3`` (VDD) and at ``_25390_`` beside ``u_sram1`` (VSS), as in
the top's own drop of section 3. Its maps are rendered by
``make ir-grid-maps``; they were not rendered for this report. The figures
of sections 2.1 to 4 are those of the earlier build of the whole runs.

6. Open
=======

The sign-off check's top figure draws each partition's current at one
point and stays a fault of the check. The stand-in's figure judges the
top's share and the sum.
