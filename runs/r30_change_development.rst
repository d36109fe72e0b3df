=====================================================================
r30 Change development: error clear on release 1.2's routed top
=====================================================================

1. What was run
===============

Release 1.3 adds a clear of the four sticky errors by ring write
(specification sections 13.1 and 15.7, interface section 4.1), made by
metal alone on release 1.2's routed top. It was developed on the build
folder of release 1.2's run (r29, commit b4bbb8e), whose partition and
top databases the change takes as its start, at ``NUM_CORES=8``. The
change stage, its final stage and GDS were run again for every commit of
the change; the figures below are those of commit 3789d99 unless a row
names another.

The following were run on the changed top, each sign-off run with its own
``--out``:

* ``signoff run signoff/shrike_mdet_eco.toml -j 8``, every check, on
  commit e4a28a0 (the testbench of release 1.2 in the patched copy, and no
  hold buffer in the change);
* ``--only slack,frozen,goals`` on 3789d99;
* ``--only lock,design,bench,coverage,mutants,gatesim`` on 3789d99 with
  the patched testbench;
* ``--only power,ir`` on e4a28a0;
* the own checks ``make equiv`` (the top), ``make netsim-top``,
  ``make xcheck``, ``make eco-check-route``, ``make eco-timing`` and the
  spare check, each on the changed top.

The partition was not run again: its databases are release 1.2's. No
``make signoff``, ``make handoff`` or IR sum ran on the changed top, and the block's power was not measured, because the top's
runs with ``--out`` find no partition run beside them. Those belong to the
release run.

2. The change
=============

The change stage (``flow/10_change.tcl``) reads release 1.2's final DEF,
takes spare cells by query, connects them, routes the changed nets with
every other net held as fixed wire and splices only those nets' wires into
the start DEF. The following table gives its figures.

=================================  ==========================================
item                               figure
=================================  ==========================================
spare cells used                   40 of 1,235: 8 SDFHx1, 4 HB1xp67, 16
                                   INVx2, 3 NAND2x1, 3 NOR2x1, 2 AOI21x1,
                                   3 AO32x1, 1 XOR2x2
modules touched                    15 of 77
nets routed again                  79 (sign-off's nets_rerouted), of which
                                   the change's own list holds every one
other nets with new wire           0 (``scripts/eco_wires.py``)
layers with changed wire           M1 to M5, vias V1 to V4
cells added, removed, moved,       0, 0, 0, 0 (sign-off's frozen check, 16
resized                            of 16 items)
router markers                     0, after one spare (a NAND2 at x 308 um)
                                   was barred and the stage ran again
=================================  ==========================================

M5 changes only because two feedback nets of ``rxv_ingress``'s sticky
flops lose a pin and are routed again, and their old wire had M5
segments. Routing the changed nets with all others held took 7 s; the
first attempt, which let the router move neighbours, moved 7 other nets
and used M6.

3. Timing
=========

The new paths, from ``make eco-timing`` in the flow's extraction, are
listed in the following table.

===========================================  ===========  ==========
endpoint                                     setup SS ps  hold FF ps
===========================================  ===========  ==========
ring-stage clear flops (4)                   +26.2        +118.4
``rxv_ingress`` clear flops (2)              +148.9       +135.0
``llr_collect`` clear flops (2)              +228.4       +105.2
sticky flops (4)                             +89.7        +50.0
===========================================  ===========  ==========

Sign-off's slack check on the changed top passed 72 of 72 items: setup
+25.6 ps (func, SS), hold +5.3 ps (shift, FF), against +22.32 ps and
+4.91 ps on release 1.2's top (r29). Without the hold buffers (e4a28a0)
it failed one endpoint in scan shift at FF, ring bit 16 to a ring-stage
clear flop, by 1.8 ps: in scan shift the ring and the core share the test
clock. The flow's whole-top figures stayed +8.0 ps setup and +8.0 ps hold.

4. Verification
===============

The patched testbench adds the clears as further phases of the ring update,
protocol, unloaded, ring reset and core reset runs, and keeps 12 runs. The
following table gives the results.

===================================  ==============================================
check                                result
===================================  ==============================================
bench, patched RTL                   12 of 12 runs pass in the simulator and in
                                     sign-off's bench check (17 of 17 items)
bench, release 1.2 RTL               fails in rst_ring, ring_update, protocol and
                                     unloaded, first on the status compare
                                     (``ring status 0301c7, expected 0101c7``)
coverage                             100% lines (1,899), 99.645% branches (562 of
                                     564)
mutants                              28 of 30 and 16 of 20 control (sign-off);
                                     11 hand mutants of the clear logic, all
                                     caught
gate-level simulation                24 of 24 (sign-off's gatesim)
equivalence, own job                 EQUIVALENT in 8 s against the patched RTL;
                                     NOT-EQUIVALENT with one spare NOR2 swapped for
                                     an OR2
sign-off equiv and rtl               6 of 6 each (e4a28a0)
crossings                            10 of 10, with the entry for ring bits 9 and
                                     16 to 19
scan shift and MBIST on the netlist  every chain and macro pass (``netsim-top``)
four-state reset run                 0 unknown control outputs in 500 cycles
routed-layout gate                   pass (``eco-check-route``)
===================================  ==============================================

The whole sign-off run of e4a28a0 passed 28 checks, drc among them (512
windows, no rule class beyond a stock block's), and failed three: slack
(the hold miss above), levels (a run with ``--out`` finds no partition run
beside it) and record (``runs/signoff.csv`` has no row for the new
configuration until a run with ``--record``). Its ir check passed for the
same reason as levels failed: it is the agreement case without partition
current, 1.0096% (VDD) and 1.2363% (VSS) at ``_25052_``, as on release 1.2
(1.010% and 1.236%). The IR stand-in (``make ir-grid``, with the rails as
the check models them, section 6) on the changed top's DEF of 3789d99, with
that run's power and release 1.2's partition run, gives 1.120% (VDD) and
1.340% (VSS) at ``_25052_``, the figures of release 1.2's build.

5. Spares consumed
==================

The spare check on the changed top (``make eco-spare``, and
``check-final`` with ``--change``) counts the 40 cells and 15 modules
used. The complete modules left reach 94.446 um at (381.915, 167.805) um,
beside the configuration ring, against 30 um, and 28.944 um over all
modules. That figure is listed as what the change consumed. Four regions
pass 30 um: around the ring (244,224 sites) and along the spine at x 199
to 304 um and 165 to 192 um, where the clear's inverter chains run.

6. Top IR stand-in
==================

The stand-in's rise from 1.262% to 1.569% (VSS) between releases 1.1 and
1.2 was traced on both builds. The stand-in modelled each stacked M1 and M2
rail pair as one conductor at the metal's resistance. The check keeps M1
and M2 apart, merges their nodes within 0.18 um and joins them by V1 rungs,
which along the last 4.66 um of a row beyond the last via stack gives about
0.70 of the metal figure. In release 1.2 a BUFx12 clock buffer
(``clkbuf_14_26__f__12623_``, 41.7 uA) sits in that pocket of the east
column's row at y 173.34 um, so the difference grew there. The power grid
is the same in both builds, and with every spare cell and the clock buffers
that serve them drawing nothing the figure moved by 0.001 points.

The stand-in now builds the rails as the check does (``--rail-model
check``, the default; ``metal`` gives the former model). The following
table gives the figures on release 1.2's build.

========================================  ===================  ===================
case                                      VDD                  VSS
========================================  ===================  ===================
no partitions, former model               1.122% (+0.112)      1.464% (+0.228)
no partitions, check model (agreement)    1.009% (-0.000)      1.235% (-0.001)
centre, check model (agreement)           4.606% (-0.041)      4.472% (+0.008)
top, pins, check model                    1.120%               1.340%
top, pins, former model                   1.210%               1.569%
summed at 1.25 times, check model         2.098%               2.386%
M8 fault (``make ir-grid-fault``)         63.274%, fails       61.370%, fails
========================================  ===================  ===================

A later base can add row-end strap pairs at the top, as the partition has,
or keep clock buffers out of the last 4.7 um of the east column's rows. A
strap pair tried on the stand-in alone gave 1.040% and 0.976%; it was not
routed or run through the check.

7. Reset bound
==============

The flat slack of ``rst_n`` under its bound fell from 1,079 ps (1.1) to
796 ps (1.2) because placement put ``u_west_port_reset_sync`` at x 206.7 um
instead of 294.9 um, beside its loads, so the long wire moved onto the
``rst_n`` path (14 BUFx2 where 1.1 had 6, all from placement's repair). No
spare cell is on the path. The SoC reset bound that the hand-off states,
803 ps, is a fixed figure. The hand-off derives its own from each build
(``scripts/soc_bound.py``), in which the data path cancels, and it follows
the clock latency at the reset synchronizers: 803.81 ps on release 1.2
(``ring_rst_n``), 0.81 ps above the stated figure. The change leaves the
clock tree unchanged (sign-off's frozen check keeps it), so it should not
move the bound; ``make handoff`` on release 1.3's build decides it.

Flat timing across the hierarchy (``make flat-timing`` with its own
folder, 4 threads, on 3789d99's netlists and SPEF) met every mode at SS and
FF: func setup +4.44 ps (inside the partitions, as release 1.2), hold
+9.80 ps; shift hold +6.26 ps (+6.06 ps on release 1.2); mbist as func.

8. CI trial
===========

``.ci/run`` on a clean clone of a7bc755, with the locked limits beside it and
an empty HOME, passed in 16 minutes beside an IR stand-in run. Its final
DEFs of the partition and of release 1.2's top are identical byte for byte
to those of release 1.2 (r29), and its changed top's final DEF to the
development build's of 3789d99, so the change rebuilds from main.

9. Fault tests
==============

Each new check was seen to fail on a bad input: the wire comparison on the
first attempt (7 other nets moved) and with M4 and M5 left out of the
allowed layers; the spare check on copies of release 1.2's DEF with the two
modules nearest the worst site used (43.794 um) and with a library whose
output pins could not be read; the equivalence job with a spare NOR2
swapped; the testbench's window assertion with a ring period of 2.4 ns, its
late timed write and a renamed bench file.

10. Not run or open
===================

* No ``make signoff``, ``--release`` run, ``make handoff``, clock skew,
  IR sum or block power on the changed top: release 1.3 is not made.
* The changed top's ir check stays a tool row (``shrike_mdet_eco:ir``).
* The patched copy's ``tests/cases/README.rst`` does not describe the new
  control kinds (10 and 11) or the new cycle counts, because the vectors
  change only by regeneration.
* The testbench reaches nothing inside the design, so the window assertion
  works from the ports and the take bound, not from ``error_clear``.
* The rst_core phases with a toggle inside a core reset show nothing at the
  ports; the take at a reset's end is judged by the unloaded run's held
  write.
* Two-lane vectors of the new phases were generated but not simulated.
* The change's two scripts read the LEF views themselves, as the picture
  script does, rather than through ``flow/load.tcl``: with the libraries
  loaded the global router turns timing-driven, and a trial gave 26 of the
  79 changed nets other routes, which would need the change's checks again.
