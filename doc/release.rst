==========================================
shrike-mdet releases
==========================================

1. Release 1.3
==============

1.1 Release
-----------

Release 1.3 mends three faults of the RTL that were found at the ports,
and adds no function. The block's lane count is set in one place, so that
a build at two lanes runs both lanes of every partition, and the
assertions that stopped a simulation of a legal scan entry or exit, or of
MBIST started over traffic, hold only where their rule applies. Only the
package that sets the size and the assertions changed, so the synthesized
netlists of both levels, and with them every layout database, are those of
release 1.2 byte for byte. The partition is signed off (SIGNOFF PASS in its
whole run and under the release bars). The top is not signed off, on the
sign-off's ir check alone, whose fault is that of release 1.2.

The release was built and judged by one ``make signoff`` from a clean
checkout of commit 15e23d2 with an empty build folder, in 3 h 1 min 54 s. Every
figure of this section comes from that build (run record r31), unless it
names another run. Release 1.2 is rebuilt from commit b4bbb8e, release 1.1
from 71cf398 and release 1.0 from d3bab88.

1.2 Changes
-----------

The changes of release 1.3 are listed in the following table.

===============================  ==================================================================
change                           effect
===============================  ==================================================================
``LANES`` in ``mdet_size_pkg``   the top and every partition take the lane count from one package
                                 (specification, section 1); the top used to pass none to the
                                 partitions, which then kept one lane while the ingress steered RBs
                                 to lane 1, and those RBs left with stale soft bits
macro wrappers' gate checks      ``access_passed`` takes the enable that the gate latched before a
                                 mode edge, and ``idle_held`` accepts ``scan_en`` high at the
                                 previous edge, so that scan entry and exit pass at every level of
                                 the clock pins
checks of the delay buffer,      rest from MBIST's start until the core reset that follows it
egress and channel memory
``llr_unit`` sorted input        judges known metrics only; an RB whose matrix was never loaded
                                 carries unknown metrics in a four-state simulation
tests                            ``make lanes2`` (the block's bench, every run, at two lanes),
                                 ``make scan-exit`` (32 entries and exits), ``make mbist-traffic``
                                 (MBIST 100 to 400 cycles into a symbol at full load, at one and two
                                 lanes); each fails on release 1.2's RTL and passes on 1.3's, and
                                 CI runs all three (``make modes``)
documents                        the LMS update as the model computes it, the reset release and
                                 t = 0, the acceptance in a target's own cycle, the gathering of
                                 estimates by partition, the update against an RB's start, the
                                 cycle of each sticky error, MBIST against a core reset and against
                                 traffic
===============================  ==================================================================

The sticky-error clear by ring write, a metal-only change developed on
release 1.2's routed top (run record r30), is not part of this release.
Its patches, documents and scripts stay in ``eco/`` and ``flow/`` and run
at commit c38c209.

1.3 Targets
-----------

Every target of release 1.2 holds with the same figures, because the
layout is the same. The figures of both releases are listed in the
following table.

=======================================  ===================================  ===================================
target                                   release 1.3                          release 1.2
=======================================  ===================================  ===================================
core clock at SS, routed (sign-off)      partition +4.86 / +11.81 ps, top     partition +4.86 / +11.81 ps, top
                                         +22.32 / +4.91 ps                    +22.32 / +4.91 ps
partition setup reserve for a change     +4.4 ps flow, +4.44 ps flat          +4.4 ps flow, +4.44 ps flat
(at least +3 ps)
flat timing across the hierarchy         func +4.44 / +9.80 ps, shift hold    func +4.44 / +9.80 ps, shift hold
                                         +6.06 ps                             +6.06 ps
workload power                           block 571.20 mW, partition           block 571.20 mW, partition
(at most 581.9 and 135.2 mW)             132.12 mW                            132.12 mW
latency and throughput                   480 cycles, 0.5039                   480 cycles, 0.5039
two lanes (bench, every run)             12 of 12, 1.0 subcarrier a cycle     not run (lane 1 lost its soft
                                                                              bits)
scan entry and exit, MBIST over          32 of 32, 6 of 6                     not run (8 and 6 would fail)
traffic
static IR drop, partition                0.558% / 0.568%                      0.558% / 0.568%
static IR drop, top (stand-in)           1.120% / 1.340%                      1.210% / 1.569% (1.120% / 1.340%
                                                                              with the rails as the check
                                                                              models them, r30)
IR drop summed at 1.25 times             2.10% / 2.39%                        2.21% / 2.67%
equivalence with the RTL (own job)       proved at both levels                proved at both levels
coverage                                 100% / 99.47%, 100% / 99.64%         100% / 99.47%, 100% / 99.64%
bench mutants                            27 and 19, 27 and 16                 27 and 19, 27 and 16
timing model against flat timing         5.40 ps, SoC reset bound 803 ps      5.40 ps, SoC reset bound 803 ps
=======================================  ===================================  ===================================

Die area, SLVT share, utilization, channels, drc, gate-level simulation,
scan shift and MBIST on the final netlists and the cell count are those of
release 1.2 (section 2.4) and were measured again on this build.

1.4 Open items
--------------

The items that stay open are listed in the following table.

=================================  ==============================  ==================================================
item                               best figure                     cause
=================================  ==============================  ==================================================
the top's sign-off ir check        4.647% (VDD), 4.465% (VSS)      the check draws each partition's current at one
                                   against 1.6%                    node; the stand-in reads 1.120% and 1.340%
sign-off of the top                SIGNOFF OPEN, 28 checks         the ir check above, which is the only open item
                                   passed, ir open
release bars of the top            SIGNOFF FAIL, 29 checks         the ir check above
                                   passed, ir failed
``idle_held`` at scan exit         no failing sequence found       the exit with ``clk`` high did not fail before the
                                                                   mend in either simulator here, so the mend of
                                                                   this check has no test that fails without it
=================================  ==============================  ==================================================

2. Release 1.2
==============

2.1 Release
-----------

Release 1.2 puts spare gates and flip-flops into the base layers of both
levels, so that a later functional change can be made in metal alone, and
it holds every target of release 1.1. The partition ends with a setup
reserve of +4.4 ps in the flow's extraction, +4.44 ps in flat timing at SS
and +4.86 ps in its sign-off, for a metal-only change to spend. Nothing in
the RTL, the testbench, the constraints, the outline or the floorplan
changes. The partition is signed off (SIGNOFF PASS in its whole run and
under the release bars). The top is not signed off. Its sign-off ended
SIGNOFF OPEN and its release run ended SIGNOFF FAIL, because the sign-off's
ir check still draws each partition's whole current at one point of the
top's grid and reads 4.65% (VDD) and 4.46% (VSS) against 1.6%. The
project's own solution of the top's grid gives 1.21% and 1.57%.

The release was built and judged by one ``make signoff`` from a clean
checkout of commit b4bbb8e with an empty build folder, in 1 h 14 min 49 s.
Every figure of this section comes from that build (run record r29),
unless it names another run. The commits after b4bbb8e change documents,
run records, pictures, the IR report's check before the hand-off and the
pending list's text, and no input of the flow's results. Release 1.1 is
rebuilt from commit 71cf398 and release 1.0 from commit d3bab88.

2.2 Changes
-----------

The changes of release 1.2 are listed in the following table.

===============================  ==================================================================
change                           effect
===============================  ==================================================================
spare modules (flow)             59 modules in the partition and 77 at the top, each of 16 RVT
                                 cells: tie cells, two INVx2, BUFx2, NAND2x1, NOR2x1, AOI21x1,
                                 OAI21x1, AO32x1, AO22x1, XOR2x2, two HB1xp67 and two SDFHx1
                                 scan flops; two more flops on the ring clock at the top
                                 (specification, section 15)
spare check                      ``scripts/spare_check.py`` in ``make check-final`` gives the
                                 count by kind, the area and share, and the largest distance from
                                 a site to a complete module, which must be at most 30 um;
                                 ``make spare-fault``
routed ECO, second round         setup is timed on the extracted wires in the flow's view and in
                                 sign-off's, and below a reserve (3.5 ps partition, 8 ps top)
                                 repaired once more with clock cells kept; at the top scan-shift
                                 hold is mended after it
power by unit                    ``make power-units`` counts the spare cells as a unit of their
                                 own
hand-off IR report               the report names a build by the sha256 of its final DEFs only
                                 when its IR runs read them and its table gives their figures,
                                 and the hand-off delivers it only with the build it names
placement density                ``make density-map`` gives the cell density in 10 um bins, and
                                 its difference to another build
===============================  ==================================================================

2.3 Spare fabric
----------------

The spare fabric of each level, as the spare check measured it on the
final DEFs, is listed in the following table.

===========  ============  ======  =====  ==========  ==================  ==========
level        modules       cells   flops  area        share of sites /    reach
                                                      of logic
===========  ============  ======  =====  ==========  ==================  ==========
mdet_part    59            944     118    114.4 um2   0.314% / 0.527%     28.998 um
shrike_mdet  77 and the    1,235   156    150.1 um2   0.442% / 2.438%     28.944 um
             ring group
block        -             5,011   628    607.7 um2   -                   -
===========  ============  ======  =====  ==========  ==================  ==========

Every standard-cell site of each level lies within 30 um (Manhattan) of a
complete module. The spare flops are ungated sinks of the core clock and
sit in the scan chains, so scan shift tests them. The specification,
section 15, gives the module's content, the grid's pitch and how a change
uses a module, and pads hold with the module's hold buffers.

2.4 Targets
-----------

The targets of release 1.1 that release 1.2 holds are listed in the
following table with their figures, release 1.1's beside them.

=======================================  ===================================  ===================================
target                                   release 1.2                          release 1.1
=======================================  ===================================  ===================================
core clock at SS, routed (sign-off)      partition +4.86 / +11.81 ps, top     partition +5.35 / +10.06 ps, top
                                         +22.32 / +4.91 ps                    +48.95 / +9.52 ps
partition setup reserve for a change     +4.4 ps flow, +4.44 ps flat          +0.4 ps flow, +0.35 ps flat
(at least +3 ps)
flat timing across the hierarchy         func +4.44 / +9.80 ps, shift hold    func +0.35 / +10.27 ps, shift hold
                                         +6.06 ps                             +6.00 ps
workload power                           block 571.20 mW, partition           block 562.45 mW, partition
(at most 581.9 and 135.2 mW)             132.12 mW                            130.31 mW
latency and throughput                   480 cycles, 0.5039                   480 cycles, 0.5039
die area                                 50,658 um2, 245,814 um2              50,658 um2, 245,814 um2
SLVT share                               19.8%, 4.3%, block 18.9%             20.4%, 7.6%, block 19.7%
utilization at the floorplan             63.2%                                63.2%
channel between partitions               11.958 um                            11.958 um
static IR drop, partition                0.558% / 0.568%                      0.549% / 0.600%
static IR drop, top (stand-in)           1.120% / 1.340%                      1.210% / 1.569% (1.120% / 1.340%
IR drop summed at 1.25 times             2.10% / 2.39%                        2.21% / 2.67%
drc                                      none beyond stock rules              none beyond stock rules
equivalence with the RTL (own job)       proved at both levels                proved at both levels
gate-level simulation                    24 of 24 at each level               24 of 24 at each level
scan shift and MBIST, final netlists     every chain and macro                every chain and macro
coverage                                 100% / 99.47%, 100% / 99.64%         100% / 99.47%, 100% / 99.64%
bench mutants                            27 and 19, 27 and 16                 27 and 19, 27 and 16
timing model against flat timing         5.40 ps, SoC reset bound 803 ps      4.39 ps, SoC reset bound 859 ps
synthesized cells of the partition       127,107                              127,107
=======================================  ===================================  ===================================

The top's setup fell from +48.95 ps to +22.32 ps and its hold from
+9.52 ps to +4.91 ps (scan shift between two ring registers at FF), both
still met. The top's IR drop rose to within 0.031 points of its share on
VSS. The block's power rose by 8.75 mW, of which the spare cells draw
1.79 mW (section 2.5). The SoC reset bound that the integration notes
state is now 803 ps, down from 828 ps, because the block's clock latency
grew by about 50 ps and with it the excess of the timing model's slack
over flat timing on the reset pins (integration notes, section 2.5).

2.5 Cost of the spares
----------------------

The spares' cost, measured on the release build beside release 1.1's
rebuilt build, is listed in the following table.

====================================  ======================  ======================
figure                                release 1.1             release 1.2
====================================  ======================  ======================
partition utilization, floorplan      63.2%                   63.2% (63.4% with the
                                                              spares)
partition utilization, final          66.5%                   67.2%
partition hold buffers                6,399                   7,457
partition clock buffers / sinks       890 / 22,671            1,323 / 22,789
partition scan chains                 5,665 to 5,666 flops    5,695 to 5,696 flops
partition latency alone at SS         272.8 to 319.1 ps       302.8 to 341.9 ps
block latency at SS                   578.9 to 630.6 ps       625.1 to 689.0 ps
spare flops' clock pins (block)       -                       1.07 mW
other cells serving the spares        -                       0.72 mW
spare cells' leakage (block, TT)      -                       0.55 uW
====================================  ======================  ======================

The spare flops are clocked in every cycle, so their clock pins and the
buffers that serve them are the spares' whole cost (1.79 mW, 0.31% of the
block's power); their leakage is negligible at TT. Run record r29 gives
the power by unit and the stage-by-stage comparison.

2.6 Open items
--------------

The items that stay open are listed in the following table.

=================================  ==============================  ==================================================
item                               best figure                     cause
=================================  ==============================  ==================================================
the top's sign-off ir check        4.647% (VDD), 4.465% (VSS)      the check draws each partition's current at one
                                   against 1.6%                    node; the stand-in reads 1.210% and 1.569%
sign-off of the top                SIGNOFF OPEN, 28 checks         the ir check above, which is the only open item
                                   passed, ir open
release bars of the top            SIGNOFF FAIL, 29 checks         the ir check above
                                   passed, ir failed
the stand-in's agreement without   +0.112 (VDD), +0.228 (VSS)      at ``_25052_`` in the east column the stand-in
partition current                  points against 0.05             reads more drop than the check; the case with
                                                                   each partition at the check's node agrees
=================================  ==============================  ==================================================

The top's IR share (1.569% on VSS against 1.6%) rests on the stand-in,
which agreed with the check in one of its two cases on this build. The
hand-off that passed was made on the release build from commit 69edb89,
since the release run's own hand-off failed on the 828 ps SoC reset bound
and carried release 1.1's IR figures (run record r29, section 6).

3. Release 1.1
==============

3.1 Release
-----------

Release 1.1 lowers the block's workload power by gating the clock of every
SRAM macro on that macro's own chip enable. Nothing else in the function,
the ports, the outline or the floorplan changes. The block's workload power falls
from 684.54 mW to 562.45 mW (17.8% less) and the partition's from
159.09 mW to 130.31 mW, and every target of release 1.0 is held. The
partition is signed off (SIGNOFF PASS in its whole run and
under the release bars). The top is not signed off. Its sign-off ended
SIGNOFF OPEN and its release run ended SIGNOFF FAIL, because the sign-off's ir
check still draws each partition's whole current at one point of the top's
grid and reads 4.58% (VDD) and 4.40% (VSS) against 1.6%. The project's own
solution of the top's grid gives 1.05% and 1.26%.

The release was built and judged by one ``make signoff`` from a clean
checkout of commit 71cf398 with an empty build folder, in 1 h 24 min 37 s. Every
figure of this section comes from that build (run record r27), unless it
names another run. The commits after 71cf398 change documents, run records
and the pending list's text, and no input of the flow's results. Release
1.0 is rebuilt from commit d3bab88.

3.2 Changes
-----------

The changes of release 1.1 are listed in the following table.

===============================  ==================================================================
change                           effect
===============================  ==================================================================
macro clock gates (RTL)          each of the 36 macros is clocked only in cycles that access it,
                                 or with ``scan_en`` high (specification, sections 8 and 13)
macros behind their gates        the clock tree takes each gate as a register sink, and no macro
(flow)                           is detached from the tree any more
routed ECO setup margin          setup is repaired to 3 ps above zero, since routing the ECO's
                                 nets again took back up to 2.6 ps
routed ECO slew repair           the top's ``scan_mode`` nets, held by case analysis in the
                                 flow's view, are repaired for slew once with the port free
unit bench and fault target      ``tests/unit/sram`` and ``make gate-fault`` for the gates'
                                 assertions
power by unit                    ``make power-units`` sums the power check's instance table by
                                 unit
===============================  ==================================================================

3.3 Power
---------

The power figures of both releases are listed in the following table. They
are the sign-off's power check at TT over the workload's full-load window,
with extracted parasitics, and they are estimates: the macro models charge
a whole access on each clock edge, and each macro carries the power that
the specification states for it on top of its model. A compiled SRAM would
save less in an idle cycle than the models show.

=============================  =========  =========  ===========  ===========
figure (mW)                    mdet_part  mdet_part  shrike_mdet  shrike_mdet
                               1.0        1.1        1.0          1.1
=============================  =========  =========  ===========  ===========
power                          159.09     130.31     684.54       562.45
four partition copies          -          -          636.38       521.23
top's own cells and macros     -          -          48.16        41.22
macro models                   31.49      4.51       15.82        8.25
stated macro figures           20.00      20.00      6.40         6.40
cells                          107.60     105.80     25.94        26.57
=============================  =========  =========  ===========  ===========

The saving lies almost entirely in the macro models. Each channel memory
fell from 3.94 mW to about 0.25 mW, the two vector buffers from 9.12 mW to
4.41 mW with their logic, and each delay-buffer macro from 4.0 mW to
2.2 mW. The block figure counts each partition with the power of its own
passing run and adds up to the top's report (run record r27, section 4).

3.4 Targets
-----------

The targets of release 1.0 that release 1.1 holds are listed in the
following table with their figures, release 1.0's beside them.

=======================================  ===================================  ===================================
target                                   release 1.1                          release 1.0
=======================================  ===================================  ===================================
core clock at SS, routed (sign-off)      partition +5.35 / +10.06 ps, top     partition +5.59 / +11.75 ps, top
                                         +48.95 / +9.52 ps                    +32.18 / +12.55 ps
flat timing across the hierarchy         func +0.35 / +10.27 ps, shift hold   func +0.21 / +11.82 ps, shift hold
                                         +6.00 ps                             +5.77 ps
latency and throughput                   480 cycles, 0.5039                   480 cycles, 0.5039
die area                                 50,658 um2, 245,814 um2              50,658 um2, 245,814 um2
SLVT share                               20.4%, 7.6%, block 19.7%             20.9%, 6.6%, block 20.1%
utilization at the floorplan             63.2%                                63.1%
channel between partitions               11.958 um                            11.958 um
static IR drop, partition                0.549% / 0.600%                      0.510% / 0.491%
static IR drop, top (stand-in)           1.120% / 1.340%                      1.210% / 1.569% (1.120% / 1.340%
IR drop summed at 1.25 times             2.10% / 2.39%                        2.21% / 2.67%
drc                                      none beyond stock rules              none beyond stock rules
equivalence with the RTL (own job)       proved at both levels                proved at both levels
gate-level simulation                    24 of 24 at each level               24 of 24 at each level
scan shift and MBIST, final netlists     every chain and macro                every chain and macro
coverage                                 100% / 99.47%, 100% / 99.64%         100% / 99.47%, 100% / 99.64%
bench mutants                            27 and 19, 27 and 16                 27 and 19, 27 and 16
timing model against flat timing         4.39 ps, SoC reset bound 859 ps      3.63 ps, SoC reset bound 828 ps
synthesized cells of the partition       127,107                              126,122
=======================================  ===================================  ===================================

3.5 Open items
--------------

The items that stay open are listed in the following table.

=================================  ==============================  ==================================================
item                               best figure                     cause
=================================  ==============================  ==================================================
the top's sign-off ir check        4.583% (VDD), 4.404% (VSS)      the check draws each partition's current at one
                                   against 1.6%                    node; the stand-in reads 1.052% and 1.262%
sign-off of the top                SIGNOFF OPEN, 28 checks         the ir check above, which is the only open item
                                   passed, ir open
release bars of the top            SIGNOFF FAIL, 29 checks         the ir check above
                                   passed, ir failed
=================================  ==============================  ==================================================

The power figures are estimates. The macro models charge a whole access on
every clock edge, so an idle edge that the gates now remove was charged as
an access in release 1.0, and a compiled SRAM would save less. The stated
per-macro figures of the specification stay as in release 1.0.

4. Release 1.0
==============

4.1 Release
-----------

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

4.2 Contents
------------

3.2.1 Design
~~~~~~~~~~~~

The release holds the RTL of both levels, frozen since run record r11 with
the later changes named in their commits, its testbenches and reference
model, the constraints of the three modes (``func``, ``shift``, ``mbist``)
and the layout flow that builds both levels from them. The design is
described in the specification (shrike-mdet soft-output MIMO detector), and
its ports in the interface document (shrike-mdet interface).

3.2.2 Views
~~~~~~~~~~~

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

3.2.3 Documents
~~~~~~~~~~~~~~~

The release's documents are the specification, the interface document, the
integration notes, the IR drop report and the design review, in ``doc/``,
with the run records in ``runs/``.

4.3 Targets met
---------------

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

4.4 Open items
--------------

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

4.5 Reproducing the release
---------------------------

A clean checkout of commit d3bab88 with an empty build folder, built with
``make signoff``, gives final DEFs of both levels identical byte for byte
to those of the release. The same held for the candidate build and for
CI's build of run record r24. The run needs the tools named in the README,
15 cores and 48 GB of memory. It took 1 h 25 min 38 s, eight minutes of
which a stray sign-off run shared the machine (run record r25, section 1).
