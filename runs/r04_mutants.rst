=====================================
r04 Mutant check of the bench
=====================================

1. What was run
===============

``signoff run signoff/<level>.toml --only lock,design,bench,mutants`` on
both levels, first with the eleven bench runs of the first landing and then
with the twelve runs of commit ``a9bc258``. The partition is tested where it
stands, through the top's bench. Each mutant run takes 7 to 11 minutes.

2. Results
==========

The caught counts against the bars are listed here.

=============  ================  ================  ==================
level          all (bar 26/30)   control (14/20)   bench
=============  ================  ================  ==================
top, before    21                12                11 runs
top, after     22                14                12 runs, 17.7 s
partition,     18                12                workload only
before
partition,     22                19                12 runs
after
=============  ================  ================  ==================

The new tests check ``rxv_ready`` in every cycle, the exact MBIST length
(2,574 cycles) and the ring status after MBIST, a run clocked from
``scan_clk`` with ``scan_mode`` high, write-back marks reused in every
partition, RBs read after a reset without a new estimate, estimates gathered
over idle gaps and out of order, and idle pins that carry the inverse of the
last transfer. They caught the survivors in the write-back marks, the
delay-buffer refill counter, the estimate mask, the valid bits and the clock
multiplexer.

3. Survivors
============

The sign-off command did not try the survivors for equivalence, because the
design is too large for its prover. The reasons below come from reading the
RTL, not from a proof.

===================================  ==========================================
survivor                             reason
===================================  ==========================================
QR operand select (top #3)           equivalent: the idle code feeds the same
                                     operand as the default branch
rotation carry-save bit (top #7)     a bit that the packing drops
LMS pair counter clear (top #8)      equivalent: the counter wraps to 0 anyway
top March engine 2 never runs (#11)  needs a faulty macro model
partition done with run stuck (#26)  one-cycle lag hidden by the top's gating
buffer A chip enable stuck (#14)     adds reads that nothing uses
ring request compare (#16)           the update is taken within the window
                                     that the asynchronous ring allows
QR clock-gate clock inverted (#29)   updates half a cycle early, never read
                                     in the next cycle
March engine internals (control)     need a faulty macro model
ingress bank-0 gate (control #107)   unreachable at one lane
rsqrt normalisation (partition #17)  needs near-zero column norms in the
                                     vectors
path metric bit 23 (partition #5)    needs metrics above 2^23
===================================  ==========================================

A stuck-at switch in the macro models, with a run that expects
``mbist_fail`` and the matching ring bit, and RBs with a near-zero user
column would reach the rest. Both are open.

4. Faulty macros and weak channels
==================================

The macro models then got a stuck-at switch, read from a package of the
bench, and the mbist run a second pass with one stuck cell in a delay-buffer
macro, two channel macros and a lane buffer. It expects ``mbist_fail`` and
exactly the matching ring flags. The small_symbols run got zero and
near-zero user columns and weak channels with vectors at the rails. With the
runs of commit ``cf3f14f`` both levels catch 25 of 30 mutants (bar 26), and
the control bars stay met (14 and 19 of 20). The survivors left are listed
here, with the reasons from reading the RTL.

=======================================  ======================================
survivor                                 reason
=======================================  ======================================
top #3 QR operand select                 equivalent, same operand
top #7 LMS pair counter clear            equivalent, the counter wraps
top #14 buffer A chip enable stuck       unused reads
top #16 ring request compare             inside the asynchronous update window
top #29 QR clock-gate clock inverted     half-cycle early update, not read
partition #1 R saturation compare bit    equivalent against 131071
partition #2 lane sequence step compare  not analysed
partition #8 March abort read            unused read when MBIST is aborted
partition #21 buffer chip enable stuck   unused reads
partition #23 root path metric offset    equal offset on every path, visible
                                         only next to a saturated metric
=======================================  ======================================
