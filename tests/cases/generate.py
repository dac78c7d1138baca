#!/usr/bin/env python3
import argparse
import math
import os
import random
import struct
import sys
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, ROOT)

from model import gemv_model, packer  # noqa: E402


class Case:
    def __init__(self, name, purpose, rows, columns):
        self.name = name
        self.purpose = purpose
        self.rows = rows
        self.columns = columns
        self.registers = (0, 0, 0, 0)
        self.act_words = []
        self.x = []
        self.weights = None
        self.scales = None
        self.stream = []
        self.expect_cause = 0


# BUILDING BLOCKS

def payload_window(rounds, slack_bits=255):
    """Payload bits of one segment that fill its share of a set at 4 bits a weight."""
    high = 6 * rounds * packer.BEAT_BITS
    return high - slack_bits, high


def coded_job(case, rng, set_rounds, natural_rate=2.97, windows=None, order="preferred", scale_options=None):
    """Random weights under their own length-limited code, fitted per segment, then packed."""
    rows, columns = case.rows, case.columns
    sigma = packer.sigma_for_rate(natural_rate)
    weights = packer.random_matrix(rng, rows, columns, packer.gaussian_weights(sigma))

    counts, symbols = packer.canonical_table(packer.limited_lengths(histogram_of(weights)), rng)
    lengths = packer.symbol_lengths(counts, symbols)

    # fit every segment to its window
    for slice_index in range(4):
        rounds = [entry[slice_index] if isinstance(entry, (list, tuple)) else entry for entry in set_rounds]
        pieces = packer.split_rounds(packer.slice_chunks(rows, columns, slice_index), rounds)
        for number, chunks in enumerate(pieces):
            if windows is None:
                low, high = payload_window(rounds[number])
            else:
                low, high = windows(number, slice_index, rounds[number])
            packer.fit_bits(weights, chunks, lengths, low, high, rng)

    scales = packer.random_scales(rng, rows, columns, **(scale_options or {}))
    finish(case, rng, weights, scales, counts, symbols, set_rounds, order)


def finish(case, rng, weights, scales, counts, symbols, set_rounds, order="preferred", edit=None):
    case.weights = weights
    case.scales = scales
    case.registers = packer.table_registers(counts, symbols)
    case.act_words, case.x = packer.random_activations(rng, case.columns)
    words = packer.code_words(counts, symbols)
    sets = packer.build_sets(weights, scales, case.rows, case.columns, words, set_rounds)
    if edit is not None:
        edit(sets)
    if order == "slice_serial":
        case.stream = slice_serial_words(sets)
    else:
        case.stream = packer.stream_words(sets, order)


def slice_serial_words(sets):
    """Each set as the whole segment of slice 0, then of slice 1, 2 and 3."""
    words = []
    for segments in sets:
        for segment in segments:
            segment.check_limits()
            beats = packer.segment_beats(segment.header_beats(), segment.payload_beats(), segment.offsets, "preferred")
            for index, (data, header) in enumerate(beats):
                words.append(packer.beat_word(data, int(index == len(beats) - 1), segment.slice, header, int(not words)))
    return words


def fixed_table(counts, rng, first=None):
    """Counts as given, symbols shuffled, with an optional symbol at canonical position 0."""
    symbols = list(range(16))
    rng.shuffle(symbols)
    if first is not None:
        symbols.remove(first)
        symbols.insert(0, first)
    return [0] + list(counts), symbols


def start_rejected(case, rng, counts, symbols, cause):
    case.registers = packer.table_registers(counts, symbols)
    case.act_words, case.x = packer.random_activations(rng, case.columns)
    case.expect_cause = cause


# CASES

def above_rate(number, slice_index, rounds):
    """Payload just above 4 bits a weight, for jobs too short to hold the throughput goal."""
    high = 6 * rounds * packer.BEAT_BITS
    return high + 1, high + rounds * packer.BEAT_BITS


def case_workload():
    case = Case("workload", "Throughput and power run. M = 256 and K = 2,048 in 16-round segment sets, each at 4 bits a weight, in the preferred order.", 256, 2048)
    coded_job(case, random.Random(1), [16] * 16)
    return case


def case_small_a():
    case = Case("small_a", "First of the back-to-back pair. M = 64 and K = 64 in one 2-round set, just above 4 bits a weight.", 64, 64)
    coded_job(case, random.Random(101), [2], windows=above_rate)
    return case


def case_small_b():
    case = Case("small_b", "Second of the back-to-back pair, under a different code. M = 64 and K = 64 in two 1-round sets, just above 4 bits a weight.", 64, 64)
    coded_job(case, random.Random(102), [1, 1], natural_rate=2.4, windows=above_rate, scale_options={"negative": 0.5})
    return case


def case_k32_m1024():
    case = Case("k32_m1024", "Every round is the first and last of its block (M = 1,024, K = 32), at 4 bits a weight.", 1024, 32)
    coded_job(case, random.Random(2), [16])
    return case


def case_m64_k8192():
    case = Case("m64_k8192", "One block of 256 groups (M = 64, K = 8,192) in 16-round sets at 4 bits a weight.", 64, 8192)
    coded_job(case, random.Random(3), [16] * 16)
    return case


def case_one_round():
    case = Case("one_round", "One-round segments at 4 bits a weight (M = 128, K = 4,096), long enough that the fixed start of a job stays within the 1% allowance.", 128, 4096)
    coded_job(case, random.Random(4), [1] * 256)
    return case


def case_header_first():
    case = Case("header_first", "Every segment sends its header beats before its payload beats, which decodes correctly at a lower rate (M = 128, K = 256).", 128, 256)
    coded_job(case, random.Random(5), [16], order="header_first")
    return case


def case_slice_serial():
    case = Case("slice_serial", "Every set sends the whole segment of slice 0, then those of slices 1, 2 and 3, so slice 0 runs ahead and its decoders wait on full chunk buffers (M = 64, K = 1,024).", 64, 1024)
    coded_job(case, random.Random(16), [16, 16], order="slice_serial")
    return case


def case_uneven_set():
    case = Case("uneven_set", "Sets in which one slice sends 160 beats and the others 117, at 4 bits a weight a set, in the proportional order (M = 64, K = 4,096).", 64, 4096)
    long_slice = {number: 1 if number % 2 == 0 else 3 for number in range(8)}

    def windows(number, slice_index, rounds):
        beats = 128 if slice_index == long_slice[number] else 85
        return (beats - 1) * packer.BEAT_BITS + 1, beats * packer.BEAT_BITS

    coded_job(case, random.Random(6), [16] * 8, natural_rate=3.2, windows=windows)
    return case


def case_full_segment():
    case = Case("full_segment", "Completely full segments of 256 chunks of 128 bits, every code 4 bits long (M = 64, K = 512).", 64, 512)
    rng = random.Random(7)
    counts, symbols = fixed_table([0, 0, 0, 16, 0, 0, 0, 0], rng)
    weights = [[rng.randint(-8, 7) for _ in range(case.columns)] for _ in range(case.rows)]
    scales = packer.random_scales(rng, case.rows, case.columns)
    finish(case, rng, weights, scales, counts, symbols, [16])
    return case


def case_one_length():
    case = Case("one_length", "All 16 codes 4 bits long, in two 4-round sets (M = 128, K = 128).", 128, 128)
    rng = random.Random(8)
    counts, symbols = fixed_table([0, 0, 0, 16, 0, 0, 0, 0], rng)
    weights = packer.random_matrix(rng, case.rows, case.columns, packer.gaussian_weights(2.0))
    scales = packer.random_scales(rng, case.rows, case.columns, negative=0.5)
    finish(case, rng, weights, scales, counts, symbols, [4, 4])
    return case


def case_long_codes():
    case = Case("long_codes", "Code lengths from 1 to 8 bits, with chunks of 256 bits (every weight an 8-bit code) among chunks of 32 bits (M = 64, K = 256).", 64, 256)
    rng = random.Random(9)
    counts, symbols = fixed_table([1, 1, 1, 1, 0, 0, 4, 8], rng, first=0)
    lengths = packer.symbol_lengths(counts, symbols)
    long_values = [symbol - 16 if symbol & 8 else symbol for symbol in range(16) if lengths[symbol] == 8]
    values = [symbol - 16 if symbol & 8 else symbol for symbol in range(16)]
    weights = [[0] * case.columns for _ in range(case.rows)]
    set_rounds = [4, 4]
    for slice_index in range(4):
        pieces = packer.split_rounds(packer.slice_chunks(case.rows, case.columns, slice_index), set_rounds)
        for chunks in pieces:
            for index, (row, group) in enumerate(chunks):
                kind = rng.random()
                if index == len(chunks) - 1 or kind < 0.4:
                    chunk = [rng.choice(long_values) for _ in range(32)]
                elif kind < 0.8:
                    chunk = [0] * 32
                else:
                    chunk = [rng.choice(values) for _ in range(32)]
                weights[row][32 * group:32 * group + 32] = chunk
    scales = packer.random_scales(rng, case.rows, case.columns)
    finish(case, rng, weights, scales, counts, symbols, set_rounds)
    return case


SPECIAL_PAIRS = [
    (0x3F80, 0xBF80),  # exact cancellation
    (0x0081, 0x8080),  # cancels below 2^-126
    (0x8000, 0x8000),
    (0x0000, 0x8000),
    (0x0001, 0x807F),  # zero exponent with a fraction
    (0x7F7F, 0xFF7F),
    (0x7F7F, 0x7B00),  # ties to infinity in BF16 when S is 1
    (0x7F80, 0x3F80),
    (0x7F80, 0x0000),
    (0xFF80, 0x7F80),
    (0x7FC0, 0x3F80),
    (0xFFC1, 0x3F80),
    (0x3F80, 0x7F81),
    (0x0080, 0x0080),
    (0x7F00, 0x7F00),
    (0x4B80, 0x3380),  # far apart exponents
]


def case_fp_specials():
    case = Case("fp_specials", "Special scales against sparse activations, giving signed zeros, infinities, NaNs, overflow and a flush after cancellation (M = 64, K = 64).", 64, 64)
    rng = random.Random(15)
    counts, symbols = fixed_table([0, 0, 0, 16, 0, 0, 0, 0], rng)
    weights = [[rng.randint(-8, 7) for _ in range(case.columns)] for _ in range(case.rows)]
    scales = packer.random_scales(rng, case.rows, case.columns, low_field=100, high_field=140, negative=0.5)

    # Rows 0 to 31 repeat group 0 in group 1, so both groups give the same chunk sums.
    for row in range(32):
        weights[row][32:] = weights[row][:32]
        scales[row] = list(SPECIAL_PAIRS[row % len(SPECIAL_PAIRS)])
    for row in range(32, 64):
        first, second = SPECIAL_PAIRS[rng.randrange(len(SPECIAL_PAIRS))]
        scales[row][rng.randrange(2)] = rng.choice((first, second))

    finish(case, rng, weights, scales, counts, symbols, [2])
    x = [[rng.choice((-2, -1, 1, 2)) if rng.random() < 0.1 else 0 for _ in range(4)] for _ in range(32)]
    case.x = x + x
    case.act_words = [sum((case.x[4 * word + lane][token] & 0xFF) << (32 * lane + 8 * token) for lane in range(4) for token in range(4)) for word in range(case.columns // 4)]
    return case


def case_err_unequal():
    case = Case("err_unequal", "Set 0 holds 4 rounds in slices 0 to 2 and 2 rounds in slice 3, so the job stops with UNEQUAL_SET (M = 64, K = 256).", 64, 256)
    coded_job(case, random.Random(10), [[4, 4, 4, 2], [4, 4, 4, 6]])
    case.expect_cause = gemv_model.UNEQUAL_SET
    return case


def offset_fault_job(case, rng, slice_number, entry):
    """A job whose set 0 swaps header entries ENTRY and ENTRY + 1 of one slice."""
    def swap(sets):
        offsets = sets[0][slice_number].offsets
        offsets[entry], offsets[entry + 1] = offsets[entry + 1], offsets[entry]

    sigma = packer.sigma_for_rate(2.97)
    weights = packer.random_matrix(rng, case.rows, case.columns, packer.gaussian_weights(sigma))
    counts, symbols = packer.canonical_table(packer.limited_lengths(histogram_of(weights)), rng)
    scales = packer.random_scales(rng, case.rows, case.columns)
    finish(case, rng, weights, scales, counts, symbols, [4, 4], edit=swap)
    case.expect_cause = gemv_model.OFFSET_BEHIND
    return case


def case_err_offset():
    case = Case("err_offset", "In set 0, header entry 6 of slice 2 has an offset below that of entry 5, so the job stops with OFFSET_BEHIND (M = 64, K = 256).", 64, 256)
    return offset_fault_job(case, random.Random(11), 2, 5)


def case_err_offset_early():
    case = Case("err_offset_early", "In set 0, header entries 2 and 3 of slice 0 are swapped, so entry 3 has an offset below that of entry 2 and the job stops with OFFSET_BEHIND (M = 64, K = 256).", 64, 256)
    return offset_fault_job(case, random.Random(17), 0, 2)


def case_err_segment():
    case = Case("err_segment", "The segment of slice 1 in set 0 has 33 header beats, so the job stops with BAD_SEGMENT (M = 64, K = 1,024).", 64, 1024)
    rng = random.Random(12)

    def extra_header(sets):
        segment = sets[0][1]
        segment.offsets.extend([segment.offsets[-1]] * 8)
        segment.scales.extend([segment.scales[-1]] * 8)

    sigma = packer.sigma_for_rate(2.97)
    weights = packer.random_matrix(rng, case.rows, case.columns, packer.gaussian_weights(sigma))
    counts, symbols = packer.canonical_table(packer.limited_lengths(histogram_of(weights)), rng)
    scales = packer.random_scales(rng, case.rows, case.columns)
    finish(case, rng, weights, scales, counts, symbols, [16, 16], edit=extra_header)
    case.expect_cause = gemv_model.BAD_SEGMENT
    return case


def case_err_table():
    case = Case("err_table", "The counts add up to 16 but the code is not complete (248 of 256), so START is rejected with BAD_TABLE. No stream is sent.", 64, 64)
    rng = random.Random(13)
    counts, symbols = fixed_table([0, 0, 0, 15, 1, 0, 0, 0], rng)
    start_rejected(case, rng, counts, symbols, gemv_model.BAD_TABLE)
    return case


def case_err_dims():
    case = Case("err_dims", "M = 96 is not a multiple of 64, so START is rejected with BAD_DIMS. No stream is sent.", 96, 64)
    rng = random.Random(14)
    counts, symbols = fixed_table([0, 0, 0, 16, 0, 0, 0, 0], rng)
    start_rejected(case, rng, counts, symbols, gemv_model.BAD_DIMS)
    return case


def histogram_of(weights):
    histogram = [0] * 16
    for row in weights:
        for value in row:
            histogram[value & 0xF] += 1
    return histogram


CASES = [
    case_workload,
    case_small_a,
    case_small_b,
    case_k32_m1024,
    case_m64_k8192,
    case_one_round,
    case_full_segment,
    case_header_first,
    case_long_codes,
    case_one_length,
    case_uneven_set,
    case_slice_serial,
    case_fp_specials,
    case_err_unequal,
    case_err_offset,
    case_err_offset_early,
    case_err_table,
    case_err_dims,
    case_err_segment,
]


# EXPECTED VALUES

def judge(case):
    """Run the model on the stream as generated and derive the case's expected values."""
    outcome = gemv_model.run_job(case.rows, case.columns, case.registers, case.act_words, case.stream)
    if outcome.cause != case.expect_cause:
        raise SystemExit(f"{case.name}: the model gives CAUSE {outcome.cause}, the case is built for {case.expect_cause} ({outcome.error})")

    if outcome.error is not None:
        # Results are expected only where none can leave before the error, so the count is exact.
        partial = gemv_model.partial_segments(case.stream, outcome.error.beat)
        done = gemv_model.completed_blocks(partial, outcome.error.beat, case.columns // 32)
        if any(done):
            raise SystemExit(f"{case.name}: blocks {done} can complete before the error, so the result count is not fixed")

    throughput = int(outcome.status == gemv_model.STATUS_DONE and outcome.preferred and max(outcome.rates) <= 4)
    meta = [
        case.rows,
        case.columns,
        *case.registers,
        len(case.stream),
        len(case.act_words),
        len(outcome.results),
        outcome.status,
        int(outcome.accepted),
        case.rows * case.columns,
        len(case.stream) * packer.BEAT_BITS,
        throughput,
    ]
    return outcome, meta


def case_files(case, outcome, meta):
    return {
        "meta.hex": "".join(f"{word:08x}\n" for word in meta),
        "act.hex": "".join(f"{word:032x}\n" for word in case.act_words),
        "stream.hex": "".join(f"{word:066x}\n" for word in case.stream),
        "result.hex": "".join(f"{word:032x}\n" for word in outcome.results),
    }


def write_case(case, files):
    folder = os.path.join(HERE, case.name)
    os.makedirs(folder, exist_ok=True)
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)


# README

README_HEAD = """Test cases
==========

The case folders listed below are generated by ``generate.py`` from fixed
seeds and must not be edited by hand. Their ``.hex`` files carry no comment
because ``$readmemh`` reads them directly. Regenerate all cases with::

    python3 tests/cases/generate.py

and check them against the reference model with::

    python3 tests/cases/generate.py --check

The check regenerates every case in memory and compares it with the files,
runs the reference model on the files as written, compares the decoded
weights and scales with those that were packed, and holds every result to an
exact or float computation from the packed values. The expected results come
from the reference model in ``model/`` run on the stream as written, never
from the generator's own arithmetic.

The model runs on a single case, and prints the chunk sums and FP32 partial
sums of chosen rows group by group, with::

    python3 -m model.gemv_model tests/cases/workload --row 5

Its own unit tests run with ``python3 -m unittest model.test_model`` from the
top of the repository.

Format
------

A case folder holds four files for ``$readmemh``, one word per line in hex.

.. list-table::
   :header-rows: 1

   * - File
     - Words
   * - ``meta.hex``
     - 32-bit words: M, K, CODE_COUNT_LO, CODE_COUNT_HI, CODE_SYMBOL_LO,
       CODE_SYMBOL_HI, stream beats, activation words, expected result beats,
       expected STATUS, 1 if START is accepted, weights (M * K), stream bits
       (beats * 256), 1 if the throughput goal applies
   * - ``act.hex``
     - K/4 activation load words of 128 bits, word 0 first
   * - ``stream.hex``
     - weight beats in sending order, 264 bits each: ``w_tdata`` in bits
       255:0, ``w_tlast`` in bit 256, ``w_tdest`` in bits 258:257,
       ``w_tuser`` in bits 260:259, zero above
   * - ``result.hex``
     - expected result beats of 128 bits in order, ``r_tlast`` on the last
       one of a completed job

The throughput flag is set when the stream follows the preferred order and
every segment set is at 4 bits a weight or less. The preferred order sends
the beats of a set to the slices in proportion to their segments' lengths in
beats. Beat i of a segment of n beats goes at (i + 1/2) / n, and the lower
slice goes first on ties, which gives the plain turn order 0, 1, 2, 3 when the
segments are equal. Within a segment each header beat comes directly before
the payload beats that hold the starts of its eight chunks. Only
``uneven_set`` has segments of different lengths within a set.

Each error case is built with a single fault, placed where no block can
complete before it, so its ``result.hex`` is empty and ``meta.hex`` expects no
result beat. Its stream still holds every beat of the job, and the engine
must discard those that follow the error. A case whose START is rejected has
an empty ``stream.hex`` as well.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Beats
     - Bits a weight
     - STATUS
     - Flag
     - Purpose
"""


def readme(entries):
    lines = [README_HEAD]
    for case, meta in entries:
        rate = f"{Fraction(meta[12], meta[11]).__float__():.3f}" if meta[6] else "none"
        lines.append(f"   * - ``{case.name}``\n     - {meta[6]}\n     - {rate}\n     - 0x{meta[9]:x}\n     - {meta[13]}\n     - {case.purpose}\n")
    return "".join(lines)


# CHECKS

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def bf16_value(bits):
    """Exact value of a finite BF16 pattern, or None for an infinity or NaN."""
    sign = -1 if bits & 0x8000 else 1
    field = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    if field == 0xFF:
        return None
    if field == 0:
        return Fraction(0)
    return sign * Fraction(0x80 | fraction) * Fraction(2) ** (field - 134)


def nearest_bf16(value):
    """Exact value rounded to 8 significant bits, ties to even."""
    if value == 0:
        return value
    exponent = abs(value.numerator).bit_length() - abs(value.denominator).bit_length()
    if Fraction(2) ** exponent > abs(value):
        exponent -= 1
    unit = Fraction(2) ** (exponent - 7)
    return round(value / unit) * unit


def float32(value):
    """A Python float brought to FP32 with the engine's flush and overflow rules."""
    if value != value or value in (math.inf, -math.inf) or value == 0:
        return value
    if abs(value) < 2.0 ** -126:
        return math.copysign(0.0, value)
    try:
        return struct.unpack("<f", struct.pack("<f", value))[0]
    except OverflowError:
        return math.copysign(math.inf, value)


def scale_float(bits):
    if (bits >> 7) & 0xFF == 0:
        return -0.0 if bits & 0x8000 else 0.0
    return struct.unpack("<f", struct.pack("<I", bits << 16))[0]


def float_row(weights, scales, x, token):
    """The row's FP32 partial sum in Python floats, for class and sign checks."""
    partial = None
    for group in range(len(scales)):
        total = sum(weights[k] * x[k][token] for k in range(32 * group, 32 * group + 32))
        product = float32(total * scale_float(scales[group]))
        partial = product if partial is None else float32(partial + product)
    return partial


def compare_float(got_bits, reference):
    got = bf16_value(got_bits)
    if reference != reference:
        return got_bits == 0x7FC0
    if reference in (math.inf, -math.inf):
        return got_bits == (0x7F80 if reference > 0 else 0xFF80)
    if reference == 0:
        return got_bits == (0x8000 if math.copysign(1.0, reference) < 0 else 0)
    if got is None:
        return got_bits == (0x7F80 if reference > 0 else 0xFF80) and abs(reference) >= float(Fraction(0x1FF, 2 ** 8) * Fraction(2) ** 127)
    return abs(got - Fraction(reference)) <= abs(Fraction(reference)) / 2 ** 8


def independent_rows(case):
    """Compare the BF16 results with the generator's own weights and scales.

    Rows with finite scales are held to the exact sum within the FP32 rounding
    bound, and to its correctly rounded BF16 value where the bound cannot
    reach a rounding boundary. Every row is held to a float evaluation for
    NaN, infinities and the sign of zero.
    """
    results = read_hex(os.path.join(HERE, case.name, "result.hex"))
    exact_checks = 0
    rounded_checks = 0
    for m in range(case.rows):
        beat = results[m // 2]
        row_bits = (beat >> (64 * (m % 2))) & ((1 << 64) - 1)
        finite = all(bf16_value(scale) is not None for scale in case.scales[m])
        for token in range(4):
            got_bits = (row_bits >> (16 * token)) & 0xFFFF
            reference = float_row(case.weights[m], case.scales[m], case.x, token)
            if not compare_float(got_bits, reference):
                raise SystemExit(f"{case.name}: row {m} token {token} is 0x{got_bits:04x} against the float evaluation {reference}")
            if not finite or reference in (math.inf, -math.inf) or reference != reference or got_bits & 0x7F80 == 0x7F80:
                continue

            exact = Fraction(0)
            bound = Fraction(0)
            for group in range(case.columns // 32):
                total = sum(case.weights[m][k] * case.x[k][token] for k in range(32 * group, 32 * group + 32))
                product = total * bf16_value(case.scales[m][group])
                exact += product
                bound += (abs(product) + abs(exact)) / 2 ** 24 + Fraction(1, 2 ** 125)
            got = bf16_value(got_bits)
            if abs(got - exact) > bound + (abs(exact) + bound) / 2 ** 8:
                raise SystemExit(f"{case.name}: row {m} token {token} is 0x{got_bits:04x} against exact {float(exact)}")
            exact_checks += 1
            low, high = nearest_bf16(exact - bound), nearest_bf16(exact + bound)
            if low == high and abs(exact) - bound > Fraction(2) ** -126:
                if got != low:
                    raise SystemExit(f"{case.name}: row {m} token {token} is 0x{got_bits:04x} against the rounded exact {float(low)}")
                rounded_checks += 1
    return exact_checks, rounded_checks, 4 * case.rows


def check_case(case, outcome, meta, files):
    folder = os.path.join(HERE, case.name)
    for name, text in files.items():
        with open(os.path.join(folder, name)) as handle:
            if handle.read() != text:
                raise SystemExit(f"{case.name}: {name} differs from a fresh generation")

    # model on the files as written
    stored_meta = read_hex(os.path.join(folder, "meta.hex"))
    stream = read_hex(os.path.join(folder, "stream.hex"))
    act_words = read_hex(os.path.join(folder, "act.hex"))
    again = gemv_model.run_job(stored_meta[0], stored_meta[1], tuple(stored_meta[2:6]), act_words, stream)
    if again.status != stored_meta[9] or again.results != read_hex(os.path.join(folder, "result.hex")):
        raise SystemExit(f"{case.name}: the model disagrees with the stored results")
    if len(stream) != stored_meta[6] or len(act_words) != stored_meta[7]:
        raise SystemExit(f"{case.name}: meta counts disagree with the files")

    if again.status != gemv_model.STATUS_DONE:
        return f"CAUSE {again.cause}" + (f" at beat {again.error.beat}" if again.error else " at START")

    if again.weights != case.weights or again.scales != case.scales:
        raise SystemExit(f"{case.name}: decoded weights or scales differ from those packed")
    exact_checks, rounded_checks, values = independent_rows(case)
    return f"decode equal, {values} values against floats, {exact_checks} within the bound of the exact sum, {rounded_checks} equal to the rounded exact sum"


def main():
    parser = argparse.ArgumentParser(description="Generate the engine's test cases.")
    parser.add_argument("names", nargs="*", help="cases to build (default: all)")
    parser.add_argument("--check", action="store_true", help="check the written cases instead of writing them")
    arguments = parser.parse_args()

    builders = CASES
    if arguments.names:
        builders = [builder for builder in CASES if builder.__name__[5:] in arguments.names]
        missing = set(arguments.names) - {builder.__name__[5:] for builder in builders}
        if missing:
            parser.error(f"unknown cases: {', '.join(sorted(missing))}")

    entries = []
    for builder in builders:
        case = builder()
        outcome, meta = judge(case)
        files = case_files(case, outcome, meta)
        if arguments.check:
            print(f"{case.name}: {check_case(case, outcome, meta, files)}")
        else:
            write_case(case, files)
            print(f"{case.name}: {len(case.stream)} beats, status 0x{meta[9]:x}, throughput flag {meta[13]}")
        entries.append((case, meta))

    if not arguments.check and builders is CASES:
        with open(os.path.join(HERE, "README.rst"), "w") as handle:
            handle.write(readme(entries))


if __name__ == "__main__":
    main()
