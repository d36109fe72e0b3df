==============================================
r29 Release 1.2: spare cells, one make signoff, clean
==============================================

1. What was run
===============

Release 1.2 was built from a clean clone of commit b4bbb8e, the head of
main when the run started, with its build folder linked to an empty folder
(``/var/cache/release12-build``). The following runs were made on that
build, in this order, with nothing else on the machine until the
hand-off, beside which the rebuild of release 1.1 ran (section 9):

* ``make signoff NUM_CORES=8``, under GNU time, from 05:31:13 to 06:46:02
  on 2026-12-23 (1 h 14 min 49 s);
* ``signoff run --release`` on each level, one after the other, each into
  its own folder under ``build/signoff_release``: the top with ``-j 10``,
  then the partition with ``-j 8``;
* ``make ir-maps-doc``, ``make -j 2 handoff`` and ``make pictures-doc``.

The own checks' fault tests, ``make power-units``, the top's ir run without
partition current with the stand-in's agreement cases, and a rebuild of
release 1.1 from 71cf398 in a folder of its own ran after these (sections
7 to 9). The machine has 15 cores and 47 GB of memory, with a swap file of
24 GB.

1.1 The first clean build
-------------------------

A first clean build of commit c601b83, started at 05:05 the same way, was
stopped during its partition sign-off. Its top ended the routed ECO at
+8.5 ps of hold but -12.6 ps of setup in sign-off's view (test ports held)
in the flow's extraction, on the ``llr_data`` outputs, whose registers sit
on leaves about 72 ps later than the registers that the outputs' budget
refers to. The ECO's one round at the top repaired setup in the flow's view
(test ports free), where the same outputs had +2.5 ps. Commit b4bbb8e runs
the second round on the extracted wires at the top too, in both views, and
mends scan-shift hold after it, on the extraction of both rounds, because
the shift scene replaces the functional constraints of the session. On the
routed top of that build this ended at +8.0 ps of setup, +8.5 ps of hold
and +6.1 ps of shift hold, and the partition's ECO was unchanged byte for
byte. These trials ran in a scratch folder from that build's routed top,
beside its partition sign-off, which had passed 16 of its groups when it
was stopped; its partition's final DEF is identical to this release's.

2. Flow
=======

The flow's own figures after extraction follow, release 1.1's (r27) in
parentheses.

===========  ================  ================  ============================  ===========  ==============
level        setup (SS)        hold (FF)         ECO cells                     markers      unrouted nets
===========  ================  ================  ============================  ===========  ==============
mdet_part    +4.4 ps (+0.4)    +12.0 ps (+10.3)  1,161 and 8 nets rerouted in  0            0
                                                 the second round (1,294)
shrike_mdet  +8.0 ps (+21.5)   +8.5 ps (+14.8)   61, resizes in the second     0            0
                                                 round (110)
===========  ================  ================  ============================  ===========  ==============

The partition's first round ended at +3.0 ps, and its second round
(``ECO_SETUP_RESERVE`` 3.5 ps) took it to +4.4 ps. The top's first round
ended at -12.6 ps in both views of the extraction, and its second round
(8 ps) took it to +8.0 ps.

3. Sign-off of each level
=========================

In ``make signoff`` the partition's run passed, and the top's ended OPEN
with ir alone failing, on the pending row that ``signoff/pending`` keeps as
a fault of the check::

    SIGNOFF PASS mdet_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN shrike_mdet (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The runs' times are given in the following table. The largest process is
GNU time's maximum resident set.

===========  ======  ===========  ================  =============
level        ``-j``  wall         largest process   verdict
===========  ======  ===========  ================  =============
mdet_part    8       36 min 2 s   15.4 GB           PASS
shrike_mdet  10      34 min 16 s  13.7 GB           OPEN (ir)
===========  ======  ===========  ================  =============

The sign-off's own figures, with release 1.1's (r27) beside them, follow.

===================  ====================  ====================  ====================  ====================
figure               mdet_part 1.1         mdet_part 1.2         shrike_mdet 1.1       shrike_mdet 1.2
===================  ====================  ====================  ====================  ====================
setup (SS)           +5.35 ps              +4.86 ps              +48.95 ps             +22.32 ps
hold (FF)            +10.06 ps             +11.81 ps             +9.52 ps              +4.91 ps
power                130.31 mW             132.12 mW             562.45 mW             571.20 mW
ir, VDD / VSS        0.549% / 0.600%       0.558% / 0.568%       4.583% / 4.404%       4.647% / 4.465%
                                                                 (open, tool)          (open, tool)
drc                  0 judged              0 judged              0 judged              0 judged
mutants              27 of 30, 19 of 20    27 of 30, 19 of 20    27 of 30, 16 of 20    27 of 30, 16 of 20
coverage, branches   99.47%                99.47%                99.64%                99.64%
synthesized cells    127,107               127,107               -                     -
===================  ====================  ====================  ====================  ====================

Coverage was 100% of lines at both levels. The drc deck ran on 103 of the
partition's 512 windows and 512 of the top's 2,556, and every marker lay in
rules that stock blocks break too (13 rules, 58,970 markers in the
partition; 17 rules, 521,013 markers at the top). The top's worst setup
path runs from the input ``chest_data[2]``. Its worst hold is scan shift at
FF, +4.9 ps between two ring registers (``u_cfg_ring.status_held[16]`` to
``ring_status[16]``); functional hold at FF is +7.8 ps, from the input
``rxv_data[72]``. The partition's clock pin, seen from the top through its
timing view, has 4.4 ps of minimum period to spare, the partition's own
reserve. The ``tool:`` row
of the top's ir check was tried again with signoff 1.6d: the check still
draws each partition's whole current at one node (``u_part3`` at
(508.173, 81.002) for VDD, ``u_part2`` at (178.749, 81.386) for VSS), so
the row stands with the new figures.

4. Own checks in make signoff
=============================

The own checks ran beside the top's sign-off, one after another, and each
passed with the figures of the following table.

================  =====================================================================
check             result
================  =====================================================================
``check-final``   channels 11.958 um; SLVT 19.8% partition, 4.3% top, 18.9% block;
                  utilization 67.2% final (65.4% without hold and clock buffers);
                  spare check PASS at both levels (section 6)
``equiv``         both levels EQUIVALENT (44 s and 5 s)
``netsim``        scan shift through the 4 partition chains (5,695 and 5,696 flops)
                  and the 16 top chains with no mismatch; MBIST clean over every
                  macro, and with a stuck cell found at each level
``xcheck``        no control output unknown in 500 cycles after reset
``flat-timing``   func setup +4.44 ps inside the partitions, +8.03 ps inside the
                  top, +35.41 ps across a boundary (SS); hold +9.80 ps (FF); shift
                  hold +6.06 ps; mbist as func
``clock-skew``    flat latency of the core clock's 102,156 sinks at SS 625.1 to
                  689.0 ps (spread 64.0 ps); at FF 386.4 to 428.2 ps; partition
                  alone at SS 302.8 to 341.9 ps (39.1 ps)
``ir-sum``        the stand-in's top 1.210% (VDD) and 1.569% (VSS) against 1.6%;
                  sums at 1.25 times 2.210% and 2.671% against 3%
================  =====================================================================

Release 1.1 had func setup +0.35 ps and hold +10.27 ps in flat timing,
shift hold +6.00 ps, latency at SS 578.9 to 630.6 ps and the partition
alone 272.8 to 319.1 ps (r27). The partition's setup reserve of at least
3 ps is met in the flow's extraction (+4.4 ps), in flat timing at SS
(+4.44 ps) and in its sign-off (+4.86 ps).

The IR sums at 1.25 times are listed per rail in the following table,
release 1.1's in parentheses.

=====  ================  ================  ================  ======
rail   partition         top               sum               limit
=====  ================  ================  ================  ======
VDD    0.698% (0.686%)   1.513% (1.314%)   2.210% (2.001%)   3%
VSS    0.711% (0.750%)   1.961% (1.578%)   2.671% (2.328%)   3%
=====  ================  ================  ================  ======

The top's share at the workload's power rose from 1.052% and 1.262% to
1.210% and 1.569%, against its limit of 1.6%. The worst VDD point is a
hold buffer (``hold8749``) and the worst VSS point a gate (``_25052_``),
both in the east column at x = 681 um. The top's own power rose from
41.22 mW to 42.73 mW (section 5) and each partition draws 188.7 mA a rail
in place of 186 mA, which accounts for a few hundredths of a point; the
rest of the rise was not traced in this run. The target holds with
0.031 points to spare on VSS at the top's share.

5. Spare fabric
===============

``scripts/spare_check.py`` in ``make check-final`` gave the following
figures on the final DEFs. Each complete module holds the 16 cells of the
specification's table (section 15.1): one TIELOx1 and one TIEHIx1, two
INVx2, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AO32x1, AO22x1, XOR2x2,
two HB1xp67 and two SDFHx1, all RVT.

===========  =====================  ======  =====  ========  =============  ==========
level        modules                cells   flops  area      share of site  reach
                                                   (um2)     area / logic   (largest)
===========  =====================  ======  =====  ========  =============  ==========
mdet_part    59 (28 lattice, 31     944     118    114.4     0.314% /       28.998 um
             fill)                                           0.527%
shrike_mdet  77 (44 lattice, 33     1,235   156    150.1     0.442% /       28.944 um
             fill) and 1 ring group
===========  =====================  ======  =====  ========  =============  ==========

The share of site area is the spares' area over the rows' area outside
macros and blocks (36,449 um2 and 33,957 um2), and the share of logic
over the area of the level's other placed cells (21,721 um2 and
6,157 um2). The top's ring group holds two SDFHx1 and a TIELOx1 beside
the configuration ring's registers on the ring clock. Every one of the
274 spare flops has its clock, scan enable, scan input and output on nets
with another pin. The four partition copies and the top carry
4 x 944 + 1,235 = 5,011 spare cells, 628 of them flops.

6. Release bars and hand-off
============================

``signoff run --release`` was run on each level of the release build with
the machine to itself: the top with ``-j 10`` from 06:46, then the
partition with ``-j 8`` from 07:20. Their verdicts were the following::

    SIGNOFF FAIL shrike_mdet (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mdet_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars the record check compares the figures with
``runs/signoff.csv``, as ``make signoff`` wrote it, and passed at both
levels (20 and 18 items), and the open ir item of the top fails instead of
staying open. Every other check gave the result of section 3. The runs'
times are listed in the following table. The machine's memory in use,
sampled every 30 s during the partition's run, peaked at 38.5 GB, with no
swap in use; the top's run was not sampled.

===========  ======  ===========  ================  ==========
level        ``-j``  wall         largest process   verdict
===========  ======  ===========  ================  ==========
shrike_mdet  10      34 min 14 s  13.8 GB           FAIL (ir)
mdet_part    8       35 min 12 s  17.7 GB           PASS
===========  ======  ===========  ================  ==========

``make ir-maps-doc`` then wrote the sha256 of both final DEFs into the IR
report, and ``make -j 2 handoff`` ran from 07:55 to 08:04 and failed on the
SoC reset bound::

    FAIL  SoC bound: 803 ps found, 828 ps stated, see build/handoff/soc_bound.txt
    PASS  model check: 0 rows beyond 8 ps, see build/handoff/model_check.txt

The model agrees with flat timing within 5.40 ps in every compared row (950
rows in each functional and MBIST case, 952 in shift). The largest excess
of the model's slack over flat timing under the reset pins' bound rose from
558.1 ps to 614.19 ps (``ring_rst_n`` at SS), so the bound that this
layout supports is 803 ps, below the 828 ps that the integration notes
stated. The block's clock latency at SS is about 50 ps longer than on
1.1's build (section 4), and the excess, which holds the block's clock
insertion delay, grew with it. Commit 721dc2f states 803 ps, with the
model's and flat slack at each corner in the integration notes. The flat
slack of ``rst_n`` under its 1,418 ps bound at SS also fell, from
1,079.1 ps to 796.3 ps; its cause was not traced.

The hand-off of that run also delivered the IR report as committed at
b4bbb8e, whose fields the run had set to this build's DEFs while its
figures were still release 1.1's. Commit 9332c4a lets ``make
ir-report-build`` set the fields only when the report's table of worst
drops gives the build's six figures, and commit 69edb89 holds the report
with this build's figures. ``make -j 2 handoff`` was then run again on the
release build from a clone of commit 69edb89, in 9 min 14 s, and passed::

    PASS  SoC bound: 803 ps found, 803 ps stated, see build/handoff/soc_bound.txt
    PASS  model check: 0 rows beyond 8 ps, see build/handoff/model_check.txt

It delivered the IR report of 69edb89, with this build's figures. Because
the clone's files were newer than the build's final DEFs, that make call
merged both levels' GDS again (08:10 and 08:18) before packaging them. The
merged files differ from those that the sign-off runs read (sha256
abb6a091... and 2c39f6ce...) only in the dates that the layout writer puts
into each library and structure header: two merges of the partition from
the same DEF gave files whose records, with those dates zeroed, are
identical (23,447,707 records each). The hand-off's GDS is therefore the
signed-off layout with other header dates.

7. Power and the spares' cost
=============================

``make power-units`` on the release build sums each level's instance table
by unit and matches the report's ``power_mw`` within 0.000% (132.117 mW
and 571.199 mW). The partition's largest units follow, in mW, with release
1.1's totals from the same script on the candidate build whose final DEFs
1.1 repeats (r26, section 5).

=====================  =======  =========  ======  ======  =======  ==========
mdet_part unit         macro    registers  clock   other   total    1.1 total
=====================  =======  =========  ======  ======  =======  ==========
``u_lane0.u_kbest``    -        19.27      4.87    21.09   45.23    44.88
``u_lane0.u_qr``       -        7.38       1.90    16.92   26.20    25.78
``u_lane0.u_rot``      -        5.60       1.51    9.89    17.00    16.93
``u_lane0.u_lms``      -        4.31       1.42    5.44    11.17    10.84
``u_lane0.u_buffer``   3.20     0.70       0.39    0.21    4.50     4.41
spare cells            -        0.20       0.04    0.01    0.25     -
total                  4.51     40.73      11.76   55.12   112.12   110.31
=====================  =======  =========  ======  ======  =======  ==========

The stated macro figures (20.0 mW) come on top, to 132.12 mW. Of the
partition's rise of 1.81 mW, 1.65 mW lie in the clock column, whose tree
grew from 890 to 1,323 buffers (section 9), and 0.25 mW in the spare
cells. The top's own table adds up to 36.33 mW (1.1: 34.82 mW) with
6.40 mW of stated figures, and its spare unit draws 0.80 mW.

The spares' own cost, read from the instance files, is listed in the
following table. The spare flops' D is tied and their output changes only
in scan shift, so in the workload their power is that of their clock pins.
The other cells are those that the unit rule gives to the spares because
they serve mainly spare flops, clock buffers most of them (0.039 mW of the
partition's 0.047 mW and 0.524 mW of the top's 0.536 mW).

==================================  ==============  ==============  ==============
figure                              mdet_part       shrike_mdet     block
==================================  ==============  ==============  ==============
spare flops (clock pins)            0.2013 mW       0.2651 mW       1.0703 mW
                                    (118 flops)     (156 flops)
other cells given to the spares     0.047 mW        0.536 mW        0.724 mW
                                    (30 cells)      (127 cells)
spare gates and ties                0.0001 mW       0.0001 mW       0.0005 mW
leakage of the spare cells (TT)     0.10 uW         0.14 uW         0.55 uW
total (spare unit)                  0.248 mW        0.801 mW        1.793 mW
==================================  ==============  ==============  ==============

The block's 1.79 mW are 0.31% of its 571.20 mW. Its rise from 562.45 mW is
8.75 mW, 7.24 mW of it in the four partitions and 1.51 mW in the top's own
cells, which stays within the target of 581.9 mW with 10.7 mW to spare.

8. Fault tests and the IR stand-in's agreement
==============================================

Every fault test of the own checks ran on the release build once the
release bars had ended, from the release clone, one after another, and
each saw its check fail as it must. The results are listed in the
following table.

=====================  ====  ==================================================================
fault test             time  what failed
=====================  ====  ==================================================================
``check-fault``        4 s   the floorplan check, on a channel memory macro mirrored to FS
``gate-fault``         <1 s  the macro clock gates' assertions, on every gate stuck open and
                             on every gate stuck closed
``netsim-fault``       9 s   scan shift on a chain with one scan input tied low, and MBIST
                             with a stuck cell in the clean pass
``xcheck-fault``       1 s   the four-state reset run, on ``mbist_done`` forced unknown
``flat-fault``         69 s  flat timing on a partition clock delayed by eight HB4xp67, and
                             the latency check on a partition clock cut open (22,789 and
                             91,156 sinks unclocked)
``spare-fault``        7 s   the spare check's reach, 56.052 um without the modules nearest
                             the worst site, and its flop connections, with one spare flop's
                             scan input cut
``power-units-fault``  <1 s  the unit sums, on a power figure made unreadable
``ir-grid-fault``      91 s  the stand-in's limit, 61.374% on VSS without the M8 straps over
                             ``u_part3``
``handoff-fault``      3 s   the SoC bound, with the SoC given the block's 1,418 ps
``handoff-ir-fault``   <1 s  the hand-off, on an IR report naming another build and on one
                             naming none
=====================  ====  ==================================================================

``make handoff-ir-fault`` was run again from the clone of 69edb89, whose
version adds a report with one figure changed (0.558% read as 9.558%).
``make ir-report-build`` refused to name the build in it
(``FAIL  ir-report: VDD partition reads 9.558%, the build's run 0.558%``),
and the test passed.

The IR stand-in's agreement with the check was run in both of its cases
(``make ir-grid-agree``). For the case without partition current, the
top's ``--only ir`` run was made from a clone of b4bbb8e whose build folder
held the release build's two level folders and no sign-off run of the
partition, so that the partitions drew nothing (``-j 4``, 523 s); it read
1.010% (VDD) and 1.236% (VSS), both at ``_25052_`` in the east column. The
results are listed in the following table.

=====  ================  ================  ==========  ==========  ======================
rail   partitions        check             stand-in    difference  result (at most 0.05)
=====  ================  ================  ==========  ==========  ======================
VDD    drawing nothing   1.010%            1.122%      +0.112      disagrees
VSS    drawing nothing   1.236%            1.464%      +0.228      disagrees
VDD    whole, at centre  4.647%            4.607%      -0.040      agrees
VSS    whole, at centre  4.465%            4.473%      +0.008      agrees
=====  ================  ================  ==========  ==========  ======================

The case without partition current misses: at ``_25052_`` (680.967,
173.34) the stand-in reads 0.78 mV (VDD) and 1.60 mV (VSS) more drop than
the check, while over all 24,575 instances its mean differs by +0.04 mV
and +0.07 mV. The stand-in is thus pessimistic at that point, which is
also its worst point with the partitions drawing at their pins (1.569%).
On release 1.0's candidate build the same case agreed within 0.05 points
with the worst points elsewhere, and run record r22 (section 8) found that
a point at a row end may differ by up to 0.13 points, because the
stand-in does not merge V1 nodes as the check does. ``_25052_`` is such a
point: an INVx1 placed at x = 680.886 um in a row that ends at
x = 681.156 um, against the delay-buffer macros' column. Here the
difference, 0.228 points on VSS, is larger than the 0.13 points seen
there, and the stand-in's model of the row end was not examined further. The top's IR figure therefore rests on a
stand-in that agreed with the check in one of its two cases on this
build; it is listed as open in section 11.

9. Stage by stage against release 1.1
=====================================

Release 1.1 was rebuilt from a clean clone of 71cf398 in a build folder of
its own (``/var/cache/r11-build``, ``make gds views NUM_CORES=8``), beside
the fault tests of section 8. Its final DEFs are identical byte for byte
to those of release 1.1 (md5 ebb92505... and bca36553..., r27). The stage
figures of both builds, read from the stage logs and reports, follow.

==================================  ======================  ======================
figure                              1.1                     1.2
==================================  ======================  ======================
partition, placement WNS / TNS      -3.07 / -12.01 ps       -46.94 / -1,766 ps
partition, global route WNS / TNS   -11.4 / -608.3 ps       -1.3 / -1.3 ps
partition, global route overflow    834 tracks, 806 edges   744 tracks, 716 edges
(last pass, over the adjusted
capacity)
partition, routed ECO               1,294 cells             1,161 cells, then 8
                                                            nets in the second
                                                            round
top, placement WNS / TNS            +66.17 / 0 ps           +32.85 / 0 ps
top, global route WNS / TNS         +20.9 / 0 ps            -45.9 / -971.6 ps
top, global route overflow          82 tracks, 76 edges     214 tracks, 181 edges
top, routed ECO                     110 cells               61 cells, resizes in
                                                            the second round
partition, design area at           32,337 um2              32,567 um2
placement
==================================  ======================  ======================

In both builds every overflowing edge still has free tracks, and detailed
routing ends with no marker. The partition's placement figure is worse
because legalization after the placement's repair moved cells of QR
datapath paths, on which the repair had ended at +10.2 ps (1.1:
+11.3 ps); the tree's repair takes them back, and at global route 1.2 is
better by both figures. At the top the global route lost 78.8 ps against
the tree's +18.2 ps: its worst paths run from ``u_rxv_ingress.out_data``
to ``u_rxv_bcast.vec_data`` and from the ``chest_data`` inputs, through
wires of 100 to 110 ps a buffer stage along the spine, where the overflow
of the last pass rose from 82 to 214 tracks. The routed ECO with its
second round ends at +8.0 ps.

``make density-map`` gave the cell density at placement in 10 um bins of
the rows, against the 1.1 build (``DENSITY_OTHER``). In the partition the
mean rose by 0.006, the 99th percentile from 0.713 to 0.727 and the
largest bin from 0.723 to 0.746; 17 bins rose and 8 fell by more than
0.05, and no bin exceeds 0.85. At the top the spine's and columns' bins
moved both ways (39 up and 27 down by more than 0.05, from -0.361 to
+0.214), with the largest bin at 0.732 against 0.714, so the spares
reshuffled the spine's placement rather than crowding one place.

The clock trees, scan chains and utilization of both builds follow. The
latencies are those of ``make clock-skew`` (flat, all registers) at SS,
1.1's from r27.

==================================  ======================  ======================
figure                              1.1                     1.2
==================================  ======================  ======================
partition sinks / clock buffers     22,671 / 890            22,789 / 1,323
partition latency alone (SS)        272.8 to 319.1 ps       302.8 to 341.9 ps
top sinks / clock buffers (both     10,983 / 557            11,139 / 706
roots)
block latency, all sinks (SS)       578.9 to 630.6 ps       625.1 to 689.0 ps
                                    (101,530 sinks)         (102,156 sinks)
partition scan chains               4 of 5,665 to 5,666     4 of 5,695 to 5,696
top scan chains (own flops)         16 of 130 to 723        16 of 132 to 734
partition utilization, floorplan    63.2%                   63.2%, 63.4% with the
                                                            spares' 114.4 um2
partition utilization, placement    64.8%                   65.3%
partition utilization, final        66.5% (65.1% without    67.2% (65.4% without
                                    hold and clock          hold and clock
                                    buffers)                buffers)
partition hold buffers              6,399                   7,457
==================================  ======================  ======================

The spare flops add 118 flops to the partition's chains (30 to each) and
156 to the top's, and shift-mode hold paths through them; flat timing's
shift hold is +6.06 ps (1.1: +6.00 ps) and the top's sign-off reads +4.9 ps
in shift at FF, between two ring registers. The partition's clock tree has
433 more buffers for 118 more sinks. The spare flops take the clock from
the root ahead of every gate and are spread over the whole area, which
would give them branches of their own; the tree was not traced buffer by
buffer to confirm it. Its latency rose by about 25 ps and the block's by
about 50 ps.

10. Continuous integration
==========================

``.ci/run`` on a clean clone of commit 69edb89, with the shared folder
beside it and an empty HOME, passed in 11 min 51 s, beside no other job::

    ci: passed in 11 minutes

Its final DEFs are identical byte for byte to the release's (md5
5e832d48... for the partition, 6d44acf0... for the top). The later commits
change documents and run records only.

11. Unchecked and open
======================

* The top's sign-off ir check stays open as a fault of the check, so the
  top is not signed off, and its release run fails on it. The check still
  draws each partition's current at one node (4.647% and 4.465%).
* The stand-in that judges the top's IR share agreed with the check within
  0.05 points in the case with each partition at the check's node, but not
  in the case without partition current (+0.112 and +0.228 points at
  ``_25052_``, the stand-in reading more drop). The top's 1.569% on VSS,
  0.031 points under its share, rests on it. The rise of the top's drop
  from 1.262% was not traced.
* The hand-off of the release run failed on the SoC reset bound and
  carried release 1.1's IR figures; the hand-off that passed was made on
  the same build from commit 69edb89, which states 803 ps and holds this
  build's IR report (section 6); its GDS is the signed-off layout with
  new header dates, since the merge writes the time of writing into the
  file. The fall of ``rst_n``'s flat slack under
  its 1,418 ps bound (1,079.1 ps to 796.3 ps at SS) was not traced.
* The top's margins fell from release 1.1's: setup +22.32 ps (+48.95 ps),
  hold +4.91 ps (+9.52 ps) in sign-off, and +8.0 ps of setup in the flow's
  extraction (+21.5 ps). The candidate's top of r28 (+33.6 ps) could not
  be rebuilt from its flow inputs (r28, section 1).
* The partition's rtl check is not a full proof: 1,164 of its 70,438
  compare points rest on 20,000 random cycles. The own equivalence job
  proves both final netlists against the RTL.
* The mutant survivors are those of release 1.1 (partition 1, 2 and 8; top
  3, 7 and 16), above their bars, and were not argued again.
* Memory was sampled only during the partition's release run; the top's
  release run and ``make signoff`` were not sampled.
* The spare modules were placed and counted, and their flops shifted
  through the chains, but no change has used a module yet; the drive into
  30 um of wire and the hold padding rest on the specification's figures
  (section 15), not on a routed change.
* The repeated-code listing shows the spare flops' walk to the clock root
  (``flow/spare_cells.tcl``) repeating the scan stitcher's in shape, and
  the lattice and fill loops of that script sharing their placement of a
  module. They are left as they are, since merging them would change the
  flow's inputs after the release.
