==============================================
r27 Release 1.1: one make signoff, clean
==============================================

1. What was run
===============

Release 1.1 was built from a clean clone of commit 71cf398, the head of
main when the run started, with its build folder linked to an empty folder
(``/var/cache/release11-build``). The following runs were made on that
build, in this order, with nothing else on the machine during
``make signoff``:

* ``make signoff NUM_CORES=8``, under GNU time, from 00:03:45 to 01:28:23
  on 2026-12-23;
* ``signoff run --release`` on each level, each into its own folder under
  ``build/signoff_release``, the top with ``-j 8`` beside
  ``make -j 2 handoff HANDOFF_THREADS=3``, and the partition with ``-j 7``
  once the hand-off had ended (section 6 names the short jobs that ran
  beside these two).

The machine has 15 cores and 47 GB of memory, with a swap file of 24 GB.
The final DEFs of both levels are identical byte for byte to those of the
clean candidate build of e5a6131 (r26, section 7), whose flow inputs are
those of 71cf398.

2. Flow
=======

The flow's own figures after extraction follow.

===========  ============  ============  ==============  ===========  ==============
level        setup (SS)    hold (FF)     ECO cells       markers      unrouted nets
===========  ============  ============  ==============  ===========  ==============
mdet_part    +0.4 ps       +10.3 ps      1,294           0            0
shrike_mdet  +21.5 ps      +14.8 ps      110             0            0
===========  ============  ============  ==============  ===========  ==============

The stages took the wall times in the following table, read from the end
times of their logs. The top's flow ran beside the partition's sign-off.

======================  ============  ============
stage                   mdet_part     shrike_mdet
======================  ============  ============
synthesis               17 s          5 s
floorplan to power      3 s           2 s
placement               42 s          11 s
clock tree              48 s          16 s
global route            63 s          14 s
detailed route          28 s          17 s
ECO                     15 s          13 s
final and extraction    11 s          7 s
abstract and views      9 s           -
GDS                     25 s          33 s
total                   4 min 21 s    1 min 58 s
======================  ============  ============

3. Sign-off of each level
=========================

The partition's run passed, and the top's ended OPEN with ir alone failing,
on the pending row that ``signoff/pending`` keeps as a fault of the check::

    SIGNOFF PASS mdet_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN shrike_mdet (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The runs' times and peaks are given in the following table. The largest
process is GNU time's maximum resident set, and memory in use is the
machine's total, sampled every 30 s.

===========  ======  ===========  ================  ================  =============
level        ``-j``  wall         largest process   memory in use     verdict
===========  ======  ===========  ================  ================  =============
mdet_part    8       43 min 49 s  18.0 GB           38.8 GB           PASS
shrike_mdet  10      35 min 28 s  14.8 GB           30.1 GB           OPEN (ir)
===========  ======  ===========  ================  ================  =============

The sign-off's own figures, with release 1.0's (r25) beside them, follow.

===================  ====================  ====================  ====================  ====================
figure               mdet_part 1.0         mdet_part 1.1         shrike_mdet 1.0       shrike_mdet 1.1
===================  ====================  ====================  ====================  ====================
setup (SS)           +5.59 ps              +5.35 ps              +32.18 ps             +48.95 ps
hold (FF)            +11.75 ps             +10.06 ps             +12.55 ps             +9.52 ps
power                159.09 mW             130.31 mW             684.54 mW             562.45 mW
ir, VDD / VSS        0.510% / 0.491%       0.549% / 0.600%       5.596% / 5.375%       4.583% / 4.404%
                                                                 (open, tool)          (open, tool)
drc                  0 judged              0 judged              0 judged              0 judged
mutants              27 of 30, 19 of 20    27 of 30, 19 of 20    27 of 30, 16 of 20    27 of 30, 16 of 20
coverage, branches   99.47%                99.47%                99.64%                99.64%
synthesized cells    126,122               127,107               -                     -
===================  ====================  ====================  ====================  ====================

Coverage was 100% of lines at both levels. The drc deck ran on 103 of the
partition's 512 windows and 512 of the top's 2,556, and every marker lay in
rules that stock blocks break too (13 rules, 57,239 markers in the
partition; 17 rules, 518,567 markers at the top). The ``tool:`` row of the
top's ir check was tried again with signoff 1.6d, which still drew each
partition's current at one node, so the row stands with the new figures.

The partition's rtl check passed 7 of 7 items, but it is not a full proof:
1,173 of its 70,368 compare points rest on 20,000 random cycles. The own
equivalence job (section 5) proves both final netlists against the RTL.

4. Power
========

The power check's figures at both levels follow, release 1.0's beside
release 1.1's, in mW. The macro models' power and the stated per-macro
figures are given apart from the cells. All are estimates: the macro models
charge a whole access on each clock edge, and the stated figures are
assumptions of the specification.

=============================  =========  =========  ===========  ===========
figure (mW)                    mdet_part  mdet_part  shrike_mdet  shrike_mdet
                               1.0        1.1        1.0          1.1
=============================  =========  =========  ===========  ===========
power_mw                       159.09     130.31     684.54       562.45
four partition copies          -          -          636.38       521.23
top's own cells and macros     -          -          48.16        41.22
macro models                   31.49      4.51       15.82        8.25
stated macro figures           20.00      20.00      6.40         6.40
cells (registers, clock,       107.60     105.80     25.94        26.57
other)
sequential_power_mw            40.52      40.39      13.27        13.46
combinational_power_mw         55.54      55.08      7.00         7.11
clock_power_mw                 11.54      10.32      5.67         5.99
leakage_power_mw               1.44       1.42       0.56         0.57
=============================  =========  =========  ===========  ===========

The top's run counted each partition with the 130.31 mW of the partition's
passing run, and ``make power-units`` on the release build adds the top's
instance table (34.82 mW), the stated figures (6.40 mW) and four partition
copies (521.23 mW) to 562.45 mW, the report's ``power_mw`` within 0.000%.
The block's figure is 17.8% below release 1.0's, against the target of
15% (581.9 mW), and the partition's is 18.1% below, against 135.2 mW. The
per-unit tables are those of the candidate (r26, section 5), whose final
DEFs this build repeats.

5. Own checks
=============

The own checks ran beside the top's sign-off, one after another, and each
passed with the figures of the following table.

================  =====================================================================
check             result
================  =====================================================================
``check-final``   channels 11.958 um; SLVT 20.4% partition, 7.6% top, 19.7% block
``equiv``         both levels EQUIVALENT (61 s and 6 s)
``netsim``        scan shift through the 4 partition and 16 top chains with no
                  mismatch; MBIST clean over every macro, and with a stuck cell
                  found at each level
``xcheck``        no control output unknown in 500 cycles after reset
``flat-timing``   func setup +0.35 ps (SS), hold +10.27 ps (FF); shift hold
                  +6.00 ps; mbist as func; across a boundary +54.54 / +39.59 ps
``clock-skew``    flat latency of the core clock's 101,530 sinks at SS, means from
                  578.9 to 630.6 ps (spread 51.7 ps); at FF 354.0 to 390.6 ps;
                  partition alone at SS 272.8 to 319.1 ps
``ir-sum``        the stand-in's top 1.052% (VDD) and 1.262% (VSS) against 1.6%;
                  sums at 1.25 times 2.001% and 2.328% against 3%
================  =====================================================================

The IR sums at 1.25 times are listed per rail in the following table. The
partition's drop rose from 0.510% and 0.491% although its power fell,
because its worst points moved to a leaf clock buffer and a rotation flop
at the west edge. The top's VSS point is a hold buffer in the east column.

=====  ==============  ==============  ==============  ======
rail   partition       top             sum             limit
=====  ==============  ==============  ==============  ======
VDD    0.686%          1.314%          2.001%          3%
VSS    0.750%          1.578%          2.328%          3%
=====  ==============  ==============  ==============  ======

6. Release bars and hand-off
============================

``signoff run --release`` was run on each level of the release build, the
top with ``-j 8`` from 01:28, beside ``make -j 2 handoff HANDOFF_THREADS=3``,
and the partition with ``-j 7`` from 01:41, once the hand-off had ended.
Their verdicts were the following::

    SIGNOFF PASS mdet_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL shrike_mdet (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Under the release bars the record check compares the figures with
``runs/signoff.csv``, as ``make signoff`` wrote it, and passed at both
levels (18 and 20 items), and the open ir item of the top fails instead of
staying open. Every other check gave the result of section 3. The runs'
times are listed in the following table.

===========  ======  ===========  ================  ==========
level        ``-j``  wall         largest process   verdict
===========  ======  ===========  ================  ==========
mdet_part    7       41 min 40 s  17.8 GB           PASS
shrike_mdet  8       44 min 44 s  12.5 GB           FAIL (ir)
===========  ======  ===========  ================  ==========

The machine's memory in use peaked at 44.3 GB at 01:47:48, with 3.0 GB of
swap at most from then on. Beside the two release runs, the layout
pictures (01:44 to 01:45), the IR maps (01:47) and the stand-in's agreement
case (01:50 to 01:53, section 7) ran from the development checkout on the
release build's files, and the load rose to 25 for about two minutes. No
check failed or timed out, and the release runs' wall times include those
minutes.

``make -j 2 handoff`` passed in 12 min 32 s. The block's timing model
agrees with flat timing within 4.39 ps in every compared row (950 rows in
each functional and MBIST case, 952 in shift), and the SoC reset bound
derived from this layout is 859 ps (``ring_rst_n`` at SS, largest excess
558.1 ps), above the 828 ps that the integration notes state::

    PASS  SoC bound: 859 ps found, 828 ps stated, see build/handoff/soc_bound.txt
    PASS  model check: 0 rows beyond 8 ps, see build/handoff/model_check.txt

The hand-off copied the IR drop report of commit 71cf398, which still gave
release 1.0's figures. The report with this build's figures is committed
after it.

7. Continuous integration
=========================

``.ci/run`` on a clean clone of commit 8da2c99, with the shared folder
beside it and an empty HOME, passed in 781 s with the machine to itself::

    ci: passed in 12 minutes

Its final DEFs are identical byte for byte to the release's (md5
ebb92505... for the partition, bca36553... for the top). The later commits
change this record and the README.

8. Unchecked and open
=====================

The top's sign-off ir check stays open as a fault of the check, so the top
is not signed off. The stand-in's agreement with the check was run again on
this build in the case where each partition draws its current at the
check's node (``scripts/ir_grid.py --partitions centre``, 143 s): it read
4.543% (VDD) and 4.411% (VSS) against the check's 4.583% and 4.404%,
-0.040 and +0.008 points, within 0.05. The case without partition current
needs a top ir run of its own and was not run again, nor was
``ir-grid-fault``. The own checks' fault tests other than CI's
``check-fault`` were not run on this build.
