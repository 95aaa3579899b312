import random
import sys

import numpy as np

from osem_model import MASK16, MASK40, quotient, ratio, reciprocal, seed, update

SAMPLES = 200000


def check_reciprocal():
    high = np.arange(1 << 23, 1 << 24, dtype=np.int64)
    start = np.array([seed(i) for i in range(128)], dtype=np.int64)[(high >> 16) & 0x7F]
    error = (1 << 25) - ((high * start) >> 15)
    inverse = (start * error) >> 16
    exact = float(1 << 47) / high.astype(np.float64)
    relative = (inverse - exact) / exact
    print("reciprocal: largest y %d (limit %d), relative error %.3e to %.3e over every mh"
          % (inverse.max(), 1 << 24, relative.min(), relative.max()))
    return inverse.max() <= 1 << 24


def ideal_ratio(total, count, scale):
    numerator = count << (scale + 28)
    return min(MASK16, (2 * numerator + total) // (2 * total))


def ratio_inputs(rng):
    for scale in range(8):
        for index in range(128):
            for offset in (0, 1, -1):
                for exponent in range(7, 40):
                    total = ((128 + index) << (exponent - 7)) + offset
                    if 0 < total <= MASK40:
                        count = min(MASK16, max(1, (total * 0xFFFF) >> (scale + 28)))
                        yield total, count, scale
    for _ in range(SAMPLES):
        scale = rng.randrange(8)
        count = rng.randrange(1, 1 << 16)
        target = 2.0 ** rng.uniform(-2, 16)
        total = int(count * 2 ** (scale + 28) / target)
        if not 0 < total <= MASK40:
            total = rng.randrange(1, 1 << rng.randrange(1, 41))
        yield total, count, scale


def check_ratio(rng):
    worst = (0, None)
    worst_unrounded = 0.0
    for total, count, scale in ratio_inputs(rng):
        value = ratio(total, count, scale)
        difference = abs(value - ideal_ratio(total, count, scale))
        if difference > worst[0]:
            worst = (difference, (total, count, scale, value))
        exact = count * 2 ** (scale + 28) / total
        if exact < MASK16:
            worst_unrounded = max(worst_unrounded, abs(value - exact))
    print("ratio: worst difference from the rounded ideal %d LSB, from the exact ratio %.3f LSB"
          % (worst[0], worst_unrounded))
    if worst[1]:
        print("  at S = %d, count = %d, k = %d, r = %d" % worst[1])
    return worst[0] <= 1


def update_inputs(rng):
    for _ in range(SAMPLES):
        norm = rng.randrange(1, 1 << rng.randrange(1, 29))
        mean = 2.0 ** rng.uniform(-4, 16)
        back = min(norm * MASK16, int(norm * mean))
        voxel = rng.randrange(1 << 16)
        yield voxel, back, norm
    for index in range(128):
        for exponent in range(7, 30):
            norm = (128 + index) << (exponent - 7)
            yield MASK16, norm * rng.randrange(1 << 16), norm


def check_update(rng):
    worst = (0.0, None)
    worst_rounded = 0
    for voxel, back, norm in update_inputs(rng):
        value = (voxel * quotient(back, norm) + (1 << 19)) >> 20
        assert update(voxel, back, norm) == min(MASK16, value)

        # beyond 0xFFFF the result saturates, so only the error below it counts
        if voxel * back >= (MASK16 + 1) * norm * 4096:
            continue
        difference = abs(value * norm * 4096 - voxel * back) / (norm * 4096)
        if difference > worst[0]:
            worst = (difference, (voxel, back, norm, value))
        rounded = (2 * voxel * back + norm * 4096) // (2 * norm * 4096)
        worst_rounded = max(worst_rounded, abs(value - rounded))
    print("update: worst difference below saturation from x * B / N / 4096 %.3f LSB,"
          " from its rounded value %d LSB" % (worst[0], worst_rounded))
    if worst[1]:
        print("  at x = %d, B = %d, N = %d, x' = %d" % worst[1])

    # one newton step from a 7-bit seed leaves the truncated reciprocal up to
    # 1.53e-5 low, which is one LSB at full scale on top of the half-LSB rounding
    return worst[0] <= 1.6


def main():
    rng = random.Random(20240611)
    passed = [check_reciprocal(), check_ratio(rng), check_update(rng)]
    print("selftest", "PASS" if all(passed) else "FAIL")
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
