==================================================
r10 Both levels to GDS, and the top's timing modes
==================================================

1. What was run
===============

Both levels were taken from RTL to GDS several times from empty build
folders (``make BUILD=<folder> NUM_CORES=8 gds views``), each time after the
fixes that the previous run called for. Every run reproduced the partition
exactly, so its figures are given once. Figures are the flow's after
extraction, under the functional constraints as sign-off reads them, and the
flat timing of the project's own check (``make flat-timing``, record r08).

=====  =========== ==========================================================
run    commit      change
=====  =========== ==========================================================
A      ``75ee468`` a register copy for each partition, south pins off the
                   straps, the ECO stage, scan inputs false for setup in the
                   flow
B      (working)   stronger M8/M9 bump grid, spine 31 um, channels rounded
                   down (a scratch IR analysis of run A, section 4)
C      ``e01f2f1`` views with the test ports' arcs, scan segments paired
                   with their partition chains, ring tree aligned to the
                   core's
D      ``5609693`` port outputs not gated by rst_n in scan mode; a shift
                   hold scene at global route; ring chain led by a core flop
E      ``a2356f3`` shift hold mended endpoint by endpoint at global route and
                   in the ECO stage; the top times its scan inputs for setup
F      ``61e8a39`` bump gaps under the bump lines, a port buffer on
                   ``scan_clk`` (both from the top's whole sign-off run, r12)
=====  =========== ==========================================================

2. Partition
============

The partition's figures are listed below (SS setup, FF hold, in ps).

==========================  =========  ============  =========  ==============
stage                       WNS        TNS           hold WNS   other
==========================  =========  ============  =========  ==============
tree built, after repair    -48.1      -19,205       +0.9
global route, after repair  +0.3       0             +10.0      area 33,768 um2
detailed route              -1.5       -             +4.8       0 markers
ECO stage                   -          -             -          2,642 cells
final, sign-off's SDC       +0.3       0             +6.2       0 markers
==========================  =========  ============  =========  ==============

The ECO stage repaired setup on the routed wires and then hold to the
flow's 10 ps margin, which added 2,642 buffers and routed 5,933 nets again.
The final partition holds 153,601 cells besides fill, taps and decap, of
which 15,066 are hold buffers and 1,258 clock buffers.

3. Top
======

The top's figures in each run are listed below (ps).

=====  ===========  ===========  ============  ==========  ==========================
run    routed       final setup  final hold    markers     flat timing, worst
=====  ===========  ===========  ============  ==========  ==========================
A      +27.5        +27.5        +8.4          0           func -182 (scan input of a
                                                           partition chain), shift
                                                           hold -182 (ring tree)
B      +11.8        +25.9        +4.4          0           not run
C      -17.1        +17.2        +5.9          0           func -164.9 (ring chain
                                                           head), shift setup -884
                                                           (rst_n to outputs), shift
                                                           hold -40.1 (ring reset)
D      -37.8        +2.2         +5.5          0           func -55.1 (scan_in[5] to
                                                           an east column head),
                                                           shift hold -5.4
E      -24.8        -1.5         +6.7          0           shift hold -0.67 (ring
                                                           reset pin); func +0.32
F      +15.5        +10.2        +6.5          0           see r08, section 8
=====  ===========  ===========  ============  ==========  ==========================

In run A the flow's own figures were met, and flat timing found what the
flow could not see. The partition views carried no setup arc on the scan
inputs, because the flow's exception on them was still in force when the
views were written, so the top never timed the hop from its segment of a
chain into the partition. Segments were given to chains west to east, so
a west segment fed ``u_part1``, 350 um away. The ring tree was 170 ps
shorter than the core tree, and in scan shift both carry ``scan_clk``, so
the ring synchronizers missed hold.

Run C paired every segment with the partition chain nearest its last flop,
kept the test ports' arcs in the views and put 14 buffers above the ring
tree, to within 4.7 ps of the core tree's mean latency. That left three
faults. The ring's chain started at a ring flop, whose scan input path is
bound by the crossing limit of 709 ps without clock latency while its input
delay counts from the core clock's latency of about 560 ps. The port reset
synchronizers pass ``rst_n`` straight through in scan mode, so ``rst_n``
reached four outputs in one path, which no budget of half the test clock
on each side can meet. The ring reset pin and the crossings between the two
trees missed hold in shift, which the flow did not time.

Run D led the ring's chain with the core flop nearest to it (1.7 um away),
held the port gates open in scan mode, and repaired hold at global route in
a shift scene at FF with no margin (934 buffers on 16 endpoints). A margin
of 8 ps there would have taken 3,657 buffers, because the chains' own shift
paths sit at the functional margin of 5 ps. After routing, 21 status
crossings were 5.4 ps short again, and the head of chain 5 in the east
column missed setup from its scan input, whose setup the flow still left
out.

Run E times the top's scan inputs for setup in the flow, and mends shift
hold without the repair command, which had buffered 9,282 nets for 17
endpoints in a trial and broken setup: each endpoint under 6 ps takes one
buffer at its pin a round, 63 buffers at global route. After detailed
routing the ring reset pin and the status crossings were 50 ps short again,
and the ECO stage, which now looks at the shift scene too, mended them with
109 buffers. The final top misses setup by 1.5 ps in the flow's own
extraction, on a path that the ECO's reroute left short, while flat timing,
which reads the same parasitics with the partitions inside, finds every
functional path met (+0.32 ps worst, inside the partitions). Shift hold
flat is 0.67 ps short on the ring reset pin.

4. Pins and grid
================

The south pins ``ring_shift`` and ``scan_in[7]`` had been placed on a VSS
strap of M5 (four router markers in r03). After the grid is built, pins
that lie on or beside a supply strap of their layer now move to the nearest
free track; four pins moved, and no run since has left a marker.

A scratch analysis of run A's grid, with the workload's toggles from a
netlist simulation and the stated macro powers, gave about 12% of static
drop at the top at 1.25 times the workload's power: each bump fed 1.6 um
M8 and M9 straps of about 0.25 ohm per um, and the north partitions'
centres lay 75 um from the nearest bump row. The grid now has 10 um M9
straps under every bump column, groups of four 2 um M8 straps along every
bump row, a seventh bump row, and 16 um bump pads that feed their strap at
points 2 um apart. Sign-off's own figures on the new grid are given in
record r12.

5. Not checked
==============

* Run F differs from run E in the top's grid and one port buffer, which
  moved the placement: its routed setup came out at +15.5 ps and the ECO
  stage only mended shift hold (136 cells). The figures of runs A to F are
  the flow's; sign-off's own reading of run E is in record r12.
* The ECO stage makes one pass.
* The scratch IR analysis is not part of the repository; sign-off's ir
  check is the figure of record.
