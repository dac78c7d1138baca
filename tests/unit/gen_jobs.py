"""Random jobs for the back-end testbench, with expected BF16 rows from the integer reference."""
import random, sys
from fpref import add32, mul_scale, bf16

seed, lanes, path = int(sys.argv[1]), int(sys.argv[2]), sys.argv[3]
random.seed(seed)


def random_scale(style):
    sign = random.getrandbits(1)
    r = random.random()
    if style == 'wild':
        if r < 0.03:
            return (sign << 15) | (0xFF << 7)               # infinity
        if r < 0.05:
            return (sign << 15) | (0xFF << 7) | random.randint(1, 127)   # NaN
        if r < 0.10:
            return (sign << 15) | random.getrandbits(7)     # zero exponent
        if r < 0.30:
            return (sign << 15) | (random.randint(230, 254) << 7) | random.getrandbits(7)
        if r < 0.50:
            return (sign << 15) | (random.randint(1, 12) << 7) | random.getrandbits(7)
    if style == 'tiny':
        return (sign << 15) | (random.randint(1, 6) << 7) | random.getrandbits(7)
    if style == 'edge':
        return (sign << 15) | (random.randint(1, 2) << 7) | random.getrandbits(7)
    return (sign << 15) | (random.randint(110, 130) << 7) | random.getrandbits(7)


def job(rows, groups, style, cancel):
    k = 32 * groups
    x = [[random.randint(-128, 127) for t in range(4)] for _ in range(k)]
    if random.random() < 0.2:
        x = [[random.choice([-128, 127]) for t in range(4)] for _ in range(k)]
    w = [[random.randint(-8, 7) for _ in range(k)] for _ in range(rows)]
    if random.random() < 0.2:
        w = [[random.choice([-8, 7]) for _ in range(k)] for _ in range(rows)]
    scale = [[random_scale(style) for _ in range(groups)] for _ in range(rows)]
    if style in ('edge', 'wild'):
        for r in random.sample(range(rows), rows // 4):
            for g in random.sample(range(groups), max(1, groups // 2)):
                for i in range(32):
                    w[r][32 * g + i] = 0
    if style == 'edge':
        # small sums so that partial sums hover around 2^-126
        for r in range(rows):
            for i in range(k):
                if random.random() < 0.97:
                    w[r][i] = 0
    if cancel:
        # second half of the groups repeats the first with the opposite scale sign
        for r in range(rows):
            for g in range(groups // 2):
                gg = groups - 1 - g
                for i in range(32):
                    w[r][32 * gg + i] = w[r][32 * g + i]
                    x[32 * gg + i] = list(x[32 * g + i])
                scale[r][gg] = scale[r][g] ^ 0x8000
                if style == 'edge':
                    mant = min(127, max(0, (scale[r][g] & 0x7F) + random.randint(-2, 2)))
                    scale[r][gg] = (scale[r][gg] & ~0x7F) | mant
    if style == 'huge':
        # S = n and a scale near the top, so that BF16 rounding carries into infinity
        x = [[1, 1, 1, 1] for _ in range(k)]
        for r in range(rows):
            n = 11 if r % 2 == 0 else random.randint(1, 32)
            w[r] = [1] * n + [0] * (k - n)
            scale[r] = [0x7DBA if r % 4 != 3 else (0xFDBA) for _ in range(groups)]
    tiles = []
    for g in range(groups):
        beats = []
        for i in range(8):
            word = 0
            for kk in range(4):
                for t in range(4):
                    word |= (x[32 * g + 4 * i + kk][t] & 0xFF) << (8 * (4 * kk + t))
            beats.append(word)
        tiles.append(beats)
    chunks = []
    blocks = rows // lanes
    for b in range(blocks):
        for g in range(groups):
            for j in range(lanes):
                r = b * lanes + j
                word = 0
                for i in range(32):
                    word |= (w[r][32 * g + i] & 0xF) << (4 * i)
                chunks.append((r, scale[r][g], word))
    expected = []
    for r in range(rows):
        row = 0
        for t in range(4):
            acc = None
            for g in range(groups):
                s = sum(w[r][32 * g + i] * x[32 * g + i][t] for i in range(32))
                p = mul_scale(s, scale[r][g])
                acc = p if g == 0 else add32(acc, p)
            row |= bf16(acc) << (16 * t)
        expected.append(row)
    return tiles, chunks, expected


plans = []
plans.append((lanes * 2, 3, 'plain', False, 0))
plans.append((lanes * 4, 1, 'plain', False, 0))            # every round first and last
plans.append((lanes * 2, 5, 'wild', False, 0))
plans.append((lanes * 3, 4, 'plain', False, 5))            # aborted after 5 rounds
plans.append((lanes * 2, 4, 'tiny', True, 0))              # cancellation near 2^-126
plans.append((lanes * 2, 6, 'plain', True, 0))             # exact cancellation to +0
plans.append((lanes * 1, 2, 'wild', False, 0))
plans.append((lanes * 5, 2, 'plain', False, 0))
plans.append((lanes * 2, 3, 'plain', False, 2))            # aborted early
plans.append((lanes * 16 if lanes == 16 else 256, 1, 'plain', False, 0))  # all 256 rows
plans.append((lanes * 2, 2, 'wild', False, 0))
plans.append((lanes * 3, 5, 'edge', False, 0))
plans.append((lanes * 2, 1, 'huge', False, 0))
plans.append((lanes * 2, 2, 'edge', True, 0))
plans.append((lanes * 2, 4, 'edge', True, 0))

with open(path, 'w') as out:
    out.write('%x\n' % len(plans))
    for rows, groups, style, cancel, abort_after in plans:
        tiles, chunks, expected = job(rows, groups, style, cancel)
        out.write('%x %x %x\n' % (abort_after, rows, groups))
        for beats in tiles:
            for word in beats:
                out.write('%032x\n' % word)
        for r, s, word in chunks:
            out.write('%x %04x %032x\n' % (r, s, word))
        for row in expected:
            out.write('%016x\n' % row)
print(len(plans), 'jobs')
