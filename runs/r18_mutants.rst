=========================================
r18 Mutant survivors of the top, part two
=========================================

1. Starting point
=================

The top's mutant check of r14 caught 25 of the 30 mutants of the general
draw, one short of the bar of 26, and 16 of 20 in control logic. The report
of that run (``/var/cache/shrike-mut/top1``) read::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    note: survivors were not tried for differences that no output uses: the design is too large

Its five survivors in the general draw are listed below with the outcome of
this round. The RTL, the mutant draw and the sign-off configuration were left
as they are, and every change is in the testbench.

==========  ==============================================  ==========================
survivor    mutant                                          outcome
==========  ==============================================  ==========================
3           ``qr_unit.sv:273``, ``op_fetch[5]`` stuck at    argued equivalent (r14)
            1 in the ``SCALE`` item
7           ``lms_unit.sv:193``, the clear of ``pair_1``    argued equivalent (r14)
            lost
14          ``rxv_buffer.sv:107``, ``a_ce`` of partition    caught by a new check
            3 stuck at 1                                    (section 2)
16          ``cfg_ring.sv:108``, ``request_sync`` stuck at  not testable against the
            0 in the take                                   specification (section 3)
29          ``clock_gate.sv:12``, clock inverted at the     survives; a check in the
            cell of ``u_part2.u_lane0.u_qr.g_column[2]``    gate's model was tried on
                                                            a copy (section 4)
==========  ==============================================  ==========================

2. Buffer A access phase (top 14)
=================================

The specification states when the buffers of a lane are used
(shrike-mdet soft-output MIMO detector, section 6, Lane). On buffer A,
rotation reads fall on phase 0 modulo 4, LMS reads on phase 1 and copy writes
on phase 3. The interface document says nothing about the buffers. Slots
start at frame phases that are multiples of 12 (section 4.1, Frame and
slots), the frame phase is (t + 72) mod 96, and lane cycle 0 is three cycles
after the slot, so every lane at either lane count has the lane phase
(t + 1) mod 4. Buffer A is therefore never enabled in phase 2.

With ``a_ce`` stuck at 1, buffer A is also read in phase 2. The extra reads
load the output register after the reads that the rotation, the LMS unit and
the tag store take, so no output changes.

The macro models already pass every access through the fault package while
it is armed, to apply stuck cells in MBIST. The bench now arms them while a
segment plays, with no cell stuck, and gives the package the lane phase of
each cycle. The package reports an access of a lane's buffer A (the instance
path ends in ``u_buffer.g_macro[0].u_sram.u_macro``) in phase 2, and the
bench fails the run at the next falling edge. A run in which no access of
buffer A was checked fails too, so a renamed macro cannot leave the check
silent. Because the check lives in the macro models, it runs on the RTL, on
the flattened RTL of the mutant check and in gate-level simulation alike, and
the bench needs no way to tell these apart.

The accesses of one lane in ``workload`` (one lane, 64 RBs) fall as follows,
counted at the macro pins of the RTL with a probe outside the repository.
The check does not see the write enable, so it holds buffer A only to the
idle phase.

=========  ============================  =====  =====  =====  =====
buffer     access                        ph. 0  ph. 1  ph. 2  ph. 3
=========  ============================  =====  =====  =====  =====
A          read (rotation, LMS)          384    192    0      0
A          write (copy)                  0      0      0      192
B          read (copy)                   0      192    0      0
B          write (vectors in the slot)   48     48     48     48
=========  ============================  =====  =====  =====  =====

3. Ring update (top 16)
=======================

The mutant makes the core copy the held configuration in every cycle while
the synchronized toggle is 1. It takes an update that raises the toggle one
core cycle later than the synchronizer would, and an update that lowers it
up to two cycles earlier. The specification gives no cycle bound for this
take. The sections read are listed here.

* shrike-mdet interface, section 4 (Configuration ring), says that the core
  takes the held configuration when it sees the toggle change.
* shrike-mdet interface, section 2 (Transfers that meet), row
  "configuration update while RBs are in the lanes", says that each lane
  takes the configuration at the start of an RB, and that RBs that started
  before the core took the update keep the old values.
* shrike-mdet soft-output MIMO detector, section 3.6 (Configuration), says
  that the lane takes the three fields when it starts an RB.
* shrike-mdet integration notes, section 4.3 (Start-up sequence), says that
  the core takes an update within a few ring clock cycles.

No section names an update window or orders the take against an RB start
within a few core cycles of it, so the order inside that window is left
free, and the vectors accept either setting for an RB that starts within
1,200 cycles of a configuration event (Top-level testbench vectors, section
5). No test was added, and survivor 16 stays argued.

The mutant also breaks the rule of section 13 (Clocking) that held data
crosses only when qualified by a synchronized toggle, because the copy then
samples the held configuration in the cycles where it changes. In silicon
such a copy could take a mix of old and new bits. A simulation with zero
delays cannot show this, and the crossing check judges only the design as
written, not its mutants.

4. Clock-gate phase (top 29)
============================

With the cell's clock inverted, its latch is open while the core clock is
high, and the gated clock rises at the core clock's falling edge. The
registers behind this one gate (the imaginary column 2 of the QR unit) load
half a cycle early from settled inputs, so no output changes in a
simulation with zero delays. A check must compare each gated clock with the
core clock that the bench drives, because inside the cell the clock pin is
already inverted.

A checker bound to the cell ``ICGx1_ASAP7_75t_R`` caught the mutant, and a
checker bound to the wrapper ``clock_gate`` could not have, because the mutant
check flattens the wrappers away. Sign-off's design check refuses every
binding into the design, though::

    fail bench/inside: 2 places where the bench reaches inside the design:
    tb/mdet_bench_checks.sv:97 bind ICGx1_ASAP7_75t_R, tb/mdet_bench_checks.sv:99 bind fakeram7_64x256

The binding was therefore taken out. The check can stand only in the gate's
model (``tests/models/ICGx1_ASAP7_75t_R.v``), which calls the fault package
at each rising edge of the gated clock, while the bench gives the package the
core clock's level with each edge it drives. On a copy of the model, the fault package and the bench, the
simulator ran ``+test=unloaded`` on the flattened design of the r14 mutant
check, and mutant 29 failed in the first cycle::

    ERROR run unloaded segment 0 cycle 0: shrike_mdet_tb.dut.u_part2.u_lane0.u_qr.g_column[2].
    u_im_gate.u_icg: gated clock rose while the core clock is low

The check was then put into the gate's model, and the unit benches of the
detector, the LMS unit, the QR unit and the ingress, which read the model,
list the fault package ahead of it. Every unit bench and the top's bench and
design checks pass with it. Its mutant verdict comes from the top's whole
run (run record r21).

5. Results
==========

5.1 Seen to fail
----------------

The buffer A check was seen to fail on the bad inputs listed below. The
scratch inputs were copies of the RTL outside the repository, with a fault
switched on by a plusarg, run with the simulator on ``+test=odd_symbols``.

=======================  ========================================  ======================
check                    bad input                                 seen in
=======================  ========================================  ======================
phase 2 access           mutant 14 of the top                      ``top_mut``
phase 2 access           mutant 21 of the partition (``ce`` stuck  ``part_front``
                         at 1 at the macro pin of buffer A)
phase 2 access           a copy of ``rxv_buffer`` with ``a_ce``    simulator
                         set in every cycle
buffer A never checked   a copy of ``sram_64x256`` whose accesses  simulator
                         go to a second macro named ``u_other``
=======================  ========================================  ======================

The first lines of mutant 14 read::

    ERROR run est_race segment 0 cycle 2: shrike_mdet_tb.dut.u_part3.u_lane0.u_buffer.
    g_macro[0].u_sram.u_macro enabled in lane phase 2
    ERROR run est_race segment 0 cycle 6: shrike_mdet_tb.dut.u_part3.u_lane0.u_buffer.
    g_macro[0].u_sram.u_macro enabled in lane phase 2

The bench reports an access at the falling edge after the clock edge that
ended its cycle, so the cycle in the message is one later than the access.

5.2 Mutants, bench and coverage
-------------------------------

The mutant check was run at both levels on the new bench with
``--only mutants`` (the partition with ``bench,coverage,mutants``), and the
top's bench and coverage with ``--only bench,coverage``. The counts and
figures are listed in the next table, with r14's after-state as the before.

=============  ======  ==========  =========  ======  ============
level          bench   all (bar    control    lines   branches
                       26 of 30)   (bar 14)
=============  ======  ==========  =========  ======  ============
mdet_part      before  26          19         100%    99.47% (372
                                                      of 374)
mdet_part      after   27          19         100%    99.47% (372
                                                      of 374)
shrike_mdet    before  25          16         100%    99.64% (556
                                                      of 558)
shrike_mdet    after   26          16         100%    99.64% (556
                                                      of 558)
=============  ======  ==========  =========  ======  ============

The top now catches 26 of 30 and meets the bar, and the partition catches
27 of 30. The new check caught survivor 14 at the top and survivor 21 at the
partition. Every other mutant kept its verdict at both levels, and the
control draws are unchanged (top survivors 97, 100, 102 and 107, partition
survivor 90). The top's check still fails, on its pending row::

    fail pending/*: nothing fails under the pending row shrike_mdet:mutants: remove the row

The twelve runs pass at both levels, and lines and branches are those of
r14, with the same two branch arms not reached. Sign-off gives
``rtl_simulation_s`` as 13.3 s at the top and 14.8 s at the partition. The
mutant runs took 2,447 s (top) and 2,364 s (partition) at
one thread each, beside a whole sign-off run of the partition. The design
check passes with the new bench at both levels (14 of 14 items).

5.3 Gate-level simulation
-------------------------

``--only gatesim -D build=/work/main/build8`` passed 24 of 24 items in
755 s at one thread, every run on the synthesized and the final netlist from
three random starts and from all ones. The check ran in all 96 of these
runs, with the same counts of buffer A accesses as on the RTL (3,072 in
``workload``, 960 in ``mbist``).

5.4 The simulator
-----------------

The top's bench was also run with the simulator on the RTL, twelve runs with
the bench of ``2fae20c``. Eleven pass. ``+test=unloaded`` ends on BENCH PASS
with exit status 1, because the simulator reports the RTL assertion
``sorted_input`` of the LLR unit 24 times in partition 1, which Verilator
does not report. The same run with the new bench gives the same 24 reports
and BENCH PASS. The cause was not looked into, because it lies in the RTL's
own assertion. The other eleven runs pass with the new bench too.

6. Open
=======

* The clock-gate phase check of section 4 was seen to catch mutant 29 on
  copies; the mutant check with it in the repository is the top's whole run
  (run record r21).
* Top survivors 3 and 7 stay. Survivor 3 changes the operands only in idle
  fetch cycles, whose products no combine step takes, and survivor 7 needs
  LMS inputs that are not four cycles apart, which the lane's static schedule
  never gives. No legal stimulus was found for either, and the arguments of
  r14, section 3, were not proved by a tool. Survivor 16 is covered in
  section 3.
* The buffer check holds buffer A only to its idle phase. Reads in the write
  phase, writes in a read phase and buffer B's phases are not checked,
  because the models give the fault package the instance and address of an
  access but not its write enable. The phase is checked only while a segment plays, not in a reset
  window or during MBIST, where the engines keep every macro enabled.
* The simulator reports the LLR unit's ``sorted_input`` assertion in
  ``unloaded`` (section 5.4). The cause is open.
* The partition's gatesim was not run with the new bench.

The runs of this record were written to the following folders.

=========================================  =====================================
run                                        folder
=========================================  =====================================
top, mutants                               /var/cache/shrike-h1/top_mut
partition, bench, coverage and mutants     /var/cache/shrike-h1/part_front
top, bench and coverage                    /var/cache/shrike-h1/top_bench
top, design                                /var/cache/shrike-h1/top_design
top, gatesim on the final build            /var/cache/shrike-h1/top_gatesim
binding tried, with its mutant run         /var/cache/shrike-h1/old
scratch copies and simulator logs          /var/cache/shrike-h1/dev, the simulator's folder,
                                           /var/cache/shrike-h1/icg_patch
=========================================  =====================================
