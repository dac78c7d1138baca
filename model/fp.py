QNAN32 = 0x7FC00000
QNAN16 = 0x7FC0
INF32 = 0x7F800000
SIGN32 = 0x80000000

ZERO = "zero"
FINITE = "finite"
INF = "inf"
NAN = "nan"


# FIELD DECODING

def unpack_fp32(bits):
    """Return (kind, sign, mantissa, exponent) with value = mantissa * 2**exponent."""
    sign = (bits >> 31) & 1
    field = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if field == 0xFF:
        return (NAN if fraction else INF), sign, 0, 0
    if field == 0:
        # Engine values are never subnormal, so an exponent field of zero is a zero.
        return ZERO, sign, 0, 0
    return FINITE, sign, fraction | 0x800000, field - 150


def unpack_bf16(bits):
    sign = (bits >> 15) & 1
    field = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    if field == 0xFF:
        return (NAN if fraction else INF), sign, 0, 0
    if field == 0:
        return ZERO, sign, 0, 0
    return FINITE, sign, fraction | 0x80, field - 134


# ROUNDING

def round_fp32(sign, mantissa, exponent):
    """Round sign * mantissa * 2**exponent (mantissa > 0) to FP32 with the engine's rules."""
    width = mantissa.bit_length()
    if width - 1 + exponent < -126:
        return sign << 31

    shift = width - 24
    if shift > 0:
        kept = mantissa >> shift
        rest = mantissa & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> 24:
            kept >>= 1
            shift += 1
    else:
        kept = mantissa << -shift
    scale = exponent + shift + 23

    if scale > 127:
        return (sign << 31) | INF32
    return (sign << 31) | ((scale + 127) << 23) | (kept & 0x7FFFFF)


def fp32_to_bf16(bits):
    kind = unpack_fp32(bits)[0]
    if kind == NAN:
        return QNAN16
    if kind == INF:
        return bits >> 16
    return ((bits + 0x7FFF + ((bits >> 16) & 1)) >> 16) & 0xFFFF


# ARITHMETIC

def scale_product(total, scale):
    """FP32 product of an integer chunk sum and a BF16 scale."""
    kind, scale_sign, mantissa, exponent = unpack_bf16(scale)
    if kind == NAN:
        return QNAN32
    sign = scale_sign ^ (1 if total < 0 else 0)
    if total == 0:
        if kind == INF:
            return QNAN32
        return scale_sign << 31
    if kind == INF:
        return (sign << 31) | INF32
    if kind == ZERO:
        return sign << 31
    return round_fp32(sign, abs(total) * mantissa, exponent)


def fp32_add(left, right):
    left_kind, left_sign, left_mantissa, left_exponent = unpack_fp32(left)
    right_kind, right_sign, right_mantissa, right_exponent = unpack_fp32(right)

    if left_kind == NAN or right_kind == NAN:
        return QNAN32
    if left_kind == INF and right_kind == INF:
        return left if left_sign == right_sign else QNAN32
    if left_kind == INF:
        return left
    if right_kind == INF:
        return right
    if left_kind == ZERO and right_kind == ZERO:
        return SIGN32 if left_sign and right_sign else 0
    if left_kind == ZERO:
        return right
    if right_kind == ZERO:
        return left

    # exact sum on a common exponent
    base = min(left_exponent, right_exponent)
    left_value = left_mantissa << (left_exponent - base)
    right_value = right_mantissa << (right_exponent - base)
    if left_sign:
        left_value = -left_value
    if right_sign:
        right_value = -right_value
    total = left_value + right_value
    if total == 0:
        return 0
    return round_fp32(1 if total < 0 else 0, abs(total), base)
