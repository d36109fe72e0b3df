=========================================
shrike-mdet design review of the plan
=========================================

1. Findings
===========

The plan was reviewed before design work against the requirements, by working
concrete cases through it. Each row below gives the failing case, its
severity, the fix that the specification now carries, and the bench run,
assertion or flow run that exercises it. Bench runs are those of
``tb/shrike_mdet_tb.sv`` with the vectors of ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Symbols of 66 RBs back to back put three RBs on partition 0 within 72
       cycles for two lanes that each need 96; at one lane RB 4 reaches a lane
       that started RB 0 48 cycles earlier.
     - high
     - Free-running 96-cycle admission frame. An RB starts only in a slot of
       its own partition, and the slot selects the lane.
     - runs workload, odd_symbols; model rule checks in
       ``model/test_model.py``
   * - DR-2
     - An idle gap of 31 cycles between symbols starts a lane's next RB 127
       cycles after the previous one, and the static schedule meets itself on
       the single-port buffers and the QR unit.
     - high
     - Lane starts are always a whole multiple of 96 cycles apart, and every
       unit is placed modulo 96.
     - runs gaps, small_symbols; lane schedule assertions
   * - DR-3
     - With four RBs per symbol the next RB's index is known only at its first
       beat, so a lane reads a matrix that another lane still holds.
     - medium
     - ``rxv_last`` marks the last subcarrier of a symbol, so the next index is
       known a cycle ahead.
     - runs workload, odd_symbols
   * - DR-4
     - Both buffer copies are written in the slot while the rotation needs a
       vector every 4 cycles, and the LMS cannot be fed every 2 cycles.
     - medium
     - Vectors are written only into buffer B during the slot and copied into
       buffer A outside it, so no read meets the slot's writes. The LMS
       trails the first detection, one iteration per decision.
     - lane bench ``tests/unit/lane``; run workload
   * - DR-5
     - ``rxv_ready`` stays high for edges after ``rst_n`` falls, and a lost
       estimate beat followed by the other beats wrote a half-stale matrix.
     - high
     - Both ready outputs fall asynchronously with ``rst_n`` and rise after
       every reset stage. The estimate stage keeps a six-bit beat mask.
     - run rst_core (ready checked before the next edge); run est_race
   * - DR-6
     - A write-back and another lane's read meet on the single-port channel
       macros after a legal idle gap.
     - medium
     - Reads at fixed frame phases; write-backs and estimate writes at fixed
       offsets or from holding registers in free cycles.
     - partition bench ``tests/unit/part``; run workload
   * - DR-7
     - A symbol start on an odd sequence number puts two RBs in one
       delay-buffer word; a valid gap shifts subcarriers into the next RB.
     - medium
     - Every RB takes 12 sequence numbers. Gaps are absorbed by the ingress
       storage (see I-1).
     - runs protocol, gaps
   * - DR-8
     - A ring reset after an odd number of updates looks like an update to the
       core; a new LMS step lands in the middle of an RB.
     - medium
     - The core's copy of the toggle follows the ring's while either reset is
       asserted; each lane latches the configuration at RB start.
     - runs rst_ring, ring_update
   * - DR-9
     - The partition area of 11,000 um2 put the core at 66% instead of 63%.
     - medium
     - Bottom-up estimate of 13,500 um2, recomputed from the first synthesis.
     - flow run of the partition (``runs/``)
   * - DR-10
     - About 560 east-west wires cross the middle of a 20 um spine, 84% of its
       tracks.
     - medium
     - The spine is 30 um tall (about 1,090 tracks).
     - flow run of the top (``runs/``)
   * - DR-11
     - The column, partition and channel widths add up to 637 um, not the
       610 um die.
     - medium
     - The die is restated from its parts (about 667 x 330 um) and recomputed
       from the first synthesis.
     - floorplan check ``scripts/check_floorplan.py``

2. Second review
================

A second reading of the plan gave the following cases. Each is entered with
the rule that the specification now carries.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I-1
     - A one-cycle valid gap inside an RB, which a valid/ready source may
       always make, padded the RB with zeros and shifted the rest of the
       symbol. A vector first offered in cycle 3 of a slot was accepted
       although the RB could only start in cycle 1.
     - high
     - Ingress storage of 24 vectors. An RB opens only within 24 cycles of its
       slot and starts there once complete. An incomplete RB moves once to the
       partition's next slot, so at least 48 idle cycles are absorbed per RB
       at two lanes. Release stays at acceptance + L.
     - run gaps
   * - I-2
     - An estimate accepted before an RB had no defined order against the
       lane's matrix read, and one written after the start but before the
       read was used while the write-back was cancelled.
     - medium
     - An RB starting at S uses the estimate whose last beat was accepted
       before S. An estimate accepted at S or later is not used by it and
       cancels its write-back. The partition forwards a complete estimate
       that is not yet written.
     - run est_race (last beat at S - 1 and at S)
   * - I-3
     - Write-back suppression ended at the next symbol while up to 15 RBs of
       the faulty symbol were still in the lanes.
     - medium
     - Each RB carries its no-write-back mark from admission to write-back.
     - run protocol
   * - I-4
     - Ring bits shifted in the first ring cycles after ``ring_rst_n`` rises
       were lost while the ring registers were still in reset.
     - medium
     - The ring's shift register has no reset. Only the held configuration
       and the request toggle are reset.
     - run rst_ring (shift from the first ring cycle)
   * - I-5
     - Three sectors that each restart the RB count at 0 share one set of
       matrices.
     - medium
     - RBs are numbered consecutively through the three sectors, with
       ``rxv_last`` after the last sector only (specification section 4.7).
     - specification rule; not testable at the ports

3. Review of the power recovery
===============================

The plan of release 1.1, which gates the macro clocks to bring the block's
workload power 15% below release 1.0, was reviewed by reading before the
work began. Its findings are entered in the following table with the fix and
the run that exercises it. Run records are those of ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-12
     - A macro gate opened on the lane's schedule loses estimate writes,
       which take any free cycle, and delay-buffer writes, which take any
       cycle without a read. MBIST holds ``scan_en`` low, so a gate opened
       only by its test enable would block every March access.
     - high
     - Each macro's gate opens on that macro's own chip enable after the
       MBIST multiplexer, with the test enable on ``scan_en``.
     - assertions ``access_passed`` and ``idle_held`` in every bench run;
       unit bench ``tests/unit/sram``; MBIST on both final netlists
       (``make netsim``, r26)
   * - DR-13
     - The mutant draw reads the RTL's lines, so the gating draws again with
       the bench locked, and release 1.0 stood one above each bar.
     - high
     - Mutants run at both levels on the first RTL candidate. Each gate has
       an assertion in each direction, seen to fire on a broken enable.
     - mutants of both levels (r26); ``make gate-fault``
   * - DR-14
     - The top's power counts the partitions only beside a passing
       partition run of the same build, and reads about 48 mW without one.
     - medium
     - A candidate's block figure is four partitions plus the top's own
       cells and macros. The released figure comes from a top run that
       counted the partitions, checked to add up.
     - candidate (r26); release run (r27)
   * - DR-15
     - The QR, rotation and detector hold live data in every cycle at full
       load, so gates on their valid bits would drop data and save little.
     - medium
     - Power is read by unit, with the macro models apart from the cells,
       and the figures are marked as estimates.
     - ``make power-units`` on release 1.0 and the candidate (r26)
   * - DR-16
     - The binding setup margins of release 1.0 are +0.2 ps in the flow and
       +0.21 ps in flat timing, and a path that leaves a gated clock loses
       the common path below the gate.
     - medium
     - The macro paths across each new gate are listed with their release
       1.0 slack before the change, and every candidate is timed flat.
     - macro path table and ``make flat-timing`` (r26)

4. Review of the spare cells
============================

The plan of release 1.2, which adds spare cells to the base layers of both
levels, was reviewed by reading before the work began. Its findings are
entered in the following table with the fix and the check or run of release
1.2 that is to exercise it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-17
     - Release 1.1 ends with +0.4 ps of setup in the flow's extraction and
       +0.35 ps in flat timing, on datapath paths in the partition where
       modules are planned. A metal-only change that connects a module
       there routes its nets again, which cost up to 2.6 ps on the 1.1
       candidate (r26), and the base layers allow neither a resized cell nor
       a new buffer.
     - high
     - The 1.2 base aims at a setup reserve of +3 ps in the flow's
       extraction and in flat timing, with a second round of setup repair
       once the routed ECO has routed its nets again. If three attempts
       miss it, the best figure is listed, and the ECO keeps the wires of
       every other net while it routes its own.
     - the routed ECO's second round; run records r28 and r29: +4.4 ps in
       the flow's extraction, +4.44 ps in flat timing at SS and +4.86 ps in
       the partition's sign-off on the release 1.2 build
   * - DR-18
     - A change that drives a spare flop on its own ungated leaf from a flop
       on another leaf needs hold padding, which the flow would insert as a
       new buffer. The base layers forbid it, and gates sized for 30 um of
       wire are too fast to pad with.
     - medium
     - Each module holds two HB1xp67 hold buffers, and the specification
       states how a change pads hold with them.
     - specification, sections 15.1 and 15.4; the spare check's count by
       cell (118 and 154 HB1xp67 at the two levels, run record r29); no
       change has used them yet
   * - DR-19
     - The top's core is its whole die, so rows run through the 12 um
       channel between the west and east partitions from the north edge to
       the south edge. A site at the channel's north end is more than
       150 um from any module in the spine or the columns.
     - medium
     - The reach is measured over every standard-cell site of each level,
       and the top has modules in the spine, in both columns and in the
       channel.
     - ``scripts/spare_check.py`` in ``make check-final`` at both levels:
       reach 28.944 um at the top with modules in the channel (run record
       r29)
   * - DR-20
     - On a square grid of pitch p the worst site is p from a module, and it
       is still p when one interior module is removed, so a fault test that
       removes one module could pass.
     - medium
     - The fault test removes every module nearest the worst site, and the
       pitch is derived from the reach.
     - ``make spare-fault``: 56.052 um without the nearest modules, and a
       cut scan input, each failed (run record r29, section 8)
   * - DR-21
     - Timing at placement and global route compared with release 1.1's
       final +0.4 ps decides nothing, because that figure is taken after
       the routed ECO's repair.
     - medium
     - Release 1.2 is compared with 1.1 stage by stage (placement, global
       route and the routed ECO's cell count), against the stage reports of
       1.1's release build.
     - run records r28 and r29 (section 9), against release 1.1 rebuilt
       from 71cf398 in its own folder

5. Review of the sticky-error clear
===================================

The plan of the sticky-error clear, a metal-only change on release 1.2's
routed top that stays in ``eco/`` and is not part of a release, was
reviewed by reading before the work began. Its findings are entered in the
following table with the fix and the check or run that exercised it at
commit c38c209 (run record r30).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-22
     - A clear of all four errors on any update with bit 9 high would clear
       an error raised between the handler's read-out, which can be 8 ring
       cycles old, and its write, which follows at least 66 ring cycles
       later, so that error would be lost unseen.
     - high
     - Bits [19:16] are write-one-to-clear, enabled by bit 9, and only a
       take caused by the update toggle clears. The core samples ring bits
       9 and [19:16] without a ring register, inside a window that the
       specification states and the testbench asserts (the change's
       sections of the specification and interface, ``eco/doc.patch``).
     - release 1.3 bench phases in the ring update, core reset, ring reset,
       protocol and unloaded runs, and the window assertion in every run
       (testbench patch of release 1.3); equivalence of the changed top
       with the patched RTL (``make equiv``)
   * - DR-23
     - The take decode at the ring and some 190 um of wire to
       ``rxv_ingress`` through 30 um spare gates could miss 709 ps, and no
       cell may be resized or added to repair it.
     - high
     - The clear is registered beside the ring and again beside each group
       of sticky flops, so every long wire runs between two registers, and
       the late core reset passes the fewest gates.
     - ``make eco-timing`` lists every new path: +81.8 ps setup at SS and
       +50.0 ps hold at FF in the flow's extraction on the development
       build of the change (commit e4a28a0)
   * - DR-24
     - The top's bench already has 12 runs, the sign-off's largest number,
       so further runs for the new cases would fail the design check.
     - medium
     - The new cases run as further phases of existing runs.
     - the patched design description keeps 12 runs (sign-off's design
       check on ``signoff/shrike_mdet_eco.toml``)
   * - DR-25
     - CI could judge the changed top by lock, design and bench alone, and
       land a change that leaves a net open or misses setup.
     - medium
     - CI builds the change on its routed top and runs the front checks on
       its configuration, the routed-layout gate, the slack of the new
       paths, the own equivalence job against the patched RTL under its
       own design description, scan shift, MBIST and the four-state run.
     - ``make ci`` at c38c209 (steps eco, eco-check-route, eco-timing,
       equiv, netsim, xcheck on the changed top, front on its
       configuration)
   * - DR-26
     - A pending row covers only its configuration's name, so a
       configuration of its own for the change would end SIGNOFF FAIL on
       the top's ir fault, and crossing entries must name the final
       netlist's instances.
     - medium
     - The changed top has its own configuration with a ``tool:`` row of
       the same reason, and its crossing entry names the sampled ring bits,
       whose names the change keeps.
     - ``signoff/pending`` row ``shrike_mdet_eco:ir``; sign-off's crossings
       check on the changed top (10 of 10 items on the development build)
