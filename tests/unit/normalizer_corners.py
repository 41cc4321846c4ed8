#!/usr/bin/env python3
"""Normalizer corner cases"""

import argparse
import os
import random
import sys

UNIT = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(UNIT)), "model"))
sys.path.insert(0, UNIT)

import corvo_model as model  # noqa: E402
from normalizer_expect import Y_BITS, synthetic_passes, word  # noqa: E402

WIDE = 1 << 20
CORNERS = [(re, im) for re in (-32768, 32767) for im in (-32768, 32767)]


def full_scale(sign, other):
    if sign == 0:
        return other
    return -32768 if sign < 0 else 32767


def sign(value):
    return (value > 0) - (value < 0)


def first_y(kind, rng):
    """A wide y whose normalized vector is the first eigenvector u of the pair."""
    y = [(0, 0)] * 16
    if kind == "single real":
        y[3] = (WIDE, 0)
    elif kind == "single imaginary":
        y[12] = (0, -WIDE)
    elif kind == "single diagonal":
        y[0] = (-WIDE, WIDE)
    elif kind == "four corners":
        for k, (re, im) in enumerate(CORNERS):
            y[4 * k + 1] = (sign(re) * WIDE, sign(im) * WIDE)
    elif kind == "every corner":
        y = [(sign(CORNERS[k % 4][0]) * WIDE, sign(CORNERS[k % 4][1]) * WIDE) for k in range(16)]
    elif kind == "full scale":
        y = [(-32768, -32768)] * 16
    elif kind == "every axis":
        y = [[(WIDE, 0), (0, WIDE), (-WIDE, 0), (0, -WIDE)][k % 4] for k in range(16)]
    elif kind == "two opposite":
        y[7] = (WIDE, -WIDE)
        y[15] = (-WIDE, WIDE)
    else:
        y = [(rng.randint(-WIDE, WIDE), rng.randint(-WIDE, WIDE)) for _ in range(16)]
    return y


def matrix_ys(kind, mode, rng):
    """Ten y: the first run ends on u, and the second run puts full-scale corners against it."""
    target = first_y(kind, rng)
    ys = [[(rng.randint(-4000, 4000), rng.randint(-4000, 4000)) for _ in range(16)] for _ in range(4)]
    ys.append(target)
    u = model.normalize(model.block_shift(target), True)

    # rotate the four corners across the elements, so every element of u meets each of them
    for turn in range(4):
        ys.append([CORNERS[(k + turn) % 4] for k in range(16)])

    # Put each element of y on the corner nearest u times 1, -i or 1 + i, which gives the largest
    # real part, imaginary part or sum of the two in the projection.
    last = []
    for k, (ur, ui) in enumerate(u):
        other = CORNERS[k % 4]
        turned = {"aligned": (ur, ui), "turned": (ui, -ur), "diagonal": (ur - ui, ur + ui)}[mode]
        last.append((full_scale(sign(turned[0]), other[0]), full_scale(sign(turned[1]), other[1])))
    ys.append(last)
    return ys


def coverage(ys, counts, largest):
    first = model.normalize(model.block_shift(ys[4]), True)
    for y in ys[5:]:
        y16 = model.block_shift(y)
        for (ur, ui), (yr, yi) in zip(first, y16):
            if ur and ui and (yr, yi) in CORNERS:
                key = (sign(ur), sign(ui), yr, yi)
                counts[key] = counts.get(key, 0) + 1
        pr = model.rne(sum(ur * yr + ui * yi for (ur, ui), (yr, yi) in zip(first, y16)), 14)
        pi = model.rne(sum(ur * yi - ui * yr for (ur, ui), (yr, yi) in zip(first, y16)), 14)
        largest["projection"] = max(largest["projection"], abs(pr), abs(pi))
        largest["pair sum"] = max(largest["pair sum"], abs(pr + pi))
        largest["u element"] = max(largest["u element"], max(max(abs(c) for c in z) for z in first))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    kinds = ["single real", "single imaginary", "single diagonal", "four corners", "every corner",
             "every axis", "full scale", "two opposite", "random"]
    modes = ["aligned", "turned", "diagonal"]
    counts = {}
    largest = {"projection": 0, "pair sum": 0, "u element": 0}
    lines = [str(len(kinds))]
    weights = []
    for index, kind in enumerate(kinds):
        user = (5 * index + 2) % 12
        results = []
        for subband in (0, 1):
            ys = matrix_ys(kind, modes[(index + subband) % 3], rng)
            coverage(ys, counts, largest)
            results.append(synthetic_passes(ys))
        lines.append(f"{user:x}")
        for start, _, _, _ in results:
            lines.append(" ".join(f"{model.pack_sample(z):08x}" for z in start))
        for number in range(2 * model.PASSES):
            for _, passes, _, _ in results:
                y, v = passes[number]
                lines.append(" ".join(f"{word(c, Y_BITS):010x}" for z in y for c in z))
                lines.append(" ".join(f"{model.pack_sample(z):08x}" for z in v))
        for eigen in (0, 1):
            for subband in (0, 1):
                weights.append((user, subband, eigen, results[subband][2 + eigen]))
        print(f"pair {kind}: user {user}, first eigenvector {results[0][2][:2]} ...")

    # every sign of u against every corner of y16
    print(f"sign and corner combinations: {len(counts)} of 16, "
          f"fewest {min(counts.values()) if counts else 0} elements")
    for name, value in largest.items():
        print(f"largest {name}: {value}")
    if len(counts) < 16:
        sys.exit("not every combination of u signs and y16 corners was reached")

    beats = model.weight_beats(weights)
    lines.append(str(len(beats)))
    for data, last, user_bits in beats:
        lines.append(f"{data:016x} {last} {user_bits:02x}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {len(kinds)} pairs and {len(beats)} beats to {args.out}")


if __name__ == "__main__":
    main()
