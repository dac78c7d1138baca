import math
from fractions import Fraction

LANES = 16
BEAT_BITS = 256
MAX_CHUNKS = 256
MAX_PAYLOAD_BITS = 32768
MAX_LENGTH = 8


# CODE CONSTRUCTION

def limited_lengths(frequencies, limit=MAX_LENGTH):
    """Optimal code lengths of at most limit bits by package-merge, every symbol included."""
    count = len(frequencies)
    leaves = sorted(((frequencies[symbol], symbol, (symbol,)) for symbol in range(count)))
    leaves = [(weight, members) for weight, _, members in leaves]
    current = list(leaves)
    for _ in range(limit - 1):
        packages = []
        for index in range(0, len(current) - 1, 2):
            packages.append((current[index][0] + current[index + 1][0], current[index][1] + current[index + 1][1]))
        current = merge_sorted(leaves, packages)
    lengths = [0] * count
    for _, members in current[:2 * count - 2]:
        for symbol in members:
            lengths[symbol] += 1
    assert sum(1 << (limit - length) for length in lengths) == 1 << limit
    return lengths


def merge_sorted(leaves, packages):
    merged = []
    leaf = 0
    package = 0
    while leaf < len(leaves) or package < len(packages):
        if package == len(packages) or (leaf < len(leaves) and leaves[leaf][0] <= packages[package][0]):
            merged.append(leaves[leaf])
            leaf += 1
        else:
            merged.append(packages[package])
            package += 1
    return merged


def canonical_table(lengths, rng=None):
    """Counts and canonical symbol list. With rng the order within one length is shuffled."""
    counts = [0] * (MAX_LENGTH + 1)
    symbols = []
    for length in range(1, MAX_LENGTH + 1):
        members = [symbol for symbol in range(16) if lengths[symbol] == length]
        if rng is not None:
            rng.shuffle(members)
        counts[length] = len(members)
        symbols.extend(members)
    return counts, symbols


def table_registers(counts, symbols):
    count_lo = sum(counts[length] << (8 * (length - 1)) for length in range(1, 5))
    count_hi = sum(counts[length] << (8 * (length - 5)) for length in range(5, 9))
    symbol_lo = sum(symbols[index] << (4 * index) for index in range(8))
    symbol_hi = sum(symbols[8 + index] << (4 * index) for index in range(8))
    return count_lo, count_hi, symbol_lo, symbol_hi


def code_words(counts, symbols):
    """Symbol to (code, length)."""
    words = {}
    code = 0
    position = 0
    for length in range(1, MAX_LENGTH + 1):
        for _ in range(counts[length]):
            words[symbols[position]] = (code, length)
            code += 1
            position += 1
        code <<= 1
    return words


def symbol_lengths(counts, symbols):
    words = code_words(counts, symbols)
    return [words[symbol][1] for symbol in range(16)]


# CHUNKS

def encode_chunk(values, words):
    """Bits of one chunk with the first code bit in bit 0, and its length."""
    bits = 0
    position = 0
    for value in values:
        code, length = words[value & 0xF]
        for index in range(length):
            bits |= ((code >> (length - 1 - index)) & 1) << (position + index)
        position += length
    return bits, position


def slice_chunks(rows, columns, slice_index):
    """(row, group) of a slice's chunks in consumption order: b, then g, then j."""
    blocks = rows // (4 * LANES)
    groups = columns // 32
    order = []
    for block in range(blocks):
        for group in range(groups):
            for lane in range(LANES):
                order.append((4 * (block * LANES + lane) + slice_index, group))
    return order


def split_rounds(order, rounds):
    """Cut a slice's chunk list into segments of the given numbers of rounds."""
    pieces = []
    start = 0
    for count in rounds:
        pieces.append(order[start:start + count * LANES])
        start += count * LANES
    assert start == len(order), "rounds do not cover the job"
    return pieces


# SEGMENTS

class PackedSegment:
    def __init__(self, slice_index, chunks, weights, scales, words):
        self.slice = slice_index
        self.chunks = chunks
        self.offsets = []
        self.scales = []
        payload = 0
        position = 0
        for row, group in chunks:
            bits, length = encode_chunk(weights[row][32 * group:32 * group + 32], words)
            self.offsets.append(position)
            self.scales.append(scales[row][group])
            payload |= bits << position
            position += length
        self.payload = payload
        self.payload_bits = position

    def header_beats(self):
        beats = []
        for first in range(0, len(self.offsets), 8):
            data = 0
            for entry in range(8):
                index = first + entry
                if index < len(self.offsets):
                    data |= (self.offsets[index] | (self.scales[index] << 16)) << (32 * entry)
            beats.append(data)
        return beats

    def payload_beats(self):
        count = -(-self.payload_bits // BEAT_BITS)
        mask = (1 << BEAT_BITS) - 1
        return [(self.payload >> (BEAT_BITS * index)) & mask for index in range(count)]

    def check_limits(self):
        assert len(self.chunks) <= MAX_CHUNKS, f"{len(self.chunks)} chunks in a segment"
        assert self.payload_bits <= MAX_PAYLOAD_BITS, f"{self.payload_bits} payload bits in a segment"


def build_sets(weights, scales, rows, columns, words, set_rounds):
    """set_rounds[n] is the rounds of set n, or a list of four for a malformed unequal set."""
    per_slice = []
    for slice_index in range(4):
        rounds = [entry[slice_index] if isinstance(entry, (list, tuple)) else entry for entry in set_rounds]
        per_slice.append(split_rounds(slice_chunks(rows, columns, slice_index), rounds))
    sets = []
    for number in range(len(set_rounds)):
        sets.append([PackedSegment(s, per_slice[s][number], weights, scales, words) for s in range(4)])
    return sets


# BEAT ORDER

def segment_beats(headers, payload, offsets, order):
    """(data, header flag) of one segment in sending order."""
    if order == "header_first":
        return [(beat, 1) for beat in headers] + [(beat, 0) for beat in payload]
    beats = []
    sent = 0
    for index, header in enumerate(headers):
        beats.append((header, 1))
        last_entry = min(8 * index + 7, len(offsets) - 1)
        need = min(offsets[last_entry] // BEAT_BITS + 1, len(payload))
        while sent < need:
            beats.append((payload[sent], 0))
            sent += 1
    beats.extend((beat, 0) for beat in payload[sent:])
    return beats


def interleave(lists):
    """Weighted round robin: beat i of a list of length n goes at (i + 1/2) / n, slice order on ties."""
    keys = []
    for slice_index, beats in enumerate(lists):
        length = len(beats)
        for index in range(length):
            keys.append((Fraction(2 * index + 1, 2 * length), slice_index, index))
    keys.sort()
    return [(slice_index, lists[slice_index][index]) for _, slice_index, index in keys]


def beat_word(data, last, dest, header, first):
    return data | (last << 256) | (dest << 257) | (header << 259) | (first << 260)


def stream_words(sets, order="preferred"):
    words = []
    for segments in sets:
        lists = []
        for segment in segments:
            segment.check_limits()
            beats = segment_beats(segment.header_beats(), segment.payload_beats(), segment.offsets, order)
            lists.append([(data, header, index == len(beats) - 1) for index, (data, header) in enumerate(beats)])
        for slice_index, (data, header, last) in interleave(lists):
            words.append(beat_word(data, int(last), slice_index, header, int(not words)))
    return words


# WEIGHT GENERATION

def gaussian_weights(sigma):
    """Relative probability of each symbol for a rounded normal weight of deviation sigma."""
    return [math.exp(-((symbol - 16 if symbol & 8 else symbol) ** 2) / (2 * sigma * sigma)) for symbol in range(16)]


def expected_rate(probabilities):
    total = sum(probabilities)
    lengths = limited_lengths([round(1e6 * p / total) for p in probabilities])
    return sum(p * length for p, length in zip(probabilities, lengths)) / total


def sigma_for_rate(rate):
    """Deviation whose own code averages about the given bits a weight."""
    low, high = 0.2, 20.0
    for _ in range(40):
        middle = (low + high) / 2
        if expected_rate(gaussian_weights(middle)) < rate:
            low = middle
        else:
            high = middle
    return low


def random_matrix(rng, rows, columns, probabilities):
    values = [symbol - 16 if symbol & 8 else symbol for symbol in range(16)]
    return [rng.choices(values, probabilities, k=columns) for _ in range(rows)]


def fit_bits(weights, chunks, lengths, low, high, rng):
    """Change weights of the chunks until their coded size lies in [low, high] bits."""
    places = [(row, 32 * group + index) for row, group in chunks for index in range(32)]
    total = sum(lengths[weights[row][k] & 0xF] for row, k in places)
    shortest = min(lengths)
    short_symbols = [symbol for symbol in range(16) if lengths[symbol] == shortest]
    while total > high:
        row, k = rng.choice(places)
        length = lengths[weights[row][k] & 0xF]
        if length > shortest:
            symbol = rng.choice(short_symbols)
            weights[row][k] = symbol - 16 if symbol & 8 else symbol
            total -= length - shortest
    while total < low:
        row, k = rng.choice(places)
        length = lengths[weights[row][k] & 0xF]
        room = high - total
        choices = [symbol for symbol in range(16) if length < lengths[symbol] <= length + room]
        if choices:
            symbol = rng.choice(choices)
            weights[row][k] = symbol - 16 if symbol & 8 else symbol
            total += lengths[symbol] - length
    return total


def random_scale(rng, low_field=118, high_field=126, negative=0.125):
    sign = 1 if rng.random() < negative else 0
    return (sign << 15) | (rng.randint(low_field, high_field) << 7) | rng.randrange(128)


def random_scales(rng, rows, columns, **options):
    return [[random_scale(rng, **options) for _ in range(columns // 32)] for _ in range(rows)]


def random_activations(rng, columns):
    """Load words and x[k][t] of random INT8 activations."""
    x = [[rng.randint(-128, 127) for _ in range(4)] for _ in range(columns)]
    words = []
    for word in range(columns // 4):
        value = 0
        for lane in range(4):
            for token in range(4):
                value |= (x[4 * word + lane][token] & 0xFF) << (32 * lane + 8 * token)
        words.append(value)
    return words, x
