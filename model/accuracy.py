import argparse
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lane_model  # noqa: E402
import reference  # noqa: E402

PORT_LIMIT = 8.0


def tone_error(h, sigma2):
    fixed = lane_model.solve_tone_port(h, sigma2)
    fixed = np.array([[complex(re, im) for (re, im) in row] for row in fixed]) * 2.0 ** -12
    exact = reference.weights(h, sigma2)
    saturating = max(np.abs(exact.real).max(), np.abs(exact.imag).max()) >= PORT_LIMIT
    return np.abs(fixed - exact).max() / np.abs(exact).max(), saturating


# I.i.d. complex Gaussian H, RMS 0.25 per component, rounded and clipped to 16
# bits, sigma2 log-uniform between 2^low and 2^high. The error of a tone is
# max |W - W_ref| over its entries relative to max |W_ref|, W taken at the port.
def measure(generator, tones, low, high):
    errors = []
    saturating = 0
    for _ in range(tones):
        values = [max(-32768, min(32767, round(generator.gauss(0, 0.25) * 32768))) for _ in range(32)]
        h = [[(values[8 * r + 2 * c], values[8 * r + 2 * c + 1]) for c in range(4)] for r in range(4)]
        sigma2 = max(1, round(2.0 ** generator.uniform(low, high) * 2 ** 14))
        error, saturated = tone_error(h, sigma2)
        if saturated:
            saturating += 1
        else:
            errors.append(error)
    return np.array(errors), saturating


def report(name, errors, saturating):
    median = 20 * np.log10(np.median(errors))
    percentile = 20 * np.log10(np.percentile(errors, 99))
    worst = 20 * np.log10(errors.max())
    print("%s: median %.1f dB, 99th percentile %.1f dB, worst %.1f dB over %d tones"
          " (%d tones with |W_ref| beyond the port range left out)" % (
              name, median, percentile, worst, len(errors), saturating))
    return median, percentile


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tones", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=float, default=-50.0,
                        help="fail when the 99th percentile over sigma2 in [2^-8, 1] is above this, in dB")
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    errors, saturating = measure(generator, arguments.tones, -8, 0)
    if saturating:
        print("FAIL %d tones saturate with sigma2 >= 2^-8, where |W| < 8 must hold" % saturating)
        return 1
    _, percentile = report("sigma2 in [2^-8, 1]", errors, saturating)

    errors, saturating = measure(generator, arguments.tones // 4, -10, -8)
    report("sigma2 in [2^-10, 2^-8]", errors, saturating)
    if percentile > arguments.limit:
        print("FAIL 99th percentile %.1f dB above the limit %.1f dB" % (percentile, arguments.limit))
        return 1
    print("PASS 99th percentile %.1f dB within the limit %.1f dB" % (percentile, arguments.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
