# ============================================================================
# mdet_model.py : cycle-exact port model of shrike_mdet
# ============================================================================

import json
import os

import mdet_arith as arith

# ----------------------------------------------------------------------------
# Block constants
# ----------------------------------------------------------------------------

LATENCY         = 480
FRAME_PERIOD    = 96
FRAME_OFFSET    = 72
OPEN_EARLIEST   = 12
OPEN_LATEST     = 24
REUSE_DISTANCE  = 192
WRITEBACK_SPAN  = 190
RB_COUNT        = 1024
SEQ_COUNT       = 512
PARTITIONS      = 4
BEATS           = 6
BEAT_BITS       = 128
STORAGE_DEPTH   = 24
SUBCARRIERS     = arith.SUBCARRIERS_PER_RB

STATUS_BIT = {
    "rxv_last_error":      16,
    "rxv_gap_error":       17,
    "chest_partial_error": 18,
    "unloaded_error":      19,
}

LISTS_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "slicing_lists.json")


def load_lists(path=LISTS_PATH):
    with open(path) as handle:
        raw = json.load(handle)
    return {tuple(int(x) for x in key.split(",")): [tuple(symbol) for symbol in value]
            for key, value in raw.items()}


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

class Config:
    def __init__(self, lms_shift=7, llr_shift=12, lms_enable=1):
        self.lms_shift = lms_shift
        self.llr_shift = llr_shift
        self.lms_enable = lms_enable

    def ring_value(self):
        return self.lms_shift | (self.llr_shift << 4) | (self.lms_enable << 8)

    def same_channel(self, other):
        return self.lms_shift == other.lms_shift and self.lms_enable == other.lms_enable

    def __eq__(self, other):
        return isinstance(other, Config) and self.ring_value() == other.ring_value()

    def __repr__(self):
        return f"Config(lms_shift={self.lms_shift}, llr_shift={self.llr_shift}, lms_enable={self.lms_enable})"


class ConfigPlan:
    """Configuration seen by the lanes of one segment.

    A change starts with its ring event. RBs that start inside its window may
    take either setting (kind 1), and later ones take the new one (kind 2).
    """

    def __init__(self, initial):
        self.initial = initial
        self.changes = []

    def add_change(self, event, window, config):
        if self.changes:
            last_event, last_window, _ = self.changes[-1]
            assert event >= last_event + last_window, "configuration windows overlap"
        self.changes.append((event, window, config))

    def at(self, start):
        kind = 0
        current = self.initial
        for event, window, config in self.changes:
            if start < event:
                break
            if start < event + window:
                return 1, current, config
            current = config
            kind = 2
        return kind, current, current


# ----------------------------------------------------------------------------
# Stimulus records
# ----------------------------------------------------------------------------

class RxvItem:
    __slots__ = ("gap", "last", "vector")

    def __init__(self, gap, last, vector):
        self.gap = gap
        self.last = last
        self.vector = vector


class ChestBeat:
    __slots__ = ("gap", "rb", "beat", "data")

    def __init__(self, gap, rb, beat, data):
        self.gap = gap
        self.rb = rb
        self.beat = beat
        self.data = data


ZERO_VECTOR = [(0, 0)] * arith.ANTENNAS


class Subcarrier:
    __slots__ = ("vector", "real", "last", "accept", "seq")

    def __init__(self, vector, real, last, accept, seq):
        self.vector = vector
        self.real = real
        self.last = last
        self.accept = accept
        self.seq = seq


class ResourceBlock:
    def __init__(self, index, target, seq_base, opened):
        self.index = index
        self.partition = index % PARTITIONS
        self.opened = opened
        self.target = target
        self.retargeted = False
        self.seq_base = seq_base
        self.subcarriers = []
        self.has_last = False
        self.padded = False
        self.mark = False
        self.start = None
        self.lane = None
        self.closed = None
        self.loaded = None
        self.cancelled = False
        self.kind = 0
        self.configs = None
        self.llrs_a = None
        self.llrs_b = None

    def real_count(self):
        return sum(1 for s in self.subcarriers if s.real)


class Estimate:
    def __init__(self, rb, complete, word):
        self.rb = rb
        self.complete = complete
        self.word = word


# ----------------------------------------------------------------------------
# Received-vector ingress
# ----------------------------------------------------------------------------

class Ingress:
    def __init__(self, lanes):
        assert lanes in (1, 2)
        self.lanes = lanes
        if lanes == 2:
            self.slot_period = 48
            self.phases = {p: (12 * p, 12 * (p + 4)) for p in range(PARTITIONS)}
        else:
            self.slot_period = 96
            self.phases = {p: (24 * p,) for p in range(PARTITIONS)}
        self.rb_next = 0
        self.seq_next = 0
        self.suppress = False
        self.newest_target = None
        self.last_start = {}
        self.open = None
        self.blocks = []
        self.errors = []

    def slot_start(self, partition, earliest):
        return min(earliest + (phase - FRAME_OFFSET - earliest) % FRAME_PERIOD
                   for phase in self.phases[partition])

    def lane_of(self, start):
        if self.lanes == 1:
            return 0
        return ((start + FRAME_OFFSET) % FRAME_PERIOD) // 12 // PARTITIONS

    def opening_target(self, t):
        earliest = t + OPEN_EARLIEST
        if self.newest_target is not None:
            earliest = max(earliest, self.newest_target + 1)
        previous = self.last_start.get(self.rb_next)
        if previous is not None:
            earliest = max(earliest, previous + REUSE_DISTANCE)
        return self.slot_start(self.rb_next % PARTITIONS, earliest)

    # target reached with the RB still short
    def begin_cycle(self, t):
        block = self.open
        if block is None or t != block.target:
            return
        if not block.retargeted:
            block.target += self.slot_period
            block.retargeted = True
        else:
            self.errors.append(("rxv_gap_error", t))
            self.close(block, t, padded=True)

    def ready(self, t):
        if self.open is not None:
            return True
        return self.opening_target(t) <= t + OPEN_LATEST

    def accept(self, t, vector, last):
        if self.open is None:
            self.open = ResourceBlock(self.rb_next, self.opening_target(t), self.seq_next, t)
            self.seq_next = (self.seq_next + SUBCARRIERS) % SEQ_COUNT
        block = self.open
        seq = (block.seq_base + len(block.subcarriers)) % SEQ_COUNT
        block.subcarriers.append(Subcarrier(vector, True, last, t, seq))
        if last:
            block.has_last = True
            short = len(block.subcarriers) < SUBCARRIERS
            if short:
                self.errors.append(("rxv_last_error", t))
            self.close(block, t, padded=short)
        elif len(block.subcarriers) == SUBCARRIERS:
            self.close(block, t, padded=False)

    def close(self, block, t, padded):
        while len(block.subcarriers) < SUBCARRIERS:
            seq = (block.seq_base + len(block.subcarriers)) % SEQ_COUNT
            block.subcarriers.append(Subcarrier(ZERO_VECTOR, False, False, None, seq))
        block.padded = padded
        block.closed = t
        block.mark = self.suppress or padded
        self.suppress = False if block.has_last else block.mark
        self.rb_next = 0 if block.has_last else (self.rb_next + 1) % RB_COUNT
        block.start = block.target
        block.lane = self.lane_of(block.start)
        self.newest_target = block.start
        self.last_start[block.index] = block.start
        self.open = None
        self.blocks.append(block)


def play_rxv(items, lanes, stop=None):
    """Plays the source items and returns the ingress and the acceptance cycles."""
    ingress = Ingress(lanes)
    accepts = []
    ready_cycles = []
    k = 0
    present = items[0].gap if items else None
    t = 0
    while True:
        if stop is not None and t >= stop:
            break
        if k >= len(items) and ingress.open is None:
            break
        ingress.begin_cycle(t)
        ready = ingress.ready(t)
        if ready:
            ready_cycles.append(t)
        if k < len(items) and t >= present and ready:
            ingress.accept(t, items[k].vector, items[k].last)
            accepts.append(t)
            k += 1
            if k < len(items):
                present = t + max(items[k].gap, 1)
        t += 1
    ingress.ready_cycles = ready_cycles
    return ingress, accepts


def storage_peak(blocks):
    """Largest number of real vectors held between acceptance and hand-over."""
    changes = {}
    for block in blocks:
        for i, s in enumerate(block.subcarriers):
            if s.real:
                changes[s.accept] = changes.get(s.accept, 0) + 1
                leave = block.start + i
                changes[leave] = changes.get(leave, 0) - 1
    level = 0
    peak = 0
    for cycle in sorted(changes):
        level += changes[cycle]
        peak = max(peak, level)
    return peak


# ----------------------------------------------------------------------------
# Channel-estimate ingress
# ----------------------------------------------------------------------------

def play_chest(beats, stop=None):
    """Acceptance cycles, complete estimates and discarded partials."""
    accepts = []
    estimates = []
    errors = []
    partial = {p: None for p in range(PARTITIONS)}
    c = None
    for k, beat in enumerate(beats):
        c = beat.gap if k == 0 else c + max(beat.gap, 1)
        if stop is not None and c >= stop:
            break
        accepts.append(c)
        partition = beat.rb % PARTITIONS
        held = partial[partition]
        if held is not None and held[0] != beat.rb:
            errors.append(("chest_partial_error", c))
            held = None
        if held is None:
            held = (beat.rb, {})
        held[1][beat.beat] = beat.data
        if len(held[1]) == BEATS:
            word = 0
            for number, data in held[1].items():
                word |= data << (BEAT_BITS * number)
            estimates.append(Estimate(beat.rb, c, word))
            held = None
        partial[partition] = held
    return accepts, estimates, errors


def split_beats(word):
    mask = (1 << BEAT_BITS) - 1
    return [(word >> (BEAT_BITS * k)) & mask for k in range(BEATS)]


# ----------------------------------------------------------------------------
# Lanes and channel memory
# ----------------------------------------------------------------------------

def run_lanes(blocks, estimates, plan, lists):
    """Detects every started RB in start order against the channel memory.

    The write-back of an RB is applied at its start, ahead of every estimate
    completed in the same or a later cycle.  The next RB of the same index
    starts at least 192 cycles later, so this order gives the memory content
    that the order rule and the write-back cancellation define.
    """
    memory = {}
    errors = []
    events = [(b.start, 0, n) for n, b in enumerate(blocks)]
    events += [(e.complete, 1, n) for n, e in enumerate(estimates)]
    events.sort()
    completions = {}
    for e in estimates:
        completions.setdefault(e.rb, []).append(e.complete)

    for _, source, n in events:
        if source == 1:
            memory[estimates[n].rb] = estimates[n].word
            continue

        block = blocks[n]
        kind, first, second = plan.at(block.start)
        block.kind = kind
        block.configs = (first, second)
        block.cancelled = any(block.start <= c <= block.start + WRITEBACK_SPAN
                              for c in completions.get(block.index, ()))
        if block.index not in memory:
            block.loaded = False
            zeros = [[0] * 16 for _ in range(SUBCARRIERS)]
            block.llrs_a = zeros
            block.llrs_b = zeros
            errors.append(("unloaded_error", block.start))
            continue

        block.loaded = True
        h = arith.unpack_matrix(memory[block.index])
        vectors = [s.vector for s in block.subcarriers]
        block.llrs_a, h_new = arith.detect_rb(h, vectors, lists, first.lms_shift,
                                              first.llr_shift, bool(first.lms_enable))
        if second == first:
            block.llrs_b = block.llrs_a
        else:
            assert first.same_channel(second), "a configuration window may change llr_shift only"
            block.llrs_b, _ = arith.detect_rb(h, vectors, lists, second.lms_shift,
                                              second.llr_shift, bool(second.lms_enable))
        if not block.mark:
            memory[block.index] = arith.pack_matrix(h_new)
    return errors


# ----------------------------------------------------------------------------
# Segment
# ----------------------------------------------------------------------------

class Segment:
    """One segment from a reset release to its closing event."""

    def __init__(self, lanes, rxv, chest, plan, stop=None):
        self.lanes = lanes
        self.rxv = rxv
        self.chest = chest
        self.plan = plan
        self.stop = stop

    def run(self, lists):
        ingress, self.rxv_accepts = play_rxv(self.rxv, self.lanes, self.stop)
        self.ready_cycles = ingress.ready_cycles
        self.blocks = [b for b in ingress.blocks if self.stop is None or b.start < self.stop]
        self.chest_accepts, self.estimates, chest_errors = play_chest(self.chest, self.stop)
        lane_errors = run_lanes(self.blocks, self.estimates, self.plan, lists)
        self.errors = sorted(ingress.errors + chest_errors + lane_errors, key=lambda e: e[1])
        self.storage_peak = storage_peak(self.blocks)
        self.outputs = self.release()
        return self

    def release(self):
        outputs = []
        for block in self.blocks:
            for i, s in enumerate(block.subcarriers):
                if not s.real:
                    continue
                cycle = s.accept + LATENCY
                if self.stop is not None and cycle >= self.stop:
                    continue
                outputs.append((cycle, block.kind, int(s.last),
                                arith.pack_llrs(block.llrs_a[i]), arith.pack_llrs(block.llrs_b[i])))
        outputs.sort()
        return outputs

    def sticky(self, before):
        value = 0
        for name, cycle in self.errors:
            if cycle < before:
                value |= 1 << STATUS_BIT[name]
        return value

    def errors_between(self, first, last):
        return [e for e in self.errors if first <= e[1] < last]

    def trace_lines(self):
        lines = []
        for b in self.blocks:
            first, second = b.configs
            lines.append(
                f"rb {b.index:4d} part {b.partition} lane {b.lane} start {b.start:6d} "
                f"opened {b.opened:6d} closed {b.closed:6d} retarget {int(b.retargeted)} "
                f"real {b.real_count():2d} last {int(b.has_last)} padded {int(b.padded)} "
                f"mark {int(b.mark)} loaded {int(b.loaded)} cancel {int(b.cancelled)} "
                f"seq {b.seq_base:3d} kind {b.kind} llr_shift {first.llr_shift}/{second.llr_shift}")
        for e in self.estimates:
            lines.append(f"estimate rb {e.rb:4d} complete {e.complete:6d}")
        for name, cycle in self.errors:
            lines.append(f"error {name} {cycle}")
        lines.append(f"storage_peak {self.storage_peak}")
        return lines
