=====================================================
r08 Flat timing and clock skew across the hierarchy
=====================================================

1. What was run
===============

The top ``shrike_mdet`` holds four copies of the hardened partition
``mdet_part`` (``u_part0`` to ``u_part3``). Its own flow and sign-off see
each copy through the partition's LEF and Liberty views. The two new checks
read both levels' final netlists instead, with the partition's netlist in
each instance, the top's parasitics and the partition's parasitics for each
copy (``read_spef -path u_partN``). Each session loads one corner and one
mode, reads the SDC of that mode for the timed level, as sign-off does, and
propagates the clocks. Setup is judged at SS and hold at FF.

The scripts and make targets are listed below. The layout tool runs them
through the ``analyze`` line of ``tools/tools.mk``, with 4 threads.

====================  ========================  ================================================
target                script                    result
====================  ========================  ================================================
``make flat-inputs``  (copy)                    final netlists and SPEF in ``build/flat/inputs``
``make flat-timing``  ``flow/flat_timing.tcl``  ``build/flat/LEVEL/MODE.CORNER.rpt``, table
``make clock-skew``   ``flow/clock_skew.tcl``   ``build/flat/LEVEL/skew.CORNER.rpt``, table
``make flat-fault``   both, on bad copies       ``build/flat/fault``
====================  ========================  ================================================

Both scripts load the design through ``flow/flat_load.tcl``. ``flat-timing``
exits non-zero on negative slack in any session, and both targets fail when
a session leaves no result. ``FLAT_TOP=mdet_part`` times the partition
alone, and a ``FLAT_INPUTS`` other than ``build/flat/inputs`` skips the copy.

The inputs were the final files that the flow had left for both levels at
12:36 (partition) and 12:51 (top). They were copied before the runs, since
the top's final stage ran twice within a minute while they were taken. The
copies are listed below.

==========================  =============  ===========  ====================
file                        written (UTC)  size         sha256, first 16
==========================  =============  ===========  ====================
``mdet_part.final.v``       12:35:50       25,415,473   ``ebabcee3a8e5c019``
``mdet_part.final.spef``    12:35:58       207,396,112  ``f6411b067329276a``
``shrike_mdet.final.v``     12:51:05       9,994,269    ``22f03e6eea9bb849``
``shrike_mdet.final.spef``  12:51:12       68,541,769   ``30bf9f15343ea72a``
==========================  =============  ===========  ====================

The figures below come from ``make flat-timing FLAT_INPUTS=$PWD/build/flat/inputs``,
the same with ``FLAT_TOP=mdet_part``, ``make clock-skew`` and ``make
flat-fault`` on these copies, between 13:11 and 13:27.

Each final SPEF is the one extraction of the flow's final stage, made with
the platform's extraction rules. Those rules hold a single RC model, so an
extraction per corner from the final database would give the same file,
and the same SPEF serves SS and FF here, as it does in the flow. Sign-off
extracts again with its own rules. Fill, decap and tap cells have no
Liberty and link as empty boxes. The 731 unannotated drivers of the flat
design (177 in the partition alone) are outputs without a load, such as the
unused carry outputs of full adders.

2. Partition alone against the flow's report
============================================

Timed alone, the partition must give its own figures. The following table
sets the script's figures beside the flow's final report
(``reports/8_final.rpt``), in ps.

==============================  ======================  ======================  =================================
item                            flow's final report     flat script, alone      note
==============================  ======================  ======================  =================================
setup WNS at SS                 +0.27                   +0.27 (func, mbist)     same endpoint, ``operand_bx[0][11]``
hold WNS at FF                  +11.15                  +11.15 (shift)          same SI endpoint
hold WNS at FF, func and mbist  -                       +6.17                   see below
latency at SS, min and max      264.8, 350.7            264.8, 350.7
latency at FF, min and max      155.9, 216.4            155.9, 216.4
==============================  ======================  ======================  =================================

The flow times the functional SDC with ``scan_en`` and ``mbist_run`` freed,
so its worst hold path is the scan path that the script's shift mode finds
too.
With ``scan_en`` held at 0, as in the functional and MBIST modes, the layout
tool times the B-to-SN arc of one full adder in the LMS unit at 5.2 ps,
against 19.7 ps with ``scan_en`` free, and two paths drop to 6.17 and
6.20 ps::

   6.17  u_lane0.u_lms.tree_im_1[1][25]$_DFF_P_/QN -> u_lane0.u_lms.error_im_2[1][0]$_DFF_P_/D
         22.30    0.16  192.37 ^ _142411_/B (FAx1_ASAP7_75t_SL)
         33.04    5.15  197.53 v _142411_/SN (FAx1_ASAP7_75t_SL)

None of the adder's pins is constant in that mode. OpenROAD's ``sta`` ran
a scratch copy of the script, which differs only in the command that sets
the threads, on the same files and read a
functional hold WNS of +11.11 ps at FF, with the SI endpoint above first, so
it does not see these paths. The figure of 6.17 ps is the layout tool's
alone. The ``sta`` run took 553 s and 2.8 GB against 11 s in the layout
tool. On the partition netlist of the previous flow run, the script with
the flow's freed ports reproduced the flow's setup (+5.53 ps) and hold paths
(+8.64, +8.70 and +8.95 ps) exactly.

3. Flat timing of the top
=========================

Each endpoint is counted once, with its worst path. A path lies inside a
partition if it starts and ends in one instance and passes none of its
pins, inside the top if it touches no partition, and crosses a boundary
otherwise. The figures of every mode and corner are given below, in ps.

=====  ======  =====  ==================  =========  =========  =========  ==========
mode   corner  check  class               endpoints  violating  WNS        TNS
=====  ======  =====  ==================  =========  =========  =========  ==========
func   SS      setup  all                 208,467    9          -182.05    -1,057.58
func   SS      setup  inside partitions   184,640    0          +0.32      0
func   SS      setup  across a boundary   1,981      6          -182.05    -823.74
func   SS      setup  inside the top      21,846     3          -116.03    -233.84
func   FF      hold   all                 208,447    0          +6.17      0
func   FF      hold   inside partitions   184,640    0          +6.17      0
func   FF      hold   across a boundary   1,963      0          +40.78     0
func   FF      hold   inside the top      21,844     0          +6.53      0
shift  SS      setup  all                 208,462    4          -851.28    -3,379.94
shift  SS      setup  inside partitions   184,640    0          +9,291.32  0
shift  SS      setup  across a boundary   1,981      0          +4,442.66  0
shift  SS      setup  inside the top      21,841     4          -851.28    -3,379.94
shift  FF      hold   all                 208,462    14         -182.02    -2,107.59
shift  FF      hold   inside partitions   184,640    0          +11.15     0
shift  FF      hold   across a boundary   1,964      0          +40.78     0
shift  FF      hold   inside the top      21,858     14         -182.02    -2,107.59
mbist  SS      setup  all                 208,468    9          -182.05    -1,057.58
mbist  SS      setup  inside partitions   184,640    0          +0.32      0
mbist  SS      setup  across a boundary   1,981      6          -182.05    -823.74
mbist  SS      setup  inside the top      21,847     3          -116.03    -233.84
mbist  FF      hold   all                 208,448    0          +6.17      0
mbist  FF      hold   inside partitions   184,640    0          +6.17      0
mbist  FF      hold   across a boundary   1,963      0          +40.78     0
mbist  FF      hold   inside the top      21,845     0          +6.53      0
=====  ======  =====  ==================  =========  =========  =========  ==========

The five worst paths of each session are given below. The MBIST mode has
the same lists as the functional mode.

========  =========  ==========================================  =========================================================
session   slack, ps  start                                       end
========  =========  ==========================================  =========================================================
func SS   -182.05    ``u_rxv_ingress.store[2712]``               ``u_part1/u_lane0.u_buffer.b_wdata[18]``, SI
func SS   -171.70    ``u_chest_ingress.est_data[323]``           ``u_part1/u_llr_merge.llr_data[66]``, SI
func SS   -167.90    ``u_chest_ingress.est_data[299]``           ``u_part1/est_data_q[61]``, SI
func SS   -127.74    ``u_llr_collect.llr_data[244]``             ``u_part2/u_llr_merge.llr_data[66]``, SI
func SS   -116.03    ``scan_in[15]``                             ``u_delay_buffer.read_word[41]``, SI
func FF   +6.17      ``u_partN/u_lane0.u_lms.tree_im_1[1][25]``  ``u_partN/u_lane0.u_lms.error_im_2[1][0]``, D, N = 0 to 3
func FF   +6.20      ``u_part2/u_lane0.u_lms.tree_im_1[1][25]``  ``u_part2/u_lane0.u_lms.triple_im_2[1][0]``, D
shift SS  -851.28    ``rst_n``                                   ``rxv_ready``
shift SS  -846.05    ``rst_n``                                   ``chest_ready``
shift SS  -841.97    ``rst_n``                                   ``llr_valid``
shift SS  -840.64    ``rst_n``                                   ``llr_last``
shift SS  +3,675.18  ``ring_shift``                              ``u_cfg_ring.held_llr_shift[2]``, D
shift FF  -182.02    ``u_cfg_ring.status_ack``                   ``u_cfg_ring.u_ack_sync.meta``, D
shift FF  -180.31    ``u_cfg_ring.request``                      ``u_cfg_ring.u_request_sync.meta``, D
shift FF  -168.11    ``u_cfg_ring.held_llr_shift[2]``            ``u_cfg_ring.cfg_llr_shift[2]``, D
shift FF  -167.91    ``u_cfg_ring.held_lms_shift[2]``            ``u_cfg_ring.cfg_lms_shift[2]``, D
shift FF  -164.37    ``u_cfg_ring.held_lms_shift[3]``            ``u_cfg_ring.cfg_lms_shift[3]``, D
========  =========  ==========================================  =========================================================

Every setup miss of the functional and MBIST modes ends on the scan input
(SI) of a chain's first flop. Six come from a top register into a
partition's ``scan_in`` pin, and three from the top's ``scan_in`` ports.
``scan_en`` is held at 0 in these modes, so those flops do not take SI, but
the SDFH cells carry an unconditioned SI setup check beside the ones under
SE, and that check counts. The partition's views have only hold arcs on
``scan_in``, because the flow cuts setup from the scan inputs, so the top's
own flow never timed these wires at core speed. The worst one passes five
buffers between the top register and the pin of ``u_part1``, which it
reaches about 580 ps after the register's clock edge. In the shift mode the
same paths have 4.4 ns in hand.

The misses of the shift mode all lie inside the top and touch no
partition, so the top's own sign-off sees the same paths. At SS, ``rst_n``
reaches the four ready and valid outputs combinationally, and the mode's
input and output delays of 5,000 ps each leave nothing for that path. At FF,
the ring's synchronizers and held words fail hold by up to 182 ps: both
clock nets carry ``scan_clk`` in this mode, and at FF the ring's tree is
about 170 ps shorter than the core's.

Without the SI endpoints, the functional paths across a boundary have
+58.9 ps of setup (``u_part2/u_llr_merge.llr_data[63]`` to
``u_llr_collect.llr_data[255]``) and +150.3 ps into a partition
(``u_rxv_bcast.vec_valid[1]`` to the ENA pin of ``u_part1/u_vector_gate``),
and +40.8 and +69.1 ps of hold. The top's own register paths agree with its
flow report: setup +27.47 ps (flow +27.5) and hold +8.38, 8.58 and 9.63 ps on
the same SI endpoints as the flow. Inside the partitions, flat timing equals
the partition alone to 0.05 ps (setup +0.32 against +0.27, hold +6.17 and
+11.15 unchanged), so no hold margin is lost between the partition alone
and the flat design.

Flat, the SDC's port budgets count from a sink near the mean latency of
all registers, the partitions' included, since no LEF is read and no cell
counts as a macro. At SS that reference lies 11 ps earlier than the mean of
the top's own registers (563.2 against 574.2 ps), and at FF 6 ps earlier.
Port paths are timed against that reference: the hold of ``rxv_data[99]``
reads +6.53 ps flat.

4. Clock latency and skew
=========================

The latency of ``clk`` at every register and SRAM clock pin of the
functional mode is given below, in ps. Early and late include the derates,
and the mean of each pin lies midway between them.

======  =====================  =======  =========  ========  ========  ========  ======  ========
corner  level, group           pins     early min  late max  mean min  mean max  spread  mean avg
======  =====================  =======  =========  ========  ========  ========  ======  ========
SS      partition alone, reg   22,663   264.8      350.7     285.1     329.0     43.9    299.3
SS      partition alone, SRAM  8        285.7      347.3     305.8     323.4     17.7    313.6
SS      top, registers         10,842   518.1      635.8     556.1     594.0     37.8    574.2
SS      top, SRAMs             4        541.7      628.0     581.6     587.8     6.1     584.5
SS      flat, u_part0 reg      22,663   508.3      632.2     547.6     591.5     44.0    561.8
SS      flat, u_part0 SRAM     8        529.2      628.7     568.2     585.9     17.7    576.1
SS      flat, every sink       101,530  507.9      635.8     547.1     594.0     46.8    563.2
FF      partition alone, reg   22,663   155.9      216.4     167.6     203.2     35.6    177.7
FF      partition alone, SRAM  8        170.7      209.2     183.7     195.3     11.6    188.8
FF      top, registers         10,842   314.9      390.5     337.7     365.2     27.5    349.9
FF      top, SRAMs             4        329.8      384.8     353.5     360.5     6.9     356.3
FF      flat, u_part0 reg      22,663   309.2      393.3     332.7     368.4     35.7    342.9
FF      flat, u_part0 SRAM     8        323.9      386.1     348.8     360.4     11.6    353.9
FF      flat, every sink       101,530  308.7      394.0     332.2     369.0     36.8    343.6
======  =====================  =======  =========  ========  ========  ========  ======  ========

The other three copies lie within 0.8 ps of ``u_part0`` in every column.
The top's tree reaches the four partition clock pins at 261.0 to 302.0 ps
at SS and 158.7 to 183.8 ps at FF, and delays its own registers to meet the
partition registers behind their own tree: the means differ by 12.4 ps at
SS and 7.0 ps at FF. The top's SRAMs are clocked with its registers.

The skew between sinks that exchange data through the partitions' pins is
given below, as the capture's mean latency less the launch's, over the
worst setup path of each endpoint. Ports are left out.

======  =================  =====  =======  =======  ========
corner  launch -> capture  pairs  min, ps  max, ps  mean, ps
======  =================  =====  =======  =======  ========
SS      top -> u_part0     369    -27.0    +2.8     -15.7
SS      top -> u_part1     370    -26.4    +7.5     -0.5
SS      top -> u_part2     370    -23.3    +2.4     -17.0
SS      top -> u_part3     370    -24.0    +7.9     0.0
SS      u_part0 -> top     120    -7.5     +11.3    +7.3
SS      u_part1 -> top     120    -13.2    +20.6    +15.1
SS      u_part2 -> top     120    -8.9     +21.5    +10.3
SS      u_part3 -> top     120    -13.4    +20.6    +14.8
FF      top -> u_part0     369    -17.4    +0.4     -8.3
FF      top -> u_part1     370    -17.1    +10.6    +0.6
FF      top -> u_part2     370    -18.4    +1.9     -9.4
FF      top -> u_part3     370    -7.6     +10.2    +1.3
FF      u_part0 -> top     120    -6.3     +8.3     +5.1
FF      u_part1 -> top     120    -8.7     +10.3    +7.1
FF      u_part2 -> top     120    -5.5     +11.5    +6.5
FF      u_part3 -> top     120    -8.1     +10.4    +6.3
======  =================  =====  =======  =======  ========

A negative skew means that the capturing register is clocked first, which
costs setup and gives hold margin. No pair exchanges data between two partitions.
The check fails only on a clock pin without a clock, on a level without
sinks or on a flat design without exchanging pairs, since neither the
specification nor sign-off sets a limit on this skew.

5. Checks seen to fail
======================

``make flat-fault`` builds two bad copies of the partition netlist and
requires each check to fail on it. Flat hold passes on the flow's netlists,
so the first copy shows the timing check going from a pass to a failure.
The results are given below.

=======================================================  ===========  =================================================================
bad input                                                check        result
=======================================================  ===========  =================================================================
eight HB4xp67 cells between ``clk`` and the root buffer  flat timing  func hold +6.17 to -276.36 ps (1,589 violating), setup -781.18 ps
root buffer cut from ``clk``                             clock skew   90,684 clock pins without a clock flat, 22,671 alone, exit 1
=======================================================  ===========  =================================================================

Of the 1,589 hold misses, 1,487 cross a boundary. The target took 213 s.
While the scripts were written, eight and sixteen delay cells behind the
partition's ``vec_valid`` input buffer also failed the partition alone at
SS (-760.07 and -1,645.17 ps).

6. Run times and memory
=======================

The run times and peak memory of the layout tool are listed below, for
sessions run one after another with 4 threads.

===================================  ========  ==========  ===========
run                                  sessions  time        peak memory
===================================  ========  ==========  ===========
flat timing, partition alone         6         66 s        1.1 GB
flat timing, top                     6         332 s       4.5 GB
clock skew, partition and top        4         103 s       3.0 GB
flat-fault                           6         213 s       not measured
``sta``, partition alone, func FF    1         553 s       2.8 GB
===================================  ========  ==========  ===========

7. Not checked
==============

* Sections 3 and 4 describe the layouts of commit ``75ee468``. Section 8
  gives the figures after the fixes that they called for.
* No extraction per corner was made, because the platform's rules hold one
  model, and TT was not timed. Sign-off's own extraction was not compared.
* The 6.17 ps hold paths in the partition are the layout tool's reading
  under case analysis, and ``sta`` does not see them. Which arc is right
  was not settled.
* The layout tool's ``find_timing_paths`` loses the points of 1,024 of the
  208,542 path ends of one session (from the 1,024th on), so the classes are
  found from the start and end pins and a second search through the
  partitions' pins, not from the points of each path.
* The skew covers ``clk`` in the functional mode only. ``ring_clk`` and
  ``scan_clk`` were not measured, and a register that feeds a partition
  only on paths that are not the worst of their endpoint is not paired.
* Sign-off was not run on these inputs.

8. After the fixes
==================

The misses of section 3 were mended in the layout, with no new exception
(record r10): each top segment of a chain is paired with the partition
chain nearest its last flop, the partition views keep the setup arcs of
the scan inputs, the ring tree takes buffers to the core tree's mean
latency, the ring's chain starts at a core flop, the port outputs are not
gated by ``rst_n`` in scan mode, and hold in scan shift is mended at global
route and in the ECO stage. ``make BUILD=<folder> flat-timing`` and
``clock-skew`` on the clean build of commit ``a2356f3`` give the figures
below (ps).

=====  ======  =====  ===========  =========  ==========================================
mode   corner  check  WNS          violating  worst
=====  ======  =====  ===========  =========  ==========================================
func   SS      setup  +0.32        0          inside the partitions
func   FF      hold   +6.17        0          inside the partitions
shift  SS      setup  +4,149       0
shift  FF      hold   -0.67        2          ``ring_rst_n`` to the two stages of the
                                              ring reset synchronizer (RESETN)
mbist  SS      setup  +0.32        0
mbist  FF      hold   +6.17        0
=====  ======  =====  ===========  =========  ==========================================

The shift-mode miss is a removal check of the ring reset pin against the
test clock, 0.67 ps short after the ECO stage's reroute, and it is listed
in ``signoff/pending`` under ``flat_timing``. The clock latency of ``clk``
on the same build is given in the following table (ps, mean of early and
late at each pin).

======  ==============================  =========  ============  =======
corner  group                           sinks      min - max     mean
======  ==============================  =========  ============  =======
SS      top registers                   10,842     586.6-627.2   606.5
SS      top SRAMs                       4          605.4-608.8   606.5
SS      partition registers, each copy  22,663     557.6-610.2   572-581
SS      all sinks                       101,530    557.6-627.2   579.3
FF      top registers                   10,842     359.1-384.0   370.0
FF      partition registers, each copy  22,663     339.3-380.0   350-355
FF      all sinks                       101,530    339.3-384.0   353.8
======  ==============================  =========  ============  =======

From the top's registers into a partition the capture clock is 18 to 51 ps
earlier than the launch at SS (mean 26 to 40), and from a partition into
the top 6 to 35 ps later (mean 23 to 31), which the hold margins of both
levels absorb (flat hold +6.17 ps).

On the layout of commit ``61e8a39`` (run F of r10, the grid and the
``scan_clk`` buffer changed) the same targets give: func setup -3.31 ps on
one path, ``u_east_port_reset_sync.stage`` to ``llr_last``, func hold
+0.99 ps, shift setup met, and shift hold -8.36 ps on 24 endpoints, input
ports such as ``rxv_data[88]`` to their input registers. Both misses are
port paths, whose budgets count here from the mean latency of every
register, partitions included, which lies 11 ps (SS) and 6 ps (FF) before
the top's own mean that sign-off and the flow use. No path inside a
partition or between the levels misses. They stand in ``signoff/pending``
under ``flat_timing``.

