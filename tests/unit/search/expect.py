#!/usr/bin/env python3
"""Search expectations from the interface specification, section Analysis / Search.

This is a second, independent implementation of the search, kept apart from
the reference model so that each can check the other.

    expect.py check FILE...      compare each case's expect and line records
    expect.py show FILE...       print the computed expect and line records
    expect.py generate DIR       write the random cases (fixed seed)
"""

import random
import sys
from dataclasses import dataclass
from pathlib import Path

SOLUTION = 0
NO_SOLUTION = 1
EXHAUSTED = 2

FIXED = 3
SUBTREES = 8


@dataclass
class Frame:
    column: bool
    address: int
    other: int
    tried: bool


@dataclass
class Case:
    entries: list
    rows: int
    columns: int
    budget: int
    expect: tuple | None = None
    lines: list | None = None


def run_subtree(subtree, case):
    """Run one subtree from a cycle in which entry 0 is broadcast."""
    entries = case.entries
    length = len(entries)
    stack = []
    rows_left = case.rows
    columns_left = case.columns
    nodes = 0
    quiet = 0
    backtracking = False
    cycle = 0

    while True:
        if not backtracking:
            row, column = entries[cycle % length]
            covered = any(f.address == (column if f.column else row) for f in stack)
            if covered:
                quiet += 1
                if quiet == length:
                    return SOLUTION, nodes, stack
            else:
                if len(stack) < FIXED:
                    take_column = bool((subtree >> (FIXED - 1 - len(stack))) & 1)
                    free = columns_left if take_column else rows_left
                    if free == 0:
                        return NO_SOLUTION, nodes, stack
                    tried = True
                elif rows_left:
                    take_column = False
                    tried = False
                elif columns_left:
                    take_column = True
                    tried = True
                else:
                    backtracking = True
                    cycle += 1
                    continue
                if nodes == case.budget:
                    return EXHAUSTED, nodes, stack
                if take_column:
                    stack.append(Frame(True, column, row, tried))
                    columns_left -= 1
                else:
                    stack.append(Frame(False, row, column, tried))
                    rows_left -= 1
                nodes += 1
                quiet = 0
        else:
            top = stack[-1]
            if len(stack) <= FIXED:
                return NO_SOLUTION, nodes, stack
            if not top.column and not top.tried and columns_left:
                if nodes == case.budget:
                    return EXHAUSTED, nodes, stack
                stack[-1] = Frame(True, top.other, top.address, True)
                rows_left += 1
                columns_left -= 1
                nodes += 1
                quiet = 0
                backtracking = False
            else:
                stack.pop()
                if top.column:
                    columns_left += 1
                else:
                    rows_left += 1
        cycle += 1


def search(case):
    """Result, deciding subtree, its node count and the reported lines."""
    nodes = 0
    for subtree in range(SUBTREES):
        outcome, nodes, stack = run_subtree(subtree, case)
        if outcome == SOLUTION:
            lines = [(int(f.column), f.address) for f in stack]
            return (SOLUTION, subtree, nodes, len(lines)), lines
        if outcome == EXHAUSTED:
            return (EXHAUSTED, subtree, nodes, 0), []
    # With no solution anywhere the last subtree decides.
    return (NO_SOLUTION, SUBTREES - 1, nodes, 0), []


def read_case(path):
    entries = []
    lines = []
    fields = {}
    for text in Path(path).read_text().splitlines():
        words = text.split("#", 1)[0].split()
        if not words:
            continue
        key, values = words[0], [int(word) for word in words[1:]]
        if key == "entry":
            entries.append(tuple(values))
        elif key == "line":
            lines.append(tuple(values))
        else:
            fields[key] = values
    if fields["length"][0] != len(entries):
        raise ValueError(f"{path}: length {fields['length'][0]} but {len(entries)} entries")
    expect = tuple(fields["expect"]) if "expect" in fields else None
    return Case(entries, fields["free"][0], fields["free"][1], fields["budget"][0], expect, lines)


def format_case(case, comment):
    text = [f"# {comment}"]
    text.append(f"length {len(case.entries)}")
    text.append(f"free {case.rows} {case.columns}")
    text.append(f"budget {case.budget}")
    text.extend(f"entry {row} {column}" for row, column in case.entries)
    expect, lines = search(case)
    text.append("expect {} {} {} {}".format(*expect))
    text.extend(f"line {kind} {address}" for kind, address in lines)
    return "\n".join(text) + "\n"


def check(paths):
    failures = 0
    for path in paths:
        case = read_case(path)
        expect, lines = search(case)
        if case.expect != expect or case.lines != lines:
            failures += 1
            print(f"MISMATCH {path}: file {case.expect} {case.lines}, computed {expect} {lines}")
    print(f"{len(paths) - failures} agree, {failures} differ")
    return 1 if failures else 0


def show(paths):
    for path in paths:
        expect, lines = search(read_case(path))
        print(f"{path}: expect {expect[0]} {expect[1]} {expect[2]} {expect[3]}")
        for kind, address in lines:
            print(f"    line {kind} {address}")
    return 0


# RANDOM CASES
# Each list is built around a hidden repair of R' rows and C' columns inside a
# small window, so that lines overlap, and some lists get a few extra fails.
# Like a list from must-repair, no row holds more than C fails and no column
# more than R, and cells are sorted by row, then column.
def random_case(rng):
    spare_rows = rng.randint(1, 8)
    spare_columns = rng.randint(1, 8)
    rows = rng.randint(0, spare_rows)
    columns = rng.randint(0, spare_columns)
    if rows + columns == 0:
        columns = 1
    window = rng.choice([8, 16, 64, 512])
    base_row = rng.randrange(512 - window + 1)
    base_column = rng.randrange(512 - window + 1)
    hidden_rows = rng.sample(range(base_row, base_row + window), min(rows, window))
    hidden_columns = rng.sample(range(base_column, base_column + window), min(columns, window))

    cells = set()
    for row in hidden_rows:
        for _ in range(rng.randint(1, spare_columns)):
            cells.add((row, base_column + rng.randrange(window)))
    for column in hidden_columns:
        for _ in range(rng.randint(1, spare_rows)):
            cells.add((base_row + rng.randrange(window), column))
    for _ in range(rng.choice([0, 0, 0, 1, 2])):
        cells.add((base_row + rng.randrange(window), base_column + rng.randrange(window)))

    def fits(cell_set):
        row_counts = {}
        column_counts = {}
        for row, column in cell_set:
            row_counts[row] = row_counts.get(row, 0) + 1
            column_counts[column] = column_counts.get(column, 0) + 1
        return (max(row_counts.values()) <= spare_columns
                and max(column_counts.values()) <= spare_rows)

    entries = []
    for cell in sorted(cells, key=lambda _: rng.random()):
        if fits(set(entries) | {cell}):
            entries.append(cell)
    entries = sorted(entries)[:256]
    budget = rng.choice([5, 20, 100, 1000, 4000])
    return Case(entries, rows, columns, budget)


def generate(directory):
    rng = random.Random(20240611)
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    comment = "Generated by tests/unit/search/expect.py generate, do not edit"
    for number in range(32):
        case = random_case(rng)
        (directory / f"random_{number:02d}.txt").write_text(format_case(case, comment))
    return 0


def main(argv):
    if len(argv) >= 3 and argv[1] == "check":
        return check(argv[2:])
    if len(argv) >= 3 and argv[1] == "show":
        return show(argv[2:])
    if len(argv) == 3 and argv[1] == "generate":
        return generate(argv[2])
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
