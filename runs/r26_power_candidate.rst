==============================================
r26 Power candidate: gated macro clocks
==============================================

1. What was run
===============

Release 1.0's power was read by unit from its release build (r25) with
``make power-units``. The candidate is a clean clone of commit 6d7f71a,
built with ``make route-part`` and ``make gds views`` at ``NUM_CORES=6``
into an empty build folder. A scratch build of the first RTL change
(commit fb5db4a with the earlier ECO) gave the first power figure and the
ECO margin. On the candidate the following were run: the sign-off's power
check on each level (``--only power``, each into its own folder), the front
checks of both levels (lock, design, bench, coverage, mutants, on the
scratch build, whose RTL is the candidate's), the own checks and the
sign-off's other checks without drc and lvs (sections 6 and 7). The top's
electrical check failed on the candidate, and commit e5a6131 mends it in the
routed ECO (section 7). A clean clone of e5a6131 built at ``NUM_CORES=8``
gave a partition identical byte for byte to the candidate's and a top that
differs by the ECO's buffer.

Every power figure here is the sign-off's power check at TT over the
workload's full-load window, with extracted parasitics, and is an estimate.
The macro models charge 1.345 pJ on each clock edge, and the requirements'
per-macro figures (2.6 mW for each channel memory, 2.2 mW for each vector
buffer, 1.6 mW for each delay-buffer macro) are added as stated.

2. Where release 1.0's power went
=================================

The partition's 159.09 mW split by unit as follows (``make power-units``
on the r25 build, the largest units). Macro stands for the macro models
alone, and the stated 20.0 mW come on top of the table's 139.09 mW.

=====================  =======  =========  =====  =====  =======
unit                   macro    registers  clock  other  total
=====================  =======  =========  =====  =====  =======
``u_lane0.u_kbest``    -        19.26      4.79   21.18  45.24
``u_lane0.u_qr``       -        7.75       1.93   17.09  26.77
``u_lane0.u_rot``      -        5.43       1.53   9.97   16.93
``u_lane0.u_lms``      -        4.27       1.46   5.33   11.05
``u_lane0.u_buffer``   7.92     0.70       0.26   0.25   9.12
six channel memories   23.57    0.00       0.00   0.09   23.66
``u_chan_mem``         -        0.67       0.22   0.89   1.78
rest                   -        2.59       1.20   0.75   4.54
total                  31.49    40.67      11.39  55.55  139.09
=====================  =======  =========  =====  =====  =======

Each macro drew 3.93 mW whether it was accessed or not. The channel
memories are accessed in a few cycles of each 96, buffer A in about half
and buffer B in about a quarter, and no macro clock was gated. The top's
own 48.16 mW held 15.82 mW of delay-buffer macro models, busy about half
the time. The pipelines of the detector, QR and rotation hold live data in
every cycle at full load and were left as they are.

3. Change
=========

Each SRAM wrapper puts a clock gate on its macro's clock, opened by that
macro's own chip enable after the MBIST multiplexer and by ``scan_en``
(commit fb5db4a). Two assertions in each wrapper fail if the gate holds back
an access's edge or passes one in an idle cycle. ``make gate-fault`` forces
each gate's enable latch open and then closed in the unit bench
``tests/unit/sram``, and each assertion fired in every wrapper (1 s).

The paths that cross the new gates were read on the release 1.0 build
while the scratch build ran: every macro input at SS (setup) and FF (hold),
and the read path from the macro's clock pin. The candidate's figures are beside
them, with the gate's enable pin. Slacks are the flow's, in ps.

===========================  ================  ===============  ==============  =======================  ================  ===============  ==============
macro                        1.0 inputs setup  1.0 inputs hold  1.0 read setup  1.1 enable setup / hold  1.1 inputs setup  1.1 inputs hold  1.1 read setup
===========================  ================  ===============  ==============  =======================  ================  ===============  ==============
u_chan_mem.g_macro[0]        70.2              24.4             213.9           150.1 / 94.6             43.2              25.7             244.5
u_chan_mem.g_macro[1]        46.2              21.8             297.9           157.5 / 112.3            77.6              22.5             340.1
u_chan_mem.g_macro[2]        20.9              19.9             275.5           165.7 / 111.9            68.5              20.7             266.5
u_chan_mem.g_macro[3]        33.6              20.9             314.7           163.9 / 118.1            66.0              19.6             347.9
u_chan_mem.g_macro[4]        23.7              21.3             324.8           119.8 / 117.6            67.5              21.3             343.2
u_chan_mem.g_macro[5]        21.9              24.5             313.2           117.8 / 89.0             81.0              23.8             325.4
u_lane0.u_buffer.g_macro[0]  147.3             35.6             370.1           128.3 / 123.1            104.1             24.1             388.8
u_lane0.u_buffer.g_macro[1]  131.2             24.5             373.0           185.9 / 93.0             106.9             19.4             412.4
u_delay_buffer.u_sram0       58.9              25.8             323.3           162.3 / 142.7            130.7             20.4             317.6
u_delay_buffer.u_sram1       57.8              37.0             347.9           323.0 / 78.0             162.4             22.6             315.5
u_delay_buffer.u_sram2       85.3              21.3             345.8           347.2 / 88.5             142.1             16.1             343.4
u_delay_buffer.u_sram3       67.5              26.6             356.5           191.2 / 147.7            128.8             17.6             358.0
===========================  ================  ===============  ==============  =======================  ================  ===============  ==============

None of these paths is near the binding margins, which lie inside the
detector, QR and rotation datapaths. The tree builder clocks each gate as a
register sink, and the flow no longer detaches a macro that sits behind its
own gate (commit 362aa43).

4. Flow
=======

On the scratch build the routed ECO stopped at -0.04 ps and routing its
nets again left the partition at -0.9 ps (four endpoints in the rotation
and QR datapaths, none near a macro). The ECO now repairs to 3 ps above
zero (commit 6d7f71a). On the same routed database this ended at +0.4 ps,
and with 5 ps at +0.3 ps, because the repair stopped at +2.4 ps. The
candidate's flow figures after extraction follow.

===========  ==========  =========  =========  ======================  =================
level        setup (SS)  hold (FF)  ECO cells  synthesized cells       clock gates (ICG)
===========  ==========  =========  =========  ======================  =================
mdet_part    +0.4 ps     +10.3 ps   1,294      127,115 (126,130 r25)   62 (54)
shrike_mdet  +21.5 ps    +14.8 ps   109        24,362 (24,704 r25)     28 (24)
===========  ==========  =========  =========  ======================  =================

5. Power
========

The power check gave the following figures, with release 1.0's beside them.
The top's figure counts its own cells and macros, since no passing
partition run of the candidate existed, so the block figure is four times
the partition's plus the top's own.

==========================  ============  ============  ============  ============
figure (mW)                 mdet_part     mdet_part     shrike_mdet   shrike_mdet
                            1.0           candidate     own, 1.0      own, candidate
==========================  ============  ============  ============  ============
power_mw                    159.09        130.31        48.16         41.22
macro models                31.49         4.51          15.82         8.25
stated macro figures        20.00         20.00         6.40          6.40
sequential_power_mw         40.52         40.39         13.27         13.46
combinational_power_mw      55.54         55.08         7.00          7.11
clock_power_mw              11.54         10.32         5.67          5.99
leakage_power_mw            1.44          1.42          0.56          0.57
==========================  ============  ============  ============  ============

The per-unit tables of ``make power-units`` on the candidate follow, in
the units of section 2 and in mW. The partition's table adds up to
110.31 mW and the top's to 34.82 mW, to which the stated figures of 20.0 mW
and 6.4 mW are added, and both equal their report's ``power_mw``.

=====================  =======  =========  =====  =====  =======  ==========
mdet_part unit         macro    registers  clock  other  total    1.0 total
=====================  =======  =========  =====  =====  =======  ==========
``u_lane0.u_kbest``    -        19.28      4.35   21.25  44.88    45.24
``u_lane0.u_qr``       -        7.34       1.69   16.75  25.78    26.77
``u_lane0.u_rot``      -        5.63       1.35   9.95   16.93    16.93
``u_lane0.u_lms``      -        4.35       1.14   5.35   10.84    11.05
``u_lane0.u_buffer``   3.21     0.72       0.32   0.17   4.41     9.12
six channel memories   1.30     0.02       0.11   0.08   1.51     23.66
``u_chan_mem``         -        0.67       0.23   0.82   1.71     1.78
rest                   -        2.60       0.92   0.72   4.25     4.54
total                  4.51     40.61      10.11  55.08  110.31   139.09
=====================  =======  =========  =====  =====  =======  ==========

==========================  =======  =========  =====  =====  =======  ==========
shrike_mdet unit            macro    registers  clock  other  total    1.0 total
==========================  =======  =========  =====  =====  =======  ==========
four delay-buffer macros    8.25     0.01       0.20   0.42   8.88     16.24
``u_delay_buffer``          -        4.21       1.88   1.01   7.10     7.05
``u_rxv_bcast``             -        2.05       0.85   3.02   5.93     5.50
``u_rxv_ingress``           -        2.60       1.03   1.60   5.22     5.17
``u_llr_egress``            -        2.03       0.81   0.32   3.15     3.39
``u_chest_ingress``         -        1.21       0.79   0.30   2.31     2.13
``u_llr_collect``           -        0.95       0.21   0.44   1.61     1.66
rest                        -        0.47       0.14   0.02   0.63     0.61
total                       8.25     13.53      5.92   7.12   34.82    41.76
==========================  =======  =========  =====  =====  =======  ==========

The block's estimate is 4 x 130.31 + 41.22 = 562.46 mW against 684.54 mW,
17.8% less, and the partition's 130.31 mW is 18.1% below 159.09 mW. The
targets are 581.9 mW and 135.2 mW. By unit the partition saved 22.14 mW in
the six channel memories (3.94 to 0.23 - 0.27 mW each), 4.70 mW in the
vector buffers and 1.94 mW in the other units, which differ by the new
synthesis and layout (QR -0.99, detector -0.35, LMS -0.22 mW). At the top
each delay-buffer macro fell from 4.0 to 2.2 mW, and the other units moved
by +0.42 mW (``u_rxv_bcast``) to -0.24 mW (``u_llr_egress``).

6. Checks of the candidate
==========================

The front checks and own checks gave the results of the following table.

=======================  ===================================================================
check                    result
=======================  ===================================================================
lock, design             pass at both levels
bench, coverage          pass at both levels (15 and 17 items)
mutants                  partition 27 of 30 and 19 of 20, top 27 of 30 and 16 of 20 (bars
                         26 and 14, as in release 1.0)
``check-route``          both levels pass (partition +0.4 / +10.3 ps, top +21.5 / +14.8 ps)
``check``                utilization 63.2% at the floorplan; SLVT 16.5% and 4.4% at
                         placement; scan chains and scan enable trees complete
``check-final``          channels 11.958 um; SLVT 20.4% partition, 7.6% top, 19.7% block
``flat-timing``          func setup +0.35 ps (SS), hold +10.27 ps (FF); shift hold +5.99 ps;
                         mbist as func; across a boundary +54.54 / +39.59 ps
``equiv``                both final netlists EQUIVALENT to the RTL (64 s and 7 s)
``netsim``               scan shift through 4 and 16 chains, MBIST clean and with a stuck
                         cell, at both levels
``xcheck``               pass
``early``                pass at both levels
=======================  ===================================================================

The sign-off's layout and timing checks, run with ``--only`` on the
candidate, are listed in section 7 once they have ended.

7. Sign-off checks with ``--only``
==================================

The sign-off's other checks ran on the candidate with ``--only``, the
partition at ``-j 6`` in 61 minutes and the top at ``-j 6`` in 22 minutes,
side by side. Their results follow.

=============  ======================  ======================
check          mdet_part               shrike_mdet
=============  ======================  ======================
gatesim        pass 24 of 24           pass 24 of 24
size           pass 2 of 2             pass 2 of 2
equiv          pass 6 of 6             pass 6 of 6
rtl            pass 7 of 7             pass 6 of 6
structure      pass 6 of 6             pass 6 of 6
crossings      pass 4 of 4             pass 9 of 9
placement      pass 4 of 4             not run
macros         pass 11 of 11           pass 11 of 11
grid           pass 7 of 7             not run
routing        pass 6 of 6             pass 6 of 6
ir             pass 2 of 2             not run
corners        pass 14 of 14           pass 14 of 14
parasitics     pass 3 of 3             pass 3 of 3
slack          pass 54 of 54           pass 72 of 72
clocks         pass 15 of 15           pass 21 of 21
electrical     pass 19 of 19           fail 16 of 19
sdc            pass 29 of 29           pass 31 of 31
constrained    pass 26 of 26           pass 26 of 26
exceptions     pass 3 of 3             pass 3 of 3
goals          pass 1 of 1             error, no bench figures
=============  ======================  ======================

The top's goals check needs the bench's figures, which a run without the
bench does not measure, so its error belongs to the subset. The top's
electrical check found four pins over the 320 ps slew limit, all on one
net::

    fail slew/func/SS: 4 pins over; worst _38329_/A 0.3669 ns (at most 0.32), _36467_/A1 0.3598 ns (at most 0.32)

An INVx1 on ``scan_mode`` drove 25 fF to three loads up to 100 um away.
The flow holds ``scan_mode`` by case analysis in the functional view, so
this net had no slew in any repair, and the flow's final report showed no
miss. With the port free the flow reads 395 ps there. The routed ECO now
frees the ports named in ``SLEW_FREE_PORTS`` (the top's ``scan_mode``) and
repairs slew once (commit e5a6131). On the candidate's routed top it found
4 misses, inserted one buffer and resized one cell, the worst pin fell to
171 ps in the flow's extraction, and the electrical check passed 19 of 19
on the result. Setup and hold stayed at +21.5 ps and +14.8 ps.

On the clean build of e5a6131, ``flat-timing`` and ``check-route`` repeated
the candidate's figures (func setup +0.35 ps, hold +10.27 ps, shift hold
+6.00 ps). Because the synthesis command carries the thread count, the
second of these make calls, given ``NUM_CORES=4``, built both levels again
from synthesis, and the final DEFs came out identical byte for byte to
those built at 8 threads.

8. Unchecked and open
=====================

The candidate was given no drc, lvs or whole sign-off run, and the top's
placement, grid and ir checks were not run on it. The release run judges
them. The top's power was not measured again after the ECO's buffer.
