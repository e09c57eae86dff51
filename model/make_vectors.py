import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lane_model  # noqa: E402

TONES = 352
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def clip16(value):
    return max(-32768, min(32767, int(round(value * 32768))))


def matrix(entries):
    """entries[r][c] complex values to raw (real, imag) pairs."""
    return [[(clip16(entries[r][c].real), clip16(entries[r][c].imag)) for c in range(4)] for r in range(4)]


def gaussian(generator, level):
    return [[complex(generator.gauss(0, level), generator.gauss(0, level)) for _ in range(4)] for _ in range(4)]


def typical(generator, tone):
    return matrix(gaussian(generator, 0.25))


def column_spread(generator, tone):
    gains = [1.0, 0.25, 1 / 16, 1 / 64]
    rotation = tone % 4
    entries = gaussian(generator, 0.25)
    return matrix([[entries[r][c] * gains[(c + rotation) % 4] for c in range(4)] for r in range(4)])


def full_scale(generator, tone):
    if tone == 0:
        return [[(-32768, -32768)] * 4 for _ in range(4)]
    if tone % 2:
        values = [generator.randint(-32768, 32767) for _ in range(32)]
    else:
        values = [generator.choice([-32768, 32767]) for _ in range(32)]
    return [[(values[8 * r + 2 * c], values[8 * r + 2 * c + 1]) for c in range(4)] for r in range(4)]


def well_conditioned(generator, tone):
    entries = gaussian(generator, 0.05)
    for j in range(4):
        entries[j][j] += 0.6 * cmath.exp(1j * generator.uniform(-math.pi, math.pi))
    return matrix(entries)


def singular(generator, tone):
    entries = gaussian(generator, 0.25)
    kind = tone % 4
    if kind == 0:
        return [[(0, 0)] * 4 for _ in range(4)]
    if kind == 1:
        for r in range(4):
            entries[r][1] = entries[r][0]
    elif kind == 2:
        for r in range(4):
            for c in range(1, 4):
                entries[r][c] = entries[r][0]
    else:
        for r in range(4):
            entries[r][3] = entries[r][2]
            entries[r][1] = 0
    return matrix(entries)


def very_small(generator, tone):
    return matrix(gaussian(generator, 2.0 ** -13 if tone % 2 else 2.0 ** -8))


# (purpose, sigma2 raw, channel)
FRAMES = [
    ("typical channels, sigma2 = 2^-6", 256, typical),
    ("typical channels, sigma2 = 2^-10", 16, typical),
    ("typical channels, sigma2 = 1", 16384, typical),
    ("typical channels with column gains 1, 1/4, 1/16, 1/64 (every column scale k), sigma2 = 2^-8", 64,
     column_spread),
    ("full-scale entries including -32768 (tone 0 all -32768 - 32768j), sigma2 = 2^-4", 1024, full_scale),
    ("well-conditioned channels, sigma2 = 0", 0, well_conditioned),
    ("singular channels (zero H, identical columns, rank one), sigma2 = 0", 0, singular),
    ("very small channels (RMS 2^-8 on even tones, 2^-13 on odd tones), sigma2 = 2^-8", 64, very_small),
    ("typical channels, sigma2 at its maximum 0xFFFF", 0xFFFF, typical),
]


def beats_of(h):
    beats = []
    for c in range(4):
        word = 0
        for r in range(4):
            real, imag = h[r][c]
            word |= (((imag & 0xFFFF) << 16) | (real & 0xFFFF)) << (32 * r)
        beats.append(word)
    return beats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "frames.hex"), "w") as frames:
        for index, (purpose, sigma2, channel) in enumerate(FRAMES):
            generator = random.Random(1000 + index)
            frames.write("%04x\n" % sigma2)
            with open(os.path.join(arguments.out, "frame_%02d.ch.hex" % index), "w") as beats_file, \
                    open(os.path.join(arguments.out, "frame_%02d.w.hex" % index), "w") as weights_file:
                for tone in range(TONES):
                    h = channel(generator, tone)
                    assert lane_model.unpack_tone(beats_of(h)) == h
                    for beat in beats_of(h):
                        beats_file.write("%032x\n" % beat)
                    weights = lane_model.solve_tone_port(h, sigma2)
                    weights_file.write("%0128x\n" % lane_model.pack_weights(weights))
            print("frame %02d: %s" % (index, purpose))


if __name__ == "__main__":
    main()
