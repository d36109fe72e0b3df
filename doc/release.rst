==========================================
shrike-mdet release 1.0
==========================================

1. Release
==========

Release 1.0 of shrike-mdet is the soft-output MIMO detector for 8 receive
antennas, 4 users and 16-QAM, built in ASAP7 for a core clock of 1.41 GHz
(709 ps) at the SS corner as one hard block, ``shrike_mdet``, with four
copies of the hardened partition ``mdet_part``. The partition is signed off
(SIGNOFF PASS in its whole run and under the release bars). The top is not
signed off. Its sign-off ended SIGNOFF OPEN and its release run ended
SIGNOFF FAIL, because the sign-off's ir check draws each partition's whole
current at one point of the top's grid and reads 5.60% (VDD) and 5.38% (VSS)
against the top's share of 1.6%. The project's own solution of the top's
grid, with each partition drawing its current at its pins, gives 1.11% and
1.18%.

The release was built and judged by one ``make signoff`` from a clean
checkout of commit d3bab88 with an empty build folder, in 1 h 25 min 38 s.
Every figure in this note comes from that build (run record r25). The
commits after d3bab88 change comments, documents, pictures, run records
and the Makefile's targets that copy pictures into the documents, and no
input of the flow's results.

2. Contents
===========

2.1 Design
----------

The release holds the RTL of both levels, frozen since run record r11 with
the later changes named in their commits, its testbenches and reference
model, the constraints of the three modes (``func``, ``shift``, ``mbist``)
and the layout flow that builds both levels from them. The design is
described in the specification (shrike-mdet soft-output MIMO detector), and
its ports in the interface document (shrike-mdet interface).

2.2 Views
---------

``make handoff`` writes the views of the released layout into
``build/handoff``. They are listed in the following table and described in
the integration notes (shrike-mdet integration notes, section 2.1).

=====================================  ==============================================
view                                   files
=====================================  ==============================================
layout                                 ``shrike_mdet.gds``
abstract                               ``shrike_mdet.lef``
timing models                          ``shrike_mdet_<mode>_<corner>.lib``, nine
netlists                               ``shrike_mdet.v``, ``mdet_part.v``
parasitics                             ``shrike_mdet.spef``, ``mdet_part.spef``
constraints                            ``shrike_mdet.<mode>.sdc``
bump map                               ``shrike_mdet.bumps.txt``
IR drop report                         ``ir_report.rst``
model check and SoC reset bound        ``model_check.txt``, ``soc_bound.txt``
=====================================  ==============================================

The GDS holds no layout for the 36 SRAM macros, because the kit has none,
and their cells are black boxes to LVS.

2.3 Documents
-------------

The release's documents are the specification, the interface document, the
integration notes, the IR drop report and the design review, in ``doc/``,
with the run records in ``runs/``.

3. Targets met
==============

The targets that the release meets are listed in the following table with
their figures.

=======================================  =================================  ==================================================
target                                   limit                              release figure
=======================================  =================================  ==================================================
core clock at SS, routed                 709 ps, setup and hold met         partition +5.59 ps / +11.75 ps, top +32.18 ps /
                                                                            +12.55 ps (sign-off's slack)
flat timing across the hierarchy         no negative slack, every mode,     func setup +0.21 ps, hold +11.82 ps; shift hold
                                         SS and FF                          +5.77 ps; mbist as func
latency, equal for every subcarrier      at most 512 cycles                 480 cycles in every bench run
throughput at one lane                   at least 0.5 subcarriers a cycle   0.5039
die area                                 50,659 um2 partition, 245,815 um2  50,658 um2, 245,814 um2
                                         block
SLVT share                               at most 28%                        partition 20.9%, top 6.6%, block 20.1%
channel between partitions               at most 12 um                      11.958 um
static IR drop, partition                0.8% per rail                      0.510% (VDD), 0.491% (VSS)
static IR drop, summed at 1.25 times     3% per rail                        2.03% (VDD), 2.08% (VSS), with the top's
                                                                            stand-in
drc                                      no rule beyond a stock block's     none at either level
equivalence with the RTL                 proved                             proved at both levels
gate-level simulation                    every run                          24 of 24 at each level
scan shift and MBIST, final netlists     every chain and macro              4 + 16 chains, every macro, stuck cell found
no control output unknown after reset    none                               none in 500 cycles
coverage                                 90% of lines and branches          100% / 99.47% partition, 100% / 99.64% top
bench mutants                            26 of 30, 14 of 20 control         27 and 19 partition, 27 and 16 top
timing model against flat timing         every arc within 8 ps              largest difference 3.63 ps; SoC reset bound
                                                                            828 ps
sign-off of the partition                SIGNOFF PASS                       SIGNOFF PASS, 28 checks; 29 under the release
                                                                            bars
=======================================  =================================  ==================================================

4. Open items
=============

The items that stay open are listed in the following table with their best
figures and causes.

=================================  ==============================  ==================================================
item                               best figure                     cause
=================================  ==============================  ==================================================
the top's sign-off ir check        5.596% (VDD), 5.375% (VSS)      the check draws each partition's current at one
                                   against 1.6%                    node; the stand-in reads 1.112% and 1.175%
sign-off of the top                SIGNOFF OPEN, 28 checks         the ir check above, which is the only open item
                                   passed, ir open
release bars of the top            SIGNOFF FAIL, 29 checks         the ir check above
                                   passed, ir failed
=================================  ==============================  ==================================================

The stand-in agrees with the check within 0.05 points on both rails in
both cases that the check draws itself, but it is the project's own
check. It does not model the check's merged V1 nodes, and a case at a row
end may differ from the check by up to 0.13 points (run record r22).

5. Reproducing the release
==========================

A clean checkout of commit d3bab88 with an empty build folder, built with
``make signoff``, gives final DEFs of both levels identical byte for byte
to those of the release. The same held for the candidate build and for
CI's build of run record r24. The run needs the tools named in the README,
15 cores and 48 GB of memory. It took 1 h 25 min 38 s, eight minutes of
which a stray sign-off run shared the machine (run record r25, section 1).
