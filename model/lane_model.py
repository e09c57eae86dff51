import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rsqrt import rsqrt  # noqa: E402

# FORMATS
OPERAND_BITS = 18
ACCUMULATOR_BITS = 40
W_PORT_BITS = 16
H_FRACTION = 15
SIGMA2_FRACTION = 14
G_FRACTION = 13
Y_FRACTION = 15
W_FRACTION = 12
MANTISSA_FRACTION = 16

# Accumulator alignment of each kind of dot product
GRAM_SHIFT = H_FRACTION + H_FRACTION - G_FRACTION
DOT_SHIFT = 13
SIGMA2_ALIGN = H_FRACTION + H_FRACTION - SIGMA2_FRACTION
G_ALIGN = G_FRACTION
H_ALIGN = G_FRACTION
Y_ALIGN = G_FRACTION + W_FRACTION - Y_FRACTION
SCALE_BASE = MANTISSA_FRACTION
SCALE_BASE_Y_TO_W = MANTISSA_FRACTION + Y_FRACTION - W_FRACTION
GRAM_FRACTION = H_FRACTION + H_FRACTION
SCALE_MAX = 3


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def writeback(accumulator, shift, bits=OPERAND_BITS):
    """Round half up at the destination LSB, then saturate."""
    return saturate(((accumulator >> (shift - 1)) + 1) >> 1, bits)


def column_scale(gram_diagonal):
    """Equilibration exponent k of one column from the exact Gram diagonal.

    The column is scaled by 2^k so that 4^k G_jj < 16, with k at most
    SCALE_MAX. gram_diagonal is the accumulator value (30 fraction bits).
    """
    k = 0
    while k < SCALE_MAX and gram_diagonal < 1 << (GRAM_FRACTION + 2 - 2 * k):
        k += 1
    return k


def cmul(a, b, conjugate_a=False):
    ar, ai = a
    br, bi = b
    if conjugate_a:
        ai = -ai
    return (ar * br - ai * bi, ar * bi + ai * br)


def clamp_pivot(d):
    return max(d, 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_tone(beats):
    """Four 128-bit beats (column 0..3) to H[r][c] as (real, imag) raw 16-bit."""
    h = [[None] * 4 for _ in range(4)]
    for c in range(4):
        for r in range(4):
            word = (beats[c] >> (32 * r)) & 0xFFFFFFFF
            h[r][c] = (to_signed(word & 0xFFFF, 16), to_signed(word >> 16, 16))
    return h


def pack_weights(w16):
    """W[r][c] (real, imag) raw 16-bit to the tone's 512-bit word."""
    word = 0
    for r in range(4):
        for c in range(4):
            real, imag = w16[r][c]
            entry = ((imag & 0xFFFF) << 16) | (real & 0xFFFF)
            word |= entry << (128 * r + 32 * c)
    return word


def complex_writeback(pair, shift):
    return (writeback(pair[0], shift), writeback(pair[1], shift))


def dot(base, terms):
    """base - sum of complex products, exact."""
    real, imag = base
    for a, b, conjugate_a in terms:
        pr, pi = cmul(a, b, conjugate_a)
        real -= pr
        imag -= pi
    return (real, imag)


def scale(operand, reciprocal, shift_base, conjugate_a=False):
    mantissa, exponent = reciprocal
    return cmul(operand, (mantissa, 0), conjugate_a), shift_base - exponent


def solve_tone(h, sigma2, trace=None):
    """h[r][c] raw (real, imag) 16-bit, sigma2 raw unsigned 16-bit.

    Returns (w, k, port): w[i][c] the lane's internal W' as raw 18-bit
    (real, imag) with 12 fraction bits, k the four column scales and port[i][c]
    W = 2^k_i W'_i as seen at w_data, rounded from the same accumulator as W'
    and saturated to 16 bits.
    Accumulation is exact, so the order of products within a dot product does
    not change the result and this function matches the scheduled lane.
    """
    def record(name, value):
        if trace is not None:
            trace[name] = value

    # GRAM, DIAGONAL FIRST
    k = [0] * 4
    g = {}
    for j in range(4):
        acc = sigma2 << SIGMA2_ALIGN
        for r in range(4):
            acc += cmul(h[r][j], h[r][j], conjugate_a=True)[0]
        k[j] = column_scale(acc)
        g[j, j] = (writeback(acc, GRAM_SHIFT - 2 * k[j]), 0)
        record(("G", j, j), g[j, j])
    for j in range(4):
        for i in range(j + 1, 4):
            acc = (0, 0)
            for r in range(4):
                pr, pi = cmul(h[r][i], h[r][j], conjugate_a=True)
                acc = (acc[0] + pr, acc[1] + pi)
            g[i, j] = complex_writeback(acc, GRAM_SHIFT - k[i] - k[j])
            record(("G", i, j), g[i, j])

    # CHOLESKY
    lower = {}
    reciprocal = {}
    for j in range(4):
        if j == 0:
            d = g[0, 0][0]
        else:
            acc = dot((g[j, j][0] << G_ALIGN, 0), [(lower[j, m], lower[j, m], True) for m in range(j)])
            d = writeback(acc[0], DOT_SHIFT)
        record(("d", j), d)
        reciprocal[j] = rsqrt(clamp_pivot(d))
        record(("r", j), reciprocal[j])
        for i in range(j + 1, 4):
            if j == 0:
                temp = g[i, 0]
            else:
                base = (g[i, j][0] << G_ALIGN, g[i, j][1] << G_ALIGN)
                acc = dot(base, [(lower[j, m], lower[i, m], True) for m in range(j)])
                temp = complex_writeback(acc, DOT_SHIFT)
                record(("T", i, j), temp)
            product, shift = scale(temp, reciprocal[j], SCALE_BASE)
            lower[i, j] = complex_writeback(product, shift)
            record(("L", i, j), lower[i, j])

    # FORWARD
    y = {}
    for c in range(4):
        for i in range(4):
            if i == 0:
                product, shift = scale(h[c][0], reciprocal[0], SCALE_BASE - k[0], conjugate_a=True)
            else:
                hr, hi = h[c][i]
                base = (hr << (H_ALIGN + k[i]), -hi << (H_ALIGN + k[i]))
                acc = dot(base, [(lower[i, m], y[m, c], False) for m in range(i)])
                temp = complex_writeback(acc, DOT_SHIFT)
                record(("U", i, c), temp)
                product, shift = scale(temp, reciprocal[i], SCALE_BASE)
            y[i, c] = complex_writeback(product, shift)
            record(("Y", i, c), y[i, c])

    # BACK
    w = {}
    port = {}
    for c in range(4):
        for i in range(3, -1, -1):
            if i == 3:
                product, shift = scale(y[3, c], reciprocal[3], SCALE_BASE_Y_TO_W)
            else:
                base = (y[i, c][0] << Y_ALIGN, y[i, c][1] << Y_ALIGN)
                acc = dot(base, [(lower[m, i], w[m, c], True) for m in range(i + 1, 4)])
                temp = complex_writeback(acc, DOT_SHIFT)
                record(("V", i, c), temp)
                product, shift = scale(temp, reciprocal[i], SCALE_BASE)
            w[i, c] = complex_writeback(product, shift)
            port[i, c] = (writeback(product[0], shift - k[i], W_PORT_BITS),
                          writeback(product[1], shift - k[i], W_PORT_BITS))
            record(("W", i, c), w[i, c])

    return ([[w[i, c] for c in range(4)] for i in range(4)], k,
            [[port[i, c] for c in range(4)] for i in range(4)])


def solve_tone_port(h, sigma2):
    return solve_tone(h, sigma2)[2]
