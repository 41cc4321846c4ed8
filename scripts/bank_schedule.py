#!/usr/bin/env python3
# Covariance bank schedules

import argparse
import copy
import functools
import os
import random
import sys

SIZE = 16
BANKS = 8
OFFSETS = 9
DISTANCE = 9
SET_BANKS = 4

# The normalizer reads rows 2g and 2g + 1 of a pass's y until cycle g of the
# next pass, whose rows go to the same buffer.
def row_read_cycle(row):
    return row // 2
ENTRIES = [(row, col) for row in range(SIZE) for col in range(row, SIZE)]
WORDS = len(ENTRIES) // 2
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Six-lane read order, one string a bank and one character an update cycle.
# R reads a word that is written back 9 cycles later, D one that is written
# back 10 cycles later. The table was found with an SMT solver (z3) on the
# per-bank rules that check_accumulate simulates, limited to three
# write-backs a cycle, because no hand construction was found. Every run of
# this script proves it again.
SIX_LANE_READS = [
    ".........RR...DDDD..RRR",
    "..DD..D.DDDD..RR.......",
    "DDDDDDD.DD.............",
    "RRR.DD.RR...RR.........",
    ".............D.D.RDDDDD",
    "RR.RRRRD...R...........",
    "............D.D.DDDDDD.",
    ".......D..DDDD..R.RR...",
]


class Plan:
    def __init__(self, lanes, name):
        self.lanes = lanes
        self.name = name
        self.location = {}
        self.accumulate = []
        self.read_cycle = {}
        self.write_cycle = {}
        self.eigen = []
        self.row_write = {}
        self.parity_rule = True
        self.summary = ""
        self.peak = {}

    def word(self, entry):
        bank, offset, half = self.location[entry]
        return bank, offset

    def words(self):
        return sorted({self.word(entry) for entry in ENTRIES})

    def word_entries(self):
        by_word = {}
        for entry in ENTRIES:
            by_word.setdefault(self.word(entry), []).append(entry)
        for entries in by_word.values():
            entries.sort(key=lambda entry: self.location[entry][2])
        return by_word


def update_cycles(lanes):
    return -(-len(ENTRIES) // lanes)


def pass_cycles(lanes):
    return -(-SIZE * SIZE // lanes)


# Block layout

def block_layout():
    location = {}
    pairs = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
    for offset, (block_row, block_col) in enumerate(pairs):
        for r in range(4):
            for c in range(4):
                word = 2 * r + (c >> 1)
                location[(4 * block_row + r, 4 * block_col + c)] = (word, offset, c & 1)

    # place diagonal words
    slots = [(bank, 6) for bank in range(8)]
    slots += [(bank, 7) for bank in range(8)]
    slots += [(bank, 8) for bank in range(4)]
    local = [(0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3)]
    for block in range(4):
        for index, (r, c) in enumerate(local):
            bank, offset = slots[5 * block + index // 2]
            location[(4 * block + r, 4 * block + c)] = (bank, offset, index % 2)
    return location


# Four-lane accumulation

def pair_words(words):
    # Sorting by bank and pairing i with i + n/2 gives distinct banks
    # whenever no bank holds more than half of the words.
    ordered = sorted(words)
    half = len(ordered) // 2
    return [(ordered[index], ordered[index + half]) for index in range(half)]


def block_accumulate(plan):
    by_word = plan.word_entries()
    even = pair_words([word for word in by_word if word[0] % 2 == 0])
    odd = pair_words([word for word in by_word if word[0] % 2 == 1])
    for index in range(len(even)):
        for pair in (even[index], odd[index]):
            cycle = len(plan.accumulate)
            plan.accumulate.append(by_word[pair[0]] + by_word[pair[1]])
            for word in pair:
                plan.read_cycle[word] = cycle
                plan.write_cycle[word] = cycle + DISTANCE
    plan.summary = "34 cycles, two whole words a cycle, parity rule"


# Accumulation template with split and held words

def update_template(lanes, even_words):
    cycles = update_cycles(lanes)
    counts = [lanes] * (cycles - 1) + [len(ENTRIES) - lanes * (cycles - 1)]

    # A word read in cycle k is computed in cycles k and k + 1 only. Each
    # cycle reads full words, at most one split word and some held words.
    # The cost prefers split words to held ones, which need a whole word of
    # operand storage.
    @functools.lru_cache(maxsize=None)
    def search(cycle, carry, even):
        if cycle == cycles:
            return (0, ()) if carry == 0 and even == even_words else None
        best = None
        for held in range(SET_BANKS + 1):
            for split in (0, 1):
                rest = counts[cycle] - carry - split
                if rest < 0 or rest % 2:
                    continue
                full = rest // 2
                reads = full + split + held
                if reads > SET_BANKS:
                    continue
                following = split + 2 * held
                limit = counts[cycle + 1] if cycle + 1 < cycles else 0
                if following > limit:
                    continue
                total = even + (reads if cycle % 2 == 0 else 0)
                if total > even_words:
                    continue
                rest_plan = search(cycle + 1, following, total)
                if rest_plan is None:
                    continue
                cost = rest_plan[0] + 4 * held + split
                if best is None or cost < best[0]:
                    best = (cost, ((full, split, held),) + rest_plan[1])
        return best

    result = search(0, 0, 0)
    if result is None:
        return None

    # expand the decisions into word slots
    slots = []
    cycle_ops = []
    pending = []
    for cycle, (full, split, held) in enumerate(result[1]):
        ops = []
        for slot, half in pending:
            ops.append((slot, half))
            slots[slot]["computes"][half] = cycle
        pending = []
        for _ in range(full):
            slots.append({"read": cycle, "computes": [cycle, cycle]})
            ops += [(len(slots) - 1, 0), (len(slots) - 1, 1)]
        if split:
            slots.append({"read": cycle, "computes": [cycle, None]})
            ops.append((len(slots) - 1, 0))
            pending.append((len(slots) - 1, 1))
        for _ in range(held):
            slots.append({"read": cycle, "computes": [None, None]})
            pending += [(len(slots) - 1, 0), (len(slots) - 1, 1)]
        cycle_ops.append(ops)

    # write back an odd distance after the read
    for slot in slots:
        write = max(slot["computes"]) + DISTANCE
        if (write - slot["read"]) % 2 == 0:
            write += 1
        slot["write"] = write
    return slots, cycle_ops


def assign_banks(slots, bank_words, cycles):
    order = sorted(range(len(slots)), key=lambda index: (slots[index]["read"], index))
    left = dict(bank_words)
    bank_of = {}

    def clashes(index, bank):
        slot = slots[index]
        for other, other_bank in bank_of.items():
            if other_bank != bank:
                continue
            if slots[other]["read"] == slot["read"] or slots[other]["write"] == slot["write"]:
                return True

            # write-backs of one update against those of the next
            distance = abs(slots[other]["write"] - slot["write"])
            if distance >= cycles and distance % 2 == 0:
                return True
        return False

    def place(position):
        if position == len(order):
            return True
        index = order[position]
        parity = slots[index]["read"] % 2
        banks = sorted((bank for bank in left if bank % 2 == parity and left[bank]),
                       key=lambda bank: (-left[bank], bank))
        for bank in banks:
            if clashes(index, bank):
                continue
            bank_of[index] = bank
            left[bank] -= 1
            if place(position + 1):
                return True
            left[bank] += 1
            del bank_of[index]
        return False

    return bank_of if place(0) else None


def template_accumulate(plan):
    by_word = plan.word_entries()
    bank_words = {}
    for bank, offset in by_word:
        bank_words[bank] = bank_words.get(bank, 0) + 1
    even_words = sum(count for bank, count in bank_words.items() if bank % 2 == 0)
    template = update_template(plan.lanes, even_words)
    if template is None:
        return False
    slots, cycle_ops = template
    bank_of = assign_banks(slots, bank_words, len(cycle_ops))
    if bank_of is None:
        return False

    # give each bank its words in offset order
    word_of = {}
    for bank in bank_words:
        mine = sorted((index for index in bank_of if bank_of[index] == bank),
                      key=lambda index: (slots[index]["read"], index))
        words = sorted(word for word in by_word if word[0] == bank)
        for index, word in zip(mine, words):
            word_of[index] = word
            plan.read_cycle[word] = slots[index]["read"]
            plan.write_cycle[word] = slots[index]["write"]

    for ops in cycle_ops:
        lane_entries = [by_word[word_of[slot]][half] for slot, half in ops]
        plan.accumulate.append(lane_entries + [None] * (plan.lanes - len(lane_entries)))

    split = sum(1 for slot in slots if slot["computes"][0] != slot["computes"][1]
                and slot["computes"][0] is not None)
    held = sum(1 for slot in slots if slot["computes"][0] is not None
               and slot["computes"][0] > slot["read"])
    plan.summary = (f"{len(cycle_ops)} cycles, parity rule, {split} split words, "
                    f"{held} held words")
    return True


# Six-lane accumulation from the read table

def table_accumulate(plan):
    by_word = plan.word_entries()
    slots = {bank: [] for bank in range(BANKS)}
    for bank, row in enumerate(SIX_LANE_READS):
        for cycle, mark in enumerate(row):
            if mark != ".":
                slots[bank].append((cycle, DISTANCE + (mark == "D")))

    for bank in range(BANKS):
        words = sorted(word for word in by_word if word[0] == bank)
        if len(words) != len(slots[bank]):
            raise SystemExit(f"six-lane table gives bank {bank} {len(slots[bank])} reads for {len(words)} words")
        for word, (cycle, distance) in zip(words, slots[bank]):
            plan.read_cycle[word] = cycle
            plan.write_cycle[word] = cycle + distance

    for cycle in range(len(SIX_LANE_READS[0])):
        read = sorted(word for word, when in plan.read_cycle.items() if when == cycle)
        lane_entries = [entry for word in read for entry in by_word[word]]
        plan.accumulate.append(lane_entries + [None] * (plan.lanes - len(lane_entries)))
    plan.parity_rule = False
    delayed = sum(1 for word in plan.read_cycle
                  if plan.write_cycle[word] - plan.read_cycle[word] > DISTANCE)
    plan.summary = (f"23 cycles, fixed read order for any gap, {delayed} of 68 words "
                    f"written back after 10 cycles")


# Eigen schedules

def block_eigen(plan):
    for block_row in range(4):
        for block_col in range(4):
            for c in range(4):
                ops = []
                for lane in range(4):
                    row = 4 * block_row + lane
                    col = 4 * block_col + c
                    first = block_col == 0 and c == 0
                    last = block_col == 3 and c == 3
                    ops.append((row, col, row > col, first, last))
                plan.eigen.append(ops)
    mark_store_writes(plan)


def lane_segments(lanes):
    # Lane l takes the l-th run of the row-major product order, so a row
    # that straddles two runs becomes two partial sums.
    length = pass_cycles(lanes)
    products = [(row, col) for row in range(SIZE) for col in range(SIZE)]
    segments = []
    for lane in range(lanes):
        runs = []
        for row, col in products[lane * length:(lane + 1) * length]:
            if runs and runs[-1][0] == row:
                runs[-1][1] += 1
            else:
                runs.append([row, 1])

        # A leading partial sum that would overwrite its row before the
        # normalizer has read it goes after the lane's first whole row.
        if len(runs) > 1 and runs[0][1] - 1 <= row_read_cycle(runs[0][0]):
            runs[0], runs[1] = runs[1], runs[0]
        segments.append(runs)
    return segments


def eigen_attempt(plan, generator):
    lanes = plan.lanes
    pool = {row: set(range(SIZE)) for row in range(SIZE)}
    state = [[list(run) for run in runs] for runs in lane_segments(lanes)]
    started = [False] * lanes
    schedule = []
    for cycle in range(pass_cycles(lanes)):
        active = [lane for lane in range(lanes) if state[lane]]
        active.sort(key=lambda lane: len(pool[state[lane][0][0]]))
        choice = {}

        # pick a column for every lane, banks distinct unless the word is shared
        def pick(position, used):
            if position == len(active):
                return True
            lane = active[position]
            row = state[lane][0][0]
            taken = {choice[other][1] for other in choice if choice[other][0] == row}
            candidates = sorted(pool[row] - taken)
            generator.shuffle(candidates)
            for col in candidates:
                word = plan.word((min(row, col), max(row, col)))
                if used.get(word[0], word) != word:
                    continue
                choice[lane] = (row, col)
                if pick(position + 1, {**used, word[0]: word}):
                    return True
                del choice[lane]
            return False

        if not pick(0, {}):
            return None

        ops = [None] * lanes
        for lane, (row, col) in choice.items():
            pool[row].discard(col)
            run = state[lane][0]
            first = not started[lane]
            run[1] -= 1
            last = run[1] == 0
            started[lane] = not last
            if last:
                state[lane].pop(0)
            ops[lane] = (row, col, row > col, first, last)
        schedule.append(ops)
    return schedule


def search_eigen(plan):
    for seed in range(1000):
        schedule = eigen_attempt(plan, random.Random(seed))
        if schedule is not None:
            plan.eigen = schedule
            mark_store_writes(plan)
            return seed
    return None


def mark_store_writes(plan):
    ends = {}
    for cycle, ops in enumerate(plan.eigen):
        for lane, op in enumerate(ops):
            if op is not None and op[4]:
                ends.setdefault(op[0], []).append((cycle, lane))
    plan.row_write = {min(slots): True for slots in ends.values()}


# Plans

def build_plan(lanes):
    plan = Plan(lanes, f"L={lanes}")
    plan.location = block_layout()
    if lanes == 4:
        block_accumulate(plan)
        block_eigen(plan)
        return plan
    if lanes == 6:
        table_accumulate(plan)
    elif not template_accumulate(plan):
        raise SystemExit(f"L={lanes}: no accumulation schedule found")
    if search_eigen(plan) is None:
        raise SystemExit(f"L={lanes}: no eigen schedule found")
    return plan


def parity_candidate():
    plan = Plan(6, "L=6 parity mapping")
    plan.location = block_layout()
    if not template_accumulate(plan):
        return None
    return plan


def build_plans():
    return [build_plan(lanes) for lanes in (3, 4, 5, 6)]


# Checks

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, errors, detail=""):
        if errors:
            self.failures += 1
            print(f"{name}: FAILED")
            show_errors(errors)
        else:
            print(f"{name}: ok" + (f" ({detail})" if detail else ""))
        sys.stdout.flush()


def show_errors(errors):
    for error in errors[:6]:
        print(f"    {error}")
    if len(errors) > 6:
        print(f"    ... {len(errors) - 6} more")


def check_layout(plan):
    errors = []
    seen = {}
    for entry in ENTRIES:
        if entry not in plan.location:
            errors.append(f"entry {entry} has no location")
            continue
        bank, offset, half = plan.location[entry]
        if not (0 <= bank < BANKS and 0 <= offset < OFFSETS and half in (0, 1)):
            errors.append(f"entry {entry} at bank {bank} offset {offset} half {half} is out of range")
        if (bank, offset, half) in seen:
            errors.append(f"entries {seen[(bank, offset, half)]} and {entry} share bank {bank} "
                          f"offset {offset} half {half}")
        seen[(bank, offset, half)] = entry
    if len(plan.location) != len(ENTRIES):
        errors.append(f"{len(plan.location)} locations for {len(ENTRIES)} entries")
    return errors


def idle_cycles(plan, gap):
    if plan.parity_rule and (len(plan.accumulate) + gap) % 2:
        return gap + 1
    return gap


def update_sequence():
    # every gap after a repeat of the same matrix and after a change
    matrices = [0]
    gaps = []
    for gap in range(DISTANCE + 2):
        matrices += [0, 1]
        gaps += [gap, gap]
    return matrices, gaps


def check_update(plan):
    errors = []
    computed = {}
    for cycle, ops in enumerate(plan.accumulate):
        if len(ops) != plan.lanes:
            errors.append(f"cycle {cycle}: {len(ops)} lane slots for {plan.lanes} lanes")
        for entry in ops:
            if entry is None:
                continue
            if entry in computed:
                errors.append(f"entry {entry} computed in cycles {computed[entry]} and {cycle}")
            computed[entry] = cycle
    for entry in ENTRIES:
        if entry not in computed:
            errors.append(f"entry {entry} never computed")
    if len(plan.accumulate) != update_cycles(plan.lanes):
        errors.append(f"update takes {len(plan.accumulate)} cycles, expected {update_cycles(plan.lanes)}")

    for word, entries in plan.word_entries().items():
        if word not in plan.read_cycle or word not in plan.write_cycle:
            errors.append(f"word {word} has no read or write cycle")
            continue
        read = plan.read_cycle[word]
        write = plan.write_cycle[word]
        for entry in entries:
            if entry not in computed:
                continue
            if computed[entry] < read or computed[entry] > read + 1:
                errors.append(f"entry {entry} computed in cycle {computed[entry]}, its word is read in cycle {read}")
            if write < computed[entry] + DISTANCE:
                errors.append(f"word {word} written in cycle {write} before entry {entry} is ready")
        if plan.parity_rule:
            if read % 2 != word[0] % 2:
                errors.append(f"word {word} read in cycle {read}, which belongs to the other set")
            if (write - read) % 2 == 0:
                errors.append(f"word {word} written back an even distance ({write - read}) after its read")
    return errors


def check_accumulate(plan):
    errors = check_update(plan)
    if errors:
        return errors

    # simulate a sequence of updates in absolute cycles
    matrices, gaps = update_sequence()
    start = 0
    access = {}
    pending = {}
    word_entries = plan.word_entries()
    for index, matrix in enumerate(matrices):
        if index:
            start += len(plan.accumulate) + idle_cycles(plan, gaps[index - 1])
        for word in plan.words():
            bank, offset = word
            address = OFFSETS * matrix + offset
            read = start + plan.read_cycle[word]
            write = start + plan.write_cycle[word]
            if (bank, address) in pending and read <= pending[(bank, address)]:
                errors.append(f"update {index}: cycle {read}: bank {bank} address {address} read "
                              f"before its write-back in cycle {pending[(bank, address)]}")
            pending[(bank, address)] = write
            if len(word_entries[word]) != 2:
                errors.append(f"word {word} holds {len(word_entries[word])} entries")
            for time, kind in ((read, "read"), (write, "write")):
                key = (time, bank)
                if key in access:
                    errors.append(f"update {index}: cycle {time}: bank {bank} {kind} of address "
                                  f"{address} collides with {access[key]}")
                access[key] = f"{kind} of address {address} (update {index})"

    # busiest cycles of the sequence
    for kind in ("read", "write"):
        load = {}
        for (time, bank), what in access.items():
            if what.startswith(kind):
                load[time] = load.get(time, 0) + 1
        plan.peak[kind] = max(load.values())
    return errors


def check_eigen(plan):
    errors = []
    products = {}
    if len(plan.eigen) != pass_cycles(plan.lanes):
        errors.append(f"pass takes {len(plan.eigen)} cycles, expected {pass_cycles(plan.lanes)}")
    open_sum = [None] * plan.lanes
    partial = {row: [] for row in range(SIZE)}
    for cycle, ops in enumerate(plan.eigen):
        banks = {}
        for lane, op in enumerate(ops):
            if op is None:
                continue
            row, col, conj, first, last = op
            if conj != (row > col):
                errors.append(f"cycle {cycle} lane {lane}: conj {int(conj)} for product ({row}, {col})")
            if (row, col) in products:
                errors.append(f"cycle {cycle} lane {lane}: product ({row}, {col}) repeats cycle {products[(row, col)]}")
            products[(row, col)] = cycle
            word = plan.word((min(row, col), max(row, col)))
            if banks.get(word[0], word) != word:
                errors.append(f"cycle {cycle}: bank {word[0]} read at offsets {banks[word[0]][1]} and {word[1]}")
            banks[word[0]] = word

            # follow the partial sums
            if first:
                if open_sum[lane] is not None:
                    errors.append(f"cycle {cycle} lane {lane}: new partial sum while row {open_sum[lane][0]} is open")
                open_sum[lane] = (row, set())
            elif open_sum[lane] is None or open_sum[lane][0] != row:
                errors.append(f"cycle {cycle} lane {lane}: row {row} without an open partial sum")
                open_sum[lane] = (row, set())
            open_sum[lane][1].add(col)
            if last:
                partial[row].append((cycle, lane, open_sum[lane][1]))
                open_sum[lane] = None
    for lane, state in enumerate(open_sum):
        if state is not None:
            errors.append(f"lane {lane}: partial sum of row {state[0]} never ends")
    for row in range(SIZE):
        for col in range(SIZE):
            if (row, col) not in products:
                errors.append(f"product ({row}, {col}) missing")
        columns = sorted(col for sums in partial[row] for col in sums[2])
        if columns != list(range(SIZE)):
            errors.append(f"row {row}: partial sums cover columns {columns}")
        ends = sorted(sums[0] for sums in partial[row])
        if len(set(ends)) != len(ends):
            errors.append(f"row {row}: two partial sums end in one cycle")
        if ends and ends[0] <= row_read_cycle(row):
            errors.append(f"row {row}: written in cycle {ends[0]}, before the previous pass's row is read "
                          f"in cycle {row_read_cycle(row)}")
        for cycle, lane, columns in partial[row]:
            if plan.row_write.get((cycle, lane), False) != (cycle == ends[0]):
                errors.append(f"row {row}: store write flag wrong in cycle {cycle} lane {lane}")
    for (cycle, lane) in plan.row_write:
        op = plan.eigen[cycle][lane] if cycle < len(plan.eigen) else None
        if op is None or not op[4]:
            errors.append(f"store write flag in cycle {cycle} lane {lane} without a partial sum ending")
    return errors


def prove(plan, report):
    report.result(f"{plan.name} layout", check_layout(plan))
    if report.failures:
        return
    errors = check_accumulate(plan)
    detail = (f"{plan.summary}, at most {plan.peak['read']} reads and "
              f"{plan.peak['write']} write-backs a cycle")
    report.result(f"{plan.name} accumulation", errors, detail)
    report.result(f"{plan.name} eigen", check_eigen(plan), f"{len(plan.eigen)} cycles")


def parity_outcome():
    candidate = parity_candidate()
    if candidate is None:
        print("L=6 parity mapping: no template found")
        return
    candidate.parity_rule = False
    errors = check_accumulate(candidate)
    if errors:
        print("L=6 parity mapping, updates back to back: fails, as expected")
        show_errors(errors[:2])
    else:
        print("L=6 parity mapping, updates back to back: unexpectedly ok")
    candidate.parity_rule = True
    errors = check_accumulate(candidate)
    state = "ok" if not errors else "FAILED"
    print(f"L=6 parity mapping with the idle cycle: {state}, but an update then takes "
          f"{len(candidate.accumulate) + 1} cycles back to back, so it is not used")
    print("L=6 outcome: the parity rule is rejected, the fixed read order with write-back "
          "after 9 or 10 cycles is used and needs no idle cycle")


# Fault injection

def swap_words(plan, first, second):
    by_word = plan.word_entries()
    for entry in by_word[first]:
        plan.location[entry] = second + (plan.location[entry][2],)
    for entry in by_word[second]:
        plan.location[entry] = first + (plan.location[entry][2],)
    for table in (plan.read_cycle, plan.write_cycle):
        table[first], table[second] = table[second], table[first]


def fault_layout(plan):
    plan.location[(0, 1)] = plan.location[(0, 0)]
    return "entry (0, 1) moved onto entry (0, 0)", check_layout(plan)


def fault_read_bank(plan):
    # move a word into the bank of another word read in the same cycle
    for cycle in range(len(plan.accumulate)):
        read = [word for word, when in plan.read_cycle.items() if when == cycle]
        for moved in read:
            for other in read:
                if other[0] == moved[0]:
                    continue
                for target in plan.words():
                    if target[0] == other[0] and plan.read_cycle[target] != cycle:
                        swap_words(plan, moved, target)
                        return (f"word {moved} read in cycle {cycle} swapped with {target}",
                                check_accumulate(plan))
    return "no candidate", []


def fault_write_early(plan):
    word = plan.words()[0]
    plan.write_cycle[word] -= 1
    return f"write-back of word {word} one cycle early", check_accumulate(plan)


def fault_write_late(plan):
    # a later write-back collides with a read or with another write
    for word in plan.words():
        plan.write_cycle[word] += 1
        errors = check_accumulate(plan)
        if errors:
            return f"write-back of word {word} one cycle late", errors
        plan.write_cycle[word] -= 1
    return "no candidate", []


def fault_reread(plan):
    # read a word of the next update before its write-back
    word = max(plan.words(), key=lambda word: plan.write_cycle[word])
    plan.write_cycle[word] += len(plan.accumulate)
    return f"write-back of word {word} held for a whole update", check_accumulate(plan)


def fault_drop_entry(plan):
    plan.accumulate[0][0] = None
    return "first entry of cycle 0 dropped", check_accumulate(plan)


def fault_gap(plan):
    # odd gaps not rounded up, or every write-back at the pipeline distance
    if plan.parity_rule:
        plan.parity_rule = False
        return "odd idle gaps not rounded up", check_accumulate(plan)
    for word in plan.read_cycle:
        plan.write_cycle[word] = plan.read_cycle[word] + DISTANCE
    return "every write-back 9 cycles after its read", check_accumulate(plan)


def fault_eigen_bank(plan):
    # swap two columns of one lane so that a cycle reads one bank twice
    for cycle, ops in enumerate(plan.eigen):
        for lane, op in enumerate(ops):
            if op is None:
                continue
            for later in range(cycle + 1, len(plan.eigen)):
                other = plan.eigen[later][lane]
                if other is None or other[0] != op[0] or other[3] or op[4]:
                    continue
                trial = copy.deepcopy(plan)
                trial.eigen[cycle][lane] = (op[0], other[1], op[0] > other[1], op[3], op[4])
                trial.eigen[later][lane] = (other[0], op[1], other[0] > op[1], other[3], other[4])
                errors = check_eigen(trial)
                if errors:
                    plan.eigen = trial.eigen
                    return f"lane {lane} columns of cycles {cycle} and {later} swapped", errors
    return "no candidate", []


def fault_conj(plan):
    row, col, conj, first, last = plan.eigen[0][1]
    plan.eigen[0][1] = (row, col, not conj, first, last)
    return "conj of cycle 0 lane 1 inverted", check_eigen(plan)


def fault_partial(plan):
    for cycle, ops in enumerate(plan.eigen):
        for lane, op in enumerate(ops):
            if op is not None and op[4]:
                plan.eigen[cycle][lane] = op[:4] + (False,)
                return f"last flag of cycle {cycle} lane {lane} cleared", check_eigen(plan)
    return "no candidate", []


def fault_store_write(plan):
    cycle, lane = max(plan.row_write)
    del plan.row_write[(cycle, lane)]
    return f"store write flag of cycle {cycle} lane {lane} cleared", check_eigen(plan)


def fault_early_row(plan):
    # end the partial sum of row 0 in the first cycle of the pass
    for lane, op in enumerate(plan.eigen[0]):
        if op is not None and op[0] <= 1:
            plan.eigen[0][lane] = op[:4] + (True,)
            plan.row_write[(0, lane)] = True
            errors = [error for error in check_eigen(plan) if "previous pass" in error]
            return f"row {op[0]} ended in cycle 0 by lane {lane}", errors
    return "no candidate", []


def fault_product(plan):
    row, col, conj, first, last = plan.eigen[1][0]
    plan.eigen[1][0] = (row, plan.eigen[0][0][1], row > plan.eigen[0][0][1], first, last)
    return "product of cycle 0 lane 0 repeated in cycle 1", check_eigen(plan)


FAULTS = [fault_layout, fault_read_bank, fault_write_early, fault_write_late, fault_reread,
          fault_drop_entry, fault_gap, fault_eigen_bank, fault_conj, fault_partial,
          fault_store_write, fault_early_row, fault_product]


def inject_faults(plans):
    missed = 0
    for plan in plans:
        for fault in FAULTS:
            description, errors = fault(copy.deepcopy(plan))
            if errors:
                print(f"{plan.name} fault, {description}: caught")
                print(f"    {errors[0]}")
            else:
                missed += 1
                print(f"{plan.name} fault, {description}: NOT caught")
            sys.stdout.flush()
    return missed


# Package writer

def bits(width, value):
    return f"{width}'d{value}"


def op_value(row, col, location, conj, first, last):
    bank, offset, half = location
    fields = [bits(1, 1), bits(4, row), bits(4, col), bits(3, bank), bits(4, offset),
              bits(1, half), bits(1, int(conj)), bits(1, int(first)), bits(1, int(last))]
    return "{" + ", ".join(fields) + "}"


def select(plans, values):
    text = "0"
    for plan in reversed(plans):
        text = f"LANES == {plan.lanes} ? {values(plan)} : {text}"
    return text


def function_lines(name, result, inputs, key, plans, table, every_lanes=False):
    lines = [f"  function automatic {result} {name}({inputs});",
             f"    {result} value;",
             "",
             "    value = '0;"]
    indent = "    " if every_lanes else "      "
    for plan in plans:
        if not every_lanes:
            lines.append(f"    if (LANES == {plan.lanes}) begin")
        lines.append(f"{indent}case ({key})")
        for case_key, case_value in table(plan):
            lines.append(f"{indent}  {case_key}: value = {case_value};")
        lines.append(f"{indent}  default: value = '0;")
        lines.append(f"{indent}endcase")
        if not every_lanes:
            lines.append("    end")
    lines += ["    return value;", "  endfunction", ""]
    return lines


def slot_key(cycle, lane):
    return f"{{7'd{cycle}, 3'd{lane}}}"


def accumulate_table(plan):
    items = []
    for cycle, ops in enumerate(plan.accumulate):
        for lane, entry in enumerate(ops):
            if entry is not None:
                items.append((slot_key(cycle, lane),
                              op_value(entry[0], entry[1], plan.location[entry], 0, 0, 0)))
    return items


def eigen_table(plan):
    items = []
    for cycle, ops in enumerate(plan.eigen):
        for lane, op in enumerate(ops):
            if op is not None:
                row, col, conj, first, last = op
                stored = (min(row, col), max(row, col))
                items.append((slot_key(cycle, lane),
                              op_value(row, col, plan.location[stored], conj, first, last)))
    return items


def location_table(plan):
    items = []
    for row in range(SIZE):
        for col in range(SIZE):
            bank, offset, half = plan.location[(min(row, col), max(row, col))]
            items.append((f"{{4'd{row}, 4'd{col}}}", f"{{3'd{bank}, 4'd{offset}, 1'd{half}}}"))
    return items


def word_cycle_table(plan, cycles):
    items = []
    for cycle, ops in enumerate(plan.accumulate):
        for lane, entry in enumerate(ops):
            if entry is not None:
                items.append((slot_key(cycle, lane), bits(7, cycles[plan.word(entry)])))
    return items


def store_write_table(plan):
    return [(slot_key(cycle, lane), "1'b1") for (cycle, lane) in sorted(plan.row_write)]


def package_text(plans):
    slot = "input logic [6:0] cycle, input logic [2:0] lane"
    key = "{cycle, lane}"
    lines = [
        "// Covariance bank schedules",
        "// Generated by scripts/bank_schedule.py. Do not edit, run the script instead.",
        "",
        "package corvo_schedule_pkg;",
        "",
        "  import corvo_pkg::*;",
        "",
        "  // update and pass lengths",
        f"  localparam int ACCUMULATE_CYCLES = {select(plans, lambda plan: len(plan.accumulate))};",
        f"  localparam int EIGEN_CYCLES = {select(plans, lambda plan: len(plan.eigen))};",
        "",
        "  // update cycles up to the last write-back",
        f"  localparam int ACCUMULATE_SPAN = {select(plans, lambda plan: max(plan.write_cycle.values()) + 1)};",
        "",
        "  // Set when an update must start on a cycle of the same parity as the one",
        "  // before, which adds an idle cycle to an odd gap. The six-lane schedule",
        "  // allows any gap.",
        f"  localparam bit ACCUMULATE_PARITY = {select(plans, lambda plan: int(plan.parity_rule))};",
        "",
        "  typedef struct packed {",
        "    logic       valid;",
        "    logic [3:0] row;",
        "    logic [3:0] col;",
        "    logic [2:0] bank;",
        "    logic [3:0] offset;",
        "    logic       half;",
        "    logic       conj;",
        "    logic       first;",
        "    logic       last;",
        "  } lane_op_t;",
        "",
        "  // entry computed by a lane in an update cycle",
    ]
    lines += function_lines("accumulate_op", "lane_op_t", slot, key, plans, accumulate_table)
    lines.append("  // product of a lane in a pass cycle")
    lines += function_lines("eigen_op", "lane_op_t", slot, key, plans, eigen_table)
    lines.append("  // {bank, offset, half} of the stored entry (min(row, col), max(row, col)),")
    lines.append("  // one layout for every LANES")
    shared = plans[:1] if all(plan.location == plans[0].location for plan in plans) else plans
    lines += function_lines("entry_location", "logic [7:0]",
                            "input logic [3:0] row, input logic [3:0] col", "{row, col}",
                            shared, location_table, len(shared) < len(plans))
    lines += [
        "  // Update cycle in which the word of a lane's entry is read. At odd LANES it",
        "  // can be one cycle before the compute cycle, so the read word must be held.",
    ]
    lines += function_lines("accumulate_read_cycle", "logic [6:0]", slot, key, plans,
                            lambda plan: word_cycle_table(plan, plan.read_cycle))
    lines += [
        "  // Update cycle in which the word of a lane's entry is written back. Both halves",
        "  // of a split word are merged and written once. At odd LANES and at LANES = 6",
        "  // this can be one cycle later than the compute cycle plus WRITE_BACK_DISTANCE.",
    ]
    lines += function_lines("accumulate_write_cycle", "logic [6:0]", slot, key, plans,
                            lambda plan: word_cycle_table(plan, plan.write_cycle))
    lines += [
        "  // Set on the partial sum that ends first for its row in a pass. The vector",
        "  // store writes that one and adds every later partial sum of the row.",
    ]
    lines += function_lines("eigen_store_write", "logic", slot, key, plans, store_write_table)
    lines += ["endpackage", ""]
    return "\n".join(lines)


# Main

def main():
    parser = argparse.ArgumentParser(description="Generate and prove the covariance bank schedules.")
    parser.add_argument("--check", action="store_true", help="prove only, write no package")
    parser.add_argument("--inject-fault", "--self-test", dest="inject", action="store_true",
                        help="also corrupt every schedule and require the proof to fail on each")
    parser.add_argument("--output", default=os.path.join(REPOSITORY, "rtl", "corvo_schedule_pkg.sv"))
    arguments = parser.parse_args()

    report = Report()
    plans = build_plans()
    for plan in plans:
        prove(plan, report)
    parity_outcome()
    if report.failures:
        print(f"{report.failures} check(s) failed")
        return 1
    print("all schedules proved")

    if arguments.inject:
        missed = inject_faults(plans)
        if missed:
            print(f"{missed} injected fault(s) not caught")
            return 1
        print("every injected fault caught")

    if not arguments.check:
        with open(arguments.output, "w") as output:
            output.write(package_text(plans))
        print(f"wrote {os.path.relpath(arguments.output, REPOSITORY)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
