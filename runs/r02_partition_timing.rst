=================================================
r02 Setup timing of the partition at placement
=================================================

1. What was run
===============

The partition was taken through the flow to placement at the SS corner and
709 ps (``make BUILD=build/timing NUM_CORES=8 build/timing/mdet_part/4_place.odb``),
with scan flops, clock gates, 5% OCV (10% on the macros) and the 21 ps setup
uncertainty in the timing. Placement may leave a worst slack of -35 ps. The
starting point is the placement of the continuous-integration run on the
previous commit. Two further draws of the same netlist were placed from the
same power-grid database with another seed of the first global placement, to
see how far the result depends on the draw.

2. Failing paths
================

The first placement missed by 64.7 ps. The worst paths of its setup report
are listed below.

======================================================  ====================================  =========
start                                                   end                                   slack, ps
======================================================  ====================================  =========
``u_rot.cut_im[234]``                                   ``u_rot.pair_im[15]``                 -64.69
``u_kbest.diagonal[0]``                                 ``g_branch[2].above_stage[0][2]``     -58.11
``u_kbest.parent_cancel[0][22]``                        ``g_branch[0].above_stage[0][2]``     -57.71
``g_branch[0].list_stage[0]``                           ``g_branch[0].candidate_metric[24]``  -55.29
``u_qr.product_y[5][3]``                                ``u_qr.r_unsaturated``                -48.30
``u_qr.operand_ay[4][1]``                               ``u_qr.product_y``                    -44.50
======================================================  ====================================  =========

The rotation path is a chain of six full adders after a slow scan flop::

     83.31   83.31 ^ u_lane0.u_rot.cut_im[234]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     83.26  166.57 v _153138_/SN (FAx1_ASAP7_75t_L)
     ...
     81.30  726.57 v _188035_/SN (FAx1_ASAP7_75t_R)
    -64.69   slack (VIOLATED)

The threshold path of the detector spends 162 ps in the register and two
inverters before its first adder, because each bit of ``diagonal`` feeds
the threshold adders of all four branches::

     57.29   57.29 v u_lane0.u_kbest.diagonal[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     46.77  104.05 ^ _142697_/Y (INVx2_ASAP7_75t_SL)
     57.73  161.79 v rebuffer15183/Y (INVx1_ASAP7_75t_SL)

3. Diagnosis and changes
========================

The rotation unit reduced 72 rows to 15 in its first product stage, which
also decoded the Booth digits of y, and then 15 rows to 2 in the second,
which needs six adder levels. The output stage held the offset constant,
the carry-propagate adder and the saturation. Because the units keep their
latency, the work was moved between the three stages instead:

* The Booth digits are decoded when the received vector is loaded, where
  the input path has over 100 ps in hand. Each output part has its own copy
  of the digits to halve the select loads.
* The offset constant enters the first reduction as one more row, at no
  extra adder level.
* The second stage reduces 15 rows to 3, in five levels, and the output
  stage adds the three.
* The output slots hold the scaled 25-bit sums, and the saturation to 22
  bits follows the register. The detector loads the output into its own
  register, whose input path has 208 ps in hand.

The K-best detector gets one copy of the diagonal multiples per branch.
Synthesis keeps the equal registers under its register policy.

In the QR unit the column update read the old column through a select by
``op_combine.j`` in the same cycle as the 37-bit subtraction. The old column
is now registered in the multiply cycle. The schedule never updates the same
column and part in two consecutive operations, so the value read is current.

The placement repair no longer runs with ``-skip_pin_swap``. The arithmetic
is mapped to full-adder cells whose inputs differ in delay, and the repair
may now swap their pins and rebuild small cones. Registers keep their names.

4. Results
==========

The following table gives the figures of each placement, taken from the
placement log and the DEF.

=====================================  ==========  ==========  ========  =========  =========
placement                              WNS, ps     TNS, ps     cells     registers  SLVT
=====================================  ==========  ==========  ========  =========  =========
previous commit, CI run                -64.69      -22,705.8   122,332   21,767     20.6%
QR and detector changes, pin swaps     -18.14      -957.2      120,228   22,147     22.2%
same netlist, seed 7                   -64.83      -11,892.2   120,228   22,147
all changes (this commit)              -0.22       -0.4        126,130   22,663     16.5%
all changes, seed 7                    -40.45      -5,997.5    126,130   22,663
all changes, seed 3                    -58.88      -21,330.3   126,130   22,663
=====================================  ==========  ==========  ========  =========  =========

Cells and registers are the counts of synthesis. The SLVT share is taken
over the placed standard cells, without tap cells and macros. The placed
cell area rose from 31,632 to 32,192 um², and the utilization stays at 65%.

In the placement of this commit every stage of the rotation unit has at
least 10 ps in hand (first stage 10.0, second 10.7, output 26.1). The worst
path is now the sum over the antennas in the QR unit (``product_x`` to
``r_unsaturated``, -0.22 ps), followed by the squarer and threshold stages
of the detector (5.8 and 6.5 ps).

The unit benches of the QR unit, the rotation unit and the detector, and the
lane bench, print ``BENCH PASS`` in the simulator and in Verilator. The
top-level bench, built in Verilator from a copy of the repository, prints
``BENCH PASS`` in each of its twelve runs at a period of 0.709 ns.

5. Not checked
==============

The result depends strongly on the draw, so the -35 ps limit is met by
the flow's own draw but not robustly. With seed 7 the same netlist misses
by 40.5 ps, in the squarer stage of the detector (``difference_stage`` to
``square_stage``) and the first product stage of the rotation unit. With
seed 3 it misses by 58.9 ps, in the QR multipliers (``operand_ax`` to
``product_x``) and the same squarer stage. These two stages, each a
multiplier in one cycle, and the QR sum over the antennas are the paths to
shorten next.

Equivalence of the placed netlist with the RTL was not checked, and the
rebuilt cones of the repair will make that check slower. The flow was not
run past placement, and hold was not examined.
