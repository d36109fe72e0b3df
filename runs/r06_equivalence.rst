=====================================================
r06 Equivalence of the final netlists with the RTL
=====================================================

1. What was run
===============

``make equiv`` proved the routed netlist of each level (``final.v``) against
the RTL of its design description. The build was the routed one of
2026-12-21, whose final stage ran at 12:35 UTC for the partition and at
12:51 UTC for the top. The top is checked with ``mdet_part`` as a black box,
compared at its pins as in synthesis, and the partition's content is covered
by its own proof. The SRAM macros are compared at their pins at both levels.
Each level runs in its own folder under ``build/equiv`` on a copy of the
netlist and of the synthesis stages, at 4 threads. Only a proof passes, and
a difference, a time-out or no answer fails the target. The equivalence
checker, its settings and their reasons are listed in ``tools/README.rst``.

The netlists were not changed for the proof but in the points below.

- The scan enable is held at 0, and ``scan_out``, which the RTL ties to 0,
  is taken off both designs.
- At the top the ``scan_in`` pins of the four partitions, which the chains
  reach through the top's flops, are joined to the port bits as in the RTL.
- Fill, tap and decap cells are dropped. They have no connection, and the
  copy is refused if one of them has any.

2. Results
==========

Both levels were proved equivalent. The figures of the last run are given
below (wall time and peak memory of the checker, at 4 threads).

==============  ========  =========  ==========  ========  ==========  ==========
level           result    time (s)   peak (GB)   outputs   macro       scan flops
                                                           input pins
==============  ========  =========  ==========  ========  ==========  ==========
mdet_part       proved    103        3.0         121       1,364       22,663
shrike_mdet     proved    15         0.9         103       1,788       10,963
==============  ========  =========  ==========  ========  ==========  ==========

The whole target took 127 s. Three runs on the same netlists took 103 to
107 s and 2.8 to 3.0 GB for the partition, and 12 to 15 s for the top. The
partition holds 153,601 cells after routing besides 151,763 fill, tap and
decap cells, and the top holds 41,434 with the four partitions and four
delay-buffer macros. The partition fitted in one run, so it was not split
into units. An earlier build of the partition (12:15 UTC) was proved in
120 s and 2.9 GB.

3. What the proof covers
========================

Every output and every macro input pin of each level is proved to follow
the RTL for every input sequence with the scan enable at 0, from every
power-up state of the netlist, which a power-up state of the RTL matches.
Hold buffers, the clock trees, the scan flops with their enable at 0 and the
repair buffers are inside the proof. Registers are matched by their
behaviour and not one to one, because the partition's netlist holds 208
register bits fewer than the reference. At the top ``scan_mode`` and the
test-mode clock ``scan_clk`` are left free rather than held, so the clock
muxes and the test-mode paths of the reset synchronizers are part of the
comparison.

The checks below are not made, and each is written down with its reason in
``tools/README.rst``.

- Scan shift, because the scan enable is held at 0. The chains are the
  flow's own addition and are left to the netlist simulation of run r07.
- Glitches on clocks and resets and the crossings between ``clk``,
  ``ring_clk`` and ``scan_clk`` at the top. With three clocks the checker's
  guard against pulses had to be turned off.
- The form of the control logic that the RTL reference holds in word-level
  cells.
- The chip as one design. The top is proved with the partition as a black
  box, and the partition on its own, so the claim rests on the top's
  partition instances being this partition's netlist.

The top's build has no signature file for its final stage, so the check
that the netlist is newer than its stage's inputs could only be made on the
partition.

4. Fault test
=============

The check must fail on a netlist with one gate changed. With
``make equiv EQUIV_MUTATION=AND2x2_ASAP7_75t_R=OR2x2_ASAP7_75t_R`` the first
AND2 of each netlist copy became an OR2, and the target failed at both
levels. The partition's gate lies in a data path that reaches the outputs
only through registers, and there the checker ended without an answer after
1,156 s. A second fault was then put in front of a macro pin, on the
partition's gate ``remap16076`` in the write data of lane buffer macro 0,
and was found as a difference. It ran on the partition alone, through the
same script with ``EQUIV_MUTATION=remap16076=OR2x2_ASAP7_75t_SL``. The
results are given below.

==============  =========================  ==============  =========  =========
level           changed gate               result          time (s)   peak (GB)
==============  =========================  ==============  =========  =========
shrike_mdet     first AND2 (``_25064_``)   difference      114        1.1
mdet_part       first AND2 (``_137419_``)  no answer       1,156      3.0
mdet_part       ``remap16076``, buffer     difference      818        3.1
                write data
==============  =========================  ==============  =========  =========

A fault behind registers can therefore end without an answer, and the
target then fails with it, as it must. A faulty partition took 14 to 19
minutes to fail, against under 2 minutes for its proof.

5. Open items
=============

The ``ci`` target does not yet run ``equiv``. It needs the routed build,
which ``gds`` makes, and takes about 2 minutes after it. Scan shift, clock
crossings and the chip as a whole stay unproved, as section 3 lists.
