==================================================================
r31 Release 1.3: RTL mends at the ports, one make signoff, clean
==================================================================

1. What was run
===============

Release 1.3 mends three faults of the RTL that were found at the ports:
the sizing parameter ``LANES`` reached the ingress but not the partitions,
and two kinds of assertion stopped a simulation of a legal sequence (a
scan entry or exit, and MBIST started over traffic). No function is added.
The mends and their tests are in commits 937a88f to 15e23d2. The
metal-only change of the sticky-error clear (run record r30) is not part of
this release and was not built.

Release 1.3 was built from a clean clone of commit 15e23d2, the head of
main when the run started, with its build folder linked to an empty folder
(``/var/cache/shrike/relbuild``). The following runs were made on that
build:

* ``make signoff NUM_CORES=8``, under GNU time, from 01:11:54 on
  2026-12-24 to 04:13:48 (3 h 1 min 54 s);
* ``signoff run --release`` on each level, each into its own folder under
  ``build/signoff_release``: the partition with ``-j 6`` from 02:38, once
  its whole run had written its record and beside the top's run in
  ``make signoff``, then the top with ``-j 8`` from 04:06, once ``make
  signoff`` had ended;
* ``make ir-maps-doc``, ``make -j 2 handoff``, ``make pictures-doc``,
  ``make power-units``, ``make modes`` and every fault test of the own
  checks, beside the top's release bars, and a CI trial (section 8).

A swap file of 24 GB was added at 02:36, before the two sign-off runs
overlapped. The machine has 15 cores and 47 GB of memory. Memory in use was
sampled every 30 s from the start of ``make signoff``.

2. Mends and their tests
========================

Each mend but one has a test of the project's own that fails on the RTL
before it (commit c38c209, release 1.2's RTL) and passes on the release. The
testbench that the lock holds (``tb/``, ``tests/cases/`` and
``tests/models/``) is unchanged, and the new run of the case generator
writes a folder of its own beside the locked ones in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - fault
     - mend
     - test, before and after
   * - ``shrike_mdet`` passed no ``LANES`` to the partitions, so at two
       lanes every RB in a lane-1 slot started no lane and left with the
       delay buffer's stale word
     - ``LANES`` is set once, in ``mdet_size_pkg``; the top and every
       partition take it from there (specification section 1)
     - ``make lanes2``: the block's bench, all twelve runs, on a copy of the
       package at two lanes with cases written for two lanes. Before (c38c209
       with the top's ``LANES`` set to 2): the workload run failed at its first lane-1 release (cycle 528,
       ``llr_egress: released slot holds sequence number x, expected 49``,
       and the soft bits unknown). After: 12 of 12 pass, the workload at
       1.0 subcarrier per cycle
   * - The macro wrappers' ``access_passed`` registered ``scan_en`` after
       a mode edge that the clock multiplexer makes
     - the check also takes the enable at the previous falling edge
       (``$past``), which is what the gate latched
     - ``make scan-exit``: 32 legal entries and exits from both resets
       asserted (every level of ``clk`` and ``scan_clk`` at entry and at
       exit, ``scan_en`` lowered with or before ``scan_mode``). Before: the
       8 entries with ``clk`` low and ``scan_clk`` high failed (288 reports
       of ``the gate held back the clock of an access``). After: 32 of 32
       pass
   * - ``idle_held`` judged an edge at scan exit by ``scan_en`` after the
       switch
     - the check also accepts ``scan_en`` high at the previous edge
       (``scan_en_q``)
     - the exit with ``clk`` high and ``scan_en`` lowered with
       ``scan_mode`` did not fail before the mend, in the simulator or in
       Verilator, because both sample ``scan_en`` before the step in which
       it falls; the mend is kept for a bench that lowers ``scan_en`` a
       step earlier, and no test shows it failing
   * - The delay buffer's write-order and queue checks, the egress's
       sequence check and the channel memory's checks kept judging
       functional traffic that MBIST had overwritten
     - they rest from MBIST's start until the core reset that follows it
       (``mbist_seen``)
     - ``make mbist-traffic``: MBIST raised 100, 250 and 400 cycles after
       the first acceptance of one symbol at full load, at one and two
       lanes, then both resets and two symbols checked exactly. Before, at
       one lane: all three failed (at 100 cycles 19 reports of
       ``delay_buffer: LLR of word 255 written after its release read``
       and 51 of the egress; at 250 and 400 cycles 96 of the egress). After:
       6 of 6 pass, every release exact
   * - ``llr_unit``'s ``sorted_input`` compared unknown metrics of an RB
       whose matrix was never loaded
     - the check judges known metrics only
     - found by ``make lanes2``: the block's ``unloaded`` run failed it 24
       times in the simulator at one and at two lanes (release 1.2 too),
       while its soft bits were right; MBIST over traffic showed it too.
       After: every run passes. The two-state sign-off bench never showed
       it

Each new bench was also seen to fail on a bad input of its own: the MBIST
bench on one flipped expected soft bit of the traffic after both resets
(``llr_data ... expected ...``, at one and two lanes), on a case written for
another lane count and on a start beyond its case's range; the scan bench
on ``chest_ready`` forced high in a scratch copy of the RTL. These runs
were made during development (commits e1306cb and 35516d4) and not on the
release build.

3. Flow
=======

The flow rebuilt both levels from synthesis. The synthesized netlists are
identical byte for byte to those of release 1.2 rebuilt on this machine
from commit c38c209, and so are the final DEFs, whose sha256 are those
that the IR report names for release 1.2::

    409e19c8dce51ec6e19d3f67f09bb366f1c87ef0bf176d0e2db4731efa91e130  mdet_part/final.def
    05feb2077885118a3e6d3c77c366fac22f0a130e5e8751eccb952efccb1327cd  shrike_mdet/final.def

The flow's own figures are therefore release 1.2's (r29, section 2): the
partition's final report reads +4.4 ps of setup and +12.0 ps of hold.

4. Sign-off of each level
=========================

In ``make signoff`` the partition's run passed, and the top's ended OPEN
with ir alone failing, on the pending row that ``signoff/pending`` keeps as
a fault of the check::

    SIGNOFF PASS mdet_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN shrike_mdet (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The runs' times are given in the following table. The largest process is
GNU time's maximum resident set. Both runs took about twice as long as in
release 1.2 (36 and 34 minutes). The partition's run shared the machine
only with the top's flow in its first 10 minutes, and its gate-level
simulation alone took 54 minutes; why it was this slow was not traced.
The top's run shared the machine with the partition's release bars from
02:38, and the memory in use then reached the machine's 47 GB with up to
9 GB in swap; its drc windows took about 45 minutes.

===========  ======  ===========  ================  =============
level        ``-j``  wall         largest process   verdict
===========  ======  ===========  ================  =============
mdet_part    8       1 h 16 min   14.9 GB           PASS
shrike_mdet  10      1 h 25 min   14.6 GB           OPEN (ir)
===========  ======  ===========  ================  =============

Every figure that the two runs wrote to ``runs/signoff.csv`` equals the
row of release 1.2, so the file did not change. The figures follow, with
release 1.2's (r29) beside them.

===================  ====================  ====================  ====================  ====================
figure               mdet_part 1.2         mdet_part 1.3         shrike_mdet 1.2       shrike_mdet 1.3
===================  ====================  ====================  ====================  ====================
setup (SS)           +4.86 ps              +4.86 ps              +22.32 ps             +22.32 ps
hold (FF)            +11.81 ps             +11.81 ps             +4.91 ps              +4.91 ps
power                132.12 mW             132.12 mW             571.20 mW             571.20 mW
ir, VDD / VSS        0.558% / 0.568%       0.558% / 0.568%       4.647% / 4.465%       4.647% / 4.465%
                                                                 (open, tool)          (open, tool)
drc                  0 judged              0 judged              0 judged              0 judged
mutants              27 of 30, 19 of 20    27 of 30, 19 of 20    27 of 30, 16 of 20    27 of 30, 16 of 20
coverage, branches   99.47%                99.47%                99.64%                99.64%
synthesized cells    127,107               127,107               24,354                24,354
===================  ====================  ====================  ====================  ====================

The ``tool:`` row of the top's ir check was tried again with signoff 1.6d,
the version of release 1.2's run: the check still draws each partition's
whole current at one node (``u_part3`` at (508.173, 81.002) for VDD,
``u_part2`` at (178.749, 81.386) for VSS), so the row stands. The rtl check
of the partition rests 1,167 of its 70,438 compare points on 20,000 random
cycles (1,164 in release 1.2), so it is not a full proof there; the own
equivalence job is (section 5).

5. Own checks in make signoff
=============================

The own checks ran beside the top's sign-off and each passed with the
figures of release 1.2 (r29, section 4): channels 11.958 um, SLVT 19.8%,
4.3% and 18.9%, the spare check at both levels (reach 28.998 and
28.944 um), both levels EQUIVALENT in the own job (101 s and 16 s), scan
shift through every chain and MBIST clean and with a stuck cell found at
each level, no control output unknown in 500 cycles, flat timing func
+4.44 / +9.80 ps and shift hold +6.06 ps, and the same clock latency.

The IR sum at 1.25 times the workload's power reads the stand-in with the
rails modelled as the check models them (commit 8a7fdf9, r30), which gives
the top 1.120% (VDD, at ``clkbuf_15_9__f__12623_``) and 1.340% (VSS, at
``_25052_``); release 1.2's run read 1.210% and 1.569% with the former
rail model on the same layout. The sums are listed per rail in the
following table.

=====  ================  ================  ================  ======
rail   partition         top               sum               limit
=====  ================  ================  ================  ======
VDD    0.698%            1.400%            2.098% (2.210%)   3%
VSS    0.711%            1.675%            2.386% (2.671%)   3%
=====  ================  ================  ================  ======

``make power-units`` sums the top's instance table by unit and matches the
report's 571.199 mW within 0.000%, with the same units as release 1.2.

The agreement cases of the stand-in were not run again on this build; on
release 1.2's build, whose final DEFs these are, both agreed with the
check within 0.05 points (r30, section 6).

6. Release bars and hand-off
============================

``signoff run --release`` was run on each level of the release build. The
partition's started at 02:38 with ``-j 6``, once its run in ``make
signoff`` had written its record, beside the top's run; the top's started
at 04:06 with ``-j 8``, when ``make signoff`` had ended, beside the
hand-off, the fault tests and a CI trial. Their verdicts were the
following::

    SIGNOFF PASS mdet_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL shrike_mdet (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Under the release bars the record check compared the figures with
``runs/signoff.csv`` as ``make signoff`` wrote it, and passed at the
partition (18 items). The partition's run took 2 h 54 min 53 s, with
12.8 GB in its largest process; its single-threaded timing audits took
most of its last hour. Memory in use reached the machine's 47 GB at 02:50,
with up to 9 GB in swap, when both levels' runs and the own checks ran
together. The top's run ended at 06:05 after 1 h 59 min,
with 14.8 GB in its largest process, and failed on ir alone, on the
tool fault of the pending row, as release 1.2's release bars did. Its
record check passed (20 items), and so did drc, levels and goals. Every other check gave the result of section 4.

``make ir-maps-doc`` on the release clone refused to name the build in the
IR report, because the report still held release 1.2's stand-in figures
(``FAIL  ir-report: VSS top, stand-in reads 1.569%, the build's run
1.340%``). Commits 1db61b8 and 3730470 give the report this build's
figures. ``make -j 2 handoff`` then ran on the release clone from 04:14 in
35 min 30 s, beside the top's release bars, and passed::

    PASS  SoC bound: 803 ps found, 803 ps stated, see build/handoff/soc_bound.txt
    PASS  model check: 0 rows beyond 8 ps, see build/handoff/model_check.txt

The model agrees with flat timing within 5.40 ps in every compared row
(950 rows in each functional and MBIST case, 952 in shift), as in release
1.2, and the largest excess of the model's slack over flat timing under the
reset pins' bound is again 614.19 ps (``ring_rst_n`` at SS), so the stated
SoC bound of 803 ps holds with 0.81 ps to spare, as on release 1.2
(run record r30, section 7).

That hand-off delivered the IR report of 15e23d2, with release 1.2's
stand-in figures, because the report's fields already named this build's
DEFs, which are release 1.2's. The check of the table ran only in
``make ir-report-build``. Commit 2c07abc runs it in the delivery too. From a
clone of 2c07abc whose build folder is the release build, the delivery
refused the report of 15e23d2 (``FAIL  ir-report: VDD top, stand-in reads
1.210%, the build's run 1.120%``), and ``make ir-report-build`` and the
delivery passed with the report of 3730470, which is the one now in
``build/handoff``. ``make ir-maps-doc`` from that clone wrote the top's
stand-in maps (commit f7a30a4); the partition's maps and the layout
pictures of ``make pictures-doc`` are identical to release 1.2's.

7. Fault tests
==============

Every fault test of the own checks ran on the release build, from the
release clone, and each saw its check fail as it must. The results are
listed in the following table.

=====================  ======  ==================================================================
fault test             time    what failed
=====================  ======  ==================================================================
``check-fault``        13 s    the floorplan check, on a channel memory macro mirrored to FS
``gate-fault``         1 s     the macro clock gates' assertions, on every gate stuck open and
                               on every gate stuck closed
``netsim-fault``       81 s    scan shift on a chain with one scan input tied low, and MBIST
                               with a stuck cell in the clean pass
``xcheck-fault``       2 s     the four-state reset run, on ``mbist_done`` forced unknown
``spare-fault``        17 s    the spare check's reach without the modules nearest the worst
                               site, and its flop connections with one scan input cut
``power-units-fault``  2 s     the unit sums, on a power figure made unreadable
``flat-fault``         331 s   the flat timing on a partition clock delayed by eight HB4xp67
                               (-657.44 ps setup, -280.17 ps hold), and the latency check on a
                               partition clock cut open (22,789 and 91,156 sinks unclocked)
``ir-grid-fault``      926 s   the stand-in's limit, 61.370% on VSS without the M8 straps over
                               ``u_part3``
``handoff-fault``      5 s     the SoC bound, with the SoC given the block's 1,418 ps
``handoff-ir-fault``   1 s     the hand-off, on an IR report naming another build and on one
                               naming none, and no build named in a report with 0.558% read as
                               9.558%
=====================  ======  ==================================================================

``make modes`` ran on the release clone in 90 s and passed: 12 of 12 runs
at two lanes, 32 of 32 scan entries and exits, and MBIST over traffic at
100, 250 and 400 cycles at one and two lanes.

A first call of ``make check-fault`` at 04:13, given ``NUM_CORES=4``,
started synthesis of the partition again, because the synthesis command
carries the thread count. It was stopped within seconds, before it wrote a
netlist: the partition's ``synth.v`` is unchanged (compared with the
rebuild of release 1.2), its signature was written back with the release's
command and date, and only its ``synth.log`` was overwritten. The sign-off
runs then in progress read the netlist, not the log.

8. CI trial
===========

``.ci/run`` was run on a clean clone of commit 3730470 in ``/work`` with an
empty ``HOME``, from 04:31, beside the top's release bars, the hand-off and
the fault tests. It passed in 53 minutes (``ci: passed in 53 minutes``):
the front checks of both levels, the flow to GDS, the early, floorplan,
routed-layout and final-layout checks with their fault tests, equivalence,
netlist simulations, the four-state run and ``make modes``. Its final DEFs
are identical byte for byte to the release build's. The commits after
3730470 change the hand-off's delivery of the IR report, pictures,
documents and run records, none of which CI builds.

9. Unchecked and open
=====================

* The top is not signed off: its ir check draws each partition's whole
  current at one node, a fault of the check that stays in
  ``signoff/pending``. The stand-in's agreement cases were not run again on
  this build (section 5).
* The ``idle_held`` mend has no test that fails without it (section 2).
* ``sorted_input`` in its new form was not seen to fail on a known,
  unsorted list; the wrappers' changed checks were, by ``make gate-fault``
  (every gate stuck open and stuck closed reported).
* The mode benches and the two-lane runs use the simulator, not Verilator,
  and are not among the sign-off's bench runs, which stay at the twelve
  runs of the locked bench at one lane. The two-lane block was not
  synthesized or laid out.
* The MBIST bench does not check when ``mbist_done`` and ``mbist_fail``
  clear after ``mbist_mode`` falls, runs no fault pass and reads no status
  during MBIST; the block's bench does these in its ``mbist`` run.
* The scan bench cannot see an RTL assertion fire, so its verdict rests on
  the simulator's exit status, which ``make scan-exit`` reads.
* ``tests/cases/README.rst`` is locked and does not list the generator's
  ``mbist_traffic`` run.
* The partition's ``synth.log`` of the release build was overwritten by the
  stopped call of section 7.
* The release runs were slower than release 1.2's, and the cause of the
  partition's slow gate-level simulation was not traced.
