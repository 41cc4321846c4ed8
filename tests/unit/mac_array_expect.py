#!/usr/bin/env python3
"""Stimulus and expected results for the MAC array testbench."""

import argparse
import os
import random
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import corvo_model as model  # noqa: E402


def pack_vector(vector):
    value = 0
    for antenna, z in enumerate(vector):
        value |= model.pack_sample(z) << (32 * antenna)
    return f"{value:0128x}"


def pack_sum(z):
    mask = (1 << 38) - 1
    return f"{((z[1] & mask) << 38) | (z[0] & mask):019x}"


def random_vector(rng):
    scale = 1 << rng.randint(4, 15)
    return [(rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1)) for _ in range(16)]


def saturating_vector(rng):
    # The diagonal entry of antenna 0 rounds to 32768 and saturates.
    vector = [(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(16)]
    vector[0] = (32767, 230)
    return vector


def special_vector(kind, rng):
    if kind == "saturate":
        return saturating_vector(rng)
    if kind == "full":
        return [(-32768, -32768)] * 16
    if kind == "zero":
        return [(0, 0)] * 16
    return random_vector(rng)


def power_method(entries, magnitude):
    """Pass inputs and exact products of the ten passes of one matrix."""
    exponent = model.matrix_exponent(magnitude)
    full = model.rounded_matrix(entries, exponent)
    diagonal = [full[i][i][0] for i in range(16)]
    column = diagonal.index(max(diagonal))
    start = [full[i][column] for i in range(16)]
    inputs = []
    products = []
    v = start
    for index in range(model.PASSES):
        inputs.append(v)
        y = model.matvec(full, v)
        products.append(y)
        v = model.normalize(model.block_shift(y), index == model.PASSES - 1)
    first = v
    v = start
    for index in range(model.PASSES):
        inputs.append(v)
        y = model.matvec(full, v)
        products.append(y)
        v = model.normalize(model.block_shift(model.orthogonalize(model.block_shift(y), first)),
                            index == model.PASSES - 1)
    assert (first, v, column, exponent) == model.eigenvectors(entries, magnitude, 2)
    return exponent, column, start, inputs, products


def slots_for(case):
    # list users with their vector kind, groups and symbols of each slot
    if case == "basic":
        return [
            {"users": {2: "random", 9: "random"}, "groups": 4, "symbols": 2},
            {"users": {2: "saturate", 5: "full", 11: "zero"}, "groups": 2, "symbols": 1},
        ]
    if case == "full":
        return [{"users": {u: "random" for u in range(12)}, "groups": 16, "symbols": 1}]
    raise ValueError(case)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", default="basic", choices=["basic", "full"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    cov = model.Covariance()
    lines = []
    for phase, slot in enumerate(slots_for(arguments.case)):
        users = sorted(slot["users"])
        mask = sum(1 << u for u in users)
        lines.append(f"M {mask:03x}")

        # send updates in loader order
        cov.start_slot()
        first = True
        for _ in range(slot["symbols"]):
            for group in range(slot["groups"]):
                subband = 0 if group < slot["groups"] // 2 else 1
                for u in users:
                    vector = special_vector(slot["users"][u], rng)
                    matrix = 2 * u + subband
                    cov.update(matrix, vector)
                    lines.append(f"U {int(first)} {matrix} {u} {pack_vector(vector)}")
                    first = False
        lines.append("E")
        print(f"phase {phase}: users {users}, {len(lines)} lines so far")

        # expect the stored entries, I in the low half of each word
        for u in users:
            for subband in (0, 1):
                matrix = 2 * u + subband
                words = " ".join(f"{((imag & 0xFFFFFFFF) << 32) | (real & 0xFFFFFFFF):016x}"
                                 for real, imag in (cov.entries[matrix][entry]
                                                    for entry in model.upper_entries()))
                lines.append(f"C {phase} {matrix} {words}")

        # expect the eigen phase
        for u in users:
            for subband in (0, 1):
                matrix = 2 * u + subband
                exponent, column, start, inputs, products = power_method(
                    cov.entries[matrix], cov.magnitude[matrix])
                lines.append(f"X {phase} {matrix} {exponent} {column} {pack_vector(start)}")
                for number in range(2 * model.PASSES):
                    lines.append(f"V {phase} {matrix} {number} {pack_vector(inputs[number])}")
                    sums = " ".join(pack_sum(z) for z in products[number])
                    lines.append(f"Y {phase} {matrix} {number} {sums}")
                print(f"phase {phase}: matrix {matrix} exponent {exponent} column {column}")

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"wrote {len(lines)} lines to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
