#!/usr/bin/env python3
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import generate  # noqa: E402
from generate import Case, gemv_model, packer  # noqa: E402


# SOURCES
# Every case here is cut from an existing case folder, so that its data and
# results stay those that the reference model gave there.

def read_case(name):
    folder = os.path.join(HERE, name)
    meta = generate.read_hex(os.path.join(folder, "meta.hex"))
    act_words = generate.read_hex(os.path.join(folder, "act.hex"))
    stream = generate.read_hex(os.path.join(folder, "stream.hex"))
    return meta, act_words, stream


def derived(name, purpose, source, stream, cause):
    meta, act_words, _ = read_case(source)
    case = Case(name, purpose, meta[0], meta[1])
    case.registers = tuple(meta[2:6])
    case.act_words = act_words
    case.stream = stream
    case.expect_cause = cause
    return case


def fields(word):
    data, last, dest, user = gemv_model.split_beat(word)
    return data, last, dest, user & 1, user >> 1


def word(data, last, dest, header, first):
    return packer.beat_word(data, last, dest, header, first)


def segment_positions(stream, slice_index, number):
    """Stream positions of one segment's beats."""
    positions = []
    seen = 0
    for position, beat in enumerate(stream):
        _, last, dest, _, _ = fields(beat)
        if dest != slice_index:
            continue
        if seen == number:
            positions.append(position)
        if last:
            seen += 1
    return positions


def decoded(source):
    """Weights, scales and code of a completed case, as the model reads them."""
    meta, act_words, stream = read_case(source)
    outcome = gemv_model.run_job(meta[0], meta[1], tuple(meta[2:6]), act_words, stream)
    counts, symbols = gemv_model.table_fields(*meta[2:6])
    return meta, act_words, outcome, packer.code_words(counts, symbols)


# NEXT JOB AT A STOP

def case_err_next_set():
    _, _, stream = read_case("small_b")
    positions = segment_positions(stream, 1, 0)
    beats = []
    for index, position in enumerate(positions):
        data, last, dest, header, _ = fields(stream[position])
        beats.append(word(data, last, dest, header, int(index == 0)))
    later = segment_positions(stream, 1, 1)
    data, _, _, _, _ = fields(stream[next(p for p in later if not fields(stream[p])[3])])
    beats.append(word(data, 0, 1, 0, 0))
    return derived("err_next_set", "Slice 1's whole segment of small_b's set 0, then a payload beat of its set 1 before the other segments of set 0, so the job stops with BAD_SEGMENT (M = 64, K = 64).",
                   "small_b", beats, gemv_model.BAD_SEGMENT)


# FAULTS FOUND BEFORE START
# small_b sends two 1-round sets, and each fault sits in set 0 where no
# block can complete before it.

def case_err_set_early():
    _, _, stream = read_case("small_b")
    first = segment_positions(stream, 0, 1)[0]
    beats = list(stream)
    beats[first - 1], beats[first] = beats[first], beats[first - 1]
    return derived("err_set_early", "small_b with the first beat of set 1 sent before the last beat of set 0, so the job stops with BAD_SEGMENT (M = 64, K = 64).",
                   "small_b", beats, gemv_model.BAD_SEGMENT)


def case_err_no_header():
    _, _, stream = read_case("small_b")
    dropped = [p for p in segment_positions(stream, 1, 0) if fields(stream[p])[3]]
    beats = [beat for position, beat in enumerate(stream) if position not in dropped]
    return derived("err_no_header", "small_b with the header beats of slice 1's segment in set 0 left out, so that segment ends with no header beat and the job stops with BAD_SEGMENT (M = 64, K = 64).",
                   "small_b", beats, gemv_model.BAD_SEGMENT)


def case_err_headers():
    _, _, stream = read_case("small_b")
    positions = segment_positions(stream, 1, 0)
    last_header = [p for p in positions if fields(stream[p])[3]][-1]
    data, _, _, _, _ = fields(stream[last_header])
    entry = data >> 224
    extra = word(sum(entry << (32 * e) for e in range(8)), 0, 1, 1, 0)
    beats = list(stream)
    beats[last_header + 1:last_header + 1] = [extra] * (33 - 2)
    return derived("err_headers", "small_b with slice 1's segment in set 0 holding 33 header beats, the extra ones repeating its last entry, so the job stops with BAD_SEGMENT (M = 64, K = 64).",
                   "small_b", beats, gemv_model.BAD_SEGMENT)


def case_err_payload():
    _, _, stream = read_case("small_b")
    positions = segment_positions(stream, 1, 0)
    payload = [p for p in positions if not fields(stream[p])[3]]
    beats = list(stream)
    beats[positions[-1]:positions[-1]] = [word(0, 0, 1, 0, 0)] * (129 - len(payload))
    return derived("err_payload", "small_b with slice 1's segment in set 0 holding 129 payload beats, zero beats put in before its last one, so the job stops with BAD_SEGMENT (M = 64, K = 64).",
                   "small_b", beats, gemv_model.BAD_SEGMENT)


def case_err_unequal_round():
    meta, _, outcome, words = decoded("small_b")
    rows, columns = meta[0], meta[1]
    pieces = [packer.split_rounds(packer.slice_chunks(rows, columns, s), [1, 1] if s < 3 else [2]) for s in range(4)]
    sets = [
        [packer.PackedSegment(s, pieces[s][0], outcome.weights, outcome.scales, words) for s in range(4)],
        [packer.PackedSegment(s, pieces[s][1], outcome.weights, outcome.scales, words) for s in range(3)],
    ]
    return derived("err_unequal_round", "small_b's data with set 0 holding one round in slices 0 to 2 and both rounds in slice 3, so the job stops with UNEQUAL_SET (M = 64, K = 64).",
                   "small_b", packer.stream_words(sets), gemv_model.UNEQUAL_SET)


# SLICE STREAMS
# With K = 32 the chunks of a slice lie in row order at any LANES, so these
# four-round sets are also sets of eight rounds for a slice of 8 lanes.

def case_k32_m1024_sets():
    meta, _, outcome, words = decoded("k32_m1024")
    sets = packer.build_sets(outcome.weights, outcome.scales, meta[0], meta[1], words, [4] * 4)
    return derived("k32_m1024_sets", "k32_m1024's data in four 4-round sets, which are 8-round sets at LANES = 8 (M = 1,024, K = 32).",
                   "k32_m1024", packer.stream_words(sets), 0)


def case_small_a_lanes8():
    meta, _, outcome, words = decoded("small_a")
    saved = packer.LANES
    packer.LANES = 8
    try:
        sets = packer.build_sets(outcome.weights, outcome.scales, meta[0], meta[1], words, [2, 2])
        stream = packer.stream_words(sets)
    finally:
        packer.LANES = saved
    return derived("small_a_lanes8", "small_a's data for a slice of 8 lanes, in two sets of 2 rounds of 8 chunks, for the slice testbench only (M = 64, K = 64).",
                   "small_a", stream, 0)


# ERROR AGAINST ABORT AND START
# The first 128 columns of m64_k8192 in two 2-round sets, once as they are
# and once with two header entries of set 1 swapped, so that the faulty job
# has multiplied set 0 when the fault is found.

def cut_k128(name, purpose, edit, cause):
    meta, act_words, outcome, words = decoded("m64_k8192")
    rows, columns = meta[0], 128
    weights = [row[:columns] for row in outcome.weights]
    scales = [row[:columns // 32] for row in outcome.scales]
    sets = packer.build_sets(weights, scales, rows, columns, words, [2, 2])
    if edit is not None:
        edit(sets)
    case = Case(name, purpose, rows, columns)
    case.registers = tuple(meta[2:6])
    case.act_words = act_words[:columns // 4]
    case.stream = packer.stream_words(sets)
    case.expect_cause = cause
    return case


def case_m64_k128_sets():
    return cut_k128("m64_k128_sets", "The first 128 columns of m64_k8192 in two sets of 2 rounds (M = 64, K = 128).",
                    None, 0)


def case_err_offset_set1():
    def swap(sets):
        offsets = sets[1][2].offsets
        offsets[5], offsets[6] = offsets[6], offsets[5]

    return cut_k128("err_offset_set1", "m64_k128_sets with header entries 5 and 6 of slice 2 swapped in set 1, so the job stops with OFFSET_BEHIND after set 0 has been multiplied (M = 64, K = 128).",
                    swap, gemv_model.OFFSET_BEHIND)


CASES = [
    (case_err_next_set, 16, None),
    (case_err_set_early, 16, None),
    (case_err_no_header, 16, None),
    (case_err_headers, 16, None),
    (case_err_payload, 16, None),
    (case_err_unequal_round, 16, None),
    (case_k32_m1024_sets, 16, "k32_m1024"),
    (case_small_a_lanes8, 8, "small_a"),
    (case_m64_k128_sets, 16, None),
    (case_err_offset_set1, 16, None),
]


# The model follows LANES for the chunk order, so a LANES = 8 case is judged with it set to 8.
def judge(case, lanes):
    saved = gemv_model.LANES
    gemv_model.LANES = lanes
    try:
        return generate.judge(case)
    finally:
        gemv_model.LANES = saved


def main():
    parser = argparse.ArgumentParser(description="Generate the stop and slice cases from existing cases.")
    parser.add_argument("--check", action="store_true", help="compare the written cases with a fresh generation")
    arguments = parser.parse_args()

    failed = False
    for builder, lanes, same_results in CASES:
        case = builder()
        outcome, meta = judge(case, lanes)
        files = generate.case_files(case, outcome, meta)
        if same_results is not None and outcome.results != generate.read_hex(os.path.join(HERE, same_results, "result.hex")):
            raise SystemExit(f"{case.name}: the model's results differ from those of {same_results}")
        if arguments.check:
            for name, text in files.items():
                with open(os.path.join(HERE, case.name, name)) as handle:
                    if handle.read() != text:
                        print(f"{case.name}: {name} differs from a fresh generation")
                        failed = True
        else:
            generate.write_case(case, files)
        print(f"{case.name}: {len(case.stream)} beats, status 0x{meta[9]:x}" + (f", CAUSE {outcome.cause} at beat {outcome.error.beat}" if outcome.error else ""))
    raise SystemExit(1 if failed else 0)


if __name__ == "__main__":
    main()
