#!/usr/bin/env python3
"""Expected front-end updates of a test case, from the fixed-point model"""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import corvo_model as model  # noqa: E402

KIND_CONFIG = 0
KIND_BEAT = 1


def read_case(path):
    events = []
    with open(path) as f:
        for line in f:
            if line.startswith("#") or not line.strip():
                continue
            kind, word, extra = line.split()
            kind = int(kind)
            word = int(word, 16)
            extra = int(extra, 16)
            if kind == KIND_CONFIG:
                cfg = model.Config(n_prb=8 * ((word & 7) + 1),
                                   n_sym=((word >> 3) & 3) + 1,
                                   comb=(word >> 5) & 3,
                                   root=(word >> 7) & 0xFF,
                                   user_mask=(word >> 15) & 0xFFF)
                events.append(("config", cfg))
            elif kind == KIND_BEAT:
                events.append(("beat", word, extra & 1, extra >> 1))
    return events


def vector_word(estimates):
    value = 0
    for antenna, z in enumerate(estimates):
        value |= model.pack_sample(z) << (32 * antenna)
    return value


def group_updates(cfg, comb_res, group, slot_start, slot_end):
    """Updates of one sealed group: (kind, matrix, user, slot_start, vector)."""
    refs = model.zc_references(cfg)
    samples = []
    for r in range(12):
        m = 12 * group + r
        samples.append([model.descramble(comb_res[m][a], refs[m]) for a in range(16)])
    est = model.idft_group(samples)
    subband = 0 if group < cfg.n_prb // 8 else 1
    out = []
    for index, u in enumerate(cfg.users()):
        out.append((1, 2 * u + subband, u, 1 if (slot_start and index == 0) else 0, vector_word(est[u])))
    if slot_end:
        out.append((2, 0, 0, 0, 0))
    return out


def expected_updates(events):
    """Follows the receiver framing group by group, as the front end seals and discards groups."""
    cfg = None
    active = False
    beat = 0
    symbols = 0
    first_group = False
    res = []
    updates = []
    good = 0
    dropped = 0
    for event in events:
        if event[0] == "config":
            cfg = event[1]
            continue
        _, tdata, tlast, tuser = event
        if tuser & 1:
            if active:
                dropped += 1
            active = True
            beat = 0
            symbols = 0
            first_group = True
            res = []
        if not active:
            continue
        if beat % 8 == 0:
            res.append([])
        res[-1].append(model.unpack_sample(tdata & 0xFFFFFFFF))
        res[-1].append(model.unpack_sample(tdata >> 32))
        beat += 1
        expected = 96 * cfg.n_prb
        if tlast != (beat == expected):
            active = False
            dropped += 1
            continue
        groups = cfg.n_prb // 4

        # Seal a finished group other than the last of the symbol
        if beat % 8 == 0 and (beat // 8 - 1) % 4 == cfg.comb:
            m = (beat // 8 - 1) // 4
            if m % 12 == 11 and m // 12 < groups - 1:
                comb_res = res[cfg.comb::4]
                updates += group_updates(cfg, comb_res, m // 12, first_group, False)
                first_group = False
        if not tlast:
            continue

        # Seal the last group at the end of the symbol
        symbols += 1
        last_mark = (tuser >> 1) & 1
        beat = 0
        symbol_res = res
        res = []
        if last_mark != (symbols == cfg.n_sym):
            active = False
            dropped += 1
            continue
        comb_res = symbol_res[cfg.comb::4]
        updates += group_updates(cfg, comb_res, groups - 1, first_group, last_mark)
        first_group = False
        if last_mark:
            active = False
            good += 1
    return updates, good, dropped


def check_against_model(events, updates):
    """Replays the updates into a covariance and compares every well-formed slot with the model."""
    receiver = model.Receiver()
    snapshots = []
    for cfg, _ in receiver.run(iter(events)):
        snapshots.append({m: dict(receiver.cov.entries[m]) for u in cfg.users() for m in (2 * u, 2 * u + 1)})
    cov = model.Covariance()
    slot = 0
    for kind, matrix, _, slot_start, vector in updates:
        if kind == 2:
            for m, entries in snapshots[slot].items():
                if cov.entries.get(m) != entries:
                    sys.exit("slot %d matrix %d differs from the model" % (slot, m))
            slot += 1
            continue
        if slot_start:
            cov.start_slot()
        h = [model.unpack_sample((vector >> (32 * a)) & 0xFFFFFFFF) for a in range(16)]
        cov.update(matrix, h)
    if slot != len(snapshots):
        sys.exit("%d slot ends against %d model slots" % (slot, len(snapshots)))
    return receiver.completed, receiver.dropped


def restart_case(events, cut):
    """Cuts the first slot after `cut` beats and restarts it, so that a slot start arrives mid-slot."""
    first = [i for i, e in enumerate(events) if e[0] == "beat" and e[3] & 1][0]
    following = [i for i, e in enumerate(events) if e[0] == "beat" and e[3] & 1 and i > first]
    end = following[0] if following else len(events)
    cut_beats = [(e[0], e[1], 0, 0) for e in events[first + 1:first + cut]]
    return events[:first + 1] + cut_beats + events[first:end] + events[end:]


def write_case(events, path):
    with open(path, "w") as f:
        for event in events:
            if event[0] == "config":
                cfg = event[1]
                word = ((cfg.n_prb // 8 - 1) | ((cfg.n_sym - 1) << 3) | (cfg.comb << 5)
                        | ((cfg.root & 0xFF) << 7) | (cfg.user_mask << 15))
                f.write("%d %016x 0\n" % (KIND_CONFIG, word))
            else:
                f.write("%d %016x %x\n" % (KIND_BEAT, event[1], event[2] | (event[3] << 1)))
        f.write("3 %016x 0\n" % 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("out")
    parser.add_argument("--restart", type=int, metavar="BEATS",
                        help="cut the first slot after BEATS beats and start it again")
    parser.add_argument("--users", type=lambda text: int(text, 0), metavar="MASK",
                        help="replace the user mask of every configuration")
    parser.add_argument("--reset-after", type=int, metavar="BEATS",
                        help="expect a reset of the front end after BEATS beats")
    parser.add_argument("--case-out", help="where to write the changed case")
    args = parser.parse_args()
    events = read_case(args.case)
    if args.users is not None:
        for event in events:
            if event[0] == "config":
                event[1].user_mask = args.users
    if args.restart is not None:
        events = restart_case(events, args.restart)
    if args.restart is not None or args.users is not None:
        write_case(events, args.case_out)
    sections = [events]
    if args.reset_after is not None:
        beats = [i for i, e in enumerate(events) if e[0] == "beat"]
        split = beats[args.reset_after]
        last_config = [e for e in events[:split] if e[0] == "config"][-1]
        sections = [events[:split], [last_config] + events[split:]]
    with open(args.out, "w") as f:
        for index, section in enumerate(sections):
            if index > 0:
                f.write("4 0 0 0 %0128x\n" % 0)
            updates, good, dropped = expected_updates(section)
            model_good, model_dropped = check_against_model(section, updates)
            if (good, dropped) != (model_good, model_dropped):
                sys.exit("framing differs from the model: %d/%d against %d/%d"
                         % (good, dropped, model_good, model_dropped))
            for kind, matrix, user, slot_start, vector in updates:
                f.write("%d %d %d %d %0128x\n" % (kind, matrix, user, slot_start, vector))
        f.write("3 %d %d 0 %0128x\n" % (good % 256, dropped % 16, 0))
    vectors = sum(1 for u in updates if u[0] == 1)
    ends = sum(1 for u in updates if u[0] == 2)
    print("%s: %d updates, %d slot ends, %d good and %d dropped slots"
          % (os.path.basename(args.case), vectors, ends, good, dropped))


if __name__ == "__main__":
    main()
