=======================================================
r21 The top's rebuilt grid, drc and whole sign-off run
=======================================================

1. What was run
===============

The top was laid out again with the grid of r19 (alternating 2 um VDD and
VSS straps on M8 and M9) in the final build that the partition's whole run
of r17 judged (``/var/cache/shrike-build8``), with every partition stage
held, so that the partition's GDS, views and netlists stayed those of r17.
The top's flow took 4 minutes from synthesis to GDS at 8 threads. Sign-off
was then run from a worktree of the commit named:

* ``--only ir`` at ``989fce1`` (``-j 2``), to see the grid on this layout;
* ``--only drc`` at ``989fce1`` (``-j 12``), the top's first drc verdict;
* the whole run with ``--record`` at ``8c08294`` (``-j 10``), started 28
  minutes into the drc run and beside it for its first 41 minutes, and
  beside the project's own checks after that.

The partition's pending rows were already gone (r17). Before the whole run
the top's rows for drc, levels and record were taken out, so that only what
was expected to fail kept a row. The drc row was taken out before the drc
run's verdict, to fit the whole run into the session; the verdict then
showed that the row had to go.

2. Flow results of the rebuilt top
==================================

=====================  ================  ================
figure                 grid of dde9661   grid of r19
=====================  ================  ================
setup WNS (SS)         +8.0 ps           +7.5 ps
hold WNS (FF)          +8.5 ps           +8.2 ps
router markers         0                 0
unrouted nets          0                 0
=====================  ================  ================

The figures are the flow's own after extraction (``make check-route``).
The partition's layout is unchanged (+5.7 ps and +5.4 ps).

3. IR drop
==========

``--only ir`` on the rebuilt top gave 0.99% (VDD) and 1.20% (VSS) against
the top's share of 1.6%, both met::

    drop/VDD  0.98857 % (at most 1.6), 6.92 mV at u_delay_buffer.u_sram3.u_macro (691.568, 244.752)
    drop/VSS  1.1993 % (at most 1.6), 8.39 mV at hold10687 (680.859, 173.34)

The scratch build of r19, whose partition had been laid out again, gave
0.99% and 1.12%. The whole run's figures are in section 5.

4. DRC
======

The top's drc check cuts 512 of the die's 2,556 windows of 10 um (a fifth).
The layout's export and its hold to the database took 15 minutes, and the
windows ran 12 at a time.

=================  =======  ======  ======  ======  ======  ===========
windows            median   p10     p90     least   most    core-hours
=================  =======  ======  ======  ======  ======  ===========
512 (top)          69 s     14 s    120 s   4 s     176 s   9.8
=================  =======  ======  ======  ======  ======  ===========

Many of the top's windows hold only the partitions' abstracted edges or the
grid, which makes them faster than the partition's. The run took 69
minutes with a peak of 9.6 GB. Its only failure was the pending row that
had been kept for drc::

    FAIL  drc          3 of 4 items passed, 4135 s
            fail pending/*: nothing fails under the pending row shrike_mdet:drc: remove the row
            note: 519376 markers lie in 17 rules that stock blocks break too, and are not judged

No rule class beyond the stock ones was found, so there was nothing to
mend at its cause. The M9.W.5 markers of the 10 um straps of earlier runs
are gone with the 2 um straps.

5. Whole run
============

``signoff run signoff/shrike_mdet.toml -j 10 --record`` at ``8c08294``
ended in **SIGNOFF FAIL** after 91 minutes: 28 checks passed, five were not
applicable (frozen, antenna, rebuilt, faults, record), and ir failed. Its 18
main figures went into ``runs/signoff.csv``. The times are those at which
each check ended.

=============  ======  =========  ==========================================
check          result  ended (s)  items, note
=============  ======  =========  ==========================================
lock           PASS    0          2 of 2
placement      PASS    68         4 of 4
size           PASS    69         2 of 2 (24,696 synthesized cells)
structure      PASS    79         6 of 6
design         PASS    108        14 of 14
crossings      PASS    335        9 of 9
equiv          PASS    392        6 of 6
grid           PASS    466        7 of 7
bench          PASS    552        17 of 17
parasitics     PASS    1,325      3 of 3
electrical     PASS    1,331      19 of 19
macros         PASS    1,336      11 of 11
corners        PASS    1,342      14 of 14
slack          PASS    1,344      72 of 72 (setup +21.7 ps, hold +4.1 ps)
coverage       PASS    1,348      100% of lines, 99.64% of branches
rtl            PASS    1,436      6 of 6
gatesim        PASS    1,895      24 of 24
power          PASS    1,999      678.8 mW, the four partitions included
routing        PASS    2,224      6 of 6
lvs            PASS    2,269      7 of 7
ir             FAIL    2,649      5.55% (VDD), 5.33% (VSS) against 1.6%
constrained    PASS    2,682      26 of 26
clocks         PASS    2,683      21 of 21
exceptions     PASS    2,683      3 of 3
sdc            PASS    2,684      31 of 31
mutants        PASS    3,324      27 of 30 (bar 26), control 16 of 20
drc            PASS    5,449      only stock rule classes, 512 windows
levels         PASS    0          the partition's passing run of r17
goals          PASS    0          4 of 4
=============  ======  =========  ==========================================

The mutant check caught survivors 14 and 29 of r14 with the checks of r18,
and its survivors are 3, 7 and 16, argued in r14 and r18. The levels check
found the partition's run of r17 on the same GDS and RTL.

The summed memory of the run's tree peaked at 31.8 GB, 28 minutes in,
while the drc run of section 4 still held its 12 windows (about 6 GB) beside
it. The largest single process was the run's own, at 13.2 GB. After 40
minutes, with drc alone left, the tree stayed near 13 GB. The drc check set
the run's length: its windows started about 30 minutes in and ran 10 at a
time on a machine shared with the drc run and, from 41 minutes on, with
the project's own checks.

5.1 The IR failure
------------------

The ir check failed at the partitions' centres::

    fail drop/VDD: 5.5469 % (at most 1.6), 38.8 mV at u_part3 (508.173, 81.002)
    fail drop/VSS: 5.3273 % (at most 1.6), 37.3 mV at u_part2 (178.749, 81.386)

This is the first top-level ir run that counted the partitions' power. In
every earlier one (r16, r19 and the ``--only ir`` of section 3) no passing
partition run existed, so the partitions drew nothing and the top drew
48.1 mW. With the run of r17 found, each partition draws its 157.7 mW, and
the top 678.8 mW.

The check's current file shows where that current enters the top's grid.
The currents through the V6 cuts from the partitions' M6 pins to the top's
M7 straps add up to 991 mA for VDD. Of these, 289 mA and 116 mA climb the
two M7 straps at x = 175.9 and 186.7 um, next to the centre of ``u_part0``
and ``u_part2`` (x = 178.7 um), and 97 mA and 285 mA the straps at
x = 499.9 and 510.7 um, next to the centre of ``u_part1`` and ``u_part3``
(x = 508.2 um), while the other 61 M7 straps carry under 20 mA each. Each
partition's voltage is reported at a single node, at its centre on one M6
pin. The check therefore draws a partition's whole current at one point of
one pin shape, and the 38.8 mV lie in the M6 and V6 around that point. In
the partition the same current is drawn by its cells over the core, through
29 pin shapes a rail and their 841 crossings with the top's M7, about
0.27 mA at each.

The row ``shrike_mdet:ir`` holds this as a fault of the check (its reason
starts with ``tool:``). An own check that spreads each partition's current
over its pin shapes was not written in this round. An estimate for a
uniform draw of 970 mA over the die, fed by 49 bumps a rail through the M8
and M9 straps (about 0.63 ohm a square for one net), puts the spreading
drop between bumps near 3 mV (0.45%), on top of the 0.99% and 1.20% of the
top's own cells and macros. That estimate is not a check, and the top's
share may still be exceeded.

``make ir-sum`` on the two whole runs fails in the same way::

    VDD        0.625    6.934    7.558    3.00  FAIL
    VSS        0.587    6.659    7.246    3.00  FAIL

With the top's own drop alone the sums would be 1.86% (VDD) and 2.09%
(VSS).

5.2 Own checks
--------------

The project's own checks ran on the same build beside the whole run, each
under GNU time.

===============  ========  =======  ==================================================
check            wall      peak     result
===============  ========  =======  ==================================================
check-final      5 s       0.2 GB   pass: SLVT 19.5%, 7.3%, block 18.7%
equiv            2 min     2.6 GB   both levels proved
netsim           1 min     1.6 GB   scan shift and MBIST pass at both levels
xcheck           1 s       0.2 GB   no control output unknown after reset
flat-timing      5.5 min   4.5 GB   func setup +5.68 ps, hold +8.20 ps; shift hold
                                    +6.00 ps; mbist as func
clock-skew       1.7 min   3.0 GB   latency and skew of both levels and flat
ir-sum           1 s       -        fails, section 5.1
===============  ========  =======  ==================================================


6. Open
=======

* The top's IR share (row ``shrike_mdet:ir``, a fault of the check) and
  the IR sum (row ``ir_sum``), until an own check spreads each partition's
  current over its pin shapes.
* The run took the drc row out of the pending list before the drc run's
  verdict, and ran beside that drc run and the own checks, so its times and
  memory are those of a shared machine.
* The partition's run of r17 used the bench of ``f6a8e79``, and this run the
  bench of ``8c08294``. The partition's bench-dependent checks were then run
  again with ``--only bench,coverage,mutants,gatesim -j 12`` at ``3fd1164``
  on the same build (15 minutes): bench 15 of 15, coverage 3 of 3, mutants
  27 of 30 (survivors 1, 2 and 8, argued in r14) and gatesim 24 of 24 pass.
  That is not a whole run.
* The hand-off model check's three ``scan_in`` rows (r20) need the port
  buffers kept at those pins, a change of the layout flow.
* The judged build cannot be made again from these commits. Synthesis of
  the partition gives another netlist once ``reset_seen.sv`` changed (its
  assertion code only), and the layout follows it: a CI trial from a clean
  clone of ``3fd1164`` (29 minutes) laid the partition out at +1.1 ps setup
  and +1.7 ps hold in the flow's extraction, against +5.7 ps and +5.4 ps
  here, and the top at +18.0 ps and +11.3 ps. The release run of
  ``make signoff`` will judge that new build.
