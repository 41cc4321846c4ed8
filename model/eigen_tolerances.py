#!/usr/bin/env python3
"""Eigenvector norm and orthogonality tolerances"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import corvo_model as model  # noqa: E402
import float_reference  # noqa: E402

UNIT = 1 << 28
NORM_TOLERANCE = 0.002
INNER_TOLERANCE = 2.0 ** -11
INNER_TOLERANCE_LOOSE = 2.0 ** -3
SEPARATION = 0.01


def random_vector(rng, amplitude):
    return [(model.sat(round(rng.gauss(0, amplitude)), 16), model.sat(round(rng.gauss(0, amplitude)), 16))
            for _ in range(16)]


def flat_vector(rng, amplitude):
    out = []
    for _ in range(16):
        phase = 2 * math.pi * rng.random()
        out.append((model.sat(round(amplitude * math.cos(phase)), 16), model.sat(round(amplitude * math.sin(phase)), 16)))
    return out


# Channel sets of each class, one per update of the matrix
def full_rank(rng):
    amplitude = 10 ** rng.uniform(2.0, 4.2)
    return [random_vector(rng, amplitude) for _ in range(rng.choice([16, 24, 32]))]


def two_paths(rng):
    amplitude = 10 ** rng.uniform(2.0, 4.2)
    ratio = 10 ** rng.uniform(-2.0, 0.0)
    strong = random_vector(rng, amplitude)
    weak = random_vector(rng, amplitude * ratio)
    return [strong, weak]


def rank_one(rng):
    amplitude = 10 ** rng.uniform(1.5, 4.35)
    if rng.random() < 0.5:
        return [flat_vector(rng, amplitude)]
    return [random_vector(rng, amplitude)]


def one_antenna(rng):
    amplitude = 10 ** rng.uniform(1.0, 4.35)
    antenna = rng.randrange(16)
    h = random_vector(rng, amplitude)
    return [[h[a] if a == antenna else (0, 0) for a in range(16)]]


def equal_updates(rng):
    amplitude = 10 ** rng.uniform(1.5, 3.5)
    return [random_vector(rng, amplitude)] * rng.choice([2, 4, 8, 16, 32])


def few_lsb(rng):
    amplitude = rng.uniform(2.0, 8.0)
    return [random_vector(rng, amplitude) for _ in range(rng.choice([2, 4, 8, 16, 32]))]


CLASSES = [("full rank", full_rank), ("two paths", two_paths), ("rank one", rank_one),
           ("one antenna", one_antenna), ("equal", equal_updates), ("few LSB", few_lsb)]

# Classes whose flagged second eigenvectors the interface lists, so that a flag there fails no tolerance
LISTED = ["few LSB"]


def energy(v):
    return sum(re * re + im * im for re, im in v)


def inner(u, v):
    """Magnitude of sum of conj(u) v."""
    re = sum(ur * vr + ui * vi for (ur, ui), (vr, vi) in zip(u, v))
    im = sum(ur * vi - ui * vr for (ur, ui), (vr, vi) in zip(u, v))
    return math.hypot(re, im)


def measure(rng, make, trials):
    result = {"matrices": 0, "invalid first": 0, "invalid second": 0, "norm error": 0.0, "inner product": 0.0,
              "inner close": 0.0, "invalid apart": 0, "residual": 0, "single valid": 0}
    plain = model.normalize
    norms = []

    # Record the squared norm entering every normalization
    def recorded(y16, last=False, unresolved=False):
        norms.append(energy(y16))
        return plain(y16, last, unresolved)

    model.normalize = recorded
    for _ in range(trials):
        cov = model.Covariance()
        cov.start_slot()
        for h in make(rng):
            cov.update(0, h)
        norms.clear()
        first, second, _, _ = model.eigenvectors(cov.entries[0], cov.magnitude[0], cov.updates[0])
        result["matrices"] += 1
        if energy(first) != 0:
            result["residual"] = max(result["residual"], norms[model.PASSES])
        valid = []
        for key, v in (("invalid first", first), ("invalid second", second)):
            n = energy(v)
            if n == 0:
                result[key] += 1
            else:
                result["norm error"] = max(result["norm error"], abs(n - UNIT) / UNIT)
            valid.append(n != 0)
        # A single update has rank one, so rounding alone sets its second eigenvalue
        values = float_reference.true_eigenvectors(cov.entries[0])[2]
        apart = cov.updates[0] > 1 and values[0] > 0 and values[1] >= SEPARATION * values[0]
        if cov.updates[0] == 1 and valid[1]:
            result["single valid"] += 1
        if apart and not valid[1]:
            result["invalid apart"] += 1
        if all(valid):
            key = "inner product" if apart else "inner close"
            result[key] = max(result[key], inner(first, second) / UNIT)
    model.normalize = plain
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trials", type=int, default=4000, help="matrices of each class")
    parser.add_argument("--seed", type=int, default=20261220)
    args = parser.parse_args()

    # Measure every class of matrix
    rng = random.Random(args.seed)
    results = {}
    for name, make in CLASSES:
        print("class %-12s %d matrices" % (name, args.trials), flush=True)
        results[name] = measure(rng, make, args.trials)

    print()
    print("%-12s %8s %8s %8s %9s %12s %12s %12s %12s %12s" % ("class", "matrices", "inv 1st", "inv 2nd", "inv apart",
                                                              "norm error", "inner apart", "inner close", "residual",
                                                              "single valid"))
    for name, _ in CLASSES:
        r = results[name]
        print("%-12s %8d %8d %8d %9d %12.3e %12.3e %12.3e %12d %12d"
              % (name, r["matrices"], r["invalid first"], r["invalid second"], r["invalid apart"], r["norm error"],
                 r["inner product"], r["inner close"], r["residual"], r["single valid"]))
    print("apart: second eigenvalue at least %.0f%% of the first, more than one update; close: below it"
          % (100 * SEPARATION))
    print("single valid: second eigenvectors of single-update matrices not flagged invalid")
    print("residual: largest squared norm entering the first pass of the second run, valid first eigenvector")

    # Tolerances of the testbench, set from the full-rank class with margin and checked on every class
    print()
    print("squared norm tolerance %.4f of 2^28, %.1f times the worst full-rank error"
          % (NORM_TOLERANCE, NORM_TOLERANCE / results["full rank"]["norm error"]))
    print("inner product tolerance %.3e of 2^28, %.1f times the worst full-rank value"
          % (INNER_TOLERANCE, INNER_TOLERANCE / results["full rank"]["inner product"]))
    print("loose inner product tolerance %.3e of 2^28 below the separation" % INNER_TOLERANCE_LOOSE)
    failed = [name for name, _ in CLASSES
              if results[name]["norm error"] > NORM_TOLERANCE or results[name]["inner product"] > INNER_TOLERANCE
              or results[name]["inner close"] > INNER_TOLERANCE_LOOSE or results[name]["single valid"]
              or (results[name]["invalid apart"] and name not in LISTED)]
    for name in failed:
        print("class %s exceeds a tolerance" % name)
    print("TOLERANCES %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
