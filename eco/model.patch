diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -35,6 +35,10 @@
 RING_RESET_CYCLES    = 4
 DRAIN_MARGIN         = 16
 
+# Segment cycles from a reset release to the next t = 0 are 5 on the RTL;
+# this margin covers them.
+RESET_START_MARGIN   = 40
+
 # March C- takes 10 operations per word, and a 256-word macro sets the length.
 # The engine adds a fixed 14 cycles from mbist_mode rising, measured once on
 # the RTL.
@@ -50,6 +54,48 @@
 MBIST_DONE_CLEAR     = 5
 MBIST_FAIL_CLEAR     = 9
 
+# Ring bit 9 clears the sticky errors whose bits [19:16] are written as 1.
+CLEAR_BIT            = 9
+ERROR_SHIFT          = 16
+ERROR_BITS           = {name: 1 << (bit - ERROR_SHIFT) for name, bit in model.STATUS_BIT.items()}
+
+# Cycles from a model error to the cycle in which the RTL raises its sticky
+# flop's set condition, measured once on the RTL. The flop reads 1 from the
+# cycle after.
+SET_DELAY = {
+    "rxv_gap_error":       0,
+    "rxv_last_error":      1,
+    "chest_partial_error": 6,
+    "unloaded_error":      7,
+}
+
+# A clear write acts once its 64-bit shift is done (903 core cycles) and
+# before its ring operation ends.
+CLEAR_EARLIEST       = 900
+
+# A timed write has its update edge in the middle of a given core cycle X.
+# The toggle passes two synchronizer flops, and the clear two registers, so
+# the sticky flops clear at the end of cycle X + 4. The shift and the update
+# edge need 65 ring edges (917 core cycles) after an aligning edge.
+TIMED_CLEAR_DELAY    = 4
+TIMED_LEAD           = 960
+TIMED_LEAD_MIN       = 940
+TIMED_CYCLE_SHIFT    = 24
+TIMED_RESET_SHIFT    = 48
+
+# The core reset reaches the ring's core side two cycles after the pin,
+# through the reset register stages, and leaves it four cycles after the pin
+# rises, the release synchronizer adding two. The take that ends the reset
+# comes in the first cycle after.
+RESET_ARRIVAL        = 2
+RESET_LEAVE          = 4
+
+# A write shifted in a ring reset is released with ring_update high for two
+# ring edges, while the ring's reset synchronizer releases, and the core's
+# side of the ring leaves the reset before the next ring edge.
+RING_PERIOD_CYCLES   = 10.0 / 0.709
+HELD_WRITE_EDGES     = 64 + 3
+
 CONTROL_RESET      = 1
 CONTROL_RING_RESET = 2
 CONTROL_CONFIGURE  = 3
@@ -59,6 +105,8 @@
 CONTROL_FAULT      = 7
 CONTROL_STEADY_START = 8
 CONTROL_STEADY_END   = 9
+CONTROL_TIMED        = 10
+CONTROL_HELD_WRITE   = 11
 
 RXV_BITS     = 16 + 1 + 192
 CHEST_BITS   = 16 + 10 + 3 + 128
@@ -449,6 +497,7 @@
         self.closing = None
         self.faults = []
         self.steady = False
+        self.clears = []
 
     def preview(self):
         ingress, _ = model.play_rxv(self.rxv.items, self.run.lanes)
@@ -457,6 +506,10 @@
     def starts(self):
         return [(b.index, b.start) for b in self.preview()]
 
+    def preview_errors(self):
+        ingress, _ = model.play_rxv(self.rxv.items, self.run.lanes)
+        return ingress.errors
+
     def traffic_until(self, cycle, size=32):
         """Adds symbols until an RB starts after `cycle`."""
         while not self.rxv.items or self.preview()[-1].start <= cycle:
@@ -473,6 +526,90 @@
     def read_status(self, cycle):
         self.reads.append(cycle)
 
+    # error clears
+    def write(self, cycle, mask=0, clear=True, config=None):
+        """A write of the held setting, or of `config`, with ring bit 9 and
+        the mask in bits [19:16]. The lanes keep their setting."""
+        if config is not None:
+            self.ring_changes.append((cycle, config))
+        value = (self.held_config(cycle).ring_value() | (int(clear) << CLEAR_BIT)
+                 | (mask << ERROR_SHIFT))
+        control = (cycle, CONTROL_CONFIGURE, value)
+        self.controls.append(control)
+        self.clears.append(Clear(control, mask if clear else 0))
+
+    def timed_write(self, update, mask, ring_reset=0):
+        """A clear write whose update edge comes in the middle of core cycle
+        `update`. With ring_reset, a ring reset of that many ring cycles
+        follows the update edge before the core can take it."""
+        cycle = update - TIMED_LEAD
+        value = (self.held_config(cycle).ring_value() | (1 << CLEAR_BIT) | (mask << ERROR_SHIFT)
+                 | (update << TIMED_CYCLE_SHIFT) | (ring_reset << TIMED_RESET_SHIFT))
+        control = (cycle, CONTROL_TIMED, value)
+        self.controls.append(control)
+        self.clears.append(Clear(control, mask, update=update, ring_reset=ring_reset))
+        if ring_reset:
+            self.ring_changes.append((update, model.Config()))
+
+    def held_write(self, cycle, mask, cycles):
+        """A ring reset with a clear write shifted in after `cycles` ring
+        cycles of it, released with the ring bits still holding the write, so
+        that the core's side of the ring sees them when it leaves the reset
+        and takes the held setting. The core must be out of reset by then, so
+        that this take is the one that ends a core reset."""
+        assert self.held_config(cycle) == model.Config(), "a ring reset would change the setting"
+        value = (model.Config().ring_value() | (1 << CLEAR_BIT) | (mask << ERROR_SHIFT)
+                 | (cycles << TIMED_CYCLE_SHIFT))
+        self.controls.append((cycle, CONTROL_HELD_WRITE, value))
+        first = cycle + (cycles + 64) * RING_PERIOD_CYCLES
+        return int(first), int(first + RING_PERIOD_CYCLES + 1)
+
+    def sticky(self, before):
+        """Sticky error bits of the events before `before`, less the clears
+        that acted after the last event of each. An event in the cycle of
+        its clear sets the bit."""
+        value = 0
+        for name, bit in model.STATUS_BIT.items():
+            sets = [cycle + SET_DELAY[name] for kind, cycle in self.segment.errors
+                    if kind == name and cycle < before]
+            clears = [cycle for cycle, mask in self.clear_cycles
+                      if mask >> (bit - ERROR_SHIFT) & 1 and cycle < before]
+            last = max(clears, default=None)
+            if any(last is None or cycle >= last for cycle in sets):
+                value |= 1 << bit
+        return value
+
+    def clear_effects(self, begins):
+        """(cycle, mask) of every clear that acts: the cycle in which the
+        sticky flops see it. An untimed clear acts somewhere in a window, in
+        which no event of its bits may fall, and counts at the window's end."""
+        effects = []
+        for clear in self.clears:
+            begin = begins[id(clear.control)]
+            if not clear.mask:
+                continue
+            if clear.update is None:
+                first, last = begin + CLEAR_EARLIEST, begin + RING_OP_CYCLES
+                for name, cycle in self.segment.errors:
+                    if clear.mask >> (model.STATUS_BIT[name] - ERROR_SHIFT) & 1:
+                        assert not first <= cycle + SET_DELAY[name] <= last, \
+                            f"{self.run.name}: {name} at {cycle} inside the clear window from {begin}"
+                effects.append((last, clear.mask))
+                continue
+            assert begin + TIMED_LEAD_MIN <= clear.update, \
+                f"{self.run.name}: timed write for cycle {clear.update} begins at {begin}"
+            if clear.ring_reset:
+                continue
+            toggle = clear.update + 2
+            if self.closing is not None and self.closing[1] == CONTROL_RESET:
+                reset, cycles = self.closing[0], self.closing[2]
+                if toggle >= reset:
+                    assert reset + RESET_ARRIVAL <= toggle <= reset + cycles + RESET_LEAVE, \
+                        f"{self.run.name}: timed write for cycle {clear.update} at the reset's edge"
+                    continue
+            effects.append((clear.update + TIMED_CLEAR_DELAY, clear.mask))
+        return effects
+
     # closing events
     def core_reset(self, cycle, cycles=RESET_CYCLES):
         self.stop = cycle
@@ -494,21 +631,40 @@
         beats = self.chest.beats()
         segment = model.Segment(self.run.lanes, self.rxv.items, beats, self.plan, self.stop).run(lists)
 
-        # reads
-        self.read_values = [(cycle, self.held_config(cycle).ring_value() | segment.sticky(cycle))
-                            for cycle in self.reads]
-        controls = list(self.controls)
-        controls += [(cycle, CONTROL_STATUS, value) for cycle, value in self.read_values]
-        controls.sort(key=lambda c: c[0])
+        self.segment = segment
 
         # ring operations one at a time
+        reads = [(cycle, CONTROL_STATUS, None) for cycle in self.reads]
+        controls = sorted(list(self.controls) + reads, key=lambda c: c[0])
+        begins = {}
         ring_free = 0
-        for cycle, kind, _ in controls:
+        for control in controls:
+            cycle, kind, value = control
             begin = max(cycle, ring_free)
-            ring_free = begin + (RING_RESET_OP_CYCLES if kind == CONTROL_RING_RESET else RING_OP_CYCLES)
-            if kind == CONTROL_STATUS:
-                late = segment.errors_between(cycle - STATUS_GUARD, begin + STATUS_SETTLE)
-                assert not late, f"{self.run.name}: error {late} too close to the status read at {cycle}"
+            begins[id(control)] = begin
+            if kind == CONTROL_TIMED:
+                ring_free = (value >> TIMED_CYCLE_SHIFT & 0xffffff) + 1
+                if value >> TIMED_RESET_SHIFT & 0xf:
+                    ring_free += RING_RESET_OP_CYCLES
+            elif kind == CONTROL_HELD_WRITE:
+                edges = (value >> TIMED_CYCLE_SHIFT & 0xffffff) + HELD_WRITE_EDGES + 1
+                ring_free = begin + math.ceil(edges * RING_PERIOD_CYCLES)
+            else:
+                ring_free = begin + (RING_RESET_OP_CYCLES if kind == CONTROL_RING_RESET else RING_OP_CYCLES)
+        self.clear_cycles = self.clear_effects(begins)
+        for control in reads:
+            cycle, begin = control[0], begins[id(control)]
+            late = segment.errors_between(cycle - STATUS_GUARD, begin + STATUS_SETTLE)
+            assert not late, f"{self.run.name}: error {late} too close to the status read at {cycle}"
+            late = [c for c, _ in self.clear_cycles if cycle - STATUS_GUARD <= c < begin + STATUS_SETTLE]
+            assert not late, f"{self.run.name}: clear at {late} too close to the status read at {cycle}"
+
+        # reads
+        self.read_values = [(cycle, self.held_config(cycle).ring_value() | self.sticky(cycle))
+                            for cycle in self.reads]
+        controls = [(cycle, kind, value) for cycle, kind, value in controls if kind != CONTROL_STATUS]
+        controls += [(cycle, CONTROL_STATUS, value) for cycle, value in self.read_values]
+        controls.sort(key=lambda c: c[0])
 
         # Full load runs from the first release, when the lanes are filled, to
         # the last acceptance, after which they drain.
@@ -529,16 +685,20 @@
             last = max([o[0] for o in segment.outputs] + segment.rxv_accepts + segment.chest_accepts + [0])
             controls.append((max(last + DRAIN_MARGIN, ring_free), CONTROL_END, 0))
         else:
-            assert ring_free < self.closing[0], f"{self.run.name}: ring still busy at the closing event"
+            # A timed write may put its update edge into a reset, and a write
+            # in a ring reset runs on into the next segment.
+            timed = any(c.update is not None for c in self.clears) and self.closing[1] == CONTROL_RESET
+            end = self.closing[0] + (self.closing[2] + RESET_LEAVE if timed else 0)
+            spans = any(kind == CONTROL_HELD_WRITE for _, kind, _ in controls) and self.closing[1] == CONTROL_RESET
+            assert ring_free < end or spans, f"{self.run.name}: ring still busy at the closing event"
             cycle, kind, value = self.closing
             if kind == CONTROL_MBIST:
-                status = (self.held_config(cycle).ring_value() | segment.sticky(cycle)
+                status = (self.held_config(cycle).ring_value() | self.sticky(cycle)
                           | (1 << MBIST_DONE_BIT))
                 value |= status << 40
                 controls += [(cycle, CONTROL_FAULT, fault.event_value()) for fault in self.faults]
             controls.append((cycle, kind, value))
 
-        self.segment = segment
         self.ready = ready_intervals(self.rxv.items, self.run.lanes, controls[-1][0])
         self.files = {
             "rxv": [pack_rxv(item) for item in rxv_items],
@@ -580,6 +740,16 @@
     return records[:accepted]
 
 
+class Clear:
+    """A write with its clear mask, timed when `update` is given."""
+
+    def __init__(self, control, mask, update=None, ring_reset=0):
+        self.control = control
+        self.mask = mask
+        self.update = update
+        self.ring_reset = ring_reset
+
+
 class RunBuilder:
     def __init__(self, name, lanes, seed):
         self.name = name
@@ -759,6 +929,32 @@
     third.rxv.symbol(4)
     third.chest.load_all(range(4))
 
+    # A clear write whose update edge comes in the first cycle of a reset of
+    # 8 cycles, so that its toggle reaches the core's side of the ring in the
+    # first cycle in which the reset has reached it.
+    third.traffic_until(TIMED_LEAD + 100, size=4)
+    reset = next(b.subcarriers[3].accept + 1 for b in third.preview()
+                 if b.subcarriers[3].accept >= TIMED_LEAD + 100)
+    third.timed_write(reset + RESET_ARRIVAL - 2, 0xf)
+    third.core_reset(reset)
+
+    # A clear write whose toggle reaches the core in the first cycle after a
+    # reset of one cycle, together with the take that ends the reset.
+    fourth = run.segment()
+    fourth.chest.load_all(range(4))
+    fourth.traffic_until(TIMED_LEAD + 100, size=4)
+    reset = next(b.subcarriers[3].accept + 1 for b in fourth.preview()
+                 if b.subcarriers[3].accept >= TIMED_LEAD + 100)
+    fourth.timed_write(reset + 1 + RESET_LEAVE - 2, 0xf)
+    fourth.core_reset(reset, cycles=1)
+
+    # RB 4 has no estimate, and its error stays up to the read.
+    fifth = run.segment()
+    fifth.chest.load_all(range(4))
+    fifth.rxv.symbol(5)
+    start = [start for index, start in fifth.starts() if index == 4][0]
+    fifth.read_status(start + STATUS_GUARD + 20)
+
 
 def check_rst_core(run):
     first = run.segments[0].segment
@@ -787,6 +983,16 @@
     assert all(b.loaded for b in third.blocks) and not third.errors
     assert third.outputs
 
+    for k, cycles, toggle in ((2, RESET_CYCLES, RESET_ARRIVAL), (3, 1, 1 + RESET_LEAVE)):
+        builder = run.segments[k]
+        assert builder.closing[1:] == (CONTROL_RESET, cycles)
+        assert builder.clears[0].update + 2 == builder.closing[0] + toggle
+        assert not builder.clear_cycles and not builder.segment.errors and builder.segment.outputs
+    fifth = run.segments[4]
+    assert [e[0] for e in fifth.segment.errors] == ["unloaded_error"]
+    assert [value for _, value in fifth.read_values] == [model.Config(llr_shift=13).ring_value()
+                                                         | ERROR_BITS["unloaded_error"] << ERROR_SHIFT]
+
 
 def build_rst_ring(run):
     seg = run.segment()
@@ -799,15 +1005,44 @@
     event = seg.starts()[2][1] + 2
     seg.configure(event, model.Config(lms_shift=5, llr_shift=14), ring_reset=True)
     seg.traffic_until(event + UPDATE_WINDOW, size=8)
+    run.phase = len(seg.rxv.items)
+
+    # A partial estimate of RB 1 cut by RB 5, and RB 16 of a symbol of 17
+    # without an estimate, set two errors. A ring reset follows the update
+    # edge of a clear of every error before the core takes it, so both stay.
+    # The next write, shifted from the first ring cycle after the reset,
+    # writes the setting again and clears the unloaded error alone.
+    ring_free = event + RING_RESET_OP_CYCLES + RING_OP_CYCLES
+    seg.traffic_until(ring_free, size=8)
+    seg.rxv.symbol(17)
+    unloaded = [start for index, start in seg.starts() if index == 16][0]
+    cut = unloaded - 2 * slot_period(run.lanes)
+    seg.chest.load(1, cut - 3, order=range(3))
+    seg.chest.load(5, cut)
+    for _ in range(3):
+        seg.rxv.symbol(8)
+    update = max(unloaded + STATUS_GUARD, ring_free + TIMED_LEAD)
+    seg.timed_write(update, 0xf, ring_reset=RING_RESET_CYCLES)
+    seg.write(update, ERROR_BITS["unloaded_error"], config=model.Config(lms_shift=5, llr_shift=14))
+    read = update + 1 + RING_RESET_OP_CYCLES + RING_OP_CYCLES + STATUS_GUARD + 20
+    seg.read_status(read)
+    seg.traffic_until(read + RING_OP_CYCLES, size=8)
+    run.meet = (cut, unloaded)
 
 
 def check_rst_ring(run):
     segment = run.segments[0].segment
-    event = run.segments[0].ring_changes[-1][0]
+    event = run.segments[0].ring_changes[2][0]
     assert segment.blocks[0].start >= UPDATE_WINDOW and segment.blocks[0].kind == 2
     before = [b for b in segment.blocks if b.start < event]
     assert len(before) == 3 and all(b.kind == 2 and b.configs[1].llr_shift == 10 for b in before)
-    check_update(segment)
+    phase = segment.rxv_accepts[run.phase]
+    check_update(segment, phase)
+    cut, start = run.meet
+    assert segment.errors == [("chest_partial_error", cut), ("unloaded_error", start)], segment.errors
+    values = [value for _, value in run.segments[0].read_values]
+    held = model.Config(lms_shift=5, llr_shift=14).ring_value()
+    assert values == [held | ERROR_BITS["chest_partial_error"] << ERROR_SHIFT], [hex(v) for v in values]
 
 
 def build_ring_update(run):
@@ -825,22 +1060,51 @@
     seg.configure(first, model.Config(llr_shift=13))
     seg.read_status(read)
     seg.configure(second, model.Config(llr_shift=11))
+    run.phase = len(seg.rxv.items)
+
+    # A short RB closed at its moved target and a short RB closed by
+    # rxv_last set the gap and last errors. A write with bit 9 low and every
+    # clear bit high, and one with bit 9 high and no clear bit, leave both.
+    # A clear of the last error then leaves the gap error.
+    seg.rxv.rb(0, count=5)
+    seg.rxv.idle(2 * slot_period(run.lanes))
+    for index in range(1, 4):
+        seg.rxv.rb(index)
+    seg.rxv.rb(4, count=7, last=True)
+    seg.channel.drift()
+    ring_free = second + RING_OP_CYCLES
+    unchanged = max(ring_free, max(cycle for _, cycle in seg.preview_errors()) + 20)
+    seg.write(unchanged, 0xf, clear=False)
+    seg.write(unchanged + RING_OP_CYCLES, 0)
+    read = unchanged + 2 * RING_OP_CYCLES
+    seg.read_status(read)
+    clear = read + RING_OP_CYCLES
+    seg.write(clear, ERROR_BITS["rxv_last_error"])
+    seg.read_status(clear + RING_OP_CYCLES + STATUS_GUARD + 20)
+    seg.traffic_until(clear + 2 * RING_OP_CYCLES + STATUS_GUARD, size=16)
 
 
 def check_ring_update(run):
     segment = run.segments[0].segment
     assert [o[1] for o in segment.outputs].count(0) > 0
-    check_update(segment)
+    check_update(segment, segment.rxv_accepts[run.phase])
+    assert [e[0] for e in segment.errors] == ["rxv_gap_error", "rxv_last_error"], segment.errors
+    reads = [value for _, value in run.segments[0].read_values]
+    held = [model.Config(llr_shift=13).ring_value(), model.Config(llr_shift=11).ring_value()]
+    assert [value & 0xffff for value in reads] == [held[0], held[1], held[1]], [hex(v) for v in reads]
+    assert [value >> ERROR_SHIFT & 0xf for value in reads] == [0x0, 0x3, 0x2], [hex(v) for v in reads]
     late = [b for b in segment.blocks if b.kind == 2 and b.configs[1].llr_shift == 11]
     assert len(late) >= 8, f"{len(late)} RBs after the second update"
 
 
-def check_update(segment):
+def check_update(segment, phase=None):
+    """Outputs of both settings, and no error before the phase of the error
+    clears."""
     kinds = [o[1] for o in segment.outputs]
     assert kinds.count(1) > 0 and kinds.count(2) > 0
     distinct = sum(1 for o in segment.outputs if o[1] == 1 and o[3] != o[4])
     assert distinct > len(kinds) // 10, "the two settings give the same soft bits"
-    assert not segment.errors
+    assert not segment.errors_between(0, phase if phase is not None else 1 << 30)
 
 
 def build_protocol(run):
@@ -887,6 +1151,44 @@
         seg.rxv.rb(index, last=index == PROTOCOL_LONG - 1)
     seg.channel.drift()
     seg.rxv.symbol(PROTOCOL_LONG)
+    run.phase = len(seg.rxv.items)
+
+    # A short RB closes at its moved target, and a single subcarrier with
+    # rxv_last opens and closes the next RB in that cycle, so the last error
+    # is raised one cycle after the gap error. The timed clear of both meets
+    # the last error in its own cycle: the last error stays and the gap error
+    # is cleared. A second timed clear meets a new gap error in its own cycle,
+    # and a clear of the last error in traffic follows.
+    ring_free = last_error + STATUS_GUARD + 20 + RING_OP_CYCLES
+    seg.traffic_until(ring_free + TIMED_LEAD, size=8)
+    seg.rxv.rb(0, count=5)
+    seg.rxv.idle(2 * slot_period(run.lanes))
+    seg.rxv.rb(1, count=1, last=True)
+    gap = [cycle for name, cycle in seg.preview_errors() if name == "rxv_gap_error"][-1]
+    accepts = model.play_rxv(seg.rxv.items, run.lanes)[1]
+    seg.rxv.items[-1].gap = gap - accepts[-2]
+    seg.rxv.symbol(8)
+    update = gap + SET_DELAY["rxv_last_error"] - TIMED_CLEAR_DELAY
+    seg.timed_write(update, ERROR_BITS["rxv_gap_error"] | ERROR_BITS["rxv_last_error"])
+    read = update + TIMED_CLEAR_DELAY + STATUS_GUARD + 20
+    seg.read_status(read)
+
+    seg.traffic_until(read + RING_OP_CYCLES + TIMED_LEAD, size=8)
+    seg.rxv.rb(0, count=5)
+    seg.rxv.idle(2 * slot_period(run.lanes))
+    for index in range(1, 8):
+        seg.rxv.rb(index, last=index == 7)
+    second_gap = [cycle for name, cycle in seg.preview_errors() if name == "rxv_gap_error"][-1]
+    second_update = second_gap + SET_DELAY["rxv_gap_error"] - TIMED_CLEAR_DELAY
+    seg.timed_write(second_update, ERROR_BITS["rxv_gap_error"])
+    read = second_update + TIMED_CLEAR_DELAY + STATUS_GUARD + 20
+    seg.read_status(read)
+
+    clear = read + RING_OP_CYCLES
+    seg.write(clear, ERROR_BITS["rxv_last_error"])
+    seg.read_status(clear + RING_OP_CYCLES + STATUS_GUARD + 20)
+    seg.traffic_until(clear + 2 * RING_OP_CYCLES + STATUS_GUARD, size=8)
+    run.meet = (gap, second_gap)
 
 
 PROTOCOL_LONG = 12
@@ -894,19 +1196,25 @@
 
 def check_protocol(run):
     segment = run.segments[0].segment
+    gap, second_gap = run.meet
     names = [e[0] for e in segment.errors]
-    assert names == ["rxv_gap_error", "rxv_last_error", "rxv_last_error", "rxv_gap_error"], names
+    assert names[:4] == ["rxv_gap_error", "rxv_last_error", "rxv_last_error", "rxv_gap_error"], names
+    assert segment.errors[4:] == [("rxv_gap_error", gap), ("rxv_last_error", gap),
+                                  ("rxv_gap_error", second_gap)], segment.errors[4:]
+    reads = [value >> ERROR_SHIFT & 0xf for _, value in run.segments[0].read_values]
+    assert reads == [0x3, 0x1, 0x3, 0x2], reads
+    phase = segment.rxv_accepts[run.phase]
     short = segment.blocks[10]
     assert short.retargeted and short.closed == short.start == segment.errors[0][1]
     assert short.real_count() == 5 and segment.blocks[11].opened > short.closed
-    assert [b.real_count() for b in segment.blocks if b.has_last and b.padded] == [7, 1]
-    marked = [(n, b.index) for n, b in enumerate(segment.blocks) if b.mark]
+    assert [b.real_count() for b in segment.blocks if b.has_last and b.padded and b.opened < phase] == [7, 1]
+    marked = [(n, b.index) for n, b in enumerate(segment.blocks) if b.mark and b.opened < phase]
     long_first = 37
     expected = [(10, 2), (11, 3), (12, 4), (13, 5), (14, 6), (15, 7), (27, 3), (28, 0)]
     expected += [(long_first + index, index) for index in range(PROTOCOL_LONG)]
     assert marked == expected, marked
     assert all(b.loaded for b in segment.blocks)
-    assert all(not b.mark for b in segment.blocks[long_first + PROTOCOL_LONG:])
+    assert all(not b.mark for b in segment.blocks[long_first + PROTOCOL_LONG:] if b.opened < phase)
     check_dropped_write_backs(run, segment.blocks[long_first:long_first + PROTOCOL_LONG])
 
 
@@ -941,16 +1249,84 @@
     starts = [s for index, s in seg.starts() if index == 5]
     seg.chest.load_ending(5, starts[1])
     seg.read_status(starts[1] + STATUS_GUARD + 20)
+    run.phase = len(seg.rxv.items)
+
+    # RB 8 of a symbol of nine has no estimate, and a beat of RB 6 cuts a
+    # partial estimate of RB 2 in the same partition so that the partial
+    # error is raised one cycle before the unloaded error. The timed clear of
+    # both meets the unloaded error in its own cycle: the unloaded error stays
+    # and the partial error is cleared. A second timed clear meets a new
+    # partial error in its own cycle, and a clear of the unloaded error in
+    # traffic follows.
+    ring_free = starts[1] + STATUS_GUARD + 20 + RING_OP_CYCLES
+    seg.traffic_until(ring_free + TIMED_LEAD, size=8)
+    seg.rxv.symbol(9)
+    unloaded = [start for index, start in seg.starts() if index == 8][0]
+    cut = unloaded + SET_DELAY["unloaded_error"] - 1 - SET_DELAY["chest_partial_error"]
+    seg.chest.load(2, cut - 3, order=range(3))
+    seg.chest.load(6, cut)
+    for _ in range(3):
+        seg.rxv.symbol(8)
+    update = unloaded + SET_DELAY["unloaded_error"] - TIMED_CLEAR_DELAY
+    seg.timed_write(update, ERROR_BITS["unloaded_error"] | ERROR_BITS["chest_partial_error"])
+    read = update + TIMED_CLEAR_DELAY + STATUS_GUARD + 20
+    seg.read_status(read)
+
+    second_update = read + RING_OP_CYCLES + TIMED_LEAD
+    second_cut = second_update + TIMED_CLEAR_DELAY - SET_DELAY["chest_partial_error"]
+    seg.chest.load(3, second_cut - 3, order=range(3))
+    seg.chest.load(7, second_cut)
+    seg.timed_write(second_update, ERROR_BITS["chest_partial_error"])
+    read = second_update + TIMED_CLEAR_DELAY + STATUS_GUARD + 20
+    seg.read_status(read)
+
+    clear = read + RING_OP_CYCLES
+    seg.write(clear, ERROR_BITS["unloaded_error"])
+    seg.read_status(clear + RING_OP_CYCLES + STATUS_GUARD + 20)
+    seg.traffic_until(clear + 2 * RING_OP_CYCLES + STATUS_GUARD, size=8)
+    run.meet = (cut, unloaded, second_cut)
+
+    # The ring reset starts before a core reset and lasts until RB 3, whose
+    # estimate comes after its first start, has set its error. A clear write
+    # shifted in meanwhile is still in the ring bits when the core's side of
+    # the ring leaves the ring reset, and the take that ends the core reset
+    # must not clear the error.
+    last_accept = model.play_rxv(seg.rxv.items, run.lanes)[1][-1]
+    reset = max(last_accept + model.LATENCY, clear + RING_OP_CYCLES + STATUS_GUARD) + DRAIN_MARGIN
+    seg.core_reset(reset)
+    second = run.segment()
+    second.chest.load_all([0, 1, 2, 4, 5, 6, 7])
+    for _ in range(3):
+        second.rxv.symbol(8)
+    unloaded = [start for index, start in second.starts() if index == 3][0]
+    second.chest.load(3, unloaded + 1)
+    error = unloaded + SET_DELAY["unloaded_error"]
+    start = reset + RESET_CYCLES + RESET_START_MARGIN
+    cycles = max(RING_RESET_CYCLES, math.ceil((start + error + RESET_START_MARGIN - (reset - DRAIN_MARGIN))
+                                              / RING_PERIOD_CYCLES) - 64)
+    first, last = seg.held_write(reset - DRAIN_MARGIN, 0xf, cycles)
+    assert first > start + error
+    released = last + math.ceil((HELD_WRITE_EDGES - 64) * RING_PERIOD_CYCLES)
+    second.read_status(released - reset - RESET_CYCLES + STATUS_GUARD)
 
 
 def check_unloaded(run):
     segment = run.segments[0].segment
     unloaded = [b for b in segment.blocks if not b.loaded]
-    assert [b.index for b in unloaded] == [5, 5]
+    assert [b.index for b in unloaded] == [5, 5, 8]
     zero_cycles = {s.accept + model.LATENCY for b in unloaded for s in b.subcarriers}
     assert all(o[3] == 0 and o[4] == 0 for o in segment.outputs if o[0] in zero_cycles)
     assert sum(1 for o in segment.outputs if o[3] == 0) == len(zero_cycles)
-    assert [e[0] for e in segment.errors] == ["unloaded_error", "unloaded_error"]
+    assert [e[0] for e in segment.errors[:2]] == ["unloaded_error", "unloaded_error"]
+    cut, start, second_cut = run.meet
+    assert segment.errors[2:] == [("chest_partial_error", cut), ("unloaded_error", start),
+                                  ("chest_partial_error", second_cut)], segment.errors[2:]
+    reads = [value >> ERROR_SHIFT & 0xf for _, value in run.segments[0].read_values]
+    assert reads == [0x8, 0x8, 0xc, 0x4], reads
+    second = run.segments[1]
+    assert [e[0] for e in second.segment.errors] == ["unloaded_error"]
+    assert [value for _, value in second.read_values] == [model.Config().ring_value()
+                                                          | ERROR_BITS["unloaded_error"] << ERROR_SHIFT]
 
 
 # Beats of one estimate with idle cycles between them: (gap, beat, spare data).
