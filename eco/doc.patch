diff --git b/doc/integration.rst a/doc/integration.rst
index 61db367..8c53143 100644
--- b/doc/integration.rst
+++ a/doc/integration.rst
@@ -405,6 +405,15 @@ table states what it means for the SoC.
        core reset. An update within two ring clock edges of the release is
        ignored.
 
+From release 1.3 the error handler does not need the core reset to clear a
+sticky error. It writes the ring with bit 9 (``error_clear``) set and a 1 in
+bits [19:16] for each error that it has read and handled, and the core
+clears exactly those errors without disturbing traffic. An error raised
+after the handler's read-out keeps its bit, because its bit is written as
+0. The status read-out that the ring loads seven or more ring edges after
+the update shows the clear (shrike-mdet interface, section 4.1). Software
+written for release 1.2 writes 0 into bit 9 and clears nothing.
+
 4.5 Resets in test
 ------------------
 
diff --git b/doc/interface.rst a/doc/interface.rst
index 5614e5f..25d01f9 100644
--- b/doc/interface.rst
+++ a/doc/interface.rst
@@ -172,6 +172,11 @@ The effect of each reset alone is given here.
        cycles later. With ``scan_mode`` high the four outputs follow their
        registers alone, so no input pin reaches an output pin while the
        chains shift.
+
+       From release 1.3 an update that reaches the core during the reset
+       causes no take of its own, and the take at the end of the reset
+       clears no error, even when an update reaches the core in that same
+       cycle.
    * - ``ring_rst_n`` low
      - The held configuration and the update toggle return to their defaults.
        The core keeps its configuration and its traffic, because its copy of
@@ -179,6 +184,10 @@ The effect of each reset alone is given here.
        no reset, so bits shifted from the first ring cycle after the reset
        ends are kept.
 
+       From release 1.3 an update that the core has not taken when
+       ``ring_rst_n`` falls is dropped with its error clear, and the sticky
+       errors keep their values. A clear already taken completes.
+
 4. Configuration ring
 =====================
 
@@ -193,39 +202,69 @@ shift reads them out. The bit map follows.
 The ring is 66 bits long. Bit 0 is next to ``ring_si`` and bit 65 drives
 ``ring_so``, so a configuration is shifted in with bit 0 last.
 
-=============  ==========================  =======================================
+=============  ==========================  ===============================================================
 bits           field                       access
-=============  ==========================  =======================================
+=============  ==========================  ===============================================================
 [3:0]          ``lms_shift``               write, reads back the held value
 [7:4]          ``llr_shift``               write, reads back the held value
 [8]            ``lms_enable``              write, reads back the held value
-[15:9]         reserved                    write zero, reads zero
-[16]           ``rxv_last_error``          read, sticky
-[17]           ``rxv_gap_error``           read, sticky
-[18]           ``chest_partial_error``     read, sticky
-[19]           ``unloaded_error``          read, sticky
+[9]            ``error_clear``             write, reads zero (new in release 1.3)
+[15:10]        reserved                    write zero, reads zero
+[16]           ``rxv_last_error``          read, sticky, write 1 with bit 9 to clear (new in 1.3)
+[17]           ``rxv_gap_error``           read, sticky, write 1 with bit 9 to clear (new in 1.3)
+[18]           ``chest_partial_error``     read, sticky, write 1 with bit 9 to clear (new in 1.3)
+[19]           ``unloaded_error``          read, sticky, write 1 with bit 9 to clear (new in 1.3)
 [20]           ``mbist_done``              read
 [21]           ``mbist_fail``              read, any macro
 [22+10p+k]     partition *p* macro *k*     read, MBIST fail flag
 [62+m]         delay-buffer macro *m*      read, MBIST fail flag
-=============  ==========================  =======================================
+=============  ==========================  ===============================================================
 
 In a partition, macro *k* = 0 to 5 is channel-memory macro *k* and
 *k* = 6 + 2l + m is buffer *m* of lane *l*. At one lane, the flags of lane 1
-(*k* = 8 and 9) read 0. The sticky errors are cleared by the core reset. The
+(*k* = 8 and 9) read 0. The sticky errors are cleared by the core reset, and
+from release 1.3 also by a ring write (section 4.1). The
 held configuration and the toggle leave their reset two ring clock edges
 after ``ring_rst_n`` rises, and an update before then is ignored. A status
 change reaches the shift register within eight ring clock cycles. A ring
 cycle with neither shift nor update reloads bits [65:0], so ``ring_update``
 must directly follow the last shift of a configuration.
 
-4.1 Update and sticky errors
-----------------------------
+Release 1.2 reserved bits [15:9]. From release 1.3 bit 9 is ``error_clear``
+and bits [15:10] stay reserved. The ring is still 66 bits long, and the
+status load still writes zero into bits [15:9].
+
+4.1 Error clear (new in release 1.3)
+------------------------------------
 
-Let U be the ring clock edge of an update (``ring_update`` high,
+An update with bit 9 set clears each sticky error whose bit in [19:16] was
+shifted in as 1 and leaves the others as they are. An update with bit 9 at 0
+clears nothing, as in release 1.2. Every update also takes bits [8:0], so a
+clear must carry the wanted configuration in those bits. Bit 9 reads zero,
+so a status word shifted back in unchanged clears nothing. An error raised
+after the handler's read-out keeps its bit unless the handler writes a 1 for
+it.
+
+Let U be the ring clock edge of the update (``ring_update`` high,
 ``ring_shift`` low) and T the core cycle at whose end the core takes it. T
 ends at the third or fourth core clock edge after U, at most 2.84 ns after
-U.
+U. The core reads bits 9 and [19:16] straight from the shift register at the
+end of T. The ring holds them from the last shift until the ring edge after
+U, which the ring clock of section 1.4 keeps well clear of T. The shortest
+ring period that does so is derived in *shrike-mdet soft-output MIMO
+detector*, section 13.1. The clear then takes the core cycles listed in the
+following table.
+
+=============  ===============================================================
+core cycle     step
+=============  ===============================================================
+end of T       the configuration is taken, and bits [19:16] are registered
+               as the clear mask if bit 9 is 1
+end of T + 1   the mask is registered again beside the sticky errors
+end of T + 2   each error in the mask clears, unless an error event sets it
+               at this edge
+T + 3 on       a cleared error reads 0 in the core's status
+=============  ===============================================================
 
 An error event sets its sticky error at the end of the core cycle listed in
 the following table.
@@ -241,3 +280,64 @@ error                      set at the end of
 ``unloaded_error``         S + 7, S the cycle in which the RB starts
 =========================  ===================================================
 
+The status reaches the shift register through a handshake. The core takes
+a snapshot of its status and flips a toggle. The toggle passes two ring
+clock synchronizer stages, and at the next ring edge the snapshot is loaded
+into the ring's status register and an acknowledge flips. The acknowledge
+passes two core clock stages, and the core takes the next snapshot at most
+four core cycles (2.84 ns) after that ring edge. At the clock periods of
+section 1.4 the status register is therefore loaded at every third ring
+edge, each time with a snapshot taken within 2.84 ns after the previous
+load. The cleared error is first in the snapshot taken at the end of T + 3,
+which lies 3.5 to 5.0 ns after U, or in a later one. The first snapshot
+taken that late follows a load 10, 20 or 30 ns after U, depending on the
+handshake's phase, and reaches the status register 30 ns after that load.
+A status load (a ring cycle with neither shift nor update) copies the status
+register as it was before its own edge. The read-outs after an update are
+listed in the following table, with the status load counted in ring clock
+edges after U and no reset in between.
+
+=====================  ==============================================================
+status load after U    bits [19:16] read out
+=====================  ==============================================================
+1 to 4 ring edges      a snapshot taken before the clear
+5 or 6 ring edges      before or after the clear, by the handshake's phase
+7 or more ring edges   after the clear, with any error set at the end of T + 2 or later
+=====================  ==============================================================
+
+A handler that starts its read-out after a status load at least seven ring
+edges after its update therefore sees the result of its clear.
+
+The cases in which a clear meets another event are listed with their
+outcome.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 70
+
+   * - case
+     - outcome
+   * - error event at the edge that clears the error (end of T + 2)
+     - The error is set. An error set at the end of T + 1 or earlier is
+       cleared with the mask, and one set at the end of T + 2 or later
+       stays set.
+   * - core reset before the take
+     - An update that reaches the core during the reset causes no take of
+       its own. The take at the end of the reset loads the held
+       configuration and clears nothing, even when an update reaches the
+       core in that same cycle. The reset has cleared the sticky errors.
+   * - core reset after the take
+     - The reset clears the sticky errors.
+   * - ring reset before the take
+     - The core drops the update as soon as ``ring_rst_n`` falls, so neither
+       its configuration nor its clear is taken and the sticky errors keep
+       their values. The held configuration returns to its defaults.
+   * - ring reset after the take
+     - The clear completes, because its registers are in the core and have
+       no ring reset.
+   * - second update
+     - Each update clears by the bits 9 and [19:16] that the shift register
+       held at its own update edge. An update that follows a status load
+       without new shifts finds bit 9 at 0 and clears nothing. Two updates
+       on consecutive ring edges with no shift between them clear the same
+       errors twice.
diff --git b/doc/spec.rst a/doc/spec.rst
index 800a324..2c83087 100644
--- b/doc/spec.rst
+++ a/doc/spec.rst
@@ -415,8 +415,9 @@ which the core reset is pipelined through register stages to the
 partitions. ``rxv_ready`` and ``chest_ready`` fall as soon as ``rst_n`` falls
 and rise only after every pipelined reset stage has released. A core reset
 discards all traffic in flight and clears the matrix valid bits and the sticky
-errors. A ring reset alone returns the ring to its defaults and leaves the
-core's configuration as it is.
+errors. From release 1.3 a ring write can clear each sticky error as well
+(section 13.1). A ring reset alone returns the ring to its defaults and
+leaves the core's configuration as it is.
 
 The modes are functional, scan shift and MBIST at core speed. MBIST and scan
 overwrite state, so both resets must follow either.
@@ -623,7 +624,9 @@ which are the ingress storage entries, the QR unit's column, Q and R stores, the
 two R banks and the lane's R register, and the estimate assembly, and for
 every SRAM macro (section 8). Every
 register that crosses between ``clk`` and ``ring_clk`` is a two-flop
-synchronizer or held data qualified by a synchronized toggle.
+synchronizer or held data qualified by a synchronized toggle. From release
+1.3 the held data of the error clear is the ring's shift register itself,
+which holds for one ring period only (section 13.1).
 
 The top's tree balances each partition's clock pin with the latency range
 of its timing view, which would leave the partition's registers ahead of the
@@ -633,6 +636,69 @@ partition's registers on the mean latency of its own registers, within half
 a buffer's delay, by buffers at the partition's clock pin. The port budgets
 of both levels count from this common mean.
 
+13.1 Error clear (new in release 1.3)
+-------------------------------------
+
+A ring update with bit 9 (``error_clear``) set clears the sticky errors whose
+ring bits [19:16] were shifted in as 1. The ring keeps its 66 bits, and
+neither the block nor the partition gains a port. The ring's update edge U
+flips ``request``, which passes ``u_request_sync``, and the take happens in
+the core cycle T in which ``request_sync`` differs from ``request_seen``,
+with the core reset released, ``ring_active`` high and ``load_pending``
+low. The clear passes the registers listed in the following table.
+
+====================  ===================  ========  ============================================
+register              unit                 loads at  value
+====================  ===================  ========  ============================================
+``error_clear[3:0]``  ``cfg_ring``, spine  end of T  ring bits [19:16] on a take by the toggle
+                                                     with ring bit 9 at 1, otherwise 0
+``error_clear_q``     ``rxv_ingress``,     T + 1     ``error_clear[1:0]`` (gap, last)
+                      west
+``error_clear_q``     ``llr_collect``,     T + 1     ``error_clear[3:2]`` (unloaded,
+                      east                           chest_partial)
+sticky error          same units           T + 2     1 on an error event, else 0 where
+                                                     ``error_clear_q`` is 1, else held
+====================  ===================  ========  ============================================
+
+A cleared error therefore reads 0 from cycle T + 3, and an error event in
+T + 2 wins over the clear. The take at the end of a core reset
+(``load_pending``) clears nothing, even when an update toggle reaches the
+core in the same cycle. The second register turns the wires from the spine
+to the west and east columns into paths between registers. Neither register
+has a reset. The take is low during a core reset, so ``error_clear`` is 0
+from the first core edge of the reset and ``error_clear_q`` from the second,
+and the spine, west and east reset stages release in the same cycle.
+
+No ring register is added. ``error_clear`` samples ring bits 9 and [19:16]
+straight from the shift register at the end of T. The first stage of
+``u_request_sync`` catches the toggle at the first core edge after U, or at
+the second if the toggle arrives too late for the first, the second stage
+one edge later, and the take loads at the next edge. The sampled bits were
+written by the last shift one ring period before U, are held at U, and
+change at the earliest on the next ring edge, by a shift or by a status
+load. The window that results is derived in the following table.
+
+===========================================  ===========================
+item                                         value
+===========================================  ===========================
+update edge to the sample, at most           4 x 709 ps = 2.84 ns
+ring bits stable after the update edge       one ring period, 10 ns
+margin at the ring period of section 9       7.16 ns
+shortest ring period for a stable sample     about 3 ns
+===========================================  ===========================
+
+The path falls under the one-core-period bound of the other ring-to-core
+crossings, and its data is stable for a whole ring period before the sample.
+The testbench asserts in every run that whenever ``error_clear`` loads on a
+take, ring bits 9 and [19:16] have not changed since the update edge that
+caused the take.
+
+A toggle that reaches the core during a core reset is copied into
+``request_seen`` without a take. A ring reset lowers ``ring_active`` in the
+core at once, so an update not yet taken is dropped and nothing clears,
+while the sticky errors keep their values. Each later update clears by the
+ring bits of its own update edge.
+
 14. MBIST
 =========
 
@@ -812,3 +878,56 @@ for the following reasons, which follow from section 15.3.
   it passes the chain's data on like every other flop, so the flush tests
   it. The four-state reset run judges control outputs, which no spare
   cell drives.
+
+15.7 Release 1.3 change
+-----------------------
+
+The error clear of section 13.1 is made on release 1.2's routed top by metal
+alone. The flow's change stage connects spare cells of the top's modules and
+routes the changed nets, and no cell is added, removed, moved or resized.
+The change maps onto the spare kinds of section 15.1 as listed in the
+following table, in which a QN net is a flop's inverted output.
+
+=====================  ========================  ==========================================
+function               spare                     inputs
+=====================  ========================  ==========================================
+toggle                 ``xor2``                  QN of ``request_sync`` and of
+                                                 ``request_seen``
+request                ``ao32``                  toggle, QN of ``load_pending``, ring bit
+                                                 9 (B1 on the low tie)
+running                ``nor2``                  core reset (asserted high, the nearest
+                                                 copy), QN of the ring reset stage
+enable (low)           ``nand2``                 running, request
+``error_clear[i]``     ``nor2``, ``aoi21`` or    enable, QN of ring bit 16 + i, through
+                       ``oai21`` as a NOR        one ``hold_0`` or ``hold_1`` of the
+                                                 flop's module into a spare flop
+``error_clear_q``      spare flop                ``error_clear`` through an odd chain of
+                                                 ``inv_0`` and ``inv_1``, one stage per
+                                                 40 um
+sticky feedback        ``ao32`` where the        the feedback pin takes q and not the
+                       feedback pin reads q,     clear, or not q or the clear
+                       ``nand2`` where it reads
+                       QN
+=====================  ========================  ==========================================
+
+The core reset arrives last at the ring, so it passes the fewest gates. Each
+sticky flop's feedback enters its next-state logic at one pin within three
+gates of D, and that pin, moved back through buffers that feed it alone,
+takes the cleared value. Spares are found by query: the flops first, beside
+the ring bits and the sticky flops, and then each gate from the free module
+nearest the mean of its input drivers and its loads. A gate already taken
+from a module adds 12 um to that module's distance, and a module gives at
+most two gates besides its flops and hold buffers, because pin access
+failed with three or four gates of one module in use. A spare whose pins keep router markers is barred, and the
+stage runs again.
+
+The changed nets are routed with every other wire held as fixed wire, on M2
+to M5, and only their wires are spliced into release 1.2's DEF, so no other
+net moves. M1 carries the new pin connections. M5 changes because two
+rerouted feedback nets of ``rxv_ingress`` had wire there. M6 to M9, the vias
+above V4 and the power grid are unchanged. In scan shift the ring bits and
+the ring-stage flops share the test clock, and the path from a ring bit
+missed hold at FF by 1.8 ps without padding, so each of those flops takes
+its data through one hold buffer of its own module (section 15.4). Every
+other new path met hold at FF by 50 ps or more in the flow's extraction.
+
