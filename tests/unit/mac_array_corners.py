#!/usr/bin/env python3
"""MAC array corner cases"""

import argparse
import os
import random
import sys

UNIT = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(UNIT)), "model"))
sys.path.insert(0, UNIT)

import corvo_model as model  # noqa: E402
from mac_array_expect import pack_sum, pack_vector  # noqa: E402

TOP = (1 << 31) - 1
BOTTOM = -(1 << 31)
FULL = -32768

# Antenna pair steps: (h_i, h_j) for each kind. A full step of the real part adds
# exactly 2^25 from a product of 2^31, the other full steps add 2^25 - 1024 or 2^25 - 512.
FULL_STEPS = {
    ("real", 1): ((FULL, FULL), (FULL, FULL)),
    ("real", -1): ((FULL, FULL), (32767, 32767)),
    ("imag", 1): ((FULL, FULL), (FULL, 32767)),
    ("imag", -1): ((FULL, FULL), (32767, FULL)),
}

# Every pair of the slot steers one entry part toward one bound
PAIRS = [((0, 1), "real", 1), ((2, 3), "real", -1), ((4, 5), "imag", 1), ((6, 7), "imag", -1)]

# Small products added once an entry sits at a bound: exact halves, and values on either side
PROBES = [20, 31, 32, 33, 40, 95, 96, 97, -20, -31, -32, -33, -40, -95, -96, -97]


def product(h_i, h_j):
    (ar, ai), (br, bi) = h_i, h_j
    return ar * br + ai * bi, ai * br - ar * bi


def step(value, h_i, h_j, first):
    real, imag = product(h_i, h_j)
    delta = (model.rne(real, 6), model.rne(imag, 6))
    if first:
        return delta
    return model.sat(value[0] + delta[0], 32), model.sat(value[1] + delta[1], 32)


class PairProgram:
    """Update steps of one antenna pair, planned on its own entry."""

    def __init__(self, part, sign):
        self.name = part
        self.part = 0 if part == "real" else 1
        self.full = FULL_STEPS[(part, sign)]
        self.back = FULL_STEPS[(part, -sign)]
        self.value = (0, 0)
        self.steps = []

    def add(self, h_i, h_j):
        self.value = step(self.value, h_i, h_j, not self.steps)
        self.steps.append((h_i, h_j))

    def exact(self, amount):
        # (64, 0) times (x, y) adds x to the real part and -y to the imaginary part
        if self.part == 0:
            self.add((64, 0), (amount, 0))
        else:
            self.add((64, 0), (0, -amount))

    def steer(self, target):
        # full steps while far, then coarse steps of 512 and one exact step
        while abs(target - self.value[self.part]) > 1 << 25:
            self.add(*FULL_STEPS[(self.name, 1 if target > self.value[self.part] else -1)])
        while abs(target - self.value[self.part]) > 32767:
            coarse = max(-32767, min(32767, (target - self.value[self.part]) // 512))
            if self.part == 0:
                self.add((FULL, 0), (-coarse, 0))
            else:
                self.add((FULL, 0), (0, coarse))
        self.exact(target - self.value[self.part])
        assert self.value[self.part] == target, (target, self.value)

    def probe(self, amount):
        # (1, 0) times (x, y) gives x and -y before the rounding
        if self.part == 0:
            self.add((1, 0), (amount, 0))
        else:
            self.add((1, 0), (0, -amount))


def pair_program(part, sign, offset, rng):
    program = PairProgram(part, sign)
    full_delta = product(*program.full)[program.part] >> 6
    bound = TOP if sign > 0 else BOTTOM
    away = -sign

    # cross the bound with a full step from just inside, on or just outside it
    program.steer(bound - full_delta + offset)
    program.add(*program.full)
    program.add(*program.full)
    program.add(*program.full)

    # add full products of the other sign at the bound
    program.add(*program.back)
    program.add(*program.full)

    # step just inside the bound and round small products onto it
    for inside in (0, 1, 2):
        for amount in rng.sample(PROBES, 4):
            program.steer(bound + away * inside)
            program.probe(amount)

    # leave the bound with full steps
    for _ in range(3):
        program.add(*program.back)
    return program.steps


def matrix_updates(offset, rng):
    programs = [(antennas, pair_program(part, sign, offset, rng)) for antennas, part, sign in PAIRS]
    length = max(len(steps) for _, steps in programs)
    updates = []
    for index in range(length):
        vector = [(0, 0)] * 16
        for (i, j), steps in programs:
            if index < len(steps):
                vector[i], vector[j] = steps[index]

        # fill the other antennas with full-scale values of either sign
        for antenna in range(8, 16):
            vector[antenna] = (rng.choice([FULL, 32767]), rng.choice([FULL, 32767]))
        updates.append(vector)
    return updates


def crafted_inputs(rng, start):
    """Pass inputs: the start column where the array loads it, full-scale and odd or even values elsewhere."""
    corners = [(re, im) for re in (FULL, 32767) for im in (FULL, 32767)]
    values = [FULL, 32767, -32767, 32766, -1, 1, -2, 2, 0, 12345, -12346]
    inputs = []
    for number in range(2 * model.PASSES):
        if number % model.PASSES == 0:
            inputs.append(start)
        elif number in (1, 6):
            inputs.append([corners[(k + number) % 4] for k in range(16)])
        else:
            inputs.append([(rng.choice(values), rng.choice(values)) for _ in range(16)])
    return inputs


def coverage(records):
    """Counts of the accumulation corners, from (old, real or imaginary product, first) of every entry part."""
    counts = dict.fromkeys(["saturate high", "saturate low", "reach top", "reach bottom", "full product near top",
                            "full product near bottom", "round onto top", "round up to bottom",
                            "saturate again at top", "saturate again at bottom"], 0)
    for old, raw, first in records:
        if first:
            continue
        total = old + model.rne(raw, 6)
        floor = old + (raw >> 6)
        up = model.rne(raw, 6) != raw >> 6
        counts["saturate high"] += total > TOP
        counts["saturate low"] += total < BOTTOM
        counts["reach top"] += total == TOP
        counts["reach bottom"] += total == BOTTOM
        counts["full product near top"] += raw == 1 << 31 and old > TOP - (1 << 26)
        counts["full product near bottom"] += raw == 1 << 31 and old < BOTTOM + (1 << 26)
        counts["round onto top"] += floor == TOP and up
        counts["round up to bottom"] += floor == BOTTOM - 1 and up
        counts["saturate again at top"] += old == TOP and total > TOP
        counts["saturate again at bottom"] += old == BOTTOM and total < BOTTOM
    return counts


def conjugate_coverage(full, inputs):
    counts = dict.fromkeys(["odd positive", "even positive", "odd negative", "even negative",
                            "from -32768", "to -32767", "real -32768", "v -32768"], 0)
    for i in range(16):
        for j in range(i):
            imag = full[i][j][1]
            key = ("odd" if imag % 2 else "even") + (" positive" if imag > 0 else " negative")
            if imag != 0:
                counts[key] += 1
            counts["from -32768"] += full[j][i][1] == FULL
            counts["to -32767"] += full[j][i][1] == 32767
    counts["real -32768"] = sum(full[i][j][0] == FULL for i in range(16) for j in range(16))
    counts["v -32768"] = sum(c == FULL for v in inputs for z in v for c in z)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    users = [1, 4, 6, 10]
    offsets = [-2, -1, 0, 1, 2, 3, -3, 64]
    matrices = {2 * u + subband: offsets[2 * index + subband] for index, u in enumerate(users) for subband in (0, 1)}

    # plan the updates of every matrix
    plans = {matrix: matrix_updates(offset, rng) for matrix, offset in matrices.items()}
    rounds = max(len(updates) for updates in plans.values())
    print(f"{len(plans)} matrices, up to {rounds} updates each")

    # Replay growing prefixes of the plan, one slot each, so the stored entries are
    # checked at several points near the bounds and not only after the last update.
    prefixes = [64, 66, 67, 68, 70, 74, 80, 88, rounds]
    lines = []
    records = []
    totals = {}
    for phase, prefix in enumerate(prefixes):
        cov = model.Covariance()
        cov.start_slot()
        lines.append(f"M {sum(1 << u for u in users):03x}")
        first = True
        for index in range(prefix):
            for matrix, updates in sorted(plans.items()):
                if index >= len(updates):
                    continue
                vector = updates[index]
                fresh = matrix not in cov.written
                store = cov.entries.get(matrix, {})
                for i, j in model.upper_entries():
                    parts = product(vector[i], vector[j])
                    old = store.get((i, j), (0, 0))
                    records += [(old[0], parts[0], fresh), (old[1], parts[1], fresh)]
                cov.update(matrix, vector)
                lines.append(f"U {int(first)} {matrix} {matrix // 2} {pack_vector(vector)}")
                first = False
        lines.append("E")

        # expect the stored entries
        for matrix in sorted(plans):
            words = " ".join(f"{((imag & 0xFFFFFFFF) << 32) | (real & 0xFFFFFFFF):016x}"
                             for real, imag in (cov.entries[matrix][entry] for entry in model.upper_entries()))
            lines.append(f"C {phase} {matrix} {words}")

        # expect y of every pass for crafted inputs
        for matrix in sorted(plans):
            exponent = model.matrix_exponent(cov.magnitude[matrix])
            full = model.rounded_matrix(cov.entries[matrix], exponent)
            diagonal = [full[i][i][0] for i in range(16)]
            column = diagonal.index(max(diagonal))
            start = [full[i][column] for i in range(16)]
            inputs = crafted_inputs(rng, start)
            lines.append(f"X {phase} {matrix} {exponent} {column} {pack_vector(start)}")
            for number, v in enumerate(inputs):
                lines.append(f"V {phase} {matrix} {number} {pack_vector(v)}")
                lines.append(f"Y {phase} {matrix} {number} " + " ".join(pack_sum(z) for z in model.matvec(full, v)))
            for name, count in conjugate_coverage(full, inputs).items():
                totals[name] = totals.get(name, 0) + count
        print(f"slot {phase}: {prefix} updates per matrix")

    counts = coverage(records)
    for name, count in list(counts.items()) + [("conjugate " + name, count) for name, count in totals.items()]:
        print(f"{name}: {count}")
    missing = [name for name, count in list(counts.items()) + list(totals.items()) if count == 0]
    if missing:
        sys.exit(f"corners not reached: {', '.join(missing)}")

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"wrote {len(lines)} lines to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
