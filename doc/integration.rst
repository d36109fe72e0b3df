==========================================
shrike-mdet integration notes
==========================================

1. Block
========

shrike-mdet is delivered as one hard block with its own power grid up to M9.
Its ports, their budgets and the rules where transfers meet are in the
interface document. This note lists what the SoC must provide around it.

2. Clocks and resets
====================

The block needs three clocks, listed here.

=============  =======  ====================================================
clock          period   source requirement
=============  =======  ====================================================
``clk``        709 ps   core clock, balanced to the block's pin on the south edge
``ring_clk``   10 ns    configuration ring, asynchronous to ``clk``
``scan_clk``   10 ns    tester clock, used only with ``scan_mode`` high
=============  =======  ====================================================

``rst_n`` and ``ring_rst_n`` may be asserted asynchronously and must be
released while their clock runs. The first accepted subcarrier after a core
reset is the one offered in the first cycle in which ``rxv_ready`` is high.
After MBIST or scan, both resets must be pulsed before functional traffic.

3. Start-up sequence
====================

The following steps bring the block into service.

1. Assert both resets with both clocks running, then release ``ring_rst_n``
   and ``rst_n``.
2. Shift a configuration into the ring (66 bits, bit 0 last) and pulse
   ``ring_update`` in the next ring clock cycle. The core takes it within a few
   ring clock cycles and applies it to every RB that starts afterwards.
3. Load the channel estimates of every RB in use (six beats each).
4. Start the received-vector stream. RBs are numbered consecutively through
   all sectors that share the block, and ``rxv_last`` marks only the last
   subcarrier of the last sector.

4. Throughput and latency
=========================

With one lane per partition, as built now, the block accepts one subcarrier
every second cycle at full load, which covers 0.7 G subcarriers per second.
Every subcarrier's soft bits leave exactly 480 cycles after it was accepted,
so the decoder's framing can count on a fixed offset. The soft-bit port has
no back-pressure.

5. Test
=======

Scan has 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, each passing
through one chain of a partition. In shift mode ``scan_mode`` and ``scan_en``
are high and ``scan_clk`` drives every clock net. MBIST runs when
``mbist_mode`` is high, with ``clk`` running at speed. ``mbist_done`` and
``mbist_fail`` report the result, and the ring holds one fail flag per macro.

6. Physical
===========

The block is a rectangle of about 702 x 349 um, which follows the partition's size until the RTL is frozen. Supply comes from a bump
array at a 50 um pitch over the whole block, alternating VDD and VSS in both
directions (``signoff/shrike_mdet.bumps.toml`` lists the bumps, written by
``scripts/bump_map.py``). The block uses M1 to M7 for signals and M8 and M9
for supply. The hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) are
not built yet, since the flow ends at placement.
