import math
import re
import sys

OPERAND_BITS = 18
FRACTION_BITS = 13
MANTISSA_BITS = 16


def seed(index):
    # Seven-bit index: [1, 2) in steps of 1/64, then [2, 4) in steps of 1/32.
    # The value minimises the worst |x * y^2 - 1| over the interval.
    if index < 64:
        low = 1 + index / 64
        width = 1 / 64
    else:
        low = 2 + (index - 64) / 32
        width = 1 / 32
    return int(math.floor(2048 * math.sqrt(2 / (2 * low + width)) + 0.5))


SEED_TABLE = [seed(index) for index in range(128)]


def rsqrt(operand_raw: int) -> tuple[int, int]:
    # operand
    raw = operand_raw & ((1 << OPERAND_BITS) - 1)
    if raw == 0 or raw >> (OPERAND_BITS - 1):
        raw = 1

    # normalize by an even shift into [2^15, 2^17)
    group = (raw.bit_length()) // 2
    shift_pairs = 8 - group
    value = raw << (2 * shift_pairs)
    exponent = shift_pairs - 2
    unity = value == 1 << 15

    # seed
    if value >> 16:
        index = 64 | ((value >> 10) & 63)
    else:
        index = (value >> 9) & 63
    seed_value = SEED_TABLE[index]

    # residual h = x * y0^2 - 1 at 2^-22
    partial = (value * seed_value) >> 5
    square = partial * seed_value
    residual = square & ((1 << 27) - 1)
    if residual >> 26:
        residual -= 1 << 27
    residual >>= 10

    # correction c = h/2 - 3h^2/8 at 2^-23
    coarse = residual >> 8
    coarse_square = coarse * coarse
    correction = residual - (coarse_square >> 7) - (coarse_square >> 8)

    # y = y0 * (1 - c), rounded to 2^-17
    product = seed_value * correction
    mantissa = ((seed_value << 23) + (1 << 16) - product) >> 17

    # exact power of four gives y = 1, one past the mantissa range
    if unity:
        mantissa = 1 << MANTISSA_BITS
        exponent += 1
    return mantissa, exponent


def accuracy():
    worst = 0.0
    worst_operand = 0
    misses = 0
    for operand in range(1, 1 << (OPERAND_BITS - 1)):
        mantissa, exponent = rsqrt(operand)
        if not (1 << MANTISSA_BITS) <= mantissa < (1 << (MANTISSA_BITS + 1)):
            raise SystemExit(f"FAIL mantissa {mantissa} out of range at operand {operand}")
        if not -16 <= exponent <= 15:
            raise SystemExit(f"FAIL exponent {exponent} out of range at operand {operand}")
        exact = 1 / math.sqrt(operand * 2.0 ** -FRACTION_BITS)
        ulps = exact * 2.0 ** (MANTISSA_BITS - exponent)
        error = mantissa - ulps
        if mantissa != round(ulps):
            misses += 1
        if abs(error) > abs(worst):
            worst = error
            worst_operand = operand
    count = (1 << (OPERAND_BITS - 1)) - 1
    print(f"operands {count}")
    print(f"worst error {worst:+.4f} ulp at operand {worst_operand}")
    print(f"not correctly rounded {misses}")
    if abs(worst) > 1.0:
        print("FAIL worst error above 1 ulp")
        return 1
    print("PASS worst error within 1 ulp")
    return 0


def write_expected(path):
    # one line per operand 0 .. 2^18-1: five hex digits of mantissa, two of exponent
    with open(path, "w") as handle:
        for operand in range(1 << OPERAND_BITS):
            mantissa, exponent = rsqrt(operand)
            handle.write(f"{mantissa:05x}{exponent & 31:02x}\n")


def write_table(path):
    with open(path) as handle:
        text = handle.read()
    lines = [f"      7'd{index}: seed_low = 10'd{value - 1024};\n" for index, value in enumerate(SEED_TABLE)]
    pattern = re.compile(r"(    case \(seed_index\)\n).*?(      default: seed_low = )", re.S)
    if not pattern.search(text):
        raise SystemExit(f"FAIL no seed table in {path}")
    text = pattern.sub(lambda match: match.group(1) + "".join(lines) + match.group(2), text)
    with open(path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    command = sys.argv[1] if len(sys.argv) > 1 else "accuracy"
    if command == "accuracy":
        sys.exit(accuracy())
    elif command == "expected":
        write_expected(sys.argv[2])
    elif command == "table":
        write_table(sys.argv[2])
    else:
        raise SystemExit("usage: rsqrt.py [accuracy | expected FILE | table RTL_FILE]")
