import os
import random
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import are_model as m

ONE_BF16 = 0x3F80
ONE_FP32 = 0x3F800000


def bf16_beats(elements, slot=0, offset=0):
    halfwords = [0] * offset + list(elements)
    beats = []
    for start in range(0, len(halfwords), m.HALFWORDS):
        chunk = halfwords[start:start + m.HALFWORDS]
        tkeep = 0
        tdata = 0
        for h, value in enumerate(chunk):
            if start + h >= offset:
                tkeep |= 3 << (2 * h)
            tdata |= value << (16 * h)
        beats.append(m.Beat(slot, 0, tkeep, tdata))
    beats[-1].tlast = 1
    return beats


def single_peer(fmt=m.BF16, seeds=None):
    slice_model = m.Slice()
    slice_model.load(m.Config(fmt, 1, seeds))
    return slice_model


class Elements(unittest.TestCase):
    def test_unpack(self):
        self.assertEqual(m.unpack(ONE_BF16, m.BF16), (0, 127, 0x8000, False))
        self.assertEqual(m.unpack(ONE_FP32, m.FP32), (0, 127, 0x8000, False))
        self.assertEqual(m.unpack(0xC0490FDB, m.FP32), (1, 128, 0xC90F, False))
        self.assertEqual(m.unpack(0x0001, m.BF16), (0, 0, 0, False))
        self.assertEqual(m.unpack(0x7FC0, m.BF16), (0, 255, 0, True))
        self.assertEqual(m.unpack(0xFF800000, m.FP32), (1, 255, 0, True))

    def test_contribution(self):
        self.assertEqual(m.contribution(0, 127, 0x8000, 127), 1 << 22)
        self.assertEqual(m.contribution(1, 127, 0x8000, 127), -(1 << 22))
        self.assertEqual(m.contribution(0, 105, 0x8000, 127), 1)
        self.assertEqual(m.contribution(0, 104, 0xFFFF, 127), 0)
        self.assertEqual(m.contribution(0, 126, 0x8001, 127), 0x200040)


class Lfsr(unittest.TestCase):
    def test_first_steps(self):
        lfsr = m.Lfsr(0xACE1)
        states = [lfsr.step() for _ in range(8)]
        self.assertEqual(states, [0xE270, 0x7138, 0x389C, 0x1C4E, 0x0E27, 0xB313, 0xED89, 0xC2C4])

    def test_first_draw(self):
        self.assertEqual(m.Lfsr(0xACE1).draw(), 0xC4)

    def test_zero_seed(self):
        self.assertEqual(m.Lfsr(0).state, 0xACE1)
        zero = m.Lfsr(0)
        fixed = m.Lfsr(0xACE1)
        self.assertEqual([zero.draw() for _ in range(100)], [fixed.draw() for _ in range(100)])

    def test_period(self):
        lfsr = m.Lfsr(1)
        seen = set()
        while lfsr.state not in seen:
            seen.add(lfsr.state)
            lfsr.step()
        self.assertEqual(len(seen), 65535)
        self.assertEqual(lfsr.state, 1)
        self.assertNotIn(0, seen)


class Requantize(unittest.TestCase):
    def test_ones_single_peer(self):
        # 1.0 is 2^22 in the sum at E = 127, so X = 22 + 127 - 30 = 119 and every element is 256
        results = single_peer().packet(bf16_beats([ONE_BF16] * 32, slot=5))
        self.assertEqual(len(results), 1)
        self.assertEqual(results[0].tuser, 0x0577)
        self.assertEqual(results[0].codes, [0x78] * 32)

    def test_ones_fp32(self):
        halfwords = []
        for _ in range(32):
            halfwords += [0x0000, 0x3F80]
        slice_model = single_peer(m.FP32)
        results = slice_model.packet(bf16_beats(halfwords, slot=63, offset=3))
        self.assertEqual(results[0].tuser, 0x3F77)
        self.assertEqual(results[0].codes, [0x78] * 32)

    def test_stochastic_rounding(self):
        # 1.0625 scales to 272, halfway between 256 and 288; lane 0 draws 0xC4 first, so it rounds up
        elements = [0x3F88] + [ONE_BF16] * 31
        results = single_peer().packet(bf16_beats(elements))
        self.assertEqual(results[0].codes[0], 0x79)
        self.assertEqual(results[0].codes[1:], [0x78] * 31)

        # seed 1 reaches 0x0168 after eight steps, so the draw 0x68 rounds down
        seeds = [0x0001] + [0] * (m.LANES - 1)
        results = single_peer(seeds=seeds).packet(bf16_beats(elements))
        self.assertEqual(m.Lfsr(1).draw(), 0x68)
        self.assertEqual(results[0].codes[0], 0x78)

    def test_lane_draw_order(self):
        # 1.0625 scales to 272 everywhere, so each element rounds up exactly when its draw is 0x80 or more
        seeds = [0x1234, 0xBEEF, 0x0001, 0x8000, 0x5A5A, 0xFFFF, 0x0F0F, 0x7001]
        slice_model = single_peer(seeds=seeds)
        lfsrs = [m.Lfsr(seed) for seed in seeds]
        for _ in range(3):
            results = slice_model.packet(bf16_beats([0x3F88] * 32))
            expected = [0] * 32
            for lane, lfsr in enumerate(lfsrs):
                for row in range(4):
                    expected[8 * row + lane] = 0x79 if lfsr.draw() >= 0x80 else 0x78
            self.assertEqual(results[0].codes, expected)

    def test_four_draws_for_every_block(self):
        # zero and error blocks advance every lane by four draws too
        seeds = list(range(1, m.LANES + 1))
        slice_model = single_peer(seeds=seeds)
        slice_model.packet(bf16_beats([0] * 32))
        slice_model.packet(bf16_beats([0x7F80] * 32))
        for lane, seed in enumerate(seeds):
            lfsr = m.Lfsr(seed)
            for _ in range(8):
                lfsr.draw()
            self.assertEqual(slice_model.lfsrs[lane].state, lfsr.state)

    def test_seed_count(self):
        self.assertEqual(m.LANES, 8)
        with self.assertRaises(ValueError):
            m.Config(m.BF16, 1, [0] * 16)

    def test_saturation(self):
        # 1.9921875 scales to 510, above 448 whatever the draw
        elements = [0x3FFF, 0xBFFF] + [ONE_BF16] * 30
        for seed in (1, 0x1234, 0xFFFF):
            results = single_peer(seeds=[seed] * m.LANES).packet(bf16_beats(elements))
            self.assertEqual(results[0].codes[:2], [0x7E, 0xFE])
            self.assertEqual(results[0].scale, 119)

    def test_no_negative_zero(self):
        # -2^-20 next to 1.0 is 4 in the sum, 32/256 of the subnormal LSB, and draw 0xC4 does not carry
        elements = [0xB580] + [ONE_BF16] * 31
        results = single_peer().packet(bf16_beats(elements))
        self.assertEqual(results[0].codes[0], 0x00)

    def test_exponent_growth(self):
        # 1.0 then 2^10: the stored 2^22 shifts by 10, sum 2^22 + 2^12 at E = 137, X = 129
        slice_model = m.Slice()
        slice_model.load(m.Config(m.BF16, 2))
        self.assertEqual(slice_model.packet(bf16_beats([ONE_BF16] * 32)), [])
        results = slice_model.packet(bf16_beats([0x4480] * 32))
        self.assertEqual(results[0].scale, 129)
        self.assertEqual(results[0].codes, [0x78] * 32)
        self.assertEqual(slice_model.slots[0].sums[0], (1 << 22) + (1 << 12))

    def test_stored_shift_limit(self):
        # a negative sum shifted by min(40, 31) leaves -1
        slice_model = m.Slice()
        slice_model.load(m.Config(m.BF16, 2))
        slice_model.packet(bf16_beats([0xBF80] + [0] * 31))
        results = slice_model.packet(bf16_beats([0, 0x5380] + [0] * 30))
        self.assertEqual(slice_model.slots[0].sums[:2], [-1, 1 << 22])
        self.assertEqual(results[0].scale, 22 + 167 - 30)

    def test_zero_and_error_blocks(self):
        results = single_peer().packet(bf16_beats([0x8000, 0x0001] + [0] * 30))
        self.assertEqual(results[0].tuser, 0x8000)
        results = single_peer().packet(bf16_beats([0x7FC0] + [ONE_BF16] * 31))
        self.assertEqual(results[0].tuser, 0x40FF)
        self.assertEqual(results[0].codes, [0x00] + [0x78] * 31)

    def test_error_block_with_zero_sums(self):
        # NaN, Inf, zeros and subnormals leave every sum zero, and the error flag alone is set
        for fmt, words in ((m.BF16, [0x7FC0, 0xFF80, 0x0001, 0x8000]),
                           (m.FP32, [0x7F800000, 0xFFC00001, 0x807FFFFF, 0x00000000])):
            halfwords = []
            for word in (words * 8)[:m.BLOCK]:
                halfwords += [word] if fmt == m.BF16 else [word & 0xFFFF, word >> 16]
            results = single_peer(fmt).packet(bf16_beats(halfwords, slot=17))
            self.assertEqual((results[0].scale, results[0].error, results[0].zero), (0xFF, True, False))
            self.assertEqual(results[0].tuser, 0x51FF)
            self.assertEqual(results[0].codes, [0x00] * 32)

    def test_error_from_one_peer_over_cancelled_sums(self):
        # the first peer's Inf is kept in the slot while the two peers' ones cancel
        slice_model = m.Slice()
        slice_model.load(m.Config(m.BF16, 2))
        self.assertEqual(slice_model.packet(bf16_beats([0x7F80] + [ONE_BF16] * 31, slot=4)), [])
        results = slice_model.packet(bf16_beats([0] + [0xBF80] * 31, slot=4))
        self.assertEqual(slice_model.slots[4].sums, [0] * 32)
        self.assertEqual(results[0].tuser, 0x44FF)

    def test_zero_flag_only_without_error(self):
        for error in (False, True):
            scale, zero, codes = m.requantize([0] * 32, 130, error, [0xFF] * 32)
            self.assertEqual((scale, zero, codes), (0xFF if error else 0, not error, [0x00] * 32))
        results = single_peer(m.FP32).packet(bf16_beats([0x0001, 0x8000] * 32, slot=2))
        self.assertEqual(results[0].tuser, 0x8200)

    def test_scale_clamps_at_zero(self):
        # the smallest normal, 2^-126, is 2 at scale 2^-127
        results = single_peer().packet(bf16_beats([0x0080] * 32))
        self.assertEqual(results[0].scale, 0)
        self.assertEqual(results[0].codes, [0x40] * 32)

    def test_scale_clamps_after_cancellation(self):
        # 2^-99 and its negation keep E = 28 while 2^-120 leaves the sum 2, so p + E - 30 = -1
        slice_model = m.Slice()
        slice_model.load(m.Config(m.BF16, 2))
        self.assertEqual(slice_model.packet(bf16_beats([0x0E00, 0x0380] + [0] * 30)), [])
        results = slice_model.packet(bf16_beats([0x8E00] + [0] * 31))
        self.assertEqual(slice_model.slots[0].sums[:2], [0, 2])
        self.assertEqual(results[0].tuser, 0x0000)
        self.assertEqual(results[0].codes, [0x00, 0x70] + [0x00] * 30)

    def test_scale_stays_below_the_high_clamp(self):
        # 128 peers of the largest FP32 value sum to 2^30 - 2^14, so the scale stops at 253
        slice_model = m.Slice()
        slice_model.load(m.Config(m.FP32, 128))
        halfwords = [0xFFFF, 0x7F7F] * 16 + [0xFFFF, 0xFF7F] * 16
        for _ in range(128):
            results = slice_model.packet(bf16_beats(halfwords))
        self.assertEqual(slice_model.slots[0].sums[15:17], [(1 << 30) - (1 << 14), -(1 << 30) + (1 << 14)])
        self.assertEqual(results[0].scale, 253)
        self.assertEqual(results[0].codes, [0x7E] * 16 + [0xFE] * 16)


def e4m3_value(code):
    exponent = (code >> 3) & 0xF
    mantissa = code & 7
    if exponent == 0:
        magnitude = Fraction(mantissa, 512)
    else:
        magnitude = Fraction(8 + mantissa, 8) * Fraction(2) ** (exponent - 7)
    return -magnitude if code & 0x80 else magnitude


E4M3_GRID = sorted({abs(e4m3_value(code)) for code in range(0x7F)})


def element_value(word, fmt):
    sign, exponent, significand, _ = m.unpack(word, fmt)
    value = Fraction(significand) * Fraction(2) ** (exponent - 142)
    return -value if sign else value


class Properties(unittest.TestCase):
    def test_rounding_brackets_the_exact_value(self):
        rng = random.Random(7)
        for _ in range(300):
            exponent = rng.randrange(1, 255)
            width = rng.randrange(1, 30)
            sums = [rng.randrange(-(1 << width), 1 << width) for _ in range(32)]
            draws = [rng.randrange(256) for _ in range(32)]
            scale, zero, codes = m.requantize(sums, exponent, False, draws)
            self.assertEqual(zero, not any(sums))
            for value, draw, code in zip(sums, draws, codes):
                exact = Fraction(value) * Fraction(2) ** (exponent - 149 - (scale - 127))
                got = e4m3_value(code)
                if value == 0:
                    self.assertEqual(code, 0)
                    continue
                below = max([g for g in E4M3_GRID if g <= abs(exact)], default=Fraction(0))
                above = min([g for g in E4M3_GRID if g >= abs(exact)], default=Fraction(448))
                self.assertIn(abs(got), (below, above))
                if got:
                    self.assertEqual(got < 0, value < 0)
                if draw == 0:
                    self.assertEqual(abs(got), min(below, 448))

    def test_largest_element_lands_in_the_top_binade(self):
        rng = random.Random(8)
        for _ in range(200):
            exponent = rng.randrange(30, 255)
            sums = [rng.randrange(-(1 << 24), 1 << 24) for _ in range(32)]
            scale, _, codes = m.requantize(sums, exponent, False, [0] * 32)
            largest = max(abs(e4m3_value(code)) for code in codes)
            self.assertTrue(256 <= largest <= 448 or scale == 0, (scale, largest))

    def test_sum_follows_the_real_sum(self):
        # each contribution and each stored-sum shift truncates by less than one unit of the final exponent
        rng = random.Random(9)
        for fmt in (m.BF16, m.FP32):
            for _ in range(40):
                peers = rng.randrange(1, 9)
                slice_model = m.Slice()
                slice_model.load(m.Config(fmt, peers + 1))
                exact = [Fraction(0)] * 32
                for _ in range(peers):
                    center = rng.randrange(100, 140)
                    block = [rng.getrandbits(16 if fmt == m.BF16 else 32) & ~(0xFF << (7 if fmt == m.BF16 else 23))
                             | (rng.randrange(center - 10, center + 10) << (7 if fmt == m.BF16 else 23))
                             for _ in range(32)]
                    slice_model.accumulate(0, block)
                    exact = [total + element_value(word, fmt) for total, word in zip(exact, block)]
                slot = slice_model.slots[0]
                unit = Fraction(2) ** (slot.exponent - 149)
                for total, value in zip(exact, slot.sums):
                    self.assertLess(abs(total - value * unit), 2 * peers * unit)


class Packets(unittest.TestCase):
    def test_offset_and_zero_fill(self):
        beats = bf16_beats([ONE_BF16] * 20, slot=9, offset=7)
        packet = m.parse_packet(beats)
        self.assertFalse(packet.keep_error)
        blocks, short = packet.elements(m.BF16)
        self.assertTrue(short)
        self.assertEqual(blocks, [[ONE_BF16] * 20 + [0] * 12])

    def test_odd_fp32_payload(self):
        packet = m.parse_packet(bf16_beats([1, 0x3F80, 2]))
        blocks, short = packet.elements(m.FP32)
        self.assertTrue(short)
        self.assertEqual(blocks[0][:3], [0x3F800001, 0, 0])

    def test_keep_rules(self):
        good = m.parse_packet([m.Beat(1, 0, 0xFFFFFFF0, 0), m.Beat(2, 1, 0x0000000F, 0)])
        self.assertFalse(good.keep_error)
        self.assertEqual((good.slot, len(good.halfwords)), (1, 16))
        odd_pair = m.parse_packet([m.Beat(0, 1, 0xFFFFFFFD, 0)])
        self.assertTrue(odd_pair.keep_error)
        self.assertEqual(len(odd_pair.halfwords), 16)
        hole = m.parse_packet([m.Beat(0, 1, 0xFFFF0FFF, 0)])
        self.assertTrue(hole.keep_error)
        self.assertEqual(len(hole.halfwords), 16)
        null_first = m.parse_packet([m.Beat(0, 0, 0, 0), m.Beat(0, 1, 0xF, 0)])
        self.assertTrue(null_first.keep_error)
        self.assertEqual(len(null_first.halfwords), 18)
        empty = m.parse_packet([m.Beat(0, 1, 0, 0)])
        self.assertTrue(empty.keep_error)
        self.assertEqual(empty.halfwords, [])
        null_last = m.parse_packet([m.Beat(0, 0, 0xFFFFFFFF, 0), m.Beat(0, 1, 0, 0)])
        self.assertFalse(null_last.keep_error)
        self.assertEqual(len(null_last.halfwords), 16)


    def test_null_last_beat(self):
        for fmt, per_block in ((m.BF16, 32), (m.FP32, 64)):
            for offset, length in ((0, 16), (5, 27), (0, per_block)):
                slice_model = single_peer(fmt)
                beats = bf16_beats([ONE_BF16] * length, slot=4, offset=offset)
                beats[-1].tlast = 0
                beats.append(m.Beat(9, 1, 0, 0x3F80))
                results = slice_model.packet(beats)
                self.assertEqual(len(results), 1)
                self.assertFalse(slice_model.sticky & m.STATUS_KEEP_ERROR)
                short = bool(slice_model.sticky & m.STATUS_SHORT_PACKET)
                self.assertEqual(short, length != per_block, (fmt, offset, length))


class Ring(unittest.TestCase):
    def test_word_rules(self):
        model = m.Model()
        passing = m.ring_word(m.COMMIT, 1, write=True, hop=0, done=True)
        self.assertEqual(model.ring(passing), passing)
        self.assertEqual(model.ring(m.ring_word(m.FORMAT, 1, write=True, hop=3)),
                         m.ring_word(m.FORMAT, 1, write=True, hop=2))
        self.assertEqual(model.ring(m.ring_word(0x04, 0x55, write=True)), m.ring_word(0x04, 0x55, write=True, hop=63))
        self.assertEqual(model.ring(m.ring_word(m.FORMAT, 0xFFFF, write=True)),
                         m.ring_word(m.FORMAT, 0xFFFF, write=True, done=True))
        self.assertEqual(model.ring(m.ring_word(m.FORMAT, 0x1234)), m.ring_word(m.FORMAT, 1, done=True))

    def test_refused_words(self):
        # a command that is not executed leaves with done clear and hop 63
        model = m.Model()
        for word in (m.ring_word(0x04, 0x55, write=True), m.ring_word(0xFF, 0x1234), m.ring_word(0x20, 7),
                     m.ring_word(0x18, 0x99, write=True), m.ring_word(0x1F, 3)):
            self.assertEqual(model.ring(word), word | m.HOP_MASK)
        commit = m.ring_word(m.COMMIT, 0x9999, write=True)
        self.assertEqual(model.ring(commit), commit | m.DONE)
        self.assertEqual(model.ring(commit), m.ring_word(m.COMMIT, 0x9999, write=True, hop=63))
        clear = m.ring_word(m.STATUS, m.STATUS_NAN_INF, write=True)
        self.assertEqual(model.ring(clear), clear | m.DONE)
        self.assertEqual(model.ring(clear), m.ring_word(m.STATUS, m.STATUS_NAN_INF, write=True, hop=63))

    def test_refused_word_passes_a_full_chain(self):
        # the first node refuses the COMMIT, and the 63 behind it only count the hop down to zero
        chain = [m.Model() for _ in range(m.HOPS)]
        chain[0].ring(m.ring_word(m.COMMIT, 0, write=True))
        word = m.ring_word(m.COMMIT, 0, write=True)
        for model in chain:
            word = model.ring(word)
        self.assertEqual(word, m.ring_word(m.COMMIT, 0, write=True, hop=0))
        self.assertTrue(all(model.node.holding is None for model in chain[1:]))
        self.assertEqual(chain[1].ring(word), word | m.DONE)

    def test_revision(self):
        model = m.Model()
        for address, data in ((m.FORMAT, 1), (m.PEERS, 0x2A), (m.SEED0, 0x1234), (m.SEED0 + 7, 0xBEEF)):
            model.ring(m.ring_word(address, data, write=True))
        model.ring(m.ring_word(m.COMMIT, 0, write=True))
        model.settle()
        model.slice.sticky |= m.STATUS_NAN_INF
        readable = [m.FORMAT, m.PEERS, m.STATUS] + [m.SEED0 + lane for lane in range(m.LANES)]
        before = [model.ring(m.ring_word(address)) for address in readable]
        holding = model.node.holding

        # read for this node, for later nodes and already done
        self.assertEqual(model.ring(m.ring_word(m.REVISION, 0xFFFF)), m.ring_word(m.REVISION, 0x0301, done=True))
        for hop in (1, 2, 63):
            self.assertEqual(model.ring(m.ring_word(m.REVISION, 0x5A5A, hop=hop)),
                             m.ring_word(m.REVISION, 0x5A5A, hop=hop - 1))
        passing = m.ring_word(m.REVISION, 0x1111, done=True)
        self.assertEqual(model.ring(passing), passing)

        # writes are refused like those to an unknown address
        for data in (0x0000, 0xFFFF, 0x0301, 0x0F04):
            write = m.ring_word(m.REVISION, data, write=True)
            self.assertEqual(model.ring(write), write | m.HOP_MASK)
        self.assertEqual(model.ring(m.ring_word(m.REVISION, 0xFFFF, write=True, hop=4)),
                         m.ring_word(m.REVISION, 0xFFFF, write=True, hop=3))
        model.settle()

        self.assertEqual([model.ring(m.ring_word(address)) for address in readable], before)
        self.assertIs(model.node.holding, holding)
        self.assertEqual(model.slice.loads, 1)
        self.assertEqual(model.ring(m.ring_word(m.REVISION)) & 0xFFFF, 0x0301)

    def test_seed_registers(self):
        model = m.Model()
        model.ring(m.ring_word(m.SEED0 + 7, 0xBEEF, write=True))
        self.assertEqual(model.ring(m.ring_word(m.SEED0 + 7)), m.ring_word(m.SEED0 + 7, 0xBEEF, done=True))
        model.ring(m.ring_word(m.COMMIT, 0, write=True))
        model.settle()
        self.assertEqual(model.slice.config.seeds, (0,) * 7 + (0xBEEF,))
        self.assertEqual(model.slice.lfsrs[7].state, 0xBEEF)

    def test_commit_and_load(self):
        model = m.Model()
        self.assertEqual(model.ring(m.ring_word(m.PEERS, 3, write=True)) & m.DONE, m.DONE)
        self.assertEqual(model.ring(m.ring_word(m.COMMIT, 0, write=True)) & m.DONE, m.DONE)
        self.assertEqual(model.ring(m.ring_word(m.COMMIT, 0, write=True)) & m.DONE, 0)
        self.assertEqual(model.ring(m.ring_word(m.STATUS)) & 0xFFFF, 0x0003)
        model.settle()
        self.assertEqual(model.slice.config.peers, 4)
        self.assertEqual(model.ring(m.ring_word(m.STATUS)) & 0xFFFF, 0x000D)

    def test_reset_of_each_side(self):
        model = m.Model()
        model.ring(m.ring_word(m.FORMAT, 1, write=True))
        model.ring(m.ring_word(m.COMMIT, 0, write=True))
        model.settle()
        model.reset_clk()
        self.assertFalse(model.slice.ready)
        model.settle()
        self.assertEqual(model.slice.config.fmt, m.FP32)
        model.reset_ring()
        model.settle()
        self.assertEqual(model.slice.config.fmt, m.FP32)
        self.assertEqual(model.ring(m.ring_word(m.STATUS)) & 0xFFFF, 0x0008)

    def test_clk_reset_during_load(self):
        for settled_first in (False, True):
            model = m.Model()
            for lane in range(m.LANES):
                model.ring(m.ring_word(m.SEED0 + lane, 0x1111 * (lane + 1), write=True))
            model.ring(m.ring_word(m.COMMIT, 0, write=True))
            model.settle()
            model.ring(m.ring_word(m.PEERS, 1, write=True))
            model.ring(m.ring_word(m.COMMIT, 0, write=True))
            if settled_first:
                model.settle()
            loads = model.slice.loads
            model.reset_clk()
            model.settle()
            model.settle()
            self.assertEqual(model.slice.loads, loads + 1)
            self.assertEqual(model.slice.config.peers, 2)
            self.assertEqual([lfsr.state for lfsr in model.slice.lfsrs], [0x1111 * (lane + 1) for lane in range(m.LANES)])
            results = []
            for peer in range(2):
                for slot in range(2, 10):
                    results += model.packet(bf16_beats([ONE_BF16] * 32, slot=slot))
            self.assertEqual([result.slot for result in results], list(range(2, 10)))
            self.assertEqual(model.ring(m.ring_word(m.STATUS)) & 0xFFFF, 0x000D)


if __name__ == "__main__":
    unittest.main()
