==============================================
r28 Spare candidate: spare modules at both levels
==============================================

1. What was run
===============

The candidate adds spare modules to both levels (specification, section 15)
and a second round of setup repair to the partition's routed ECO. It was
built in one build folder at ``NUM_CORES=8`` with the flow of commit
436e6db. Its synthesized netlists were copied from release 1.1's build
(r27), because the RTL, the constraints and the synthesis inputs are those
of 1.1, and every layout stage ran from the floorplan on. Earlier states of
the flow in the same folder were rebuilt stage by stage as the commits
e0e837b (spare modules), 973fa42 (spare check) and 436e6db (second ECO
round) came in.

On the candidate the following were run, each with its own ``--out``:
``signoff run --only structure,equiv,rtl,crossings,timing`` on each level,
the partition with ``-j 7`` and the top with ``-j 4``;
``signoff run --only power`` on the partition; and the own checks
``check-final`` (with the spare check), ``equiv``, ``netsim``,
``xcheck``, ``flat-timing``, ``clock-skew``, ``check-route`` and
``check``, with the fault tests ``spare-fault``, ``check-fault``,
``gate-fault``, ``netsim-fault`` and ``xcheck-fault``. The top's power was
not measured on the candidate. The candidate's build folder is no
longer on the machine, so this record gives the figures as they were read
during the runs.

A clean build of commit c601b83, whose flow inputs are those of the
candidate, gave a partition equal to the candidate's in every stage figure
read (the routed ECO's 1,161 cells and 8 rerouted nets, +4.4 ps and
+12.0 ps), but a different top: +32.85 ps at placement against +41.12 ps,
and -12.6 ps of setup in sign-off's view after the routed ECO against
+33.6 ps. The candidate's top was built in place, stage by stage, while
the flow changed, and with its folder lost the input that differed was not
found. The top's figures below are therefore the candidate's alone, and
run record r29 gives the figures of the release build and the change of
the routed ECO that the clean build called for.

2. First candidate: names of the tie nets
=========================================

In the first candidate each module's tie nets took the names of their tie
cells. The sign-off's reading of the final netlist stopped on the first
such net, because the netlist then held an instance and a net of one name
in one module, which the check does not accept. The nets are now named
``<module>_const0`` and ``<module>_const1`` (commit e0e837b), and no later
check failed on a spare cell.

3. Spare fabric
===============

``scripts/spare_check.py``, run by ``make check-final`` on the final DEFs,
gave the following figures. A complete module holds the 16 cells of the
specification's table, two of them SDFHx1 scan flops.

===========  =====================  ======  =====  ========  =============  ==========
level        modules                cells   flops  area      share of site  reach
                                                   (um2)     area / logic   (largest)
===========  =====================  ======  =====  ========  =============  ==========
mdet_part    59 (28 lattice, 31     944     118    114.4     0.314% /       28.998 um
             fill)                                           0.527%
shrike_mdet  77 (44 lattice, 33     1,235   156    150.1     0.442% /       28.944 um
             fill) and 1 ring group
===========  =====================  ======  =====  ========  =============  ==========

The share of site area counts the rows' whole area, and the share of logic
the area of the level's other standard cells. ``make spare-fault`` removed
the modules nearest the worst site of each level and cut a spare flop's
scan input, and the check failed on each.

4. Stage by stage against release 1.1
=====================================

The 1.1 figures are those of the stage reports of release 1.1's build
(r27), a clean build of 71cf398 in its own folder.

==============================  ======================  ======================
figure                          1.1                     candidate
==============================  ======================  ======================
partition, placement WNS / TNS  -3.07 / -12.01 ps       -46.94 / -1,766 ps
partition, global route         -11.4 / -608.3 ps       -1.3 / -1.3 ps
WNS / TNS
partition, global route         834 tracks, 806 edges   744 tracks, 716 edges
overflow (last pass)
partition, routed ECO cells     1,294                   1,161 (first round),
                                                        0 (second, 8 nets)
top, placement WNS              +66.17 ps               +41.12 ps
top, global route WNS           +20.9 ps                +35.5 ps
top, global route overflow      82 tracks, 76 edges     122 tracks, 110 edges
top, routed ECO cells           110                     76
partition, design area          32,337 um2              32,567 um2
==============================  ======================  ======================

The partition's placement figure is worse because legalization after the
placement's repair moved cells of QR datapath paths, on which the repair
had ended at +10.2 ps (1.1: +11.3 ps): the modules take sites that those
cells had been placed on. The tree's repair takes the paths back, and at
global route the candidate is better than 1.1 by both figures. The
overflow at global route counts the tracks over the router's adjusted
capacity after its last pass; in both runs every such edge still has free
tracks, and detailed routing ends with no marker.

5. Setup reserve
================

The routed ECO's first round, which repairs hold and routes its cells,
ended the partition at +3.0 ps of setup in the flow's extraction. The
second round (commit 436e6db) times the extracted wires and, below
``ECO_SETUP_RESERVE`` (3.5 ps at the partition), repairs setup once more.
It added no cell and rerouted 8 nets, and the partition ended at +4.4 ps
of setup and +12.0 ps of hold in the flow's extraction. Flat timing at SS
gave +4.44 ps inside the partitions (func), hold +11.96 ps, and shift hold
+6.46 ps. The target of +3 ps is met in both at the first attempt that was
carried to the end.

6. Sign-off checks of the candidate
===================================

``signoff run --only structure,equiv,rtl,crossings,timing`` passed every
group at both levels: the partition in 1,752 s, the top in 1,055 s. The
top's setup was +39.26 ps and its hold +9.77 ps (1.1: +48.95 and
+9.52 ps). The partition's power check gave 132.12 mW (1.1: 130.31 mW,
limit 135.2 mW), of which the spare cells drew 0.248 mW (registers
0.201 mW, clock 0.039 mW, leakage under 0.001 mW); the rest of the
1.81 mW rise is spread over the units, most of it in the larger clock
tree.

7. Own checks
=============

Every own check and fault test of section 1 passed on the candidate:
``equiv`` proved both final netlists EQUIVALENT to the RTL, ``netsim``
shifted through every chain and ran MBIST with and without a stuck cell,
``xcheck`` found no control output unknown after reset, and each fault
test saw its check fail. The clock trees and scan chains are compared
with release 1.1's in run record r29, on the release build. The final utilization of the partition was 67.2%
(1.1: 66.5%) with 7,457 hold buffers (6,399), and 63.2% at the floorplan
(63.46% with the modules). The SLVT share was 19.8% in the partition,
6.2% at the top and 18.9% for the block.
