"""Bit-exact integer reference for the back end's arithmetic (FP32 product, FP32 add, BF16 rounding)."""

NAN32 = 0x7FC00000
NAN16 = 0x7FC0
ULP_SHIFT = 149  # values are integers in units of 2^-149


def decode32(v):
    s = v >> 31
    e = (v >> 23) & 0xFF
    f = v & 0x7FFFFF
    if e == 0xFF:
        return ('nan', s, 0) if f else ('inf', s, 0)
    if e == 0:
        return ('zero', s, 0)
    # magnitude in units of 2^-149: (2^23 + f) * 2^(e - 127 - 23 + 149)
    return ('num', s, (0x800000 | f) << (e - 1))


def round32(sign, n):
    """Round exact nonzero magnitude n (units 2^-149) with flush and overflow."""
    assert n > 0
    if n < (1 << 23):          # below 2^-126
        return sign << 31
    length = n.bit_length()
    shift = length - 24
    mant = n >> shift
    rest = n & ((1 << shift) - 1)
    half = 1 << (shift - 1) if shift > 0 else 0
    if shift > 0 and (rest > half or (rest == half and (mant & 1))):
        mant += 1
        if mant == (1 << 24):
            mant >>= 1
            shift += 1
    biased = shift + 1      # exponent field: n ~ mant * 2^shift, min normal has shift 0 -> e 1
    if biased >= 255:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | (biased << 23) | (mant & 0x7FFFFF)


def add32(a, b):
    ka, sa, na = decode32(a)
    kb, sb, nb = decode32(b)
    if ka == 'nan' or kb == 'nan':
        return NAN32
    if ka == 'inf' and kb == 'inf':
        return NAN32 if sa != sb else (sa << 31) | 0x7F800000
    if ka == 'inf':
        return (sa << 31) | 0x7F800000
    if kb == 'inf':
        return (sb << 31) | 0x7F800000
    va = -na if sa else na
    vb = -nb if sb else nb
    total = va + vb
    if total == 0:
        if na == 0 and nb == 0:
            return (sa & sb) << 31
        return 0
    return round32(1 if total < 0 else 0, abs(total))


def mul_scale(s, scale):
    """17-bit signed integer s times BF16 scale, into FP32."""
    ss = (scale >> 15) & 1
    e = (scale >> 7) & 0xFF
    m = scale & 0x7F
    sign = (1 if s < 0 else 0) ^ ss
    if e == 0xFF and m:
        return NAN32
    if e == 0xFF:
        return NAN32 if s == 0 else (sign << 31) | 0x7F800000
    if e == 0 or s == 0:
        return sign << 31
    # |s| * (128 + m) * 2^(e - 127 - 7) in units of 2^-149
    n = abs(s) * (128 + m) << (e + 15)
    return round32(sign, n)


def bf16(v):
    e = (v >> 23) & 0xFF
    if e == 0xFF and (v & 0x7FFFFF):
        return NAN16
    return ((v + 0x7FFF + ((v >> 16) & 1)) >> 16) & 0xFFFF
