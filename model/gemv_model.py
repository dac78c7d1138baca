import argparse
import os
from fractions import Fraction

from model import fp

LANES = 16
CHUNK_WEIGHTS = 32
MAX_HEADER_BEATS = 32
MAX_PAYLOAD_BEATS = 128
BEAT_BITS = 256

BAD_TABLE = 1
BAD_DIMS = 2
UNEQUAL_SET = 3
OFFSET_BEHIND = 4
BAD_SEGMENT = 5

STATUS_DONE = 0x2
STATUS_ERROR = 0x4

REG_STREAM_WAIT = 9
STREAM_WAIT_LIMIT = 0xFFFFFFFF
STREAM_WAIT_LAG = 2


class JobError(Exception):
    def __init__(self, cause, beat, reason):
        super().__init__(f"CAUSE {cause} at beat {beat}: {reason}")
        self.cause = cause
        self.beat = beat
        self.reason = reason


# CODE TABLE

def table_fields(count_lo, count_hi, symbol_lo, symbol_hi):
    counts = [0] + [(count_lo >> (8 * i)) & 0xFF for i in range(4)] + [(count_hi >> (8 * i)) & 0xFF for i in range(4)]
    symbols = [(symbol_lo >> (4 * i)) & 0xF for i in range(8)] + [(symbol_hi >> (4 * i)) & 0xF for i in range(8)]
    return counts, symbols


def table_valid(counts):
    return sum(counts[1:9]) == 16 and sum(counts[length] << (8 - length) for length in range(1, 9)) == 256


def canonical_codes(counts, symbols):
    """Map each canonical position to (code, length), DEFLATE style."""
    codes = []
    first = 0
    position = 0
    for length in range(1, 9):
        for index in range(counts[length]):
            codes.append((symbols[position], first + index, length))
            position += 1
        first = (first + counts[length]) << 1
    return codes


def decode_symbol(window, counts, symbols):
    """Decode one symbol from the low bits of window, first bit in bit 0."""
    code = 0
    first = 0
    base = 0
    for length in range(1, 9):
        code = (code << 1) | ((window >> (length - 1)) & 1)
        if code - first < counts[length]:
            return symbols[base + code - first], length
        base += counts[length]
        first = (first + counts[length]) << 1
    raise ValueError("code table is not complete")


def build_lookup(counts, symbols):
    """Index: the next eight stream bits with the first in bit 0."""
    return [decode_symbol(window, counts, symbols) for window in range(256)]


def decode_chunk(payload, offset, lookup):
    window = payload >> offset
    symbols = []
    position = 0
    for _ in range(CHUNK_WEIGHTS):
        symbol, length = lookup[(window >> position) & 0xFF]
        symbols.append(symbol)
        position += length
    return symbols, position


def signed4(symbol):
    return symbol - 16 if symbol & 8 else symbol


# ACTIVATIONS

def activations(words, columns):
    """x[k][t] from the load words."""
    values = []
    for k in range(columns):
        word = words[k // 4]
        lane = k % 4
        row = []
        for token in range(4):
            byte = (word >> (32 * lane + 8 * token)) & 0xFF
            row.append(byte - 256 if byte & 0x80 else byte)
        values.append(row)
    return values


# STREAM

def split_beat(word):
    data = word & ((1 << BEAT_BITS) - 1)
    last = (word >> 256) & 1
    dest = (word >> 257) & 3
    user = (word >> 259) & 3
    return data, last, dest, user


class Segment:
    def __init__(self, slice_index, number):
        self.slice = slice_index
        self.number = number
        self.headers = []
        self.payload = []
        self.beats = []  # stream positions of its beats
        self.kinds = []  # 1 for header, 0 for payload, in arrival order

    def entries(self):
        for beat in self.headers:
            for entry in range(8):
                word = (beat >> (32 * entry)) & 0xFFFFFFFF
                yield word & 0xFFFF, word >> 16

    def payload_int(self):
        value = 0
        for index, beat in enumerate(self.payload):
            value |= beat << (BEAT_BITS * index)
        return value


def dims_valid(rows, columns):
    return 64 <= rows <= 1024 and rows % 64 == 0 and 32 <= columns <= 8192 and columns % 32 == 0


def collect_segments(stream, rows, columns):
    """Split the job's beats into segments and run every stream check.

    Returns (segments per slice, position of the first beat after the job's
    stream). Raises JobError at the first error, in beat order.
    """
    blocks = rows // (4 * LANES)
    groups = columns // 32
    rounds_left = [blocks * groups] * 4
    finished = [0] * 4
    segments = [[] for _ in range(4)]
    current = [None] * 4
    previous_offset = [None] * 4

    started = False
    for position, word in enumerate(stream):
        data, last, dest, user = split_beat(word)
        header = user & 1
        first = (user >> 1) & 1
        if not started:
            if not first:
                continue
            started = True
        elif all(left == 0 for left in rounds_left) and len(set(finished)) == 1:
            return segments, position
        elif first:
            raise ValueError(f"beat {position} marks the start of another job inside this one")

        # set order
        if finished[dest] > min(finished):
            raise JobError(BAD_SEGMENT, position, f"slice {dest} begins set {finished[dest]} before set {min(finished)} has ended")

        segment = current[dest]
        if segment is None:
            segment = Segment(dest, finished[dest])
            current[dest] = segment
            previous_offset[dest] = None
        segment.beats.append(position)
        segment.kinds.append(header)

        if header:
            segment.headers.append(data)
            if len(segment.headers) > MAX_HEADER_BEATS:
                raise JobError(BAD_SEGMENT, position, f"slice {dest} segment {segment.number} has more than {MAX_HEADER_BEATS} header beats")
            for entry in range(8):
                offset = (data >> (32 * entry)) & 0xFFFF
                if previous_offset[dest] is not None and offset < previous_offset[dest]:
                    raise JobError(OFFSET_BEHIND, position, f"slice {dest} segment {segment.number} entry {8 * (len(segment.headers) - 1) + entry} offset {offset} below {previous_offset[dest]}")
                previous_offset[dest] = offset
        else:
            segment.payload.append(data)
            if len(segment.payload) > MAX_PAYLOAD_BEATS:
                raise JobError(BAD_SEGMENT, position, f"slice {dest} segment {segment.number} has more than {MAX_PAYLOAD_BEATS} payload beats")

        if not last:
            continue

        # segment end
        chunks = 8 * len(segment.headers)
        if chunks == 0:
            raise JobError(BAD_SEGMENT, position, f"slice {dest} segment {segment.number} has no header beat")
        if chunks % LANES:
            raise JobError(BAD_SEGMENT, position, f"slice {dest} segment {segment.number} holds {chunks} chunks")
        rounds = chunks // LANES
        if rounds > rounds_left[dest]:
            raise JobError(BAD_SEGMENT, position, f"slice {dest} segment {segment.number} holds {rounds} rounds with {rounds_left[dest]} left")
        rounds_left[dest] -= rounds
        segments[dest].append(segment)
        current[dest] = None
        finished[dest] += 1

        # set end
        if len(set(finished)) == 1:
            number = finished[0] - 1
            sizes = [8 * len(segments[s][number].headers) for s in range(4)]
            if len(set(sizes)) != 1:
                raise JobError(UNEQUAL_SET, position, f"set {number} holds {sizes} chunks")

    if started and all(left == 0 for left in rounds_left) and len(set(finished)) == 1:
        return segments, len(stream)
    raise ValueError("the stream ends before the job is complete")


def decode_job(segments, rows, columns, code):
    """Weights W[m][k] and scales[m][g] as the engine reads them from the segments."""
    counts, symbols = code
    lookup = build_lookup(counts, symbols)
    groups = columns // 32
    weights = [[0] * columns for _ in range(rows)]
    scales = [[0] * groups for _ in range(rows)]
    for slice_index in range(4):
        sequence = 0
        for segment in segments[slice_index]:
            payload = segment.payload_int()
            for offset, scale in segment.entries():
                round_number, lane = divmod(sequence, LANES)
                block, group = divmod(round_number, groups)
                row = 4 * (block * LANES + lane) + slice_index
                chunk, _ = decode_chunk(payload, offset, lookup)
                weights[row][32 * group:32 * group + 32] = [signed4(symbol) for symbol in chunk]
                scales[row][group] = scale
                sequence += 1
    return weights, scales


def row_result(weights, scales, x):
    """FP32 partial sums per chunk, then BF16, for one row."""
    columns = len(weights)
    values = []
    for token in range(4):
        partial = None
        for group in range(columns // 32):
            total = 0
            for k in range(32 * group, 32 * group + 32):
                total += weights[k] * x[k][token]
            assert -65536 <= total < 65536
            product = fp.scale_product(total, scales[group])
            partial = product if partial is None else fp.fp32_add(partial, product)
        values.append(fp.fp32_to_bf16(partial))
    return values


def result_beats(weights, scales, x):
    rows = len(weights)
    beats = []
    for row in range(0, rows, 2):
        value = 0
        for pair in range(2):
            tokens = row_result(weights[row + pair], scales[row + pair], x)
            for token, bits in enumerate(tokens):
                value |= bits << (64 * pair + 16 * token)
        beats.append(value)
    return beats


def completed_blocks(segments, before, groups):
    """Blocks of any slice whose last round lies in a segment that ended before the given beat."""
    done = []
    for slice_index in range(4):
        rounds = 0
        for segment in segments[slice_index]:
            if segment.beats[-1] >= before:
                break
            rounds += 8 * len(segment.headers) // LANES
        done.append(rounds // groups)
    return done


# PREFERRED ORDER

def preferred_order_holds(segments):
    """True when the beats follow the preferred order, rebuilt from the segments alone."""
    total_sets = len(segments[0])
    position = min(segments[s][0].beats[0] for s in range(4))
    for number in range(total_sets):
        members = [segments[s][number] for s in range(4)]
        keys = []
        for segment in members:
            length = len(segment.beats)
            for index in range(length):
                keys.append((Fraction(2 * index + 1, 2 * length), segment.slice, index))
        keys.sort()
        for _, slice_index, index in keys:
            if segments[slice_index][number].beats[index] != position:
                return False
            position += 1
        for segment in members:
            if not header_before_payload(segment):
                return False
    return True


def header_before_payload(segment):
    """Each header beat is directly followed by the payload beats holding its chunks' starts."""
    offsets = [offset for offset, _ in segment.entries()]
    expected = []
    sent = 0
    for header in range(len(segment.headers)):
        expected.append(1)
        need = offsets[8 * header + 7] // BEAT_BITS + 1
        while sent < min(need, len(segment.payload)):
            expected.append(0)
            sent += 1
    expected.extend([0] * (len(segment.payload) - sent))
    return expected == segment.kinds


def set_rates(segments):
    """Stream bits per weight of every segment set."""
    rates = []
    for number in range(len(segments[0])):
        beats = sum(len(segments[s][number].beats) for s in range(4))
        weights = sum(8 * len(segments[s][number].headers) for s in range(4)) * CHUNK_WEIGHTS
        rates.append(Fraction(beats * BEAT_BITS, weights))
    return rates


# JOB

class Outcome:
    def __init__(self):
        self.accepted = False
        self.status = 0
        self.cause = 0
        self.results = []
        self.weights = None
        self.scales = None
        self.segments = None
        self.error = None
        self.preferred = False
        self.rates = []
        self.end = 0


def run_job(rows, columns, code_registers, act_words, stream):
    """Run one job from START. code_registers is (COUNT_LO, COUNT_HI, SYMBOL_LO, SYMBOL_HI)."""
    outcome = Outcome()
    counts, symbols = table_fields(*code_registers)

    # checks at START
    if not table_valid(counts):
        outcome.status = STATUS_ERROR | (BAD_TABLE << 8)
        outcome.cause = BAD_TABLE
        return outcome
    if not dims_valid(rows, columns):
        outcome.status = STATUS_ERROR | (BAD_DIMS << 8)
        outcome.cause = BAD_DIMS
        return outcome
    outcome.accepted = True

    try:
        segments, outcome.end = collect_segments(stream, rows, columns)
    except JobError as error:
        outcome.error = error
        outcome.cause = error.cause
        outcome.status = STATUS_ERROR | (error.cause << 8)
        return outcome

    outcome.segments = segments
    outcome.weights, outcome.scales = decode_job(segments, rows, columns, (counts, symbols))
    x = activations(act_words, columns)
    outcome.results = result_beats(outcome.weights, outcome.scales, x)
    outcome.status = STATUS_DONE
    outcome.rates = set_rates(segments)
    outcome.preferred = preferred_order_holds(segments)
    return outcome


def partial_segments(stream, before):
    """Segments that ended before a given beat, for judging what an error can leave behind."""
    segments = [[] for _ in range(4)]
    current = [None] * 4
    started = False
    for position, word in enumerate(stream[:before]):
        data, last, dest, user = split_beat(word)
        if not started:
            if not (user >> 1) & 1:
                continue
            started = True
        segment = current[dest]
        if segment is None:
            segment = Segment(dest, len(segments[dest]))
            current[dest] = segment
        segment.beats.append(position)
        segment.kinds.append(user & 1)
        (segment.headers if user & 1 else segment.payload).append(data)
        if last:
            segments[dest].append(segment)
            current[dest] = None
    return segments


# STREAM_WAIT

class StreamWait:
    """Register 9 as reads see it, one clk cycle at a time.

    A cycle counts when BUSY is 1 and w_tvalid is 0. A read in cycle n
    returns the cycles counted since the last accepted START or core reset
    up to cycle n - 2. The register reset is not an input, since it leaves
    the count alone.
    """

    def __init__(self):
        self.total = 0
        self.delayed = [0] * STREAM_WAIT_LAG  # totals of the last cycles, oldest first

    def step(self, busy, valid, start=False, reset=False):
        """Take one cycle. start: START accepted in it. Returns what a read in it returns."""
        if start or reset:
            self.total = 0
            self.delayed = [0] * STREAM_WAIT_LAG
        read = self.delayed[0]
        if not (start or reset) and busy and not valid:
            self.total = min(self.total + 1, STREAM_WAIT_LIMIT)
        self.delayed = self.delayed[1:] + [self.total]
        return read

    def advance(self, busy, valid, cycles):
        """Take many cycles alike, with no START or reset among them."""
        if cycles <= 0:
            return
        step = 1 if busy and not valid else 0
        totals = [min(self.total + step * (cycles - back), STREAM_WAIT_LIMIT) for back in range(STREAM_WAIT_LAG - 1, -1, -1)]
        self.delayed = (self.delayed + totals)[-STREAM_WAIT_LAG:]
        self.total = totals[-1]

    def final(self):
        """What every read returns from the second cycle after the job ends."""
        return self.total


def stream_wait_reads(busy, valid, starts=(), resets=()):
    """STREAM_WAIT for a read in each cycle of a trace.

    busy and valid give BUSY and w_tvalid cycle by cycle, starts the cycles in
    which a START was accepted and resets those in which the core was in
    reset. Rejected STARTs and the register reset have no input, since they
    leave the count alone.
    """
    register = StreamWait()
    starts = set(starts)
    resets = set(resets)
    return [register.step(b, v, n in starts, n in resets) for n, (b, v) in enumerate(zip(busy, valid))]


def job_busy(accepted, ended, cycles):
    """BUSY cycle by cycle for one job: from the cycle after START is accepted through the cycle in which it ends."""
    return [1 if accepted < n <= ended else 0 for n in range(cycles)]


# COMMAND LINE

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def print_row(outcome, x, row):
    weights = outcome.weights[row]
    scales = outcome.scales[row]
    print(f"row {row}: slice {row % 4}, local row {row // 4}")
    partials = [None] * 4
    for group in range(len(scales)):
        fields = []
        for token in range(4):
            total = sum(weights[k] * x[k][token] for k in range(32 * group, 32 * group + 32))
            product = fp.scale_product(total, scales[group])
            partials[token] = product if partials[token] is None else fp.fp32_add(partials[token], product)
            fields.append(f"S {total:6d} P {product:08x} A {partials[token]:08x}")
        print(f"  g {group:3d} scale {scales[group]:04x}  " + "  ".join(fields))
    print("  BF16 " + " ".join(f"{fp.fp32_to_bf16(value):04x}" for value in partials))


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a test case folder.")
    parser.add_argument("case", help="folder holding meta.hex, act.hex, stream.hex and result.hex")
    parser.add_argument("--row", type=int, action="append", default=[], help="print the sums of row M group by group")
    arguments = parser.parse_args()

    meta = read_hex(os.path.join(arguments.case, "meta.hex"))
    act_words = read_hex(os.path.join(arguments.case, "act.hex"))
    stream = read_hex(os.path.join(arguments.case, "stream.hex"))
    expected = read_hex(os.path.join(arguments.case, "result.hex"))
    outcome = run_job(meta[0], meta[1], tuple(meta[2:6]), act_words, stream)

    print(f"STATUS 0x{outcome.status:x}, START {'accepted' if outcome.accepted else 'rejected'}, {len(outcome.results)} result beats")
    if outcome.error is not None:
        print(outcome.error)
    if outcome.rates:
        print(f"bits a weight per set {min(outcome.rates)} to {max(outcome.rates)}, preferred order {outcome.preferred}")

    failed = outcome.status != meta[9] or outcome.results != expected
    for index, (model_beat, stored_beat) in enumerate(zip(outcome.results, expected)):
        if model_beat != stored_beat:
            print(f"result beat {index} differs: model {model_beat:032x}, result.hex {stored_beat:032x}")
            break
    print("matches the case" if not failed else "DIFFERS from the case")

    x = activations(act_words, meta[1])
    for row in arguments.row:
        if outcome.weights is None:
            raise SystemExit("the job did not complete, so no row can be shown")
        print_row(outcome, x, row)
    raise SystemExit(1 if failed else 0)


if __name__ == "__main__":
    main()
