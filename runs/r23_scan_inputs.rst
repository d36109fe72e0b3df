==================================================
r23 A buffer at each scan input of the top
==================================================

1. Cause
========

On the final build of commit dde9661 the model check of ``make handoff``
failed three rows, ``scan_in[3]``, ``[8]`` and ``[11]`` in ``shift`` at SS,
by 8.2 to 9.0 ps against its tolerance of 8 ps (run record r20, section 4).
Timing repair in placement had removed the buffers that the flow puts on
each input port, and the chain reordering along the clock leaves then tied
each chain's first flop to the pin's net. The first cell of every
``scan_in`` net stood 72 to 147 um from its pin, and the model's Liberty
pin carries that wire only as a capacitance.

2. Change
=========

Commit c8dde17 changes two scripts of the top's flow.

* Placement, after its timing-driven incremental global placement, moves
  each ``scan_in`` port's buffer to its pin, clamped into the core, and
  marks it don't-touch, so that later repair keeps it.
* The chain reordering starts each chain at the net that the first flop's
  scan input had before it, the buffer's output, so the buffer stays
  between the pin and the chain.

Commit ef09b37 then changed the ECO stage (run record r24, section 2), which
leaves these buffers in place.

3. Distances
============

The distance from each pin to the cell that its net drives was read from
the final DEF of each build, taking the cell's origin. The following table
compares the judged build of dde9661 (r20) with the candidate build of
ef09b37 (r24).

===============  ==============================  ==========================
build            first cell of each scan_in net  distance from the pin
===============  ==============================  ==========================
dde9661 (r20)    the chain's first flop          72 to 147 um
ef09b37 (r24)    the port buffer, one per net    0.7 to 1.5 um (16 nets)
===============  ==============================  ==========================

4. Shift timing and the model check
===================================

Flat timing of the candidate (``make flat-timing``, both levels' final
netlists and SPEF) gave the following figures in ``shift``; every mode and
corner passed.

=======  ======  =====================
corner   check   worst slack, ps
=======  ======  =====================
SS       setup   +3,950.58
FF       hold    +5.77
=======  ======  =====================

``make handoff`` on the candidate compared 952 rows in ``shift`` at each
corner. The largest difference was 3.63 ps (SS), 3.36 ps (TT) and 3.12 ps
(FF), and no row failed. The three rows that failed in r20 now read as
follows (model minus flat slack, ps).

===============  =====  =======
port             check  diff
===============  =====  =======
``scan_in[3]``   setup  -0.01
``scan_in[3]``   hold   -0.02
``scan_in[8]``   setup  +0.00
``scan_in[8]``   hold   -0.03
``scan_in[11]``  setup  -0.01
``scan_in[11]``  hold   -0.02
===============  =====  =======

The scan flush of ``make netsim`` passed all 16 chains of the top on the
candidate's final netlists.

5. What failed or went unchecked
================================

* ``make handoff`` failed on the candidate, though every model row passed:
  its SoC bound for the reset pins came out at 828 ps against the 879 ps
  that the integration notes stated. The cause and the new figure are in
  run record r24, section 6.
* The distances of section 3 are to the cell's origin, not to its input
  pin, and the wire's route was not measured.
