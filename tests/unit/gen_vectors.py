import random, sys
from fpref import add32, mul_scale

random.seed(int(sys.argv[1]) if len(sys.argv) > 1 else 7)


def fp(s, e, f):
    return (s << 31) | (e << 23) | f


def adder_vectors(out):
    count = 0

    def emit(a, b):
        nonlocal count
        out.write('%08x %08x %08x\n' % (a, b, add32(a, b)))
        count += 1

    # grid: every sign and exponent with edge mantissas, both operands
    mants = [0, 1, 0x400000, 0x7FFFFF]
    grid = [fp(s, e, f) for s in (0, 1) for e in range(256) for f in mants]
    for a in grid:
        for b in grid:
            emit(a, b)
    # random with close exponents
    for _ in range(600000):
        ea = random.randint(1, 254)
        eb = min(254, max(1, ea + random.randint(-28, 28)))
        emit(fp(random.getrandbits(1), ea, random.getrandbits(23)),
             fp(random.getrandbits(1), eb, random.getrandbits(23)))
    # cancellation: b near -a
    for _ in range(300000):
        a = fp(random.getrandbits(1), random.randint(1, 254), random.getrandbits(23))
        delta = random.randint(-40, 40)
        b = (a ^ 0x80000000) + delta
        if ((b >> 23) & 0xFF) in (0, 0xFF):
            continue
        emit(a, b)
    # results just around 2^-126
    for _ in range(300000):
        ea = random.randint(1, 4)
        eb = random.randint(1, 4)
        emit(fp(random.getrandbits(1), ea, random.getrandbits(23)),
             fp(random.getrandbits(1), eb, random.getrandbits(23)))
    # overflow and the largest values
    for _ in range(200000):
        ea = random.randint(250, 254)
        eb = random.randint(230, 254)
        fa = random.choice([0x7FFFFF, 0x7FFFFE, random.getrandbits(23)])
        emit(fp(random.getrandbits(1), ea, fa), fp(random.getrandbits(1), eb, random.getrandbits(23)))
    # ties for round to nearest even: exponent difference with a half ulp pattern
    for _ in range(200000):
        ea = random.randint(30, 220)
        d = random.randint(1, 25)
        fb = random.getrandbits(23) & ~((1 << max(0, d - 1)) - 1)
        emit(fp(random.getrandbits(1), ea, random.getrandbits(23)), fp(random.getrandbits(1), ea - d, fb))
    return count


def scale_vectors(out):
    count = 0

    def emit(s, scale):
        nonlocal count
        out.write('%05x %04x %08x\n' % (s & 0x1FFFF, scale, mul_scale(s, scale)))
        count += 1

    corner_sums = [0, 1, -1, 2, -2, 3, -3, 127, -128, 255, 256, -255, 4095, -4096,
                   32767, -32767, 32768, -32768, 21845, -21846, 12345, -12345, 1024, -1024]
    for scale in range(65536):
        for s in corner_sums:
            emit(s, scale)
    corner_scales = []
    for e in (0, 1, 2, 3, 100, 127, 128, 200, 225, 230, 231, 232, 233, 240, 250, 254, 255):
        for m in (0, 1, 0x40, 0x7F):
            for sign in (0, 1):
                corner_scales.append((sign << 15) | (e << 7) | m)
    for s in range(-32768, 32769):
        for scale in random.sample(corner_scales, 12):
            emit(s, scale)
    return count


which = sys.argv[2]
with open(sys.argv[3], 'w') as out:
    n = adder_vectors(out) if which == 'adder' else scale_vectors(out)
print(which, n, 'vectors')
