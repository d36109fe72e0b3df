==============================================
r25 Release 1.0: one make signoff, clean
==============================================

1. What was run
===============

The release was built from a clean clone of commit d3bab88, the head of
main when the run started, with its build folder linked to an empty folder
(``/var/cache/release-build``). The following runs were made on that build,
in this order:

* ``make signoff NUM_CORES=8``, under GNU time, from 17:56:26 to 19:22:04
  on 2026-12-22;
* ``signoff run --release`` on each level, each into its own folder under
  ``build/signoff_release``, the top with ``-j 8`` and the partition with
  ``-j 7`` once the hand-off had ended;
* ``make -j 2 handoff HANDOFF_THREADS=3``, beside the top's release run;
* the IR stand-in's second agreement case (each partition's current at the
  check's one node) against the top's whole run of ``make signoff``.

The machine has 15 cores and 47 GB of memory, with a swap file of 24 GB.
From about 18:00 to 18:08 a second sign-off run of both levels, started
from the development checkout, shared the machine with the partition's
sign-off. It came from ``make -n signoff``, which is not a dry run, because
make executes every recipe line that calls ``$(MAKE)`` and the
``signoff`` recipe is one such line. The stray run was stopped. The
machine's memory in use reached 46.5 GB with 2.8 GB of swap at 18:06, and
no check of the release failed or timed out. The partition's wall time
includes those eight minutes.

The final DEFs of both levels are identical byte for byte to those of the
candidate build of r24 (md5 3e359900... for the partition, df1ab7b1... for
the top), so the flow repeated from the commits for the third time.

2. Flow
=======

The flow's own figures after extraction (``8_final.log``) are those of the
candidate, listed here.

===========  ============  ============  ==============  ===========  ==============
level        setup (SS)    hold (FF)     ECO cells       markers      unrouted nets
===========  ============  ============  ==============  ===========  ==============
mdet_part    +0.2 ps       +11.8 ps      1,389           0            0
shrike_mdet  +30.8 ps      +13.9 ps      130             0            0
===========  ============  ============  ==============  ===========  ==============

The stages took the wall times in the following table, read from the end
times of their logs. The top's flow ran beside the partition's sign-off.

======================  ============  ============
stage                   mdet_part     shrike_mdet
======================  ============  ============
synthesis               10 s          6 s
floorplan to power      3 s           2 s
placement               36 s          16 s
clock tree              50 s          30 s
global route            53 s          30 s
detailed route          26 s          32 s
ECO                     15 s          23 s
final and extraction    12 s          12 s
abstract and views      14 s          -
GDS                     21 s          43 s
total                   4 min 0 s     3 min 14 s
======================  ============  ============

3. Sign-off of each level
=========================

The partition's run passed, and the top's ended OPEN with ir alone failing,
on the pending row that ``signoff/pending`` keeps as a fault of the check::

    SIGNOFF PASS mdet_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN shrike_mdet (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The runs' times and peaks are given in the following table. The largest
process is GNU time's maximum resident set. Memory in use is the machine's
total, sampled every 30 s, and excludes the minutes of the stray run.

===========  ======  ===========  ================  ================  =============
level        ``-j``  wall         largest process   memory in use     verdict
===========  ======  ===========  ================  ================  =============
mdet_part    8       42 min 54 s  16.7 GB           28.4 GB           PASS
shrike_mdet  10      37 min 33 s  13.3 GB           33.0 GB           OPEN (ir)
===========  ======  ===========  ================  ================  =============

Each check's result and the minute of the run at which it ended are listed
in the following table. Checks that share a tool run end together.

============  ==============  =====  ==============  =====
check         mdet_part       ended  shrike_mdet     ended
============  ==============  =====  ==============  =====
lock          pass 2 of 2       0.0  pass 2 of 2       0.0
design        pass 14 of 14     0.9  pass 14 of 14     0.8
bench         pass 15 of 15     2.6  pass 17 of 17     9.1
coverage      pass 3 of 3       4.7  pass 3 of 3      10.2
mutants       pass 2 of 2      31.9  pass 2 of 2      22.3
gatesim       pass 24 of 24    21.8  pass 24 of 24     9.4
size          pass 2 of 2       0.8  pass 2 of 2       0.6
equiv         pass 6 of 6       8.3  pass 6 of 6       1.8
rtl           pass 7 of 7      22.8  pass 6 of 6       9.8
structure     pass 6 of 6       1.6  pass 6 of 6       0.6
crossings     pass 4 of 4       4.6  pass 9 of 9       9.1
frozen        n/a                 -  n/a                 -
placement     pass 4 of 4       1.4  pass 4 of 4       0.6
macros        pass 11 of 11    16.9  pass 11 of 11     9.8
grid          pass 7 of 7       1.8  pass 7 of 7       4.4
routing       pass 6 of 6      26.2  pass 6 of 6      11.2
antenna       n/a                 -  n/a                 -
power         pass 3 of 3      21.6  pass 4 of 4      10.4
ir            pass 2 of 2      25.7  open 0 of 2      15.5
drc           pass 3 of 3      29.9  pass 3 of 3      37.4
lvs           pass 7 of 7       9.1  pass 7 of 7      13.8
corners       pass 14 of 14    21.5  pass 14 of 14     9.0
parasitics    pass 3 of 3      21.4  pass 3 of 3       7.5
slack         pass 54 of 54    21.5  pass 72 of 72     8.9
clocks        pass 15 of 15    42.6  pass 21 of 21    15.0
electrical    pass 19 of 19    21.4  pass 19 of 19     8.8
sdc           pass 29 of 29    42.6  pass 31 of 31    15.0
constrained   pass 26 of 26    42.6  pass 26 of 26    15.0
exceptions    pass 3 of 3      42.6  pass 3 of 3      15.0
rebuilt       n/a                 -  n/a                 -
levels        n/a                 -  pass 1 of 1       0.0
goals         pass 1 of 1       0.0  pass 4 of 4       0.0
faults        n/a                 -  n/a                 -
record        n/a                 -  n/a                 -
============  ==============  =====  ==============  =====

The sign-off's own figures were the following.

===========  ===========  ===========  ==========  ============  ========================
level        setup (SS)   hold (FF)    power       drc markers   mutants (all, control)
===========  ===========  ===========  ==========  ============  ========================
mdet_part    +5.59 ps     +11.75 ps    159.09 mW   0 judged      27 of 30, 19 of 20
shrike_mdet  +32.18 ps    +12.55 ps    684.54 mW   0 judged      27 of 30, 16 of 20
===========  ===========  ===========  ==========  ============  ========================

Coverage was 100% of lines at both levels and 99.47% (partition) and 99.64%
(top) of branches. The drc deck ran on 103 of the partition's 512 windows
and 512 of the top's 2,556, and every marker lay in rules that stock blocks
break too (13 rules in the partition, 17 at the top). The ``tool:`` row of
the top's ir check was tried again with signoff 1.6d, which drew each
partition's current at one node as before, so the row stands.

4. Release bars
===============

``signoff run --release`` was run on each level of the release build, the
top first with ``-j 8`` from 19:27, beside ``make handoff``, and the
partition with ``-j 7`` from 19:42, once the hand-off had ended. Their
verdicts were the following::

    SIGNOFF PASS mdet_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL shrike_mdet (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Under the release bars the record check compares the figures with
``runs/signoff.csv`` and passed at both levels, and the open ir item of the
top fails instead of staying open. Every other check gave the result of
section 3. The runs' times are listed in the following table.

===========  ======  ===========  ================  ==========
level        ``-j``  wall         largest process   verdict
===========  ======  ===========  ================  ==========
mdet_part    7       41 min 23 s  17.9 GB           PASS
shrike_mdet  8       45 min 53 s  13.0 GB           FAIL (ir)
===========  ======  ===========  ================  ==========

The machine's memory in use peaked at 46.4 GB at 19:49, with the top's
run, the end of the hand-off and the start of the partition's run side by
side, and 0.1 GB of swap.

5. Own checks
=============

The own checks ran beside the top's sign-off, one after another, and each
passed with the figures of the following table.

================  ==========  =====================================================================
check             wall        result
================  ==========  =====================================================================
``check-final``   3 s         partition utilization 67.0%; channels 11.958 um; SLVT 20.9%
                              partition, 6.6% top, 20.1% block
``equiv``         1 min 22 s  both levels EQUIVALENT (66 s and 9 s)
``netsim``        1 min 15 s  scan shift through the 4 partition and 16 top chains with no
                              mismatch; MBIST clean over every macro, and with a stuck cell
                              found at each level
``xcheck``        1 s         no control output unknown in 500 cycles after reset
``flat-timing``   2 min 35 s  func setup +0.21 ps (SS), hold +11.82 ps (FF); shift setup
                              +3,950.58 ps, hold +5.77 ps; mbist as func
``clock-skew``    49 s        flat latency of the core clock's 101,530 sinks at SS from 566.2
                              (early) to 699.1 ps (late), mean 629.6 ps, spread of the means
                              47.2 ps; at FF mean 383.9 ps; partition alone at SS mean 329.4 ps
``ir-sum``        1 min 11 s  the stand-in's top 1.112% (VDD) and 1.175% (VSS) against 1.6%;
                              sums at 1.25 times 2.03% and 2.08% against 3%
================  ==========  =====================================================================

The func setup of +0.21 ps lies inside the partitions. The paths across a
boundary have +67.11 ps and those inside the top +23.92 ps.

6. IR drop
==========

The IR figures of each level and rail at 1.25 times the workload's power
are listed in the following table, from the partition's sign-off ir check
and the top's stand-in with each partition's current at its pins. All are
estimates.

=====  ==============  ============  ===========  =========  =====
rail   partition       top           sum          limit      result
=====  ==============  ============  ===========  =========  =====
VDD    0.638%          1.390%        2.028%       3%         met
VSS    0.613%          1.469%        2.082%       3%         met
=====  ==============  ============  ===========  =========  =====

The bump map that ``make ir-sum`` printed beside them marks the top's worst
VDD point (``u_delay_buffer.u_sram3.u_macro``) and worst VSS point
(``_25390_``) at the east column, between bump rows::

    + - + - + - + - + - + - + - .
    - + - + - + - + - + - + - + .
    + - + - + - + - + - + - + V .
    - + - + - + - + - + - + - G .

The stand-in's second agreement case, each partition's current at the
check's one node, gave 5.547% (VDD) and 5.384% (VSS) against the check's
5.596% and 5.375% in the top's whole run, within 0.05 points on both
rails, as on the candidate.

7. Hand-off
===========

``make -j 2 handoff HANDOFF_THREADS=3`` passed both of its checks in
14 min 56 s, with its largest process at 3.9 GB, beside the top's release
run::

    PASS  SoC bound: 828 ps found, 828 ps stated, see build/handoff/soc_bound.txt
    PASS  model check: 0 rows beyond 8 ps, see build/handoff/model_check.txt

The model check compared 950 to 952 rows in each of the nine modes and
corners. The largest difference was 3.63 ps (``shift``, SS), as on the
candidate, and no model row was an estimate. The SoC bound for the reset
pins is 828 ps, set by ``ring_rst_n`` at SS, whose model slack exceeds flat
timing's by 589.60 ps.

8. Wall time of ``make signoff``
================================

``make signoff`` took 1 h 25 min 38 s, against the 3.2 hours estimated
from earlier runs in r24. The partition reached its GDS and views in
4 minutes and its sign-off took 43 minutes, the top's sign-off 38 minutes,
and the IR sum 71 seconds. The whole runs of r17 and r21 took 81 and 91
minutes, each sharing the machine with other runs.

9. CI
=====

A CI trial (``.ci/run``) from a clean clone of commit 5754e9b, which holds
the release's pictures and the Makefile's copy targets, passed in 12 min
43 s after the release runs had ended, with the machine to itself. Its
final DEFs were again identical byte for byte to the release's. The later
commits change only documents, records and the reason text of the top's
pending row, and ``make check-route`` and the lock and design checks
passed on the last of them.

10. What failed or went unchecked
=================================

* The top's ir check fails on its drawing of the partitions' current, so
  the top is not signed off. Its row stays in ``signoff/pending``, and the
  stand-in's figure judges the top's share.
* The mutant survivors are those of run record r18: partition 1, 2 and 8
  and control 90; top 3, 7 and 16 and control 97, 100, 102 and 107. Both
  levels stay above their bars, and the survivors stay as argued there.
* The stand-in's first agreement case (partitions drawing nothing) and its
  fault run (``make ir-grid-fault``) were not run on the release build.
  They need a top ``--only ir`` run without the partition's current, and
  the build is identical to the candidate's, on which both passed (run
  records r22 and r24).
* The own checks' fault tests (``check-fault``, ``netsim-fault``,
  ``xcheck-fault``, ``flat-fault``, ``handoff-fault``) are not part of
  ``make signoff`` and were not run on this build. CI runs ``check-fault``.
* ``make handoff`` copied the IR report of d3bab88, whose figures came from
  the earlier build of r17 and r21. The report with this run's figures and
  maps is committed after the release, and a ``make handoff`` on a later
  commit copies it.
* ``make -n`` is not a dry run for the targets whose recipes call
  ``$(MAKE)`` (``ci``, ``signoff``, ``rebuild``, ``netsim``, ``ir-sum``,
  ``flat-fault``), as section 1 shows.
