=====================================================
r02 First placement of both levels at full size
=====================================================

1. What was run
===============

``make place views`` at commit ``a850aa3`` (one lane per partition), with
8 threads: synthesis, floorplan, scan flop swap, power grid, placement with
the chains stitched by location, and the partition's views for the top. The
timing is at the SS corner with ideal clocks, scan flops, clock gates, 5%
derates (10% on the macros) and 21 ps setup uncertainty.

2. Results
==========

The figures of both levels are listed here.

==========================  ========================  ========================
figure                      ``mdet_part``             ``shrike_mdet``
==========================  ========================  ========================
synthesized cells           122,332 (21,767 flops)    22,920 (10,245 flops)
outline                     core 313.9 x 156.9 um     die 694.8 x 346.1 um
utilization                 63.0% floorplan, 64.8%    86.0% (partitions as
                            placed                    blocks)
SLVT share                  20.6%                     6.3%
scan chains                 4, 5,441 to 5,442 flops   16
WNS / TNS at placement      -64.7 ps / -22.7 ns       -74.3 ps / -0.13 ns
run time                    about 3 minutes           about 2 minutes
==========================  ========================  ========================

The partition's worst path is six full-adder levels of the rotation unit's
carry-save tree in one cycle:

::

  Startpoint: u_lane0.u_rot.cut_im[234]$_DFF_P_
  Endpoint: u_lane0.u_rot.pair_im[15]$_DFF_P_
    83.31   83.31 ^ u_lane0.u_rot.cut_im[234]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    83.26  166.57 v _153138_/SN (FAx1_ASAP7_75t_L)
    ...
    81.30  726.57 v _188035_/SN (FAx1_ASAP7_75t_R)
   -64.69   slack (VIOLATED)

The next paths are in the K-best detector (the diagonal and parent metric
registers into the next layer's slicing, through fan-outs of up to 48) and in
the QR unit's single-cycle 16 x 18 multiplier. The top's worst path ran from
the core reset synchronizer in the south channel to the ready outputs on the
west edge.

3. Diagnosis and fixes
======================

The partition misses by logic depth inside the lane units, not by wires:
placement moved the slack by only a few picoseconds against synthesis's own
path report. The fixes go into the RTL (shallower stages, register copies
against fan-out) and are recorded in ``runs/r02_partition_timing.rst``.

The top's path was fixed in the RTL by giving the west and east port outputs
their own reset synchronizers (commit "Port outputs gated by reset
synchronizers at their own edges"). The top has not been placed again since.

4. Not checked
==============

No clock tree, routing, extraction or hold analysis. The utilization of the
top counts the partitions' abstracts.
