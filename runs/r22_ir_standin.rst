============================================================
r22 The top's static IR drop with partitions at their pins
============================================================

1. What was run
===============

The ir check of the sign-off command draws each partition's whole current
at its centre, which put the top at 5.55% (VDD) and 5.33% (VSS) in the
whole run of r21. ``scripts/ir_grid.py`` solves the top's supply grid again
on its own, with each partition drawing its current over its supply pin
shapes, and judges the top's share of 1.6% with that figure.

The script was written and first run on the judged build
(``/var/cache/shrike-build8``, sections 2 to 4): the top's ``final.def``,
the partition's abstract, the kit's LEF, the per-instance power of the
top's whole run at ``8c08294``, the partition's whole run at ``f6a8e79``
(its power and its ir current file) and the committed feed-point file, with
the check's own results from the top's whole run and from its ``--only ir``
run of r21, section 3. That build is no longer on the machine. The script
was then run on the candidate build of ef09b37 (run record r24) at commit
2ab0ee9, against that build's top ``--only ir`` run without partition
current, its partition run and its top run of eleven checks (sections 5 to
7). Every run used one thread.

2. The network
==============

Every special wire of the rail is a chain of nodes along its centre line,
with a resistor of the layer's sheet resistance between neighbouring nodes
(specification, section 12.1, whose table now also lists M1 to M3 and V1 to
V3). An M1 rail with an M2 rail over it is one conductor of both layers'
conductance, because V1 joins them every 36 nm. The partitions' M6 pin
shapes and the macros' M4 pins are wires too.

A via array that spans less than ten tracks of its layers (0.64 um for V6)
is one resistor of all its cuts at the array's middle. A wider array, V7 and
V8 here, meets each wire in bands of half that pitch, each at its first cut.
The check's current file shows the same nodes on M7, 0.39 um apart from an
array's first row of cuts, and the bands lowered the partitions' drop by 0.4
to 0.6 mV against tiles of 0.5 um with their nodes at their middles. A V5
bar cut counts as the 8 cuts of its class in the kit. With one cut a bar the
VDD drop at ``u_sram3`` came out at 8.31 mV against the check's 6.92 mV, and
with 8 at 6.69 mV, so the specification's V5 row was corrected to 0.74 ohm.

Each feed point holds the rail's M9 wire within a 2 um square around it at
the supply. The check's current file shows no current in the M9 resistors
over a pad, from 1 um below its first feed point to 1 um above its last, so
the check holds such a square too.

The loads are the following:

* each cell draws its power over 0.7 V at the middle of its supply pin;
* each macro draws its power and the 1.6 mW of the limits file, with the
  middles of its 56 pins of a net tied together;
* each partition draws 225.27 mA (157.69 mW) at the 1,856 points where V5
  leaves its pin shapes in the partition's own run, each point's share of
  the current being the share that its via carried there, placed through
  the copy's origin and orientation (``--partitions pins``).

The check's node for a partition was found from its current file. On every
one of the 29 pin shapes of ``u_part0`` and ``u_part2`` the M6 resistors
start at x = 178.749 um, the middle of the shape, and carry 1.8 to 9.1 mA
(VDD) to the M7 straps on either side, and the voltage file reports the
partition at the mean of those middles. The check therefore ties the middle
of each pin shape to one node that draws the whole current.
``--partitions centre`` does the same. Its current per pin shape and side
agrees with the check's within 1%. For ``u_part3`` (VDD) the 29 pin shapes
carry 59.94 and 165.32 mA to the west and east straps in the check, and
59.93 and 165.34 mA in the stand-in.

The network holds about 190,000 nodes and 470,000 resistors a rail and is
solved by conjugate gradients with a diagonal preconditioner to a residual
of 1e-9 in about 1,700 steps.

3. Agreement
============

The stand-in's worst drop in the two cases that the check draws itself is
listed in the following table, from ``make ir-grid-agree``. The difference
may be at most 0.05 points.

=====  ===============  ==============================  ===============  ==========  ========
rail   partitions       check (run)                     stand-in         difference  result
=====  ===============  ==============================  ===============  ==========  ========
VDD    drawing nothing  0.989% at ``u_sram3`` (r21 §3)  0.956% (6.69)    -0.033      agrees
VSS    drawing nothing  1.199% at ``hold10687``         1.333% (9.33)    +0.134      misses
VDD    whole, centre    5.547% at ``u_part3`` (r21 §5)  5.431% (38.01)   -0.116      misses
VSS    whole, centre    5.327% at ``u_part2``           5.337% (37.36)   +0.009      agrees
=====  ===============  ==============================  ===============  ==========  ========

The stand-in finds the check's worst place in all four cases (for VSS with
the partitions drawing nothing, ``hold8354`` beside ``hold10687`` on the
same rail end). Over the 24,986 cells and macros that draw current, its
drop lies -0.49 to +0.66 mV (VDD) and -0.15 to +0.94 mV (VSS) from the
check's, with means of -0.01 and +0.07 mV.

VSS with the partitions drawing nothing misses by 0.94 mV at the row end
beside ``u_sram1``'s halo, 4.4 um of rail east of the nearest via stack at
x = 676.5 um. The cause is the way the check splits the rails into nodes.
It places a node at every V1 cut (36 nm apart) and then merges the nodes of
each shape that lie within 0.18 um, half of its node pitch of ten M1
tracks. Each node that is kept therefore stands for six cuts, and the kept
nodes lie 0.216 um apart on M1 and on M2, with the two rows shifted by a
number of cuts that depends on where each shape starts. In the current
file of the ``--only ir`` run, the V1 resistors of the row of ``hold8354``
join each M1 node at x = 675.666 + 0.216k um to the M2 node 0.036 um west
of it and to the one 0.180 um east of it, and the V1 resistors of the whole
die show all six shifts (offsets of 0 to 0.180 um either way, each
occurring 17,000 to 148,000 times).

Such a ladder lets the current cross between the layers only at its
rungs, and a uniform one gives 0.77 of the metal's resistance for a shift
of one cut and 0.66 to 1.0 over the six shifts. The check's voltages
between x = 678.2 and 679.0 um, with the cells' currents beyond, give
23.4 ohm/um for the pair of rails (0.84 of 27.9 ohm/um). The real V1 cuts
join the rails every 36 nm, so the two layers share the current in
proportion to their conductance and the pair has the metal's figure. The
check's lower figure is an artefact of its node merging, and the stand-in
keeps the metal's figure. An option that builds the rails as the check
does was not written within this work, so this case still misses.

VDD with the partitions' whole current at the check's node misses by
0.82 mV at ``u_part3``. The check's steps were worked out from its own
currents and the kit's resistances, along the path from the node to the
pin shape at y = 5.402 um, its nearest M7 strap at x = 510.688 um and the
M8 strap at y = 7.813 um. The V7 array of 26 by 7 cuts is merged as the
check merges it, into M7 nodes 0.39 um apart and M8 nodes in 6 by 6
blocks, which gives 30 cuts to its first resistor. The following table
compares the drop at each node of the path.

=====================================  ================  ==========  ==========  ==========
node                                   element below     check (mV)  stand-in    difference
=====================================  ================  ==========  ==========  ==========
``u_part3`` (508.173, 5.402)           none              38.83       38.01       +0.82
M7 (510.688, 6.838) above V6           M6, V6, M7        16.29       15.16       +1.13
M8 (510.454, 6.838) above V7           V7                15.69       14.57       +1.12
M8 (513.094, 7.813) at the V8 array    M8                12.90       11.54       +1.37
M8 (519.344, 7.813) at the next array  M8                 7.74        6.42       +1.31
=====================================  ================  ==========  ==========  ==========

The steps from the node to M8 agree within 0.31 mV, the check's being the
smaller, and the difference of 1.1 to 1.4 mV is already there at the M8
strap. It therefore lies in the V8 arrays, in M9 or at the feed points.
The check's merging of the V8 arrays (17 by 18 cuts) was followed in its
current file: its M8 nodes form 5 by 5 blocks, and on M9 the top layer's
filler nodes, 0.8 um apart on the strap's centre line, take the middle 8
columns of cuts, leaving two nodes on either side. Every node of a shape
is joined only to its nearest neighbour not yet joined, with the length of
that step over the whole width of the shape, so a step across a strap
costs nothing and two parallel steps along it can occur (M8 at
x = 510.454 to 510.922 um and 513.094 to 513.550 um). Both of these lower
the check's resistance and do not explain a higher drop. The element was
not found. The same comparison for VSS agrees within 0.07 mV.

4. The fault
============

``make ir-grid-fault`` cuts the M8 straps back to outside ``u_part3``
(349.44 to 666.91 by 0 to 159.57 um) and drops their vias there, with the
partitions at their pins, so that the copy's current must climb M7 to the
M8 of the spine. M9 stays, because the bumps over the partition feed it.
The target passes only if the check fails on its limit.

.. code-block:: text

   VDD  M8 left out inside 349.44,0,666.91,159.57 um: 25 wires cut back, 2000 vias dropped
   VSS  M8 left out inside 349.44,0,666.91,159.57 um: 25 wires cut back, 1975 vias dropped
   VDD  worst 75.782% (530.47 mV) at u_part3 pin (627.320, 5.402), limit 1.6%  FAIL
   VSS  worst 73.552% (514.87 mV) at u_part3 pin (632.820, 5.786), limit 1.6%  FAIL
   IR GRID FAIL (180 s)
   PASS  ir-grid-fault: the check failed on its limit without the M8 straps over u_part3

A first form of the fault also cut the M9 straps back. The check then
failed because a feed point over the partition lay on no M9 wire, which is
an input fault and not the limit, so the target now asks for the limit's
verdict.

5. The candidate build
======================

The option ``--feed-model check`` builds each feed square as the
check reaches it from below: the nodes of a strap in the gap between two
via arrays hang from the upper array only, so the wire below a pad reaches
the pad at the first row of cuts inside it, not at the pad's edge. On the
candidate build of ef09b37 (run record r24) the stand-in was run in both
of the check's own cases with either form of the feed square. The check's
figures come from that build's top ``--only ir`` run without partition
current and from its top run of eleven checks.

=====  ===============  ==============================  =============  ======  =============  ======
rail   partitions       check                           feed as pad    diff    feed as check  diff
=====  ===============  ==============================  =============  ======  =============  ======
VDD    drawing nothing  0.989% at ``u_sram3``           0.956%         -0.033  0.979%         -0.010
VSS    drawing nothing  1.035% at ``clkbuf_leaf_149``   1.077%         +0.042  1.077%         +0.042
VDD    whole, centre    5.596% at ``u_part3``           5.479%         -0.117  5.547%         -0.049
VSS    whole, centre    5.375% at ``u_part2``           5.384%         +0.009  5.384%         +0.009
=====  ===============  ==============================  =============  ======  =============  ======

With the feed squares built as the check builds them, all four cases agree
within 0.05 points, and the 1.1 to 1.4 mV of section 3 that lay above the
M8 straps were the feed squares. Over the 23,922 instances of the centre
case, the stand-in lies -0.34 to +0.74 mV (VDD) and -0.19 to +0.85 mV (VSS)
from the check, with means of +0.03 and +0.07 mV. On this build the VSS
case without partitions agrees too (+0.042 points), because the top's
worst VSS point moved away from the row end of section 3. The feed square
as the check builds it is now the script's default, and it is the more
pessimistic of the two.

With each partition's current at its pins, the stand-in gave the following
figures on the candidate against the top's share of 1.6%.

=====  ==============  ==============  ====================================
rail   feed as check   feed as pad     worst place
=====  ==============  ==============  ====================================
VDD    1.112% (7.78)   1.071% (7.50)   ``u_delay_buffer.u_sram3.u_macro``
VSS    1.175% (8.22)   1.175% (8.22)   ``_25390_`` (680.967, 178.200)
=====  ==============  ==============  ====================================

Each copy of the partition draws 227.28 mA a rail over all 841 of its V6
arrays, none carrying more than 0.71 mA, and its pins lie 6.3 to 7.4 mV
below the supply (feed as pad). The top stays within its share, and the
grid was not changed. On the judged build the same run (feed as pad) gave
1.076% (VDD) and 1.438% (VSS), the latter at ``hold8354`` beside
``u_sram1``.

``make ir-grid-fault`` on the candidate (feed as pad) failed on its limit,
as the target asks, with 75.52% (VDD) and 73.31% (VSS) at ``u_part3``'s
pins.

6. The IR sum
=============

``make ir-sum`` on the candidate ran the stand-in with the feed as pad and
read the partition's run of eleven checks:

.. code-block:: text

   rail   partition      top      sum   limit  result       check
   VDD        0.638    1.339    1.977    3.00  PASS         6.995
   VSS        0.613    1.469    2.082    3.00  PASS         6.719

With the feed as the check builds it, now the default, the top's 1.112%
and 1.175% give 1.390% and 1.469% at 1.25 times, and sums of 2.03% (VDD)
and 2.08% (VSS), worked out from the two runs above; ``make ir-sum`` was
not run again with the new default.

7. Run times
============

Each run read the layout and solved both rails on one thread. On the
candidate, on a machine shared with the sign-off runs and CI, a run took
260 to 306 s alone and up to 701 s beside the others, under 0.5 GB.

8. What failed or went unchecked
================================

* On the judged build, two of the four agreement cases missed with the
  feed as pad (section 3). On the candidate all four agree with the feed
  as the check builds it (section 5), and the VDD centre case misses by
  0.117 points with the feed as pad.
* The merged V1 nodes of the check (section 3) are not modelled, and a
  case whose worst point lies at a row end far from a via stack may again
  differ by up to 0.13 points.
* The partition's drop was not solved together with the top's. Its own run
  holds its pins at the supply, so the sum adds the two levels' worst drops
  wherever they lie.
* The feed square of 2 um was read from the check's current file, not from
  its settings.
* ``make ir-grid-agree`` was not run as a target on the candidate; its two
  cases were run by the script with the same arguments.
