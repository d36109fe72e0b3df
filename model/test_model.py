# ============================================================================
# test_model.py : hand-worked checks of the port model
# ============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mdet_arith as arith
import mdet_model as model

LISTS = model.load_lists()
ZERO = model.ZERO_VECTOR


def items(gaps, lasts=()):
    return [model.RxvItem(gap, k in lasts, ZERO) for k, gap in enumerate(gaps)]


def back_to_back(count, first_gap=0, lasts=()):
    return items([first_gap] + [1] * (count - 1), lasts)


def random_channel(draw, sigma=200):
    return [[(round(draw.gauss(0, sigma)), round(draw.gauss(0, sigma))) for _ in range(arith.USERS)]
            for _ in range(arith.ANTENNAS)]


def receive(h, x):
    y = []
    for a in range(arith.ANTENNAS):
        re = sum(h[a][u][0] * x[u][0] - h[a][u][1] * x[u][1] for u in range(arith.USERS))
        im = sum(h[a][u][0] * x[u][1] + h[a][u][1] * x[u][0] for u in range(arith.USERS))
        y.append((arith.sat(round(re / 8), 12), arith.sat(round(im / 8), 12)))
    return y


def estimate_beats(rb, word, last_cycle, previous_cycle):
    """Six beats ending at last_cycle, gaps counted from previous_cycle."""
    beats = []
    data = model.split_beats(word)
    cycle = previous_cycle
    for k in range(model.BEATS):
        target = last_cycle - model.BEATS + 1 + k
        gap = target if cycle is None else target - cycle
        beats.append(model.ChestBeat(gap, rb, k, data[k]))
        cycle = target
    return beats


# ----------------------------------------------------------------------------
# Ingress timing
# ----------------------------------------------------------------------------

def test_first_acceptance():
    for lanes in (2, 1):
        ingress, accepts = model.play_rxv(back_to_back(12), lanes)
        block = ingress.blocks[0]
        assert accepts == list(range(12)), accepts
        assert block.start == 24 and block.lane == 0 and block.partition == 0
        assert [s.seq for s in block.subcarriers] == list(range(12))


def test_full_rate_and_half_rate():
    _, accepts = model.play_rxv(back_to_back(48), 2)
    assert accepts == list(range(48))

    # one lane, RB 1 waiting for partition 1 at phase 24 (t = 48)
    ingress, accepts = model.play_rxv(back_to_back(24), 1)
    assert accepts[12] == 24 and accepts[-1] == 35
    assert [b.start for b in ingress.blocks] == [24, 48]


def test_opening_window():
    # RB 1 presented at t = 24 still makes the slot at 36 (S <= t + 24)
    ingress, accepts = model.play_rxv(items([0] + [1] * 11 + [13] + [1] * 11), 2)
    assert accepts[12] == 24 and ingress.blocks[1].start == 36

    # one cycle later the slot at 36 is closer than 12 cycles, so RB 1 takes 84 and opens at 60
    ingress, accepts = model.play_rxv(items([0] + [1] * 11 + [14] + [1] * 11), 2)
    assert accepts[12] == 60 and ingress.blocks[1].start == 84
    assert 25 not in ingress.ready_cycles and 59 not in ingress.ready_cycles and 60 in ingress.ready_cycles

    # one lane, RB 1 making the slot at 48 when presented at t = 36 but not at t = 37
    ingress, accepts = model.play_rxv(items([0] + [1] * 11 + [25] + [1] * 11), 1)
    assert accepts[12] == 36 and ingress.blocks[1].start == 48
    ingress, accepts = model.play_rxv(items([0] + [1] * 11 + [26] + [1] * 11), 1)
    assert accepts[12] == 120 and ingress.blocks[1].start == 144
    assert 37 not in ingress.ready_cycles and 119 not in ingress.ready_cycles and 120 in ingress.ready_cycles


def test_retarget():
    # twelfth subcarrier at t = 30: target 24 moves to 72 (lane 1)
    ingress, accepts = model.play_rxv(items([0] + [1] * 10 + [20]), 2)
    block = ingress.blocks[0]
    assert accepts[-1] == 30
    assert block.retargeted and block.start == 72 and block.lane == 1
    assert not block.padded and not ingress.errors

    # twelfth subcarrier only at t = 72: RB 0 closes padded and the item opens RB 1
    ingress, accepts = model.play_rxv(items([0] + [1] * 10 + [62]), 2)
    first, second = ingress.blocks
    assert first.padded and first.mark and first.start == 72 and first.real_count() == 11
    assert ingress.errors[0] == ("rxv_gap_error", 72)
    assert accepts[-1] == 72 and second.index == 1 and second.opened == 72 and second.mark


def test_retarget_one_lane():
    # the target moves by the slot period of 96
    ingress, accepts = model.play_rxv(items([0] + [1] * 10 + [20]), 1)
    block = ingress.blocks[0]
    assert accepts[-1] == 30 and block.retargeted and block.start == 120 and block.lane == 0
    assert not block.padded and not ingress.errors

    # twelfth subcarrier at t = 119 still completes RB 0, at t = 120 it opens RB 1
    ingress, accepts = model.play_rxv(items([0] + [1] * 10 + [109]), 1)
    assert accepts[-1] == 119 and not ingress.blocks[0].padded and not ingress.errors
    ingress, accepts = model.play_rxv(items([0] + [1] * 10 + [110]), 1)
    first, second = ingress.blocks
    assert first.padded and first.start == 120 and ingress.errors[0] == ("rxv_gap_error", 120)
    assert accepts[-1] == 120 and second.index == 1 and second.opened == 120 and second.mark


def test_in_flight_wait():
    # symbols of one RB: RB 0 again only 192 cycles after its first start
    ingress, accepts = model.play_rxv(back_to_back(24, lasts=(11, 23)), 2)
    assert [b.start for b in ingress.blocks] == [24, 216]
    assert accepts[12] == 192
    assert [b.seq_base for b in ingress.blocks] == [0, 12]

    # one lane, symbols of two RBs, RB 0 skipping the slot at 120 and RB 1 following it
    ingress, accepts = model.play_rxv(back_to_back(48, lasts=(23, 47)), 1)
    assert [b.start for b in ingress.blocks] == [24, 48, 216, 240]
    assert accepts[24] == 192


def test_in_order_targets():
    # RB 17 moves from 228 to 276, so RB 0 may not take the slot at 264
    source = items([0] + [1] * 214 + [26] + [1] * 12, lasts=(215,))
    ingress, accepts = model.play_rxv(source, 2)
    last_block, next_block = ingress.blocks[17], ingress.blocks[18]
    assert accepts[215] == 240 and last_block.start == 276
    assert accepts[216] == 288 and next_block.index == 0 and next_block.start == 312


def test_last_and_suppress():
    # rxv_last on subcarrier 4 of RB 1, then a full symbol of two RBs
    source = back_to_back(12 + 5 + 24, lasts=(16, 40))
    ingress, _ = model.play_rxv(source, 2)
    blocks = ingress.blocks
    assert [b.index for b in blocks] == [0, 1, 0, 1]
    assert [b.mark for b in blocks] == [False, True, False, False]
    assert ingress.errors == [("rxv_last_error", 16)]
    assert blocks[2].seq_base == 24


# ----------------------------------------------------------------------------
# Estimates and order rule
# ----------------------------------------------------------------------------

def one_rb_symbols(count):
    return back_to_back(12 * count, lasts=tuple(12 * k + 11 for k in range(count)))


def test_order_rule():
    draw = random.Random(7)
    first = random_channel(draw)
    second = random_channel(draw)
    word_first = arith.pack_matrix(first)
    word_second = arith.pack_matrix(second)
    config = model.Config()
    plan = model.ConfigPlan(config)
    symbols = one_rb_symbols(3)

    # starts are 24, 216 and 408
    reference_first, h_after = arith.detect_rb(first, [ZERO] * 12, LISTS, 7, 12)
    reference_second, h_second_after = arith.detect_rb(second, [ZERO] * 12, LISTS, 7, 12)
    reference_written, _ = arith.detect_rb(h_after, [ZERO] * 12, LISTS, 7, 12)

    # completion at S - 1 is used
    beats = estimate_beats(0, word_first, 5, None) + estimate_beats(0, word_second, 215, 5)
    segment = model.Segment(2, symbols, beats, plan).run(LISTS)
    blocks = segment.blocks
    assert [b.start for b in blocks] == [24, 216, 408]
    assert blocks[0].llrs_a == reference_first
    assert blocks[1].llrs_a == reference_second and not blocks[1].cancelled

    # completion at S is not used, and it cancels that RB's write-back
    beats = estimate_beats(0, word_first, 5, None) + estimate_beats(0, word_second, 216, 5)
    segment = model.Segment(2, symbols, beats, plan).run(LISTS)
    blocks = segment.blocks
    assert blocks[1].llrs_a == reference_written and blocks[1].cancelled
    assert blocks[2].llrs_a == reference_second


def test_mark_blocks_write_back():
    draw = random.Random(11)
    matrices = [random_channel(draw) for _ in range(4)]
    beats = []
    previous = None
    for rb, h in enumerate(matrices):
        beats += estimate_beats(rb, arith.pack_matrix(h), 6 * rb + 5, previous)
        previous = 6 * rb + 5

    # the received data follow another channel, so every write-back moves the matrix
    actual = random_channel(draw)

    # RB 1 ends after five subcarriers and RB 2 and RB 3 inherit its mark
    source = back_to_back(17) + items([150] + [1] * 23) + back_to_back(48, first_gap=1)
    for k, item in enumerate(source):
        item.last = k in (40, 88)
        x = [(draw.choice(arith.LEVELS), draw.choice(arith.LEVELS)) for _ in range(arith.USERS)]
        item.vector = receive(actual, x)
    segment = model.Segment(2, source, beats, model.ConfigPlan(model.Config())).run(LISTS)
    blocks = segment.blocks
    assert [b.index for b in blocks] == [0, 1, 2, 3, 0, 1, 2, 3]
    assert [b.mark for b in blocks] == [False, True, True, True, False, False, False, False]
    assert [e[0] for e in segment.errors] == ["rxv_gap_error"]

    # RB 0 reads its own write-back, RB 2 still reads the estimate
    def vectors(block):
        return [s.vector for s in block.subcarriers]

    _, written = arith.detect_rb(matrices[0], vectors(blocks[0]), LISTS, 7, 12)
    reference_0, _ = arith.detect_rb(written, vectors(blocks[4]), LISTS, 7, 12)
    reference_2, _ = arith.detect_rb(matrices[2], vectors(blocks[6]), LISTS, 7, 12)
    assert blocks[4].llrs_a == reference_0
    assert blocks[6].llrs_a == reference_2


def test_unloaded_at_start():
    draw = random.Random(8)
    word = arith.pack_matrix(random_channel(draw))
    plan = model.ConfigPlan(model.Config())
    symbols = one_rb_symbols(2)
    segment = model.Segment(2, symbols, estimate_beats(0, word, 24, None), plan).run(LISTS)
    first, second = segment.blocks
    assert not first.loaded and second.loaded
    assert all(o[3] == 0 for o in segment.outputs[:12])
    assert segment.errors == [("unloaded_error", 24)]


def test_partial_discard():
    data = model.split_beats(1)
    beats = [model.ChestBeat(0, 0, 0, data[0]), model.ChestBeat(1, 0, 1, data[1]),
             model.ChestBeat(1, 1, 0, data[0]), model.ChestBeat(1, 0, 2, data[2]),
             model.ChestBeat(1, 4, 0, data[0])]
    beats += [model.ChestBeat(1, 0, k, data[k]) for k in range(model.BEATS)]
    accepts, estimates, errors = model.play_chest(beats)
    assert accepts == list(range(11))
    assert errors == [("chest_partial_error", 4), ("chest_partial_error", 5)]
    assert [(e.rb, e.complete) for e in estimates] == [(0, 10)]


# ----------------------------------------------------------------------------
# Release and arithmetic
# ----------------------------------------------------------------------------

def test_release():
    draw = random.Random(9)
    word = arith.pack_matrix(random_channel(draw))
    plan = model.ConfigPlan(model.Config())
    source = back_to_back(12 + 3, lasts=(14,))
    segment = model.Segment(2, source, estimate_beats(0, word, 5, None), plan).run(LISTS)
    assert [o[0] for o in segment.outputs] == [a + model.LATENCY for a in range(15)]
    assert [o[2] for o in segment.outputs] == [0] * 14 + [1]
    assert segment.blocks[1].padded and segment.blocks[1].mark


def test_noiseless_decode():
    draw = random.Random(10)
    for _ in range(3):
        h = random_channel(draw)
        symbols = [[(draw.choice(arith.LEVELS), draw.choice(arith.LEVELS)) for _ in range(arith.USERS)]
                   for _ in range(12)]
        vectors = [receive(h, x) for x in symbols]
        q, r = arith.qr_decompose(h)
        for x, y in zip(symbols, vectors):
            assert arith.hard_decision(arith.kbest(arith.rotate(q, y), r, LISTS)) == x
        llrs, _ = arith.detect_rb(h, vectors, LISTS, 7, 12)
        for x, values in zip(symbols, llrs):
            for u in range(arith.USERS):
                for b, bit in enumerate(arith.symbol_bits(*x[u])):
                    assert (values[4 * u + b] > 0) == bool(bit)


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    for name, test in tests:
        test()
        print(f"pass {name}")
    print(f"{len(tests)} tests passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
