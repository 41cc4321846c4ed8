#!/usr/bin/env python3
"""Front-end corner cases"""

import argparse
import os
import random
import sys

UNIT = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(UNIT)), "model"))

import corvo_model as model  # noqa: E402

EXTREMES = [-32768, 32767, -32767, 32766]


def config_word(cfg):
    return ((cfg.n_prb // 8 - 1) | ((cfg.n_sym - 1) << 3) | (cfg.comb << 5)
            | ((cfg.root & 0xFF) << 7) | (cfg.user_mask << 15))


def root3_remainder(x):
    return x * model.ROOT3_Q14 % (1 << 14)


def root3_kind(x):
    """Where x * 28378 falls against the half of 2^14, with the parity of the quotient on a tie."""
    remainder = root3_remainder(x)
    if remainder == 1 << 13:
        quotient = x * model.ROOT3_Q14 >> 14
        return "tie, odd quotient" if quotient & 1 else "tie, even quotient"
    if remainder == (1 << 13) - 2:
        return "just below the tie"
    if remainder == (1 << 13) + 2:
        return "just above the tie"
    return None


# Samples whose root-three product is on a tie or one step (2 / 2^14) from it
TIE_SAMPLES = [x for x in range(-32768, 32768) if root3_kind(x)]


def solve_sample(target, coefficient, rng):
    """An input sample that descrambles to the target, or None."""
    cr, ci = coefficient
    magnitude = cr * cr + ci * ci
    tr, ti = target
    guess_r = round((tr * cr + ti * ci) * 32768 / magnitude)
    guess_i = round((ti * cr - tr * ci) * 32768 / magnitude)
    candidates = [(guess_r + dr, guess_i + di) for dr in range(-3, 4) for di in range(-3, 4)]
    rng.shuffle(candidates)
    for sr, si in candidates:
        if -32768 <= sr <= 32767 and -32768 <= si <= 32767 and model.descramble((sr, si), coefficient) == target:
            return sr, si
    return None


def beat_lines(symbols, cfg):
    """Case lines of one slot, symbols[s][re][antenna] as (re, im)."""
    lines = []
    beats_per_symbol = 96 * cfg.n_prb
    for index, symbol in enumerate(symbols):
        beat = 0
        for re_samples in symbol:
            for pair in range(8):
                word = (model.pack_sample(re_samples[2 * pair])
                        | (model.pack_sample(re_samples[2 * pair + 1]) << 32))
                last = beat == beats_per_symbol - 1
                user = (1 if index == 0 and beat == 0 else 0) | (2 if last and index == len(symbols) - 1 else 0)
                lines.append(f"1 {word:016x} {int(last) | (user << 1):x}")
                beat += 1
    return lines


def random_symbol(cfg, rng, scale=8000):
    return [[(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(16)]
            for _ in range(12 * cfg.n_prb)]


def root3_case(rng):
    """Comb REs whose descrambled samples hit the root-three rounding corners."""
    cfg = model.Config(n_prb=16, n_sym=2, comb=1, root=7, user_mask=0xFFF)
    references = model.zc_references(cfg)
    counts = {}
    symbols = []
    misses = 0
    for _ in range(cfg.n_sym):
        symbol = random_symbol(cfg, rng)
        for m, coefficient in enumerate(references):
            for antenna in range(16):
                for _ in range(20):
                    target = (rng.choice(TIE_SAMPLES), rng.choice(TIE_SAMPLES))
                    sample = solve_sample(target, coefficient, rng)
                    if sample:
                        break
                else:
                    misses += 1
                    continue
                symbol[4 * m + cfg.comb][antenna] = sample

                # count the parts that reach a root-three product, at every row but the first
                if m % 12:
                    for part in target:
                        key = (root3_kind(part), "negative" if part < 0 else "positive")
                        counts[key] = counts.get(key, 0) + 1
        symbols.append(symbol)
    for key in sorted(counts):
        print(f"root three: {key[0]}, {key[1]}: {counts[key]} samples")
    print(f"root three: {misses} samples left random")
    if len(counts) < 8:
        sys.exit("not every root-three corner was reached")
    return [f"0 {config_word(cfg):016x} 0"] + beat_lines(symbols, cfg)


def boundary_symbol(cfg, rng, first_group, last_group):
    """A symbol with full-scale comb REs in the chosen edge groups."""
    symbol = random_symbol(cfg, rng)
    groups = cfg.n_prb // 4
    for m in range(3 * cfg.n_prb):
        if (first_group and m < 12) or (last_group and m >= 12 * (groups - 1)):
            symbol[4 * m + cfg.comb] = [(rng.choice(EXTREMES), rng.choice(EXTREMES)) for _ in range(16)]
    return symbol


def boundary_case(rng):
    """Back-to-back slots at 64 PRBs: comb 3 to comb 3, then comb 0 after a change, then comb 0 to comb 0."""
    comb3 = model.Config(n_prb=64, n_sym=1, comb=3, root=25, user_mask=0x813)
    comb0 = model.Config(n_prb=64, n_sym=1, comb=0, root=26, user_mask=0x813)
    assert (12 * comb3.n_prb - 1) % 4 == comb3.comb
    slots = [(comb3, boundary_symbol(comb3, rng, False, True)), (comb3, boundary_symbol(comb3, rng, True, True)),
             (comb0, boundary_symbol(comb0, rng, True, True)), (comb0, boundary_symbol(comb0, rng, True, False))]
    lines = []
    saturated = 0
    for index, (cfg, symbol) in enumerate(slots):
        if index in (0, 2):
            lines.append(f"0 {config_word(cfg):016x} 0")
        lines += beat_lines([symbol], cfg)

        # count the edge samples that the descrambler saturates
        references = model.zc_references(cfg)
        for m, (cr, ci) in enumerate(references):
            for sr, si in symbol[4 * m + cfg.comb]:
                exact = (model.rne(sr * cr - si * ci, 15), model.rne(sr * ci + si * cr, 15))
                saturated += sum(part > 32767 or part < -32768 for part in exact)
    print(f"descrambler: {saturated} saturated parts")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["root3", "boundary"])
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    lines = root3_case(rng) if args.kind == "root3" else boundary_case(rng)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        handle.write(f"3 {0:016x} 0\n")
    print(f"wrote {sum(line.startswith('1 ') for line in lines)} beats to {args.out}")


if __name__ == "__main__":
    main()
