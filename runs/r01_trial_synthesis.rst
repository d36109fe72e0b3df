=================================================
r01 Trial synthesis and the choice of LANES
=================================================

1. What was run
===============

The partition was synthesized at the SS corner for 709 ps with its default
of two lanes, by the flow's synthesis step (``make synth``, flow settings of
the first landing), and each lane unit was synthesized alone with the same
libraries and register policy. The top was synthesized with the partition as
a black box. Scan flops, clock-tree buffers and repair are not included.

2. Results
==========

The counts per unit and level are listed here. A register costs about three
cells in this kit, because the scan flop has only an inverted output (one
inverter per register is added to keep its polarity) and an enabled register
adds a multiplexer.

======================================  =========  =========
unit or level                           cells      registers
======================================  =========  =========
``qr_unit`` (after one rework)          33,953     4,563
``kbest_det``                           40,713     5,913
``lms_unit``                            23,640     2,374
``rot_unit``                            17,129     2,005
``llr_unit``                            2,678      502
``rxv_buffer`` (logic only)             1,971
``lane_sched``                          450
one lane, synthesized whole             126,698    18,575
partition logic without lanes           11,561     4,219
partition, two lanes                    269,180    42,365
top without partitions                  23,628     10,324
======================================  =========  =========

Of the two-lane partition, 51,685 cells are single inverters and 41,099 are
flip-flops. SLVT cells are 12.4% of the total.

3. Decision
===========

At two lanes the partition is 3.7 times the estimate of 72,000 cells and
above the size bar of 1.5 times the ceiling (216,000), and the block would
have about 1.1 million cells. At one lane the partition comes to about
138,000 cells and the block to about 580,000, which is nearer the block's
planned size, so ``LANES`` is set to 1 in ``mdet_part`` and ``shrike_mdet``.
The block then accepts one subcarrier every second cycle, so the throughput
goal of one subcarrier per cycle is missed. That miss is listed in
``signoff/pending``. The lane units are being reduced, and ``LANES`` returns
to 2 when a two-lane partition fits.

4. Not checked
==============

No unit count includes scan replacement or layout repair. The one-lane
partition figure is a sum of the figures above, not a synthesis run.
