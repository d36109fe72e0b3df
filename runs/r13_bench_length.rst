========================================
r13 Length of the top-level bench runs
========================================

1. Cause
========

The top-level bench plays eleven case folders in twelve runs, and the
gate-level check repeats every run on two netlists from four starts while
the mutant check repeats every run for each mutant. Every cycle of a run is
therefore paid many times over. Three kinds of cycles in the runs checked
nothing new:

* traffic that only repeated what a run had already shown (the last 32-RB
  symbol of ``workload``, one of the two 16-RB symbols of ``gaps``, a clean
  symbol of ``protocol``, repeated small symbols of ``small_symbols`` and two
  of the three 13-RB symbols of ``odd_symbols``)
* waits for the ring clock: a guard of 300 cycles ahead of each status read,
  four idle ring cycles before each status shift, a configuration at cycle
  200 of ``ring_update`` with a gap of 200 cycles after the status read, and
  the status read placed at the end of ``protocol``, where its 66-bit shift
  outlasted the traffic
* over-long gaps: 240 idle cycles where 120 close the RB of ``protocol`` at
  its moved target, a lead of 160 cycles in ``est_race`` and 40 cycles
  after the last output before the MBIST of ``mbist``

2. Changes
==========

The generator (``model/gen_cases.py``) and the testbench were changed as
follows, and the vectors were written again by the generator.

===============  ==============================================================
run or rule      change
===============  ==============================================================
workload         64 RBs in symbols of 32, 16 and 16 instead of 96. Still every
                 slot taken, random data, LMS on every RB and 42 estimates.
                 The run marks its full-load window (event kinds 8 and 9)
gaps             24 RBs in symbols of 16 and 8 instead of 40, with 13
                 retargets, 6 of them late in the moved slot, none padded
rst_core         the second segment closes with its reset in the first RB
                 after the status read instead of after a whole symbol
rst_ring         traffic ends with the first symbol of 8 RBs that starts
                 after the update window, instead of 200 cycles later
ring_update      first update at cycle 49, after two RBs have started, and
                 each ring operation starts as the one before ends (status
                 read at 1,019, second update at 1,989)
protocol         the clean symbol G is dropped, symbol H closes its RB 0
                 after 120 idle cycles like symbol B, and the status read
                 follows symbol E, once every ingress error has been set,
                 so its shift runs under symbols H and I
est_race         lead of 100 cycles ahead of the first subcarrier
small_symbols    symbols of 1, 1, 1, 2, 3, 8 and 8 RBs instead of 1, 1, 1,
                 2, 2, 3, 3, 8 and 8 (5 waits for an RB in flight, the
                 generator's bar)
odd_symbols      symbols of 5, 7, 5, 7, 5 and 13 RBs instead of 5, 5, 7, 7,
                 13, 13 and 13 (5 symbol changes that skip a slot, the
                 generator's bar)
mbist            MBIST 16 cycles after the last output instead of 40
status reads     guard of 200 cycles after the last reported error instead of
                 300, and one idle ring cycle ahead of the shift instead of 4
ring budget      970 core cycles per ring operation instead of 1,000
===============  ==============================================================

The status crosses to the ring in a handshake of about 3 ring and 3 core
cycles, so an error reaches the ring status within two rounds, about 90
core cycles. The guard of 200 cycles keeps twice that. One idle ring cycle is
enough ahead of the shift because the ring loads the status in every cycle
without shift or update. The MBIST status still waits 8 ring cycles after
``mbist_done``. The March itself, every expected output, acceptance, ready
cycle, status value and assertion, and every printed figure are kept, and
the generator's own checks of each run's purpose pass at one and at two
lanes. At two lanes ``workload`` plays its symbols twice, so its full-load
window also spans ten frame periods.

3. What was run
===============

The RTL changed while this work ran (commits ``284c967`` and ``7b007bc``,
which hold the assertions off until a reset has been seen), and the mutant
check cannot read the new RTL. Both sides of the comparison were therefore
run on a copy of commit ``35ba026``, once as committed and once with the new
bench, vectors and ``[power]`` tables. The commands were
``signoff run signoff/<level>.toml --only bench``, ``--only coverage`` and
``--only mutants`` on both levels, with three or four jobs. The same checks
were then run with the new bench on the RTL of commit ``a1927ab``
(section 6).

4. Results
==========

The runs are listed in the next table. Cycles are the clock cycles that the
sign-off bench check counted in each run, MBIST passes included (test clock
cycles for the run on ``scan_clk``). Ring waits are the core cycles in which
a run only waits for the ring clock: traffic held back for a configuration
window, the tail from the last output to the end of a status read, and the
idle ring cycles ahead of each status shift. Seconds are the simulator's
wall time, the least of six repeats, played one at a time with the two
benches alternating.

========================  =======  =======  =======  =======  =======  =======
run                       cycles            ring waits        seconds
------------------------  ----------------  ----------------  ----------------
\                         before   after    before   after    before   after
========================  =======  =======  =======  =======  =======  =======
workload                  2,853    2,085    0        0        1.31     0.71
gaps                      3,437    2,381    0        0        1.11     0.79
rst_core                  3,458    3,338    56       14       1.12     1.20
rst_ring                  3,333    3,141    1,248    1,248    1.19     1.42
ring_update               4,389    4,005    56       14       2.04     1.36
protocol                  2,946    2,469    149      14       0.96     0.92
unloaded                  1,722    1,592    461      289      0.56     0.72
est_race                  1,822    1,596    369      197      0.57     0.66
small_symbols             3,525    3,141    1,248    1,248    1.40     0.95
odd_symbols               2,397    1,821    0        0        0.81     0.55
mbist                     9,220    9,077    627      471      3.84     3.99
odd_symbols (test clock)  2,346    1,770    0        0        1.04     0.73
total                     41,448   36,416   4,214    3,495    15.94    13.99
========================  =======  =======  =======  =======  =======  =======

The machine was shared with other jobs (load 7 to 16 on 15 cores), and one
run's wall time scattered by up to a factor of two between repeats
(``unloaded`` took 0.52 to 0.99 s in five repeats of the new bench), so the
cycles are the figure to compare. Sign-off's own total, ``rtl_simulation_s``,
was 19.99 s before and 11.96 s after in two runs of the bench check one after
the other with four jobs each.

The printed figures of the bench check are listed in the next table.

=================================  ========  ========
figure                             before    after
=================================  ========  ========
bench_subcarriers_per_cycle        0.5026    0.5039
bench_min_subcarriers_per_cycle    0.1669    0.1582
bench_latency_cycles               480       480
bench_steady_start_ns              -         387.469
bench_steady_end_ns                -         1126.956
rtl_simulation_s                   19.99     11.96
=================================  ========  ========

The workload's rate stays above the goal of 0.5 subcarriers per cycle at one
lane, because every slot of the 64 RBs is taken. The smallest rate comes from
``small_symbols``, whose symbols now hold fewer RBs against the same waits.

Coverage and mutant counts did not change, as listed in the next table.

=============  ======  ===========  =============  ==========  ===========
level          bench   lines        branches       mutants     control
                                                   (bar 26)    (bar 14)
=============  ======  ===========  =============  ==========  ===========
mdet_part      before  100% (1353)  99.46% (370    25 of 30    19 of 20
                                    of 372)
mdet_part      after   100% (1353)  99.46% (370    25 of 30    19 of 20
                                    of 372)
shrike_mdet    before  100% (1859)  99.64% (553    25 of 30    15 of 20
                                    of 555)
shrike_mdet    after   100% (1859)  99.64% (553    25 of 30    15 of 20
                                    of 555)
=============  ======  ===========  =============  ==========  ===========

Every one of the 52 mutants of the partition and the 50 of the top has the
same verdict before and after. The two branch arms not reached are the same
(``rtl/lane/kbest_det.sv`` line 245 and ``rtl/lane/rot_unit.sv`` line 143,
see r05). Only the run named as the first to catch a mutant changed: at the
top ``workload`` is named for 27 mutants, where ``unloaded`` was named for 27
before.

5. Power window
===============

The workload prints the start and end of its full load, from the first
release (cycle 480) to the last acceptance (cycle 1,523), as
``FIGURE steady_start_ns 387.469`` and ``FIGURE steady_end_ns 1126.956``. The
``[power]`` tables of both levels name the run and these two figures, so the
power figure is taken over 739 ns of full load and not over the start-up or
the drain. The power check itself was not run.

6. Runs on the later RTL
========================

On the RTL of commit ``a1927ab`` the bench check passes all twelve runs at
both levels (``rtl_simulation_s`` 12.17 s at the top and 12.82 s at the
partition), with the same cycles as in section 4 except the run on
``scan_clk`` (1,772 cycles, because the reset synchronizers no longer bypass
the test clock). Coverage passes at both levels with 100% of lines, and
99.47% (372 of 374) and 99.64% (556 of 558) of branches, with the same two arms
not reached. The mutant check stops at both levels before it draws a
mutant::

    rtl/lib/reset_seen.sv:17:5: error: simple if-else pattern expected in
    modeling an asynchronous load on a flip-flop

So the mutant counts of the new bench stand only for the RTL of ``35ba026``.

7. Not run or open
==================

* The mutant check on the RTL of ``a1927ab`` fails at both levels on the
  Yosys read of ``rtl/lib/reset_seen.sv`` (section 6). This is not a change of
  the bench.
* Neither level reaches the bar of 26 of 30 mutants, before or after
  (25 of 30 each). The survivors are those of r04.
* Gate-level simulation and the power check were not run. The power window
  is set but has not been judged.
* The configuration waits of ``rst_ring`` and ``small_symbols`` (1,248
  cycles each) stay, because ``lms_shift`` and ``lms_enable`` may change only
  with no RB in flight. The power-up reset, about 4 ring cycles per run, was
  not shortened.
* The bench's ``seconds`` entry in both design files was left at 20.
