# ============================================================================
# gen_cases.py : writes the top-level testbench vectors
# ============================================================================

import argparse
import copy
import math
import os
import random
import sys
import time

import mdet_arith as arith
import mdet_model as model

# ----------------------------------------------------------------------------
# Bench timing assumptions
# ----------------------------------------------------------------------------

# A 64-bit shift and update at 10 ns take about 66 ring cycles, or 931 core
# cycles at 709 ps. The update window leaves 19 ring cycles for clock
# alignment, the synchronizers and a ring reset ahead of the shift. A status
# read takes 68 ring cycles (959 core cycles): the aligning edge, one idle
# edge that loads the status and 66 shift edges.
UPDATE_WINDOW        = 1200
RING_OP_CYCLES       = 970
RING_RESET_OP_CYCLES = 100

# The status crosses in a handshake of about 3 ring and 3 core cycles, so an
# error reaches the ring within two rounds (about 90 core cycles). The guard
# before a read is twice that.
STATUS_GUARD         = 200
STATUS_SETTLE        = 100
RESET_CYCLES         = 8
RING_RESET_CYCLES    = 4
DRAIN_MARGIN         = 16

# March C- takes 10 operations per word, and a 256-word macro sets the length.
# The engine adds a fixed 14 cycles from mbist_mode rising, measured once on
# the RTL.
MBIST_WORDS          = 256
MBIST_OPERATIONS     = 10
MBIST_OVERHEAD       = 14
MBIST_CYCLES         = MBIST_OPERATIONS * MBIST_WORDS + MBIST_OVERHEAD
MBIST_DONE_BIT       = 20

# After mbist_mode falls, mbist_done clears in the first of these cycles and
# mbist_fail in the second, measured once on the RTL with faults in a
# partition and in the delay buffer.
MBIST_DONE_CLEAR     = 5
MBIST_FAIL_CLEAR     = 9

CONTROL_RESET      = 1
CONTROL_RING_RESET = 2
CONTROL_CONFIGURE  = 3
CONTROL_STATUS     = 4
CONTROL_END        = 5
CONTROL_MBIST      = 6
CONTROL_FAULT      = 7
CONTROL_STEADY_START = 8
CONTROL_STEADY_END   = 9

RXV_BITS     = 16 + 1 + 192
CHEST_BITS   = 16 + 10 + 3 + 128
EXPECT_BITS  = 24 + 4 + 1 + 96 + 96
ACCEPT_BITS  = 24
READY_BITS   = 24 + 24
CONTROL_BITS = 24 + 8 + 64
HEADER_BITS  = 8 + 8 + 16

# ----------------------------------------------------------------------------
# Random source
# ----------------------------------------------------------------------------

class Draw:
    """Draws built on random() alone, whose sequence Python keeps stable."""

    def __init__(self, seed):
        self.source = random.Random(seed)

    def uniform(self):
        return self.source.random()

    def below(self, count):
        return min(int(self.uniform() * count), count - 1)

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, probability):
        return self.uniform() < probability

    def choice(self, values):
        return values[self.below(len(values))]

    def sample(self, values, count):
        pool = list(values)
        picked = []
        for _ in range(count):
            picked.append(pool.pop(self.below(len(pool))))
        return picked

    def normal(self):
        radius = math.sqrt(-2.0 * math.log(1.0 - self.uniform()))
        return radius * math.cos(2.0 * math.pi * self.uniform())


# ----------------------------------------------------------------------------
# Channel and received data
# ----------------------------------------------------------------------------

class Channel:
    CHANNEL_SIGMA  = 200.0
    DRIFT_SIGMA    = 3.0
    ESTIMATE_SIGMA = 4.0
    NOISE_SIGMA    = 45.0

    RAIL = 2047

    def __init__(self, draw):
        self.draw = draw
        self.true = {}
        self.fixed = set()
        self.railed = set()
        self.chosen = {}

    def set_matrix(self, index, h, railed=False):
        """An RB whose estimate is exactly h in every load, with no drift."""
        self.true[index] = h
        self.fixed.add(index)
        if railed:
            self.railed.add(index)

    def matrix(self, index):
        if index not in self.true:
            self.true[index] = [[(self.draw.normal() * self.CHANNEL_SIGMA,
                                  self.draw.normal() * self.CHANNEL_SIGMA)
                                 for _ in range(arith.USERS)] for _ in range(arith.ANTENNAS)]
        return self.true[index]

    def drift(self):
        for index in sorted(self.true):
            if index in self.fixed:
                continue
            self.true[index] = [[(re + self.draw.normal() * self.DRIFT_SIGMA,
                                  im + self.draw.normal() * self.DRIFT_SIGMA)
                                 for re, im in row] for row in self.true[index]]

    def estimate(self, index):
        h = self.matrix(index)
        if index in self.fixed:
            return arith.pack_matrix(h)
        return arith.pack_matrix([[(arith.sat(round(re + self.draw.normal() * self.ESTIMATE_SIGMA), 12),
                                    arith.sat(round(im + self.draw.normal() * self.ESTIMATE_SIGMA), 12))
                                   for re, im in row] for row in h])

    def choose_vectors(self, index, vectors):
        """The next uses of the RB receive these vectors in turn."""
        self.chosen[index] = list(vectors)

    # A chosen vector replaces the drawn one after the draws, so that every
    # other RB keeps its data.
    def receive(self, index):
        drawn = self.drawn_vector(index)
        if self.chosen.get(index):
            return self.chosen[index].pop(0)
        return drawn

    def drawn_vector(self, index):
        h = self.matrix(index)
        if index in self.railed:
            return [(self.railed_sample(), self.railed_sample()) for _ in range(arith.ANTENNAS)]
        x = [(self.draw.choice(arith.LEVELS), self.draw.choice(arith.LEVELS)) for _ in range(arith.USERS)]
        y = []
        for a in range(arith.ANTENNAS):
            re = sum(h[a][u][0] * x[u][0] - h[a][u][1] * x[u][1] for u in range(arith.USERS)) / 8.0
            im = sum(h[a][u][0] * x[u][1] + h[a][u][1] * x[u][0] for u in range(arith.USERS)) / 8.0
            y.append((arith.sat(round(re + self.draw.normal() * self.NOISE_SIGMA), 12),
                      arith.sat(round(im + self.draw.normal() * self.NOISE_SIGMA), 12)))
        return y

    # Half of the samples sit at a rail, the rest anywhere in range.
    def railed_sample(self):
        sign = self.draw.choice((-1, 1))
        magnitude = self.RAIL if self.draw.chance(0.5) else self.draw.below(self.RAIL + 1)
        return sign * magnitude


# ----------------------------------------------------------------------------
# Weak channels
# ----------------------------------------------------------------------------

class ArithProbe:
    """Records the column norms and the final path metrics of every QR
    decomposition and search that the model runs inside the block."""

    def __enter__(self):
        self.norms = []
        self.metrics = []
        self.saved = (arith.rsqrt_parts, arith.kbest)
        rsqrt_parts, kbest = self.saved

        def recorded_rsqrt(norm):
            self.norms.append(norm)
            return rsqrt_parts(norm)

        def recorded_kbest(*args):
            survivors = kbest(*args)
            self.metrics.extend(metric for metric, _ in survivors)
            return survivors

        arith.rsqrt_parts = recorded_rsqrt
        arith.kbest = recorded_kbest
        return self

    def __exit__(self, *exc):
        arith.rsqrt_parts, arith.kbest = self.saved
        return False


def column_norms(h):
    with ArithProbe() as probe:
        arith.qr_decompose(h)
    return probe.norms


def random_matrix(draw, sigma):
    return [[(arith.sat(round(draw.normal() * sigma), 12), arith.sat(round(draw.normal() * sigma), 12))
             for _ in range(arith.USERS)] for _ in range(arith.ANTENNAS)]


def zero_column_matrix(draw):
    """User 1 is absent, so the first column has zero norm (specification
    section 3.1), and user 4 repeats user 3 with a phase of +j."""
    h = random_matrix(draw, Channel.CHANNEL_SIGMA)
    for a in range(arith.ANTENNAS):
        re, im = h[a][2]
        h[a][0] = (0, 0)
        h[a][3] = (-im, re)
    return h


# user 2 as a multiple of user 1, and the residual norm range wanted
NEAR_ZERO_FACTORS = ((1, 0), (-1, 0), (0, 1), (0, -1), (2, 0), (1, 1))


def near_zero_matrix(draw, low, high):
    """User 2 repeats user 1 up to a small complex factor, so only rounding
    is left of its working column after the projection on user 1."""
    while True:
        h = random_matrix(draw, Channel.CHANNEL_SIGMA)
        c_re, c_im = draw.choice(NEAR_ZERO_FACTORS)
        for a in range(arith.ANTENNAS):
            re, im = h[a][0]
            h[a][1] = (arith.sat(re * c_re - im * c_im, 12), arith.sat(re * c_im + im * c_re, 12))
        if low <= column_norms(h)[1] < high:
            return h


# ----------------------------------------------------------------------------
# Path metrics at the saturation value
# ----------------------------------------------------------------------------

METRIC_TOP      = (1 << arith.METRIC_BITS) - 1
SATURATION_BAND = 512


class LoweredSaturation:
    """Runs the search with path metrics that saturate `offset` below the
    specified value, to show which soft bits depend on that exact value."""

    def __init__(self, offset):
        self.offset = offset

    def __enter__(self):
        self.saved = arith.sat_unsigned
        limit = METRIC_TOP - self.offset
        saved = self.saved

        def lowered(value, bits):
            return min(limit, saved(value, bits))

        arith.sat_unsigned = lowered
        return self

    def __exit__(self, *exc):
        arith.sat_unsigned = self.saved
        return False


def best_metric(q, r, y, lists):
    return arith.kbest(arith.rotate(q, y), r, lists)[0][0]


def near_saturation_vector(draw, h, lists, llr_shift):
    """A received vector whose best path metric ends less than
    SATURATION_BAND below the saturation value, and whose soft bits change
    when the metrics saturate SATURATION_BAND lower."""
    q, r = arith.qr_decompose(h)
    rail = Channel.RAIL
    while True:
        base = [(draw.between(-rail, rail), draw.between(-rail, rail)) for _ in range(arith.ANTENNAS)]

        def scaled(factor):
            return [(round(re * factor), round(im * factor)) for re, im in base]

        if best_metric(q, r, scaled(1.0), lists) < METRIC_TOP:
            continue

        # scale down to the edge of saturation
        low, high = 0.0, 1.0
        for _ in range(30):
            middle = (low + high) / 2
            if best_metric(q, r, scaled(middle), lists) < METRIC_TOP:
                low = middle
            else:
                high = middle
        y = scaled(low)
        metric = best_metric(q, r, y, lists)

        # then single steps of one sample towards the band
        for _ in range(200):
            if metric > METRIC_TOP - SATURATION_BAND:
                break
            a = draw.below(arith.ANTENNAS)
            part = draw.below(2)
            trial = [list(sample) for sample in y]
            trial[a][part] = arith.sat(trial[a][part] + draw.choice((-1, 1)), arith.SAMPLE_BITS)
            trial = [tuple(sample) for sample in trial]
            trial_metric = best_metric(q, r, trial, lists)
            if metric <= trial_metric < METRIC_TOP:
                y, metric = trial, trial_metric
        if not METRIC_TOP - SATURATION_BAND < metric < METRIC_TOP:
            continue

        yt = arith.rotate(q, y)
        exact = arith.llrs(arith.kbest(yt, r, lists), llr_shift)
        with LoweredSaturation(SATURATION_BAND):
            lowered = arith.llrs(arith.kbest(yt, r, lists), llr_shift)
        if exact != lowered:
            return y


def loaded_word(chest, rb):
    """Matrix word of the one estimate of `rb` in the schedule."""
    word = 0
    for slot_rb, beat, data in chest.slots.values():
        if slot_rb == rb:
            word |= data << (model.BEAT_BITS * beat)
    return word


# ----------------------------------------------------------------------------
# Stimulus builders
# ----------------------------------------------------------------------------

class RxvSource:
    def __init__(self, channel):
        self.channel = channel
        self.items = []
        self.idle_cycles = 0

    def idle(self, cycles):
        self.idle_cycles += cycles

    def subcarrier(self, index, last=False):
        gap = (1 if self.items else 0) + self.idle_cycles
        self.idle_cycles = 0
        self.items.append(model.RxvItem(gap, last, self.channel.receive(index)))

    def rb(self, index, count=model.SUBCARRIERS, last=False, idle=None):
        for i in range(count):
            if idle is not None and i > 0:
                self.idle(idle[i - 1])
            self.subcarrier(index, last=last and i == count - 1)

    def symbol(self, size):
        for index in range(size):
            self.rb(index, last=index == size - 1)
        self.channel.drift()


class ChestSchedule:
    def __init__(self, channel):
        self.channel = channel
        self.slots = {}

    def put(self, cycle, rb, beat, data):
        assert cycle >= 0 and cycle not in self.slots, f"estimate port cycle {cycle} taken"
        self.slots[cycle] = (rb, beat, data)

    def free_from(self, cycle, count):
        found = []
        while len(found) < count:
            if cycle not in self.slots:
                found.append(cycle)
            cycle += 1
        return found

    def load(self, rb, earliest, word=None, order=range(model.BEATS)):
        """Places the beats in free cycles from `earliest` and returns the last one."""
        word = self.channel.estimate(rb) if word is None else word
        data = model.split_beats(word)
        order = list(order)
        cycles = self.free_from(earliest, len(order))
        for cycle, beat in zip(cycles, order):
            self.put(cycle, rb, beat, data[beat])
        return cycles[-1]

    def load_ending(self, rb, last, word=None):
        word = self.channel.estimate(rb) if word is None else word
        data = model.split_beats(word)
        for beat in range(model.BEATS):
            self.put(last - model.BEATS + 1 + beat, rb, beat, data[beat])
        return last

    def load_all(self, indices, earliest=0):
        cycle = earliest
        for rb in indices:
            cycle = self.load(rb, cycle) + 1
        return cycle - 1

    def beats(self):
        beats = []
        previous = None
        for cycle in sorted(self.slots):
            rb, beat, data = self.slots[cycle]
            gap = cycle if previous is None else cycle - previous
            beats.append(model.ChestBeat(gap, rb, beat, data))
            previous = cycle
        return beats


# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------

class SegmentBuilder:
    def __init__(self, run):
        self.run = run
        self.channel = run.channel
        self.rxv = RxvSource(self.channel)
        self.chest = ChestSchedule(self.channel)
        self.controls = []
        self.plan = model.ConfigPlan(run.ring_config)
        self.ring_changes = [(0, run.ring_config)]
        self.reads = []
        self.stop = None
        self.closing = None
        self.faults = []
        self.steady = False

    def preview(self):
        ingress, _ = model.play_rxv(self.rxv.items, self.run.lanes)
        return ingress.blocks

    def starts(self):
        return [(b.index, b.start) for b in self.preview()]

    def traffic_until(self, cycle, size=32):
        """Adds symbols until an RB starts after `cycle`."""
        while not self.rxv.items or self.preview()[-1].start <= cycle:
            self.rxv.symbol(size)

    # ring events
    def configure(self, cycle, config, ring_reset=False):
        if ring_reset:
            self.controls.append((cycle, CONTROL_RING_RESET, RING_RESET_CYCLES))
        self.controls.append((cycle, CONTROL_CONFIGURE, config.ring_value()))
        self.plan.add_change(cycle, UPDATE_WINDOW, config)
        self.ring_changes.append((cycle, config))

    def read_status(self, cycle):
        self.reads.append(cycle)

    # closing events
    def core_reset(self, cycle, cycles=RESET_CYCLES):
        self.stop = cycle
        self.closing = (cycle, CONTROL_RESET, cycles)

    def mbist(self, cycle, faults=()):
        self.stop = cycle
        self.closing = (cycle, CONTROL_MBIST, RING_RESET_CYCLES | (MBIST_CYCLES << 16))
        self.faults = list(faults)

    def held_config(self, cycle):
        held = None
        for when, config in self.ring_changes:
            if when <= cycle:
                held = config
        return held

    def finish(self, lists):
        beats = self.chest.beats()
        segment = model.Segment(self.run.lanes, self.rxv.items, beats, self.plan, self.stop).run(lists)

        # reads
        self.read_values = [(cycle, self.held_config(cycle).ring_value() | segment.sticky(cycle))
                            for cycle in self.reads]
        controls = list(self.controls)
        controls += [(cycle, CONTROL_STATUS, value) for cycle, value in self.read_values]
        controls.sort(key=lambda c: c[0])

        # ring operations one at a time
        ring_free = 0
        for cycle, kind, _ in controls:
            begin = max(cycle, ring_free)
            ring_free = begin + (RING_RESET_OP_CYCLES if kind == CONTROL_RING_RESET else RING_OP_CYCLES)
            if kind == CONTROL_STATUS:
                late = segment.errors_between(cycle - STATUS_GUARD, begin + STATUS_SETTLE)
                assert not late, f"{self.run.name}: error {late} too close to the status read at {cycle}"

        # Full load runs from the first release, when the lanes are filled, to
        # the last acceptance, after which they drain.
        if self.steady:
            self.steady_window = (segment.outputs[0][0], segment.rxv_accepts[-1])
            controls += [(self.steady_window[0], CONTROL_STEADY_START, 0),
                         (self.steady_window[1], CONTROL_STEADY_END, 0)]
            controls.sort(key=lambda c: c[0])

        # sources as played up to the closing event
        rxv_items = self.rxv.items
        if self.stop is not None:
            rxv_items = trim_source(rxv_items, segment.rxv_accepts, self.stop)
            beats = trim_source(beats, segment.chest_accepts, self.stop)

        # closing
        if self.closing is None:
            last = max([o[0] for o in segment.outputs] + segment.rxv_accepts + segment.chest_accepts + [0])
            controls.append((max(last + DRAIN_MARGIN, ring_free), CONTROL_END, 0))
        else:
            assert ring_free < self.closing[0], f"{self.run.name}: ring still busy at the closing event"
            cycle, kind, value = self.closing
            if kind == CONTROL_MBIST:
                status = (self.held_config(cycle).ring_value() | segment.sticky(cycle)
                          | (1 << MBIST_DONE_BIT))
                value |= status << 40
                controls += [(cycle, CONTROL_FAULT, fault.event_value()) for fault in self.faults]
            controls.append((cycle, kind, value))

        self.segment = segment
        self.ready = ready_intervals(self.rxv.items, self.run.lanes, controls[-1][0])
        self.files = {
            "rxv": [pack_rxv(item) for item in rxv_items],
            "chest": [pack_chest(beat) for beat in beats],
            "expect": [pack_expect(output) for output in segment.outputs],
            "accept": [hex_record(cycle, ACCEPT_BITS) for cycle in segment.rxv_accepts],
            "ready": [hex_record((first << 24) | last, READY_BITS) for first, last in self.ready],
            "control": [pack_control(control) for control in controls],
        }
        self.end = controls[-1][0]
        return segment


def ready_intervals(items, lanes, close):
    """Intervals of rxv_ready from t = 0 up to and including the closing cycle.

    An item that is never presented keeps the ingress running after the last
    real one, so that the idle cycles up to the close are played too.
    """
    idle = model.RxvItem(1 << 30, False, model.ZERO_VECTOR)
    ingress, _ = model.play_rxv(list(items) + [idle], lanes, stop=close + 1)
    intervals = []
    for cycle in ingress.ready_cycles:
        if intervals and intervals[-1][1] == cycle - 1:
            intervals[-1][1] = cycle
        else:
            intervals.append([cycle, cycle])
    return [tuple(i) for i in intervals]


def trim_source(records, accepts, stop):
    """Accepted records and the one still presented at the closing event."""
    accepted = len(accepts)
    if accepted < len(records):
        gap = records[accepted].gap
        presented = gap if accepted == 0 else accepts[-1] + max(gap, 1)
        if presented <= stop:
            return records[:accepted + 1]
    return records[:accepted]


class RunBuilder:
    def __init__(self, name, lanes, seed):
        self.name = name
        self.lanes = lanes
        self.draw = Draw(seed)
        self.channel = Channel(self.draw)
        self.ring_config = model.Config()
        self.segments = []

    def segment(self):
        if self.segments:
            previous = self.segments[-1]
            self.ring_config = previous.held_config(previous.stop)
            if previous.closing[1] == CONTROL_MBIST:
                self.ring_config = model.Config()
        builder = SegmentBuilder(self)
        self.segments.append(builder)
        return builder


# ----------------------------------------------------------------------------
# Record packing
# ----------------------------------------------------------------------------

def hex_record(value, bits):
    assert 0 <= value < (1 << bits)
    assert value != (1 << bits) - 1, "an all-ones record would read as the end marker"
    return f"{value:0{(bits + 3) // 4}x}"


def pack_rxv(item):
    value = (item.gap << 193) | (int(item.last) << 192) | arith.pack_vector(item.vector)
    return hex_record(value, RXV_BITS)


def pack_chest(beat):
    value = (beat.gap << 141) | (beat.rb << 131) | (beat.beat << 128) | beat.data
    return hex_record(value, CHEST_BITS)


def pack_expect(output):
    cycle, kind, last, llr_a, llr_b = output
    value = (cycle << 197) | (kind << 193) | (last << 192) | (llr_a << 96) | llr_b
    return hex_record(value, EXPECT_BITS)


def pack_control(control):
    cycle, kind, value = control
    return hex_record((cycle << 72) | (kind << 64) | value, CONTROL_BITS)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def slot_spacing(lanes):
    return model.FRAME_PERIOD // (model.PARTITIONS * lanes)


def slot_period(lanes):
    return model.PARTITIONS * slot_spacing(lanes)


# The power window of the full load spans ten frame periods or more, so two
# lanes play the symbols twice.
WORKLOAD_SYMBOLS = (32, 16, 16)
STEADY_CYCLES    = 10 * model.FRAME_PERIOD


def build_workload(run):
    seg = run.segment()
    seg.steady = True
    for size in WORKLOAD_SYMBOLS * run.lanes:
        seg.rxv.symbol(size)
    seg.chest.load_all(range(32))

    # reloads in traffic
    starts = seg.starts()
    for rb in run.draw.sample(range(32), 10):
        seg.chest.load(rb, run.draw.between(starts[32][1], starts[-1][1]))


def check_workload(run):
    segment = run.segments[0].segment
    accepts = segment.rxv_accepts
    spacing = slot_spacing(run.lanes)

    # every slot taken, one RB per slot with its subcarriers back to back
    expected = [accepts[0] + spacing * (n // model.SUBCARRIERS) + n % model.SUBCARRIERS
                for n in range(len(accepts))]
    assert accepts == expected, "workload does not fill every slot"
    starts = [b.start for b in segment.blocks]
    assert starts == list(range(starts[0], starts[0] + spacing * len(starts), spacing))
    assert len(accepts) == sum(WORKLOAD_SYMBOLS) * run.lanes * model.SUBCARRIERS
    assert not segment.errors
    assert all(b.loaded and not b.mark and b.configs[0].lms_enable for b in segment.blocks)
    assert len(segment.estimates) == 42
    first, last = run.segments[0].steady_window
    assert last - first >= STEADY_CYCLES, f"full load over {last - first} cycles"


GAPS_SYMBOLS = (16, 8)


def build_gaps(run):
    seg = run.segment()
    seg.chest.load_all(range(16))
    scale = slot_period(run.lanes) // slot_period(2)
    for size in GAPS_SYMBOLS:
        for index in range(size):
            if run.draw.chance(0.3):
                seg.rxv.idle(run.draw.between(1, 8))

            # Keep the idle cycles inside one RB below the slot period, which is
            # what a retarget adds, so that no RB closes padded.
            budget = scale * run.draw.choice((0, 4, 10, 20, 40))
            idle = [0] * (model.SUBCARRIERS - 1)
            while budget > 0:
                step = min(budget, run.draw.between(1, 6))
                idle[run.draw.below(len(idle))] += step
                budget -= step
            seg.rxv.rb(index, last=index == size - 1, idle=idle)
        seg.channel.drift()


def check_gaps(run):
    blocks = run.segments[0].segment.blocks
    period = slot_period(run.lanes)
    assert not run.segments[0].segment.errors
    assert not any(b.padded or b.mark for b in blocks)
    retargeted = [b for b in blocks if b.retargeted]
    assert 5 <= len(retargeted) < len(blocks) - 5, f"{len(retargeted)} retargets"

    # some RBs close in the second half of their moved slot period
    late = sum(1 for b in retargeted if b.closed >= b.start - period // 2)
    assert late >= 2, f"{late} RBs close late after a retarget"


def build_rst_core(run):
    first = run.segment()
    first.configure(0, model.Config(llr_shift=13))
    first.traffic_until(UPDATE_WINDOW + 200)
    first.chest.load_all(range(32))

    # Reset one cycle after the sixth subcarrier of an RB, once the configuration
    # has reached the lanes, so that an RB is open and the seventh is presented.
    # The estimates of RBs 4 to 7 are the last complete ones of their
    # partitions, and the reset cuts a partial one of RB 3.
    reset = next(b.subcarriers[5].accept + 1 for b in first.preview()
                 if b.subcarriers[5].accept >= UPDATE_WINDOW + 60)
    for rb in (4, 5, 6, 7):
        first.chest.load(rb, reset - 27 + model.BEATS * (rb - 4))
    first.chest.load(3, reset - 3)
    first.core_reset(reset, cycles=1)

    # Access in the first cycle after the reset. RBs 4 to 7 keep their matrices
    # in memory but not their valid bits, so their first use finds no matrix.
    second = run.segment()
    for _ in range(2):
        second.rxv.symbol(8)
    second.chest.load_all(range(4))
    starts = {}
    for index, start in second.starts():
        starts.setdefault(index, []).append(start)
    for rb in range(4, 8):
        second.chest.load(rb, starts[rb][0] + 30)
    last_unloaded = max(starts[rb][0] for rb in range(4, 8))
    read = last_unloaded + STATUS_GUARD + 20
    second.read_status(read)

    # reset in the first RB whose fourth subcarrier comes after the read
    second.traffic_until(read + RING_OP_CYCLES + slot_period(run.lanes), size=8)
    second.core_reset(next(b.subcarriers[3].accept + 1 for b in second.preview()
                           if b.subcarriers[3].accept >= read + RING_OP_CYCLES))

    third = run.segment()
    third.rxv.symbol(4)
    third.chest.load_all(range(4))


def check_rst_core(run):
    first = run.segments[0].segment
    reset = run.segments[0].stop
    assert run.segments[0].closing[2] == 1
    assert first.rxv_accepts[-1] == reset - 1 and first.chest_accepts[-1] == reset - 1
    assert len(first.rxv_accepts) % model.SUBCARRIERS == 6, "no RB open at the reset"
    assert len(run.segments[0].files["rxv"]) == len(first.rxv_accepts) + 1
    assert len(run.segments[0].files["chest"]) == len(first.chest_accepts) + 1
    assert reset > UPDATE_WINDOW
    released = len(first.outputs)
    assert 0 < released < len(first.rxv_accepts)
    assert any(b.start >= reset for b in run.segments[0].preview()), "no RB waits for its slot at the reset"
    assert [e.rb for e in first.estimates[-4:]] == [4, 5, 6, 7]

    second = run.segments[1].segment
    assert second.rxv_accepts[0] == 0 and second.chest_accepts[0] == 0
    assert all(b.kind == 0 and b.configs[0].llr_shift == 13 for b in second.blocks)
    unloaded = [b.index for b in second.blocks if not b.loaded]
    assert unloaded == [4, 5, 6, 7], unloaded
    assert [e[0] for e in second.errors] == ["unloaded_error"] * 4
    assert run.segments[1].read_values[0][1] >> model.STATUS_BIT["unloaded_error"] & 1
    assert not first.errors

    third = run.segments[2].segment
    assert all(b.loaded for b in third.blocks) and not third.errors
    assert third.outputs


def build_rst_ring(run):
    seg = run.segment()
    seg.configure(0, model.Config(lms_shift=5, llr_shift=10))
    seg.rxv.idle(UPDATE_WINDOW - 20)
    seg.rxv.symbol(16)
    seg.chest.load_all(range(16), earliest=UPDATE_WINDOW - 220)

    # ring reset and update after the third RB has started
    event = seg.starts()[2][1] + 2
    seg.configure(event, model.Config(lms_shift=5, llr_shift=14), ring_reset=True)
    seg.traffic_until(event + UPDATE_WINDOW, size=8)


def check_rst_ring(run):
    segment = run.segments[0].segment
    event = run.segments[0].ring_changes[-1][0]
    assert segment.blocks[0].start >= UPDATE_WINDOW and segment.blocks[0].kind == 2
    before = [b for b in segment.blocks if b.start < event]
    assert len(before) == 3 and all(b.kind == 2 and b.configs[1].llr_shift == 10 for b in before)
    check_update(segment)


def build_ring_update(run):
    seg = run.segment()
    seg.rxv.symbol(16)

    # Each ring operation starts as the one before ends. The first update
    # follows the second RB's start, and the second flips the toggle back to
    # its reset value.
    first = seg.starts()[1][1] + 1
    read = first + RING_OP_CYCLES
    second = read + RING_OP_CYCLES
    seg.traffic_until(second + UPDATE_WINDOW + 200, size=16)
    seg.chest.load_all(range(16))
    seg.configure(first, model.Config(llr_shift=13))
    seg.read_status(read)
    seg.configure(second, model.Config(llr_shift=11))


def check_ring_update(run):
    segment = run.segments[0].segment
    assert [o[1] for o in segment.outputs].count(0) > 0
    check_update(segment)
    late = [b for b in segment.blocks if b.kind == 2 and b.configs[1].llr_shift == 11]
    assert len(late) >= 8, f"{len(late)} RBs after the second update"


def check_update(segment):
    kinds = [o[1] for o in segment.outputs]
    assert kinds.count(1) > 0 and kinds.count(2) > 0
    distinct = sum(1 for o in segment.outputs if o[1] == 1 and o[3] != o[4])
    assert distinct > len(kinds) // 10, "the two settings give the same soft bits"
    assert not segment.errors


def build_protocol(run):
    seg = run.segment()
    seg.chest.load_all(range(PROTOCOL_LONG))

    # symbol A
    seg.rxv.symbol(8)

    # symbol B, where RB 2 stops after five subcarriers
    seg.rxv.rb(0)
    seg.rxv.rb(1)
    seg.rxv.rb(2, count=5)
    seg.rxv.idle(120)
    for index in range(3, 8):
        seg.rxv.rb(index, last=index == 7)
    seg.channel.drift()

    # symbol C
    seg.rxv.symbol(8)

    # symbol D with rxv_last on the seventh subcarrier of RB 3
    for index in range(3):
        seg.rxv.rb(index)
    seg.rxv.rb(3, count=7, last=True)

    # symbol E with rxv_last on the first subcarrier of RB 0
    seg.rxv.rb(0, count=1, last=True)

    # symbol F reads the RBs marked in D and E again
    seg.rxv.symbol(8)

    # Every error kind of the ingress is set by now. The read runs under
    # symbols H and I, whose own gap error comes after it.
    last_error = max(b.closed for b in seg.preview() if b.padded)
    seg.read_status(last_error + STATUS_GUARD + 20)

    # In symbol H, RB 0 closes short at its moved target, so every RB of the
    # symbol is marked, three in a row in each partition. Symbol I reads them
    # all again and shows any write-back that should have been dropped.
    seg.rxv.rb(0, count=5)
    seg.rxv.idle(120)
    for index in range(1, PROTOCOL_LONG):
        seg.rxv.rb(index, last=index == PROTOCOL_LONG - 1)
    seg.channel.drift()
    seg.rxv.symbol(PROTOCOL_LONG)


PROTOCOL_LONG = 12


def check_protocol(run):
    segment = run.segments[0].segment
    names = [e[0] for e in segment.errors]
    assert names == ["rxv_gap_error", "rxv_last_error", "rxv_last_error", "rxv_gap_error"], names
    short = segment.blocks[10]
    assert short.retargeted and short.closed == short.start == segment.errors[0][1]
    assert short.real_count() == 5 and segment.blocks[11].opened > short.closed
    assert [b.real_count() for b in segment.blocks if b.has_last and b.padded] == [7, 1]
    marked = [(n, b.index) for n, b in enumerate(segment.blocks) if b.mark]
    long_first = 37
    expected = [(10, 2), (11, 3), (12, 4), (13, 5), (14, 6), (15, 7), (27, 3), (28, 0)]
    expected += [(long_first + index, index) for index in range(PROTOCOL_LONG)]
    assert marked == expected, marked
    assert all(b.loaded for b in segment.blocks)
    assert all(not b.mark for b in segment.blocks[long_first + PROTOCOL_LONG:])
    check_dropped_write_backs(run, segment.blocks[long_first:long_first + PROTOCOL_LONG])


def check_dropped_write_backs(run, marked):
    """Every marked RB, written back against its mark, changes the soft bits
    of the next RB of its index."""
    lists = model.load_lists()
    segment = run.segments[0].segment
    for block in marked:
        position = segment.blocks.index(block)
        same = [copy.deepcopy(b) for b in segment.blocks if b.index == block.index]
        estimates = [e for e in segment.estimates if e.rb == block.index]
        kept = [b for b in same if b.start == block.start][0]
        kept.mark = False
        model.run_lanes(same, estimates, segment.plan, lists)
        later = [b for b in same if b.start > block.start]
        assert later, f"RB {block.index} is not used again after its write-back"
        following = later[0]
        original = [b for b in segment.blocks[position + 1:] if b.index == block.index][0]
        changed = sum(1 for i, s in enumerate(original.subcarriers)
                      if s.real and following.llrs_a[i] != original.llrs_a[i])
        assert changed > 0, f"a write-back of RB {block.index} would not change its next use"


def build_unloaded(run):
    seg = run.segment()
    seg.chest.load_all([0, 1, 2, 3, 4, 6, 7])
    for _ in range(4):
        seg.rxv.symbol(8)

    # RB 5 completes exactly at its second start, so its first two uses find no matrix
    starts = [s for index, s in seg.starts() if index == 5]
    seg.chest.load_ending(5, starts[1])
    seg.read_status(starts[1] + STATUS_GUARD + 20)


def check_unloaded(run):
    segment = run.segments[0].segment
    unloaded = [b for b in segment.blocks if not b.loaded]
    assert [b.index for b in unloaded] == [5, 5]
    zero_cycles = {s.accept + model.LATENCY for b in unloaded for s in b.subcarriers}
    assert all(o[3] == 0 and o[4] == 0 for o in segment.outputs if o[0] in zero_cycles)
    assert sum(1 for o in segment.outputs if o[3] == 0) == len(zero_cycles)
    assert [e[0] for e in segment.errors] == ["unloaded_error", "unloaded_error"]


# Beats of one estimate with idle cycles between them: (gap, beat, spare data).
# Beat 1 comes twice, and the later copy after a long gap is the one kept.
SCATTERED_BEATS = ((0, 3, False), (2, 0, False), (1, 4, False), (3, 1, True),
                   (1, 5, False), (20, 1, False), (2, 2, False))
SCATTER_LEAD = 100


def build_est_race(run):
    seg = run.segment()

    # In every partition an estimate gathered over idle cycles
    cycle = 0
    for rb in range(model.PARTITIONS):
        data = model.split_beats(seg.channel.estimate(rb))
        spare = model.split_beats(seg.channel.estimate(rb))
        for gap, beat, stale in SCATTERED_BEATS:
            cycle += gap
            seg.chest.put(cycle, rb, beat, spare[beat] if stale else data[beat])
        cycle += 4
    seg.chest.load_all(range(model.PARTITIONS, 8), earliest=cycle)
    run.scatter_end = cycle
    seg.rxv.idle(SCATTER_LEAD)
    for _ in range(4):
        seg.rxv.symbol(8)
    starts = {}
    for index, start in seg.starts():
        starts.setdefault(index, []).append(start)

    # completion one cycle before the start, and at the start
    seg.chest.load_ending(2, starts[2][1] - 1)
    seg.chest.load_ending(5, starts[5][1])

    # RB 2 discards the partial RB 6 of its partition, RB 7 in between does not
    begin = starts[0][1] - 40
    data6 = model.split_beats(seg.channel.estimate(6))
    for beat in range(3):
        seg.chest.put(begin + beat, 6, beat, data6[beat])
    seg.chest.load(7, begin + 3)
    data2 = model.split_beats(seg.channel.estimate(2))
    seg.chest.put(begin + 12, 2, 0, data2[0])
    for beat in range(3, model.BEATS):
        seg.chest.put(begin + 10 + beat, 6, beat, data6[beat])

    # repeated beat number, where the second beat 4 counts
    data1 = model.split_beats(seg.channel.estimate(1))
    spare = model.split_beats(seg.channel.estimate(1))
    late = starts[1][2] - 30
    for offset, beat in enumerate((0, 1, 2, 4, 3)):
        seg.chest.put(late + offset, 1, beat, spare[4] if beat == 4 else data1[beat])
    seg.chest.put(late + 5, 1, 4, data1[4])
    seg.chest.put(late + 6, 1, 5, data1[5])
    run.race = starts
    seg.read_status(starts[2][1] + STATUS_GUARD)


def check_est_race(run):
    segment = run.segments[0].segment
    completes = {}
    for e in segment.estimates:
        completes.setdefault(e.rb, []).append(e.complete)
    starts = run.race
    assert starts[2][1] - 1 in completes[2]
    assert starts[5][1] in completes[5]
    by_start = {b.start: b for b in segment.blocks}
    assert by_start[starts[5][1]].cancelled and not by_start[starts[2][1]].cancelled
    assert len(completes[6]) == 1
    assert [e[0] for e in segment.errors] == ["chest_partial_error"] * 3
    assert run.segments[0].read_values[0][1] >> model.STATUS_BIT["chest_partial_error"] & 1
    assert all(b.loaded for b in segment.blocks)
    first_start = {}
    for b in segment.blocks:
        first_start.setdefault(b.index, b.start)
    for rb in range(model.PARTITIONS):
        assert completes[rb][0] < first_start[rb] and completes[rb][0] < run.scatter_end


# RBs of small_symbols with weak channels. Without LMS every use of an RB
# sees the same matrix.
ZERO_COLUMN_RB   = 5
NEAR_ZERO_RBS    = {6: (64, 128), 3: (1, 64)}
OVERLOAD_RB      = 7
OVERLOAD_SIGMA   = 24.0

# The partition's own sign-off plays this bench with the partition under test
# as partition 0, so the RB whose metrics end just below saturation is RB 4.
SATURATION_RB      = 4
SATURATION_VECTORS = 12
SATURATION_SEED    = 209


SMALL_SYMBOLS = (1, 1, 1, 2, 3, 8, 8)


def build_small_symbols(run):
    seg = run.segment()
    channel = seg.channel
    channel.set_matrix(ZERO_COLUMN_RB, zero_column_matrix(run.draw))
    for rb, (low, high) in NEAR_ZERO_RBS.items():
        channel.set_matrix(rb, near_zero_matrix(run.draw, low, high))
    channel.set_matrix(OVERLOAD_RB, random_matrix(run.draw, OVERLOAD_SIGMA), railed=True)
    config = model.Config(lms_enable=0)
    seg.configure(0, config)
    seg.rxv.idle(1180)
    seg.chest.load_all(range(8), earliest=1000)

    # first use of RB 4, every subcarrier at the edge of metric saturation
    h = arith.unpack_matrix(loaded_word(seg.chest, SATURATION_RB))
    tuning = Draw(SATURATION_SEED)
    lists = model.load_lists()
    channel.choose_vectors(SATURATION_RB, [near_saturation_vector(tuning, h, lists, config.llr_shift)
                                           for _ in range(SATURATION_VECTORS)])
    for size in SMALL_SYMBOLS:
        seg.rxv.symbol(size)


ODD_SYMBOLS = (5, 7, 5, 7, 5, 13)


def build_odd_symbols(run):
    seg = run.segment()
    seg.chest.load_all(range(13))
    for size in ODD_SYMBOLS:
        seg.rxv.symbol(size)


def count_reuse(run):
    """RBs that start exactly 192 cycles after the previous RB of their index,
    and those of them that no other rule holds back."""
    period = slot_period(run.lanes)
    previous = {}
    at_limit = 0
    waits = 0
    newest = None
    for b in run.segments[0].segment.blocks:
        if b.index in previous and b.start == previous[b.index] + model.REUSE_DISTANCE:
            at_limit += 1

            # the slot one period earlier follows the previous RB's start
            if b.start - period > newest:
                waits += 1
        previous[b.index] = b.start
        newest = b.start
    return at_limit, waits


def check_loaded(run):
    segment = run.segments[0].segment
    assert not segment.errors and all(b.loaded for b in segment.blocks)


def check_odd_symbols(run):
    assert not run.segments[0].controls, "the test-clock run of this case needs it without ring events"
    at_limit, waits = count_reuse(run)
    assert at_limit >= 5, f"{at_limit} RBs start at the reuse limit"

    # At one lane a symbol of five or more RBs already puts its successor's RB 0
    # on the reuse limit through the slot order, so only two lanes show waits.
    if run.lanes == 2:
        assert waits >= 4, f"{waits} RBs wait for their in-flight predecessor"

    # RB 0 after a symbol of an odd size skips the slots of the other partitions
    blocks = run.segments[0].segment.blocks
    spacing = slot_spacing(run.lanes)
    skips = sum(1 for earlier, b in zip(blocks, blocks[1:])
                if b.index == 0 and b.start - earlier.start > spacing)
    assert skips >= 5, f"{skips} symbol changes skip a slot"
    check_loaded(run)


def check_small_symbols(run):
    at_limit, waits = count_reuse(run)
    assert waits >= 5, f"{waits} RBs wait for their in-flight predecessor"
    check_loaded(run)
    blocks = run.segments[0].segment.blocks
    assert all(b.kind == 2 and b.configs[1].lms_enable == 0 for b in blocks)
    check_weak_channels(run)


def check_weak_channels(run):
    """Zero and near-zero column norms, path metrics above 2^23 and at the
    saturation value, and soft bits that depend on the exact saturation
    value occur in the run."""
    segment = run.segments[0].segment
    with ArithProbe() as probe:
        model.run_lanes(copy.deepcopy(segment.blocks), segment.estimates, segment.plan, model.load_lists())
    norms = probe.norms
    top = (1 << arith.METRIC_BITS) - 1
    assert norms.count(0) >= 2, "no zero column norm"
    for low, high in NEAR_ZERO_RBS.values():
        assert any(low <= n < high for n in norms), f"no column norm in [{low}, {high})"
    above = sum(1 for m in probe.metrics if (1 << (arith.METRIC_BITS - 1)) <= m < top)
    saturated = probe.metrics.count(top)
    assert above >= 8 and saturated >= 8, f"{above} path metrics above 2^23, {saturated} saturated"

    # soft bits that a saturation value 512 lower would change
    lowered = copy.deepcopy(segment.blocks)
    with LoweredSaturation(SATURATION_BAND):
        model.run_lanes(lowered, segment.estimates, segment.plan, model.load_lists())
    changed = [b.index for b, other in zip(segment.blocks, lowered)
               for i, s in enumerate(b.subcarriers) if s.real and b.llrs_b[i] != other.llrs_b[i]]
    assert changed.count(SATURATION_RB) == SATURATION_VECTORS, \
        f"{changed.count(SATURATION_RB)} subcarriers of RB {SATURATION_RB} depend on the saturation value"


class StuckCell:
    """One stuck-at cell for the second MBIST pass, named by its macro's ring
    flag: 10 p + k for macro k of partition p, 40 + m for delay-buffer macro m.
    A cell with a start cycle is stuck only from that MBIST cycle on."""

    def __init__(self, flag, word, bit, value, start=0):
        words, bits = macro_shape(flag)
        assert 0 <= word < words and 0 <= bit < bits
        assert 0 <= start < min(MBIST_CYCLES, 1 << 12)
        self.flag = flag
        self.word = word
        self.bit = bit
        self.value = value
        self.start = start

    def event_value(self):
        return (self.flag | (self.word << 8) | (self.bit << 16) | (self.value << 24)
                | (self.start << 28) | (MBIST_DONE_CLEAR << 40) | (MBIST_FAIL_CLEAR << 48))


def macro_shape(flag):
    if flag >= 40:
        return 256, 64
    if flag % 10 < 6:
        return 256, 128
    return 64, 256


def march_reads(words, word):
    """Operations of March C- that read `word`, counted from the first one,
    in the ascending and in the descending elements."""
    ascending = [words + 2 * word, 3 * words + 2 * word]
    descending = [5 * words + 2 * (words - 1 - word), 7 * words + 2 * (words - 1 - word),
                  9 * words + (words - 1 - word)]
    return ascending, descending


# A cell in every macro kind. Delay-buffer macro 2 and channel macros 3 and 5
# have engines of their own, and a buffer macro shares a lane's pair. The
# buffer cell sticks once the ascending elements are done (5 operations per
# word), so only the descending elements can find it.
BUFFER_WORDS  = 64
DESCENT_START = 5 * BUFFER_WORDS

MBIST_FAULTS = (StuckCell(42, 0xa5, 37, 1), StuckCell(35, 0x3c, 101, 0),
                StuckCell(3, 0xff, 0, 1), StuckCell(37, 0x05, 77, 1, start=DESCENT_START))


def build_mbist(run):
    first = run.segment()
    first.chest.load_all(range(4))
    first.rxv.symbol(4)
    last_output = max(s.accept for b in first.preview() for s in b.subcarriers if s.real) + model.LATENCY
    first.mbist(last_output + DRAIN_MARGIN, MBIST_FAULTS)

    second = run.segment()
    second.chest.load_all(range(8))
    for _ in range(2):
        second.rxv.symbol(8)
    second.read_status(100)


def check_mbist(run):
    first, second = (s.segment for s in run.segments)
    flags = [fault.flag for fault in run.segments[0].faults]
    assert len(set(flags)) == len(flags) <= 4
    assert {macro_shape(flag) for flag in flags} == {(256, 64), (256, 128), (64, 256)}
    assert len(first.outputs) == 4 * model.SUBCARRIERS
    assert all(b.loaded for b in second.blocks) and not second.errors

    # every late cell lies between its word's ascending and descending reads,
    # with the engine's whole overhead as margin on each side
    for fault in run.segments[0].faults:
        if fault.start:
            ascending, descending = march_reads(macro_shape(fault.flag)[0], fault.word)
            assert max(ascending) + MBIST_OVERHEAD < fault.start < min(descending) - MBIST_OVERHEAD


# MBIST raised over one symbol at full load. The first segment stops at the
# latest MBIST start that the bench can be given, counted from the first
# acceptance, and the bench may raise mbist_mode at any earlier cycle.
MBIST_TRAFFIC_LATEST = 400


def build_mbist_traffic(run):
    first = run.segment()
    first.chest.load_all(range(8))
    first.rxv.symbol(8)
    start = first.preview()[0].subcarriers[0].accept
    first.mbist(start + MBIST_TRAFFIC_LATEST)

    # MBIST clears the estimates, so all are loaded again
    second = run.segment()
    second.chest.load_all(range(8))
    for _ in range(2):
        second.rxv.symbol(8)
    second.read_status(100)


def check_mbist_traffic(run):
    first, second = (s.segment for s in run.segments)
    accepts = first.rxv_accepts
    spacing = slot_spacing(run.lanes)
    expected = [accepts[0] + spacing * (n // model.SUBCARRIERS) + n % model.SUBCARRIERS
                for n in range(len(accepts))]
    assert len(accepts) == 8 * model.SUBCARRIERS and accepts == expected, "symbol not at full load"
    assert accepts[-1] < run.segments[0].stop and not first.outputs
    assert all(b.loaded for b in first.blocks) and not first.errors
    assert sorted({b.lane for b in first.blocks}) == list(range(run.lanes))
    assert all(b.loaded for b in second.blocks) and not second.errors
    assert len(second.outputs) == 16 * model.SUBCARRIERS


RUNS = {
    "workload":      (build_workload,      check_workload,      101),
    "gaps":          (build_gaps,          check_gaps,          102),
    "rst_core":      (build_rst_core,      check_rst_core,      103),
    "rst_ring":      (build_rst_ring,      check_rst_ring,      104),
    "ring_update":   (build_ring_update,   check_ring_update,   105),
    "protocol":      (build_protocol,      check_protocol,      106),
    "unloaded":      (build_unloaded,      check_unloaded,      107),
    "est_race":      (build_est_race,      check_est_race,      108),
    "small_symbols": (build_small_symbols, check_small_symbols, 109),
    "odd_symbols":   (build_odd_symbols,   check_odd_symbols,   110),
    "mbist":         (build_mbist,         check_mbist,         111),
    "mbist_traffic": (build_mbist_traffic, check_mbist_traffic, 112),
}


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

HEADER = "// Generated by model/gen_cases.py; do not edit."


def write_records(path, records):
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        for record in records:
            handle.write(record + "\n")


def write_run(run, directory):
    os.makedirs(directory, exist_ok=True)
    for name in os.listdir(directory):
        if name.endswith(".hex"):
            os.remove(os.path.join(directory, name))
    header = (len(run.segments) << 24) | (run.lanes << 16) | model.LATENCY
    write_records(os.path.join(directory, "run.hex"), [hex_record(header, HEADER_BITS)])
    for k, seg in enumerate(run.segments):
        for kind, records in seg.files.items():
            write_records(os.path.join(directory, f"seg{k}_{kind}.hex"), records)


def write_trace(run, directory):
    os.makedirs(directory, exist_ok=True)
    for k, seg in enumerate(run.segments):
        with open(os.path.join(directory, f"{run.name}_seg{k}.txt"), "w") as handle:
            handle.write("\n".join(seg.segment.trace_lines()) + "\n")
            handle.write("accept " + " ".join(str(c) for c in seg.segment.rxv_accepts) + "\n")
            handle.write("ready " + " ".join(str(c) for c in seg.segment.ready_cycles) + "\n")


def run_cycles(run):
    total = 0
    for seg in run.segments:
        total += seg.end
        if seg.closing is not None and seg.closing[1] == CONTROL_RESET:
            total += seg.closing[2]
    return total


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Writes the testbench vectors of every run.")
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("--lanes", type=int, default=1, choices=(1, 2))
    parser.add_argument("--runs", default=",".join(RUNS))
    parser.add_argument("--trace", help="folder for readable per-RB traces")
    args = parser.parse_args()

    lists = model.load_lists()
    total = 0
    began = time.time()
    for name in args.runs.split(","):
        build, check, seed = RUNS[name]
        run = RunBuilder(name, args.lanes, seed)
        build(run)
        for seg in run.segments:
            seg.finish(lists)
            assert seg.segment.storage_peak <= model.STORAGE_DEPTH, f"{name}: ingress storage overflow"
        check(run)
        write_run(run, os.path.join(args.out, name))
        if args.trace:
            write_trace(run, args.trace)
        cycles = run_cycles(run)
        total += cycles
        outputs = sum(len(seg.segment.outputs) for seg in run.segments)
        blocks = sum(len(seg.segment.blocks) for seg in run.segments)
        peak = max(seg.segment.storage_peak for seg in run.segments)
        print(f"{name:14s} segments {len(run.segments)}  cycles {cycles:6d}  rbs {blocks:4d}  "
              f"outputs {outputs:5d}  storage_peak {peak:2d}")
    print(f"total cycles {total}  time {time.time() - began:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
