==========================
r11 RTL freeze and outline
==========================

1. Freeze
=========

The RTL is frozen at commit ``5609693``. The last changes before it came
from the runs of this record's predecessors: one register copy of the
broadcast for each partition (global route of the top, r03), assertions held
off until the reset is known (four-state reset run, r07), and the port
outputs not gated by ``rst_n`` in scan mode (flat timing of the shift mode,
r08). From here on, an RTL change needs a reason from a report, a review or
a failing test, named in its commit.

At the freeze the bench passes all twelve runs, sign-off's coverage check
reaches 100% of lines and 99.5% (partition) and 99.6% (top) of branches, and
the mutant bar of 26 of 30 is still missed by one at both levels (r04,
r05).

2. Outline
==========

The outline follows from the frozen RTL's synthesis and the 63% partition
utilization, and is given in the specification, section 11. Its figures are
listed below.

==========================  ====================  ==========================================
item                        figure                source
==========================  ====================  ==========================================
partition cells             126,130               synthesis, one lane, scan flops counted
                                                  at the floorplan
partition cell area         19,731 um2            with every flop as its scan twin
partition macro area        11,539 um2            six 256x128 and two 64x256 macros
partition core              315.31 x 157.41 um    63.0% of cells and macros, 2 to 1
partition outline           317.466 x 159.570 um  the core and a 1.08 um margin
top cells                   24,163                synthesis, the partitions as black boxes
die                         701.946 x 350.190 um  columns 20 and 35 um, channel 12 um, spine
                                                  31 um, rounded to sites and rows
channel between partitions  11.958 um             the east partitions' x rounded down to a
                                                  site
==========================  ====================  ==========================================

The floorplan check of CI holds the placed partition to 63% within one
point at the floorplan (63.0%). Repair, the clock tree and hold buffers
take the final partition to 68.1% (65.1% without the 15,066 hold and 1,258
clock buffers), which the final-layout check reports.
