import random
import unittest

from model import fp, gemv_model, packer

ONE = 0x3F800000
MAX32 = 0x7F7FFFFF
MIN_NORMAL = 0x00800000


def fp32(sign, field, fraction):
    return (sign << 31) | (field << 23) | fraction


class ProductTest(unittest.TestCase):
    def test_exact(self):
        self.assertEqual(fp.scale_product(3, 0x3F80), 0x40400000)
        self.assertEqual(fp.scale_product(-3, 0x3F80), 0xC0400000)
        self.assertEqual(fp.scale_product(-65536, 0x3FFF), 0xC7FF0000)

    def test_zero_sum_takes_scale_sign(self):
        self.assertEqual(fp.scale_product(0, 0x3F80), 0)
        self.assertEqual(fp.scale_product(0, 0xBF80), fp.SIGN32)

    def test_zero_exponent_scale_is_zero(self):
        self.assertEqual(fp.scale_product(5, 0x0001), 0)
        self.assertEqual(fp.scale_product(-5, 0x0040), fp.SIGN32)
        self.assertEqual(fp.scale_product(-5, 0x8040), 0)
        self.assertEqual(fp.scale_product(5, 0x8000), fp.SIGN32)

    def test_infinities_and_nan(self):
        self.assertEqual(fp.scale_product(0, 0x7F80), fp.QNAN32)
        self.assertEqual(fp.scale_product(0, 0xFF80), fp.QNAN32)
        self.assertEqual(fp.scale_product(2, 0x7F80), 0x7F800000)
        self.assertEqual(fp.scale_product(-2, 0x7F80), 0xFF800000)
        self.assertEqual(fp.scale_product(7, 0x7FC1), fp.QNAN32)
        self.assertEqual(fp.scale_product(0, 0xFF81), fp.QNAN32)

    def test_overflow(self):
        self.assertEqual(fp.scale_product(32767, 0x7F7F), 0x7F800000)
        self.assertEqual(fp.scale_product(-1, 0x7F7F), 0xFF7F0000)
        self.assertEqual(fp.scale_product(-2, 0x7F7F), 0xFF800000)

    def test_smallest_scale(self):
        self.assertEqual(fp.scale_product(1, 0x0080), MIN_NORMAL)
        self.assertEqual(fp.scale_product(-3, 0x0080), fp32(1, 2, 0x400000))


class RoundTest(unittest.TestCase):
    def test_ties_to_even(self):
        self.assertEqual(fp.round_fp32(0, (1 << 24) + 1, 0), fp32(0, 127 + 24, 0))
        self.assertEqual(fp.round_fp32(0, (1 << 24) + 3, 0), fp32(0, 127 + 24, 2))
        self.assertEqual(fp.round_fp32(1, (1 << 25) + 2, 0), fp32(1, 127 + 25, 0))
        self.assertEqual(fp.round_fp32(0, (1 << 25) + 3, 0), fp32(0, 127 + 25, 1))

    def test_carry_into_exponent(self):
        self.assertEqual(fp.round_fp32(0, (1 << 25) - 1, 0), fp32(0, 127 + 25, 0))

    def test_flush_before_rounding(self):
        self.assertEqual(fp.round_fp32(0, (1 << 24) - 1, -150), 0)
        self.assertEqual(fp.round_fp32(1, (1 << 24) - 1, -150), fp.SIGN32)
        self.assertEqual(fp.round_fp32(0, 1, -126), MIN_NORMAL)

    def test_overflow_by_rounding(self):
        self.assertEqual(fp.round_fp32(0, (1 << 24) - 1, 104), MAX32)
        self.assertEqual(fp.round_fp32(0, (1 << 25) - 1, 103), 0x7F800000)
        self.assertEqual(fp.round_fp32(1, 1, 128), 0xFF800000)


class AddTest(unittest.TestCase):
    def test_plain(self):
        self.assertEqual(fp.fp32_add(ONE, ONE), 0x40000000)
        self.assertEqual(fp.fp32_add(0x40400000, 0xBF800000), 0x40000000)

    def test_cancellation_gives_plus_zero(self):
        self.assertEqual(fp.fp32_add(0x40400000, 0xC0400000), 0)
        self.assertEqual(fp.fp32_add(0xC0400000, 0x40400000), 0)

    def test_signed_zeros(self):
        self.assertEqual(fp.fp32_add(fp.SIGN32, fp.SIGN32), fp.SIGN32)
        self.assertEqual(fp.fp32_add(fp.SIGN32, 0), 0)
        self.assertEqual(fp.fp32_add(0, fp.SIGN32), 0)
        self.assertEqual(fp.fp32_add(fp.SIGN32, 0xC0400000), 0xC0400000)
        self.assertEqual(fp.fp32_add(0x40400000, fp.SIGN32), 0x40400000)

    def test_ties(self):
        half_ulp = fp32(0, 127 - 24, 0)
        self.assertEqual(fp.fp32_add(ONE, half_ulp), ONE)
        self.assertEqual(fp.fp32_add(ONE | 1, half_ulp), ONE | 2)
        self.assertEqual(fp.fp32_add(ONE, half_ulp | 1), ONE | 1)

    def test_far_apart(self):
        self.assertEqual(fp.fp32_add(ONE, fp32(0, 1, 0)), ONE)
        self.assertEqual(fp.fp32_add(fp32(1, 1, 0), ONE), ONE)

    def test_flush_of_a_cancelling_sum(self):
        self.assertEqual(fp.fp32_add(fp32(0, 1, 0x400000), fp32(1, 1, 0)), 0)
        self.assertEqual(fp.fp32_add(fp32(1, 1, 0x400000), fp32(0, 1, 0)), fp.SIGN32)
        self.assertEqual(fp.fp32_add(fp32(0, 2, 0x400000), fp32(1, 2, 0)), fp32(0, 1, 0))

    def test_overflow(self):
        self.assertEqual(fp.fp32_add(MAX32, MAX32), 0x7F800000)
        self.assertEqual(fp.fp32_add(MAX32 | fp.SIGN32, MAX32 | fp.SIGN32), 0xFF800000)
        self.assertEqual(fp.fp32_add(MAX32, fp32(0, 127 + 103, 0)), 0x7F800000)
        self.assertEqual(fp.fp32_add(MAX32, fp32(0, 127 + 102, 0)), MAX32)

    def test_infinities_and_nan(self):
        self.assertEqual(fp.fp32_add(0x7F800000, 0xFF800000), fp.QNAN32)
        self.assertEqual(fp.fp32_add(0xFF800000, 0xFF800000), 0xFF800000)
        self.assertEqual(fp.fp32_add(0xFF800000, MAX32), 0xFF800000)
        self.assertEqual(fp.fp32_add(ONE, 0x7F800000), 0x7F800000)
        self.assertEqual(fp.fp32_add(0x7F800001, ONE), fp.QNAN32)
        self.assertEqual(fp.fp32_add(0, 0xFFC00000), fp.QNAN32)


class Bf16Test(unittest.TestCase):
    def test_rounding(self):
        self.assertEqual(fp.fp32_to_bf16(0x3F808000), 0x3F80)
        self.assertEqual(fp.fp32_to_bf16(0x3F818000), 0x3F82)
        self.assertEqual(fp.fp32_to_bf16(0x3F808001), 0x3F81)
        self.assertEqual(fp.fp32_to_bf16(0xBF807FFF), 0xBF80)
        self.assertEqual(fp.fp32_to_bf16(0x3FFFFFFF), 0x4000)

    def test_specials(self):
        self.assertEqual(fp.fp32_to_bf16(MAX32), 0x7F80)
        self.assertEqual(fp.fp32_to_bf16(MAX32 | fp.SIGN32), 0xFF80)
        self.assertEqual(fp.fp32_to_bf16(0x7F800000), 0x7F80)
        self.assertEqual(fp.fp32_to_bf16(0xFF800000), 0xFF80)
        self.assertEqual(fp.fp32_to_bf16(0xFFC00001), fp.QNAN16)
        self.assertEqual(fp.fp32_to_bf16(fp.SIGN32), 0x8000)
        self.assertEqual(fp.fp32_to_bf16(MIN_NORMAL), 0x0080)


class CodeTest(unittest.TestCase):
    def test_canonical_codes(self):
        counts = [0, 1, 1, 1, 1, 0, 0, 4, 8]
        symbols = list(range(16))
        codes = gemv_model.canonical_codes(counts, symbols)
        self.assertEqual(codes[:5], [(0, 0b0, 1), (1, 0b10, 2), (2, 0b110, 3), (3, 0b1110, 4), (4, 0b1111000, 7)])
        self.assertEqual(codes[-1], (15, 0b11111111, 8))
        self.assertEqual(packer.code_words(counts, symbols)[15], (0b11111111, 8))

    def test_validity(self):
        self.assertTrue(gemv_model.table_valid([0, 0, 0, 0, 16, 0, 0, 0, 0]))
        self.assertTrue(gemv_model.table_valid([0, 1, 1, 1, 1, 0, 0, 4, 8]))
        self.assertFalse(gemv_model.table_valid([0, 0, 0, 0, 15, 1, 0, 0, 0]))
        self.assertFalse(gemv_model.table_valid([0, 0, 0, 0, 15, 2, 0, 0, 0]))
        self.assertFalse(gemv_model.table_valid([0] * 9))

    def test_decode_reads_zero_beyond_payload(self):
        counts = [0, 1, 1, 1, 1, 0, 0, 4, 8]
        symbols = [9] + list(range(9)) + list(range(10, 16))
        lookup = gemv_model.build_lookup(counts, symbols)
        chunk, length = gemv_model.decode_chunk(0b0111, 0, lookup)
        self.assertEqual(chunk, [2] + [9] * 31)
        self.assertEqual(length, 4 + 31)

    def test_limited_lengths(self):
        lengths = packer.limited_lengths([1 << (15 - symbol) for symbol in range(16)])
        self.assertEqual(max(lengths), 8)
        self.assertEqual(sum(256 >> length for length in lengths), 256)


class RoundTripTest(unittest.TestCase):
    def test_random_codes(self):
        rng = random.Random(3)
        for _ in range(200):
            frequencies = [rng.choice((0, 1, 2, 10, 100, 1000, 30000)) for _ in range(16)]
            counts, symbols = packer.canonical_table(packer.limited_lengths(frequencies), rng)
            self.assertTrue(gemv_model.table_valid(counts))
            lookup = gemv_model.build_lookup(counts, symbols)
            values = [rng.randint(-8, 7) for _ in range(32)]
            bits, length = packer.encode_chunk(values, packer.code_words(counts, symbols))
            offset = rng.randrange(300)
            decoded, used = gemv_model.decode_chunk(bits << offset, offset, lookup)
            self.assertEqual([gemv_model.signed4(symbol) for symbol in decoded], values)
            self.assertEqual(used, length)


class StreamTest(unittest.TestCase):
    def setUp(self):
        rng = random.Random(5)
        self.rows, self.columns = 64, 128
        self.counts, self.symbols = [0, 0, 0, 0, 16, 0, 0, 0, 0], list(range(16))
        self.weights = [[rng.randint(-8, 7) for _ in range(self.columns)] for _ in range(self.rows)]
        self.scales = packer.random_scales(rng, self.rows, self.columns)
        self.words = packer.code_words(self.counts, self.symbols)
        self.act, _ = packer.random_activations(rng, self.columns)
        self.registers = packer.table_registers(self.counts, self.symbols)

    def run_sets(self, set_rounds, edit=None, order="preferred"):
        sets = packer.build_sets(self.weights, self.scales, self.rows, self.columns, self.words, set_rounds)
        if edit:
            edit(sets)
        stream = packer.stream_words(sets, order)
        return gemv_model.run_job(self.rows, self.columns, self.registers, self.act, stream), stream

    def test_good_job(self):
        outcome, stream = self.run_sets([2, 2])
        self.assertEqual(outcome.status, gemv_model.STATUS_DONE)
        self.assertEqual(outcome.weights, self.weights)
        self.assertEqual(len(outcome.results), self.rows // 2)
        self.assertTrue(outcome.preferred)

    def test_header_first_is_not_preferred(self):
        outcome, _ = self.run_sets([4], order="header_first")
        self.assertEqual(outcome.status, gemv_model.STATUS_DONE)
        self.assertFalse(outcome.preferred)

    def test_leading_beats_are_discarded(self):
        _, stream = self.run_sets([4])
        outcome = gemv_model.run_job(self.rows, self.columns, self.registers, self.act, stream[5:6] + stream)
        self.assertEqual(outcome.status, gemv_model.STATUS_DONE)

    def test_unequal_set(self):
        outcome, _ = self.run_sets([[2, 2, 2, 3], [2, 2, 2, 1]])
        self.assertEqual(outcome.cause, gemv_model.UNEQUAL_SET)

    def test_odd_header_count(self):
        def drop(sets):
            del sets[0][1].offsets[8:]
        outcome, _ = self.run_sets([4], edit=drop)
        self.assertEqual(outcome.cause, gemv_model.BAD_SEGMENT)

    def test_too_many_rounds(self):
        outcome, stream = self.run_sets([4])
        outcome = gemv_model.run_job(self.rows, 96, self.registers, self.act, stream)
        self.assertEqual(outcome.cause, gemv_model.BAD_SEGMENT)

    def test_set_order(self):
        _, stream = self.run_sets([2, 2])
        ends = [index for index, word in enumerate(stream) if gemv_model.split_beat(word)[1]]
        early = gemv_model.split_beat(stream[ends[0]])[2]
        next_beat = next(index for index in range(ends[3] + 1, len(stream)) if gemv_model.split_beat(stream[index])[2] == early)
        moved = list(stream)
        moved.insert(ends[0] + 1, moved.pop(next_beat))
        outcome = gemv_model.run_job(self.rows, self.columns, self.registers, self.act, moved)
        self.assertEqual(outcome.cause, gemv_model.BAD_SEGMENT)
        self.assertEqual(outcome.error.beat, ends[0] + 1)

    def test_offset_behind(self):
        def swap(sets):
            offsets = sets[0][3].offsets
            offsets[8], offsets[9] = offsets[9], offsets[8]
        outcome, _ = self.run_sets([4], edit=swap)
        self.assertEqual(outcome.cause, gemv_model.OFFSET_BEHIND)

    def raw_job(self, beats_per_slice):
        """One-round job (M = 64, K = 32) from per-slice lists of (data, header) beats."""
        stream = []
        for beats in zip(*beats_per_slice):
            for slice_index, (data, header) in enumerate(beats):
                last = int(len(stream) // 4 == len(beats_per_slice[0]) - 1)
                stream.append(packer.beat_word(data, last, slice_index, header, int(not stream)))
        return gemv_model.run_job(64, 32, self.registers, self.act[:8], stream)

    def test_raw_job(self):
        outcome = self.raw_job([[(0, 1), (0, 1), (0, 0)]] * 4)
        self.assertEqual(outcome.status, gemv_model.STATUS_DONE)

    def test_too_many_payload_beats(self):
        outcome = self.raw_job([[(0, 1), (0, 1)] + [(0, 0)] * 129] * 4)
        self.assertEqual(outcome.cause, gemv_model.BAD_SEGMENT)
        self.assertEqual(outcome.error.beat, 4 * 130)

    def test_full_payload_is_legal(self):
        outcome = self.raw_job([[(0, 1), (0, 1)] + [(0, 0)] * 128] * 4)
        self.assertEqual(outcome.status, gemv_model.STATUS_DONE)

    def test_no_header_beat(self):
        outcome = self.raw_job([[(0, 0), (0, 0)]] * 4)
        self.assertEqual(outcome.cause, gemv_model.BAD_SEGMENT)

    def test_offset_beyond_payload_reads_zero(self):
        entries = sum((0x3F80 << 16 | 0x8000) << (32 * entry) for entry in range(8))
        outcome = self.raw_job([[(entries, 1), (entries, 1), (0xFFFF, 0)]] * 4)
        self.assertEqual(outcome.status, gemv_model.STATUS_DONE)
        self.assertEqual(outcome.weights[0][:32], [gemv_model.signed4(self.symbols[0])] * 32)

    def test_start_checks(self):
        outcome = gemv_model.run_job(64, 128, packer.table_registers([0, 0, 0, 0, 15, 1, 0, 0, 0], self.symbols), self.act, [])
        self.assertEqual((outcome.accepted, outcome.status), (False, 0x104))
        for rows, columns in ((0, 128), (1088, 128), (96, 128), (64, 48), (64, 8224), (64, 0)):
            outcome = gemv_model.run_job(rows, columns, self.registers, self.act, [])
            self.assertEqual((outcome.accepted, outcome.status), (False, 0x204))


class StreamWaitTest(unittest.TestCase):
    def test_lag_of_two_cycles(self):
        busy = gemv_model.job_busy(2, 9, 14)
        reads = gemv_model.stream_wait_reads(busy, [0] * 14, starts=[2])
        self.assertEqual(reads, [0, 0, 0, 0, 0, 1, 2, 3, 4, 5, 6, 7, 7, 7])

    def test_offered_beats_are_not_counted(self):
        busy = gemv_model.job_busy(0, 10, 14)
        valid = [1, 1, 1, 0, 0, 1, 1, 0, 1, 1, 0, 0, 0, 0]
        reads = gemv_model.stream_wait_reads(busy, valid, starts=[0])
        self.assertEqual(reads[-1], 4)
        self.assertEqual(reads[5], 1)

    def test_read_at_the_end_of_a_job(self):
        ended = 20
        busy = gemv_model.job_busy(3, ended, 30)
        reads = gemv_model.stream_wait_reads(busy, [0] * 30, starts=[3])
        final = ended - 3
        self.assertEqual(reads[ended], final - 2)
        self.assertEqual(reads[ended + 1], final - 1)
        self.assertEqual(reads[ended + 2:], [final] * (30 - ended - 2))

    def test_start_clears(self):
        busy = gemv_model.job_busy(0, 6, 20)
        busy = [max(a, b) for a, b in zip(busy, gemv_model.job_busy(10, 14, 20))]
        reads = gemv_model.stream_wait_reads(busy, [0] * 20, starts=[0, 10])
        self.assertEqual(reads[9], 6)
        self.assertEqual(reads[10:13], [0, 0, 0])
        self.assertEqual(reads[13], 1)
        self.assertEqual(reads[19], 4)

    def test_abort_and_start_in_one_cycle(self):
        busy = [1] * 12
        reads = gemv_model.stream_wait_reads(busy, [0] * 12, starts=[0, 6])
        self.assertEqual(reads[6], 0)
        self.assertEqual(reads[11], 3)

    def test_rejected_start_changes_nothing(self):
        busy = gemv_model.job_busy(0, 5, 12)
        reads = gemv_model.stream_wait_reads(busy, [0] * 12, starts=[0])
        self.assertEqual(reads[7:], [5] * 5)

    def test_core_reset_drops_the_count(self):
        busy = gemv_model.job_busy(0, 9, 16)
        for cycle in range(6, 10):
            busy[cycle] = 0
        reads = gemv_model.stream_wait_reads(busy, [0] * 16, starts=[0], resets=range(5, 10))
        self.assertEqual(reads[5], 0)
        self.assertEqual(reads[10:], [0] * 6)

    def test_stop_at_the_limit(self):
        register = gemv_model.StreamWait()
        register.step(0, 0, start=True)
        register.advance(1, 0, gemv_model.STREAM_WAIT_LIMIT - 3)
        reads = [register.step(1, 0) for _ in range(6)]
        limit = gemv_model.STREAM_WAIT_LIMIT
        self.assertEqual(reads, [limit - 4, limit - 3, limit - 2, limit - 1, limit, limit])
        register.advance(1, 0, 1000)
        self.assertEqual(register.final(), limit)
        self.assertEqual(register.step(0, 0, start=True), 0)
        self.assertEqual(register.final(), 0)

    def test_advance_matches_steps(self):
        stepped = gemv_model.StreamWait()
        jumped = gemv_model.StreamWait()
        for busy, valid, cycles in ((1, 0, 7), (1, 1, 3), (0, 0, 1), (1, 0, 1), (1, 0, 2)):
            for _ in range(cycles):
                stepped.step(busy, valid)
            jumped.advance(busy, valid, cycles)
            self.assertEqual((stepped.total, stepped.delayed), (jumped.total, jumped.delayed))


if __name__ == "__main__":
    unittest.main()
