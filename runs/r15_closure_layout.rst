===========================================================
r15 Closure of the layout: hold buffers, grids, clock trees
===========================================================

1. What was run
===============

The changes below were each built through the final stage in a scratch
build folder and then together from an empty folder (the build of commit
``72aad67``, called the final build here). Figures name the build that gave
them. Sign-off checks run with ``--only`` have their own output folders.

2. Hold buffers of the partition
================================

The routed partition of ``61e8a39`` held 15,066 hold buffers. Each buffer
was classed by the pins that it finally drives, through further hold
buffers (a script over the final netlist):

=====================  =============  ================  ============
class                  61e8a39        reordered chains  final build
=====================  =============  ================  ============
scan inputs            8,050 (+785)   760 (+16)         819 (+34)
register data inputs   2,505          1,764             2,909
other gate inputs      2,940          1,899             2,692
no load left           775            532               410
SRAM inputs            11             9                 12
all                    15,066         4,980             6,876
logic cells            153,601        142,418           144,992
=====================  =============  ================  ============

Of the shift hops of ``61e8a39``, 11,476 joined flops on different clock
leaves, and 6,423 of those were buffered, against 658 of the 11,183 hops on
one leaf. Once the tree is built, each chain is now reordered so that the
flops of one leaf follow each other (``flow/scan_restitch.tcl``): 12,050
hops between leaves before and 1,259 after in the final build, and 446
repair buffers that had stood on scan inputs were removed. The functional
classes move with the floorplan from build to build.

3. Partition grid
=================

The first whole run put the partition's worst drop at a leaf clock buffer
(29 uW) where the rows end at the first channel macro's halo, 4.8 um of
rail from the last M5 strap and fed from one side only: 0.94% (VDD) and
1.11% (VSS) against 0.8%. A strap pair now stands within 1 um of every row
end at a macro halo (5 of 7 row ends; the other two had a regular pair
there). Sign-off's ir check on the partition built with it (run folder
``so_part_ir``, flow of ``a1927ab``) gave 0.520% (VDD, at
``clkbuf_leaf_205_clk``) and 0.510% (VSS). That run took 51 minutes, most
of it in the gate-level activity simulation.

4. Equivalence and register matching at the top
===============================================

``[[inserted]]`` now holds the 16 partition scan inputs at 0 as
INSTANCE/PIN entries. ``--only equiv,rtl`` on the layout of ``61e8a39``
then passed every item of both checks (the only failing items were the
pending rows that no longer had a miss).

5. Partitions on the top's mean latency
=======================================

Three ways were tried to place the partitions' registers on the mean
latency of the top's own registers, each at placement estimates:

=================================  =====================  ===============
method                             gap before             gap after
=================================  =====================  ===============
BUFx4 or BUFx12 at the clock pin   -6.0 to -8.5 ps        +25 to +27 ps,
                                                          taken out again
tree builder's latency as skew     -5.8 to -8.4 ps        -26 to -37 ps,
                                                          whichever sign
buffer above 12 ps, then the       -24.4 to -25.8 ps      -0.5 to +1.0 ps
pin's driver sized                 (final build)
=================================  =====================  ===============

A negative gap means the partitions' registers are early. The third method
is in the flow. Flat timing of the final build (``make flat-timing``) met
every mode: func setup +5.67 ps and hold +8.47 ps, shift hold +6.06 ps,
shift setup +3,851 ps, mbist as func. Before the last grid change of the
top the same build had given +8.27 ps and +6.15 ps of hold. The functional setup miss of
``61e8a39`` (-3.31 ps to ``llr_last``) also lost its gate: ``llr_valid``
and ``llr_last`` now come straight from registers that the east port's
synchronizer clears.

6. Router markers at the partition pins
=======================================

A top built on partition pins two tracks (0.096 um) apart ended with 16
router markers at four places (end-of-line keep-out and spacing, minimum
area on M4) where its wires met neighbouring partition pins. Routing the 8
nets again in the ECO stage left the same markers. With the pins four
tracks apart (469 of 496 gaps at 0.192 um) the top routed with none. The
ECO stage keeps its pass on marked nets.

7. Partition outline
====================

The floorplan had sized the core from the netlist at 63%, so the netlists
after the freeze grew the outline to 317.682 x 159.840 um, above the locked
die-area goal. The core is now held at the freeze's 315.306 x 157.410 um
(63.1% utilized in the final build), and the die is 701.946 x 350.190 um.

8. Final build
==============

===========  ==========  =========  =================  =======
level        setup       hold       hold, test ports   markers
                                    held (ECO stage)
===========  ==========  =========  =================  =======
partition    +5.7 ps     +5.4 ps    +5.4 ps            0
top          +8.0 ps     +8.5 ps    +3.3 ps            0
===========  ==========  =========  =================  =======

The top's ECO stage mended shift hold with 46 buffers (-22.2 ps to
+6.1 ps in its own view).

9. Not done here
================

The top's drop on its three grids and the sign-off runs of both levels
are in r16.
