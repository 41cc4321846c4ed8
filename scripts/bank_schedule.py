#!/usr/bin/env python3
# Covariance bank schedules

import argparse
import os
import sys

SIZE = 16
BANKS = 8
OFFSETS = 9
DISTANCE = 9
ENTRIES = [(row, col) for row in range(SIZE) for col in range(row, SIZE)]
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Plan:
    def __init__(self, lanes):
        self.lanes = lanes
        self.location = {}
        self.accumulate = []
        self.read_cycle = {}
        self.write_cycle = {}
        self.eigen = []
        self.row_write = {}
        self.parity_rule = True
        self.valid = True
        self.note = ""

    def word(self, entry):
        bank, offset, half = self.location[entry]
        return bank, offset

    def words(self):
        return sorted({self.word(entry) for entry in ENTRIES})


# Four-lane block layout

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


def pair_words(words):
    # Sorting by bank and pairing i with i + n/2 gives distinct banks
    # whenever no bank holds more than half of the words.
    ordered = sorted(words)
    half = len(ordered) // 2
    return [(ordered[index], ordered[index + half]) for index in range(half)]


def block_accumulate(plan):
    by_word = {}
    for entry in ENTRIES:
        by_word.setdefault(plan.word(entry), []).append(entry)
    for word in by_word:
        by_word[word].sort(key=lambda entry: plan.location[entry][2])

    even = pair_words([word for word in by_word if word[0] % 2 == 0])
    odd = pair_words([word for word in by_word if word[0] % 2 == 1])
    for index in range(len(even)):
        for pair in (even[index], odd[index]):
            cycle = len(plan.accumulate)
            plan.accumulate.append(by_word[pair[0]] + by_word[pair[1]])
            for word in pair:
                plan.read_cycle[word] = cycle
                plan.write_cycle[word] = cycle + DISTANCE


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
                    if last:
                        plan.row_write[(len(plan.eigen), lane)] = True
                plan.eigen.append(ops)


def plan_four():
    plan = Plan(4)
    plan.location = block_layout()
    block_accumulate(plan)
    block_eigen(plan)
    return plan


# Checks

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, errors):
        if errors:
            self.failures += 1
            print(f"{name}: FAILED")
            for error in errors[:8]:
                print(f"    {error}")
            if len(errors) > 8:
                print(f"    ... {len(errors) - 8} more")
        else:
            print(f"{name}: ok")
        sys.stdout.flush()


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
            errors.append(f"entries {seen[(bank, offset, half)]} and {entry} share bank {bank} offset {offset} half {half}")
        seen[(bank, offset, half)] = entry
    if len(plan.location) != len(ENTRIES):
        errors.append(f"{len(plan.location)} locations for {len(ENTRIES)} entries")
    return errors


def update_gaps(plan, gap):
    if plan.parity_rule and (len(plan.accumulate) + gap) % 2:
        return gap + 1
    return gap


def check_accumulate(plan, matrices, gaps):
    errors = []
    cycles = len(plan.accumulate)

    # one update on its own
    computed = {}
    for cycle, ops in enumerate(plan.accumulate):
        if len(ops) > plan.lanes:
            errors.append(f"cycle {cycle}: {len(ops)} entries for {plan.lanes} lanes")
        for entry in ops:
            if entry is None:
                continue
            if entry in computed:
                errors.append(f"entry {entry} computed in cycles {computed[entry]} and {cycle}")
            computed[entry] = cycle
    for entry in ENTRIES:
        if entry not in computed:
            errors.append(f"entry {entry} never computed")
    expected = -(-len(ENTRIES) // plan.lanes)
    if cycles != expected:
        errors.append(f"update takes {cycles} cycles, expected {expected}")

    for word in plan.words():
        if word not in plan.read_cycle or word not in plan.write_cycle:
            errors.append(f"word {word} has no read or write cycle")
            return errors
        halves = [entry for entry in ENTRIES if plan.word(entry) == word]
        read = plan.read_cycle[word]
        write = plan.write_cycle[word]
        for entry in halves:
            if computed.get(entry, -1) < read:
                errors.append(f"entry {entry} computed in cycle {computed.get(entry)} before its word is read in cycle {read}")
            if write < computed.get(entry, 0) + DISTANCE:
                errors.append(f"word {word} written in cycle {write} before entry {entry} is ready")
        if plan.parity_rule:
            if read % 2 != word[0] % 2:
                errors.append(f"word {word} (bank {word[0]}) read in cycle {read} of the other set")
            if (write - read) % 2 == 0:
                errors.append(f"word {word} written an even distance ({write - read}) after its read")

    # update sequence, absolute cycles
    start = 0
    access = {}
    pending = {}
    for index, matrix in enumerate(matrices):
        if index:
            start += cycles + update_gaps(plan, gaps[index - 1])
        for word in plan.words():
            bank, offset = word
            address = 9 * matrix + offset
            read = start + plan.read_cycle[word]
            write = start + plan.write_cycle[word]
            if (bank, address) in pending and read <= pending[(bank, address)]:
                errors.append(f"update {index}: cycle {read}: bank {bank} address {address} read before its write-back in cycle {pending[(bank, address)]}")
            pending[(bank, address)] = write
            for time, kind in ((read, "read"), (write, "write")):
                key = (time, bank)
                if key in access:
                    errors.append(f"update {index}: cycle {time}: bank {bank} {kind} of address {address} collides with {access[key]}")
                access[key] = f"{kind} of address {address} (update {index})"
    return errors


def check_eigen(plan):
    errors = []
    products = {}
    expected = -(-SIZE * SIZE // plan.lanes)
    if len(plan.eigen) != expected:
        errors.append(f"pass takes {len(plan.eigen)} cycles, expected {expected}")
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
            stored = (min(row, col), max(row, col))
            word = plan.word(stored)
            if word[0] in banks and banks[word[0]] != word:
                errors.append(f"cycle {cycle}: bank {word[0]} read at offsets {banks[word[0]][1]} and {word[1]}")
            banks[word[0]] = word

            # partial sums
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
            errors.append(f"lane {lane}: partial sum of row {state[0]} never emitted")
    for row in range(SIZE):
        for col in range(SIZE):
            if (row, col) not in products:
                errors.append(f"product ({row}, {col}) missing")
        columns = [col for sums in partial[row] for col in sums[2]]
        if sorted(columns) != list(range(SIZE)):
            errors.append(f"row {row}: partial sums cover columns {sorted(columns)}")
        emitted = sorted(sums[0] for sums in partial[row])
        if len(set(emitted)) != len(emitted):
            errors.append(f"row {row}: two partial sums end in cycle {emitted}")
        for cycle, lane, columns in partial[row]:
            should_write = cycle == emitted[0]
            if plan.row_write.get((cycle, lane), False) != should_write:
                errors.append(f"row {row}: store write flag wrong in cycle {cycle} lane {lane}")
    return errors


def sequence(plan):
    matrices = []
    gaps = []
    for gap in range(DISTANCE + 1):
        matrices += [0, 0, 1]
        gaps += [gap, gap, gap]
    matrices += [2]
    return matrices, gaps


def prove(plan, report):
    name = f"L={plan.lanes}"
    report.result(f"{name} layout", check_layout(plan))
    if report.failures:
        return
    matrices, gaps = sequence(plan)
    report.result(f"{name} accumulation", check_accumulate(plan, matrices, gaps))
    report.result(f"{name} eigen", check_eigen(plan))


# Package writer

def bits(width, value):
    return f"{width}'d{value}"


def op_value(valid, row, col, location, conj, first, last):
    bank, offset, half = location
    fields = [bits(1, valid), bits(4, row), bits(4, col), bits(3, bank), bits(4, offset),
              bits(1, half), bits(1, int(conj)), bits(1, int(first)), bits(1, int(last))]
    return "{" + ", ".join(fields) + "}"


def select(plans, values):
    text = "0"
    for plan in reversed(plans):
        text = f"LANES == {plan.lanes} ? {values(plan)} : {text}"
    return text


def function_lines(name, result, inputs, key, plans, table):
    lines = [f"  function automatic {result} {name}({inputs});",
             f"    {result} value;",
             "",
             "    value = '0;"]
    for plan in plans:
        items = table(plan)
        lines.append(f"    if (LANES == {plan.lanes}) begin")
        lines.append(f"      case ({key})")
        for case_key, case_value in items:
            lines.append(f"        {case_key}: value = {case_value};")
        lines.append("        default: value = '0;")
        lines.append("      endcase")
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
                              op_value(1, entry[0], entry[1], plan.location[entry], 0, 0, 0)))
    return items


def eigen_table(plan):
    items = []
    for cycle, ops in enumerate(plan.eigen):
        for lane, op in enumerate(ops):
            if op is not None:
                row, col, conj, first, last = op
                stored = (min(row, col), max(row, col))
                items.append((slot_key(cycle, lane),
                              op_value(1, row, col, plan.location[stored], conj, first, last)))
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
    items = []
    for (cycle, lane), write in sorted(plan.row_write.items()):
        if write:
            items.append((slot_key(cycle, lane), "1'b1"))
    return items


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
        f"  localparam int ACCUMULATE_CYCLES = {select(plans, lambda p: len(p.accumulate))};",
        f"  localparam int EIGEN_CYCLES = {select(plans, lambda p: len(p.eigen))};",
        "",
        "  // cycles from the first read to the last write-back of an update, plus one",
        f"  localparam int ACCUMULATE_SPAN = {select(plans, lambda p: max(p.write_cycle.values()) + 1)};",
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
    lines.append("  // {bank, offset, half} of the stored entry (min(row, col), max(row, col))")
    lines += function_lines("entry_location", "logic [7:0]",
                            "input logic [3:0] row, input logic [3:0] col", "{row, col}",
                            plans, location_table)
    lines += [
        "  // Update cycle in which the word of a lane's entry is read. It is earlier than",
        "  // the compute cycle when an odd lane count splits a word over two cycles, so the",
        "  // read data must be held until then.",
    ]
    lines += function_lines("accumulate_read_cycle", "logic [6:0]", slot, key, plans,
                            lambda p: word_cycle_table(p, p.read_cycle))
    lines += [
        "  // Update cycle in which the word of a lane's entry is written back. Both halves",
        "  // of a split word are merged in the write-back register and written once.",
    ]
    lines += function_lines("accumulate_write_cycle", "logic [6:0]", slot, key, plans,
                            lambda p: word_cycle_table(p, p.write_cycle))
    lines += [
        "  // A partial sum that is the first of its row to end in a pass is written to the",
        "  // vector store, every later one of the same row is added.",
    ]
    lines += function_lines("eigen_store_write", "logic", slot, key, plans, store_write_table)
    lines += ["endpackage", ""]
    return "\n".join(lines)


# Main

def build_plans():
    return [plan_four()]


def main():
    parser = argparse.ArgumentParser(description="Generate and prove the covariance bank schedules.")
    parser.add_argument("--check", action="store_true", help="prove only, write nothing")
    parser.add_argument("--inject-fault", action="store_true", help="corrupt each schedule and expect the proof to fail")
    parser.add_argument("--output", default=os.path.join(REPOSITORY, "rtl", "corvo_schedule_pkg.sv"))
    arguments = parser.parse_args()

    report = Report()
    plans = build_plans()
    for plan in plans:
        prove(plan, report)
    if report.failures:
        print(f"{report.failures} check(s) failed")
        return 1

    if not arguments.check:
        with open(arguments.output, "w") as output:
            output.write(package_text(plans))
        print(f"wrote {os.path.relpath(arguments.output, REPOSITORY)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
