#!/usr/bin/env python3
"""Expected vectors and weight beats for the normalizer testbench."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import corvo_model as model  # noqa: E402

Y_BITS = 38


def hermitian(upper):
    """Full matrix from upper entries (i, j) -> (re, im), stored like the banks."""
    full = [[None] * 16 for _ in range(16)]
    for (i, j), (re, im) in upper.items():
        full[i][j] = (re, im)
        full[j][i] = (re, model.sat(-im, 16)) if i != j else (re, im)
    return full


def covariance_matrix(rng, updates, scale):
    cov = model.Covariance()
    cov.start_slot()
    for _ in range(updates):
        h = [(rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1)) for _ in range(16)]
        cov.update(0, h)
    entries = cov.entries[0]
    magnitude = cov.magnitude[0]
    exponent = model.matrix_exponent(magnitude)
    return model.rounded_matrix(entries, exponent), (entries, magnitude)


def constant_modulus_matrix(rng):
    amplitude = rng.randint(2000, 30000)
    cov = model.Covariance()
    cov.start_slot()
    for _ in range(4):
        h = []
        for _ in range(16):
            quadrant = rng.randrange(4)
            h.append([(amplitude, 0), (0, amplitude), (-amplitude, 0), (0, -amplitude)][quadrant])
        cov.update(0, h)
    entries = cov.entries[0]
    magnitude = cov.magnitude[0]
    exponent = model.matrix_exponent(magnitude)
    return model.rounded_matrix(entries, exponent), (entries, magnitude)


def random_matrix(rng, low, high, real_diagonal=True):
    upper = {}
    for i, j in model.upper_entries():
        re = rng.randint(low, high)
        im = 0 if (i == j and real_diagonal) else rng.randint(low, high)
        upper[(i, j)] = (re, im)
    return hermitian(upper)


def scaled_identity(value):
    upper = {(i, j): ((value, 0) if i == j else (0, 0)) for i, j in model.upper_entries()}
    return hermitian(upper)


def zero_matrix():
    return scaled_identity(0)


def rank_one_matrix(rng):
    h = [(rng.randint(-181, 181), rng.randint(-181, 181)) for _ in range(16)]
    upper = {}
    for i, j in model.upper_entries():
        ar, ai = h[i]
        br, bi = h[j]
        upper[(i, j)] = (ar * br + ai * bi, ai * br - ar * bi)
    return hermitian(upper)


def start_column(full):
    diag = [full[i][i][0] for i in range(16)]
    column = diag.index(max(diag))
    return [full[i][column] for i in range(16)]


def matrix_passes(full):
    """y of every pass and v after it, for the runs of one matrix."""
    start = start_column(full)
    passes = []
    v = start
    for index in range(model.PASSES):
        y = model.matvec(full, v)
        v = model.normalize(model.block_shift(y), index == model.PASSES - 1)
        passes.append((y, v))
    first = v
    v = start
    for index in range(model.PASSES):
        y = model.matvec(full, v)
        y16 = model.block_shift(y)
        v = model.normalize(model.block_shift(model.orthogonalize(y16, first)), index == model.PASSES - 1)
        passes.append((y, v))
    return start, passes, first, v


def synthetic_y(rng, kind):
    """A y vector with a chosen corner of the block shift."""
    width = rng.randint(1, 37)
    shift = max(0, width - 15)
    top = (1 << width) - 1
    y = [(rng.randint(-top - 1, top) >> rng.randint(0, 8), rng.randint(-top - 1, top) >> rng.randint(0, 8))
         for _ in range(16)]
    if kind == "zero":
        return [(0, 0)] * 16
    if kind == "tie" and shift > 0:
        half = 1 << (shift - 1)
        y = [((2 * rng.randint(-2 ** 14, 2 ** 14 - 1) + 1) * half, (2 * rng.randint(-2 ** 14, 2 ** 14 - 1) + 1) * half)
             for _ in range(16)]
    if kind == "saturate" and shift > 0:
        y[rng.randrange(16)] = ((2 ** 15 - 1) * (1 << shift) + (1 << (shift - 1)), -(1 << (width - 1)))
    if kind == "extreme":
        y[rng.randrange(16)] = (-(1 << 36), (1 << 36) - 1)
    if kind == "single":
        y = [(0, 0)] * 16
        y[rng.randrange(16)] = (0, rng.choice([1, -1, 3, -(1 << 20)]))
    return y


def vector_with_norm(rng, norm):
    """Sixteen 16-bit elements of varied size whose squared norm is exactly norm."""
    while True:
        parts = []
        remainder = norm
        for _ in range(24):
            part = rng.randint(0, min(32767, math.isqrt(remainder // 2)))
            remainder -= part * part
            parts.append(part)
        for _ in range(8):
            part = min(32767, math.isqrt(remainder))
            remainder -= part * part
            parts.append(part)
        if remainder == 0:
            break
    parts = [part * rng.choice([1, -1]) for part in parts]
    rng.shuffle(parts)
    return [(parts[2 * i], parts[2 * i + 1]) for i in range(16)]


def half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def normalize_half_up(y16, step):
    """normalize() with the rounding of one reciprocal square root step taken half up."""
    norm = sum(yr * yr + yi * yi for yr, yi in y16)
    k = (35 - (norm.bit_length() - 1)) // 2
    level = min((half_up if step == "level" else model.rne)(norm << (2 * k), 20), 0xFFFF)
    r0 = model.RSQRT_SEED[level >> 10]
    a = model.rne(r0 * r0, 14)
    b = (half_up if step == "newton" else model.rne)(level * a, 16)
    r1 = (half_up if step == "gain" else model.rne)(r0 * (49152 - b), 15)
    return [(model.sat(model.rne(yr * r1, 18 - k), 16), model.sat(model.rne(yi * r1, 18 - k), 16)) for yr, yi in y16]


def orthogonalize_half_up(y16, u, step):
    """orthogonalize() with the projection or the removal rounded half up."""
    pr = sum(ur * yr + ui * yi for (ur, ui), (yr, yi) in zip(u, y16))
    pi = sum(ur * yi - ui * yr for (ur, ui), (yr, yi) in zip(u, y16))
    project = half_up if step == "project" else model.rne
    remove = half_up if step == "remove" else model.rne
    pr = project(pr, 14)
    pi = project(pi, 14)
    return [(yr - remove(pr * ur - pi * ui, 14), yi - remove(pr * ui + pi * ur, 14))
            for (ur, ui), (yr, yi) in zip(u, y16)]


def norm_corner(rng, norm, step):
    """A y of the given norm whose result depends on the tie rule of one step."""
    for _ in range(1000):
        y = vector_with_norm(rng, norm)
        if model.normalize(y) != normalize_half_up(y, step):
            return y
    raise RuntimeError(f"no y found for the {step} tie")


def inverse(value):
    return pow(value, -1, 1 << 14)


def gram_schmidt_corner(rng, first, step, part):
    """A y with an exact half in the projection or the removal that shows in the result."""
    u0 = first[0][0]
    u1 = first[1][1]
    assert u0 % 2 == 1 and u1 % 4 == 2
    for _ in range(10000):
        y = [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(16)]
        if step == "project":
            # projection sum at an odd multiple of 2^13
            if part == 0:
                target = (8192 - u1 * y[1][1]) * inverse(u0) % 16384
                y[0] = (target - 16384 if target >= 8192 else target, y[0][1])
            else:
                target = (8192 + u1 * y[1][0]) * inverse(u0) % 16384
                y[0] = (y[0][0], target - 16384 if target >= 8192 else target)
        else:
            # projection at an odd multiple of 2^12, so the removal from element 1 is a tie
            level = rng.choice([-3, -1, 1, 3]) * 4096
            if part == 0:
                y[0] = (y[0][0], round((level * 16384 + u1 * y[1][0]) / u0))
            else:
                y[0] = (round((level * 16384 - u1 * y[1][1]) / u0), y[0][1])
        y16 = model.block_shift(y)
        expected = model.normalize(model.block_shift(model.orthogonalize(y16, first)))
        if expected != model.normalize(model.block_shift(orthogonalize_half_up(y16, first, step))):
            return y
    raise RuntimeError(f"no y found for the {step} tie")


def corner_ys(rng):
    kinds = ["random", "tie", "saturate", "extreme", "single", "zero", "random", "tie", "saturate", "random"]
    return [synthetic_y(rng, kind) for kind in kinds]


def crafted_ys(rng):
    """Norms on the rounding corners of the seed and Newton step, then ties in the Gram-Schmidt step."""
    newton_tie = 25600
    gain_tie = 54461
    level_tie = next(t for t in range(rng.randrange(1 << 15, 1 << 16) & ~1, 1 << 16, 2)
                     if model.rsqrt_terms(t << 20) != model.rsqrt_terms((t + 1) << 20))
    ys = [
        # t rounds to 2^16 and is clamped
        vector_with_norm(rng, (1 << 34) - 1),
        norm_corner(rng, (level_tie << 18) + (1 << 17), "level"),
        norm_corner(rng, newton_tie << 18, "newton"),
        norm_corner(rng, gain_tie << 18, "gain"),
        # first eigenvector with an odd real and an even imaginary element
        [(16001, 0), (0, 8001)] + [(0, 0)] * 14,
    ]
    first = model.normalize(model.block_shift(ys[-1]))
    for step, part in [("project", 0), ("project", 1), ("remove", 0), ("remove", 1), ("project", 0)]:
        ys.append(gram_schmidt_corner(rng, first, step, part))
    return ys


def synthetic_passes(ys):
    start = [(i, -i) for i in range(16)]
    passes = []
    first = None
    for index, y in enumerate(ys):
        y16 = model.block_shift(y)
        last = index % model.PASSES == model.PASSES - 1
        if index < model.PASSES:
            v = model.normalize(y16, last)
        else:
            v = model.normalize(model.block_shift(model.orthogonalize(y16, first)), last)
        passes.append((y, v))
        if index == model.PASSES - 1:
            first = v
    return start, passes, first, passes[-1][1]


def word(value, bits):
    return value & ((1 << bits) - 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--random-pairs", type=int, default=12)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # Matrix pairs: (name, user, subband 0, subband 1)
    pairs = []
    full, check = covariance_matrix(rng, 32, 32768)
    pairs.append(("covariance", 3, (full, check), covariance_matrix(rng, 8, 4096)))
    pairs.append(("zero and covariance", 0, (zero_matrix(), None), covariance_matrix(rng, 2, 32768)))
    pairs.append(("equal diagonals", 11, constant_modulus_matrix(rng), (scaled_identity(rng.randint(1, 32767)), None)))
    pairs.append(("rank one and full scale", 5, (rank_one_matrix(rng), None), (random_matrix(rng, -32768, 32767, False), None)))
    pairs.append(("small entries", 7, (random_matrix(rng, -1, 1), None), (random_matrix(rng, 0, 2), None)))
    pairs.append(("synthetic y", 9, corner_ys(rng), crafted_ys(rng)))
    pairs.append(("full scale", 1, (random_matrix(rng, 20000, 32767), None), (random_matrix(rng, -32768, 32767), None)))
    for _ in range(args.random_pairs):
        pairs.append(("random covariance", rng.randrange(12),
                      covariance_matrix(rng, rng.randint(1, 32), 1 << rng.randint(4, 15)),
                      covariance_matrix(rng, rng.randint(1, 32), 1 << rng.randint(4, 15))))

    lines = [str(len(pairs))]
    weights = []
    for name, user, first_matrix, second_matrix in pairs:
        results = []
        for matrix in (first_matrix, second_matrix):
            if isinstance(matrix, list):
                start, passes, first, second = synthetic_passes(matrix)
            else:
                full, check = matrix
                start, passes, first, second = matrix_passes(full)
                if check is not None:
                    reference = model.eigenvectors(*check, 2)
                    assert reference[0] == first and reference[1] == second
            results.append((start, passes, first, second))
        lines.append(f"{user:x}")
        for start, _, _, _ in results:
            lines.append(" ".join(f"{model.pack_sample(z):08x}" for z in start))
        for index in range(2 * model.PASSES):
            for start, passes, _, _ in results:
                y, v = passes[index]
                lines.append(" ".join(f"{word(c, Y_BITS):010x}" for z in y for c in z))
                lines.append(" ".join(f"{model.pack_sample(z):08x}" for z in v))
        for eigen in (0, 1):
            for subband in (0, 1):
                weights.append((user, subband, eigen, results[subband][2 + eigen]))
        print(f"pair {name}: user {user}")

    beats = model.weight_beats(weights)
    lines.append(str(len(beats)))
    for data, last, user_bits in beats:
        lines.append(f"{data:016x} {last} {user_bits:02x}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {len(pairs)} pairs and {len(beats)} beats to {args.out}")


if __name__ == "__main__":
    main()
