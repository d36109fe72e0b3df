======================================
r14 Mutant survivors and new tests
======================================

1. Starting point
=================

The mutant check was run at both levels on the RTL of commit ``d8c8f52`` with
the bench and vectors of that commit, using
``signoff run signoff/<level>.toml --only mutants -j 2``. Both levels caught
25 of the 30 mutants of the general draw, one short of the bar of 26. The
control draw was met at both levels (19 of 20 at the partition, 15 of 20 at
the top). The report lines of the partition read::

    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    note: survivor 23 (all): bit 9 of a constant inverted in 'memwr_v2', in the
    logic of u_lane0.u_kbest.parent_metric (Yosys's $memwr_v2, pin DATA, bit 9 of 24)

The survivors of the general draw are those of r04, section 4, with the same
numbers. The draw, the design and the sign-off configuration were left as
they are. Two survivors were reached by new stimulus, and the rest were
analysed from the RTL against the specification (sections 2 and 3).

2. Tests added
==============

2.1 Path metrics just below saturation (partition 23)
-----------------------------------------------------

The mutant sets the root metric of survivor 0 to 512 instead of 0, which adds
512 to every path metric of a subcarrier before the saturating additions.
Differences of metrics and their order stay the same, so the soft bits change
only where a path metric lies less than 512 below the saturation value
2^24 - 1. The mutant then behaves exactly like a saturation value 512 lower.
Run through the model with a saturation value 512 lower, no released soft
bit of the eleven earlier case folders changed.

The generator now gives the 12 subcarriers of the first use of RB 4 in
``small_symbols`` chosen received vectors. Each is drawn over the full
12-bit range, scaled down to the edge of saturation and moved one sample step
at a time until the best final metric lies in the band. It is kept only if the
model's soft bits change when the metrics saturate 512 lower. A label that
the best survivor decides against a saturated one gets an LLR of -1 at
``llr_shift`` 12, and 0 with the early saturation. The vectors come from a
seed of their own, so no other RB of the run changes, and RB 4 sits in
partition 0, where the partition's sign-off places the partition under test.
The generator stops unless exactly these 12 subcarriers change under the
lowered saturation. It was seen to stop with the drawn vectors in their
place. The best metrics of the run now lie from 11 to 492 below saturation.

With the mutant on, ``small_symbols`` fails on these subcarriers::

    ERROR run small_symbols segment 0 cycle 2784: llr_data 7df86185f7df85f7df01f021,
    expected 7df86101f7df01f7df01f021 (kind 2, other 7df86101f7df01f7df01f021)

2.2 A cell that fails only in the descending elements (top control 95)
----------------------------------------------------------------------

The mutant ends every descending element of the buffer B engine in
partition 3 after its first word. The ascending elements still run in full,
and they find every cell that is stuck from the start, so the stuck cells of
the ``mbist`` run could not show it.

A fault event can now give the MBIST cycle from which its cell is stuck
(bits [39:28] of the event value), and the testbench arms such a cell in that
cycle. The cell of the first buffer macro of partition 1 was replaced by one
in the second buffer macro of partition 3 (flag 37, word 0x05, bit 77, stuck
at 1), stuck from cycle 320, when a 64-word engine has done its ascending
elements at 5 operations per word. The word was last read by them at
operation 202 and is next read by ``down(r0,w1)`` at operation 436, and the
generator checks that the start cycle lies between the two with the overhead
of 14 cycles as margin on each side. It was seen to stop with a start cycle of
200. Every macro kind still holds one stuck cell, and the four fault slots of
the macro models are all used. With the mutant on, ``mbist`` fails::

    ERROR run mbist segment 0 cycle 579: per-macro MBIST fail bits 40800000008,
    expected 42800000008

3. Survivors without a test
===========================

The following survivors change nothing at the block's ports under any input
that the specification allows, or would need an expectation that it does not
define. The reasons come from reading the RTL. The sign-off command's prover
left them undecided at the partition and did not try them at the top, where
the design is too large for it.

=================  =====================================================================
survivor           reason
=================  =====================================================================
partition 1        Equivalent. A 26-bit signed value exceeds 131,071 exactly when its
                   sign bit is clear and one of bits 24 to 17 is set, so bit 16 of the
                   compare's input has no effect, and the saturated result reads the
                   unmutated value.
partition 2        Equivalent. The copy sequence then advances its index at step 1
                   instead of step 3 and goes idle two cycles earlier. Strobes still
                   fall on step 0, and the index is used only in the strobe cycle (the
                   buffer B read) and through the write-index pipeline, which samples
                   it in that cycle.
partition 8        Equivalent. Only when MBIST is aborted does the engine's macro
                   request stay high for one cycle after ``run`` falls. The channel
                   memory takes the engine's pins only while the same ``run`` signal is
                   high, so that request never reaches a macro.
partition 21,      Equivalent. Buffer A then reads in every cycle (at the macro pin in
top 14             21, at its request register in 14). Its output register loads two
                   cycles after each requested read, and in 14 also a cycle after each
                   extra read. The rotation, the LMS unit and the tag store take it in
                   the cycle after the requested read's load, before any extra load.
                   In MBIST the engine keeps the macro enabled in every cycle anyway.
partition          Not observable at the top. The partition's ``llr_real`` stays high
control 90         out of reset, so padded subcarriers of partition 0 enter the delay
                   buffer. Their slots are never released, and they are written before
                   the release read of their word, because a padded subcarrier leaves
                   the lane with the real ones of its RB. The partition is checked only
                   through the top's testbench.
top 3              Equivalent. The compare for ``SCALE`` then also matches the idle
                   code, and both load ``operand_by`` from the same global operand.
top 7              Equivalent. Without its clear the pair counter only counts. LMS
                   inputs come every fourth cycle, twelve per RB, so it reaches 3 in the
                   cycle of each input and wraps to the 0 that the clear would give.
top 16             Not testable against the specification. The core then copies the
                   held configuration in every cycle while the synchronized toggle is
                   1. It takes the first update one core cycle later and the second up
                   to two cycles earlier than the synchronizer would. The
                   specification bounds the take only by the two synchronizer stages
                   and leaves the path from the core's copy to the lanes open, so the
                   lanes may see either value in these cycles, and the vectors accept
                   either setting for an RB that starts within the update window.
top 29             Equivalent for this gate. The imaginary column 2 of the QR unit then
                   loads in the middle of its enable cycle, from registers that have
                   settled. It is written at steps 17 and 27 and at the start, and in
                   none of these cycles does the fetch or multiply stage read column 2.
top control 97     Equivalent at the ports. The core reset then clears the engine's
                   check pipeline one cycle late, through ``run``, which the same reset
                   clears. The fail and done registers are cleared by the reset itself.
top control 100    Equivalent at the ports. The engine of channel macro 3 in partition 0
                   raises its own done at the start of element 1, but runs and checks to
                   the end. ``mbist_done`` is the AND of engines of equal length that
                   start together, so it rises in the same cycle.
top control 102    Equivalent. The term is used only when an RB opens and stays open,
                   and then ready depends on it only at a count of 11 or a moved target,
                   neither of which holds in the opening cycle.
top control 107    Unreachable at one lane. Bank 0 entry 5 then also takes the sixth
                   subcarrier of every RB in bank 1. At one lane the next RB opens no
                   earlier than the start cycle of the RB before, so this write and the
                   read-out of entry 5 meet at one clock edge, and the read takes the old
                   value. The full load of ``workload`` plays that case in every slot.
                   At two lanes the write comes first, but the built design has one.
=================  =====================================================================

4. Results
==========

Both mutant runs were repeated with the new bench and vectors, and the bench
and coverage checks were run at both levels on an export of ``d8c8f52`` and on
the working tree. The counts and figures are listed in the next table.

=============  ======  ==========  =========  ======  ============  ========
level          bench   all (bar    control    lines   branches      bench
                       26 of 30)   (bar 14)                         seconds
=============  ======  ==========  =========  ======  ============  ========
mdet_part      before  25          19         100%    99.47% (372   18.05
                                                      of 374)
mdet_part      after   26          19         100%    99.47% (372   19.80
                                                      of 374)
shrike_mdet    before  25          15         100%    99.64% (556   17.52
                                                      of 558)
shrike_mdet    after   25          16         100%    99.64% (556   17.60
                                                      of 558)
=============  ======  ==========  =========  ======  ============  ========

Bench seconds are sign-off's ``rtl_simulation_s`` from four bench and
coverage runs side by side on a machine under a load of about 20. Played one
at a time, the twelve top-level runs took 12.3 s before and 12.7 s after (the
least of three repeats each). The cycles of every run are unchanged (3,075
for ``small_symbols`` and 1,649 for ``mbist``), and the two branch arms not
reached are those of r05. Every other mutant kept its verdict. The runs were
written to the following folders.

==========================  ===========================================
run                         folder
==========================  ===========================================
mutants, before             /var/cache/shrike-mut/part0, top0
mutants, after              /var/cache/shrike-mut/part1, top1
bench and coverage, before  /var/cache/shrike-mut/part_bc0, top_bc0
bench and coverage, after   /var/cache/shrike-mut/part_bc1, top_bc1
==========================  ===========================================

5. Open
=======

* The top still catches 25 of 30 mutants, one short of the bar. Of its five
  survivors four are equivalent (section 3), and the fifth (16) lies within
  the configuration window that the specification leaves open.
* The partition's mutant check now fails only on its pending row, which no
  longer matches a failure, so the row must be removed from the pending list.
* Stuck cells are the only faults of the macro models. Coupling and address
  faults, which March C- also targets, are not modelled, and the cell of
  section 2.2 that sticks during the pass stands in for them.
* The equivalence arguments of section 3 were not proved by a tool.
* Gate-level simulation was not run with the new bench. The vectors for two
  lanes were generated and pass the generator's checks, but were not
  simulated.
