import argparse
import os
import random
import sys

from model import ra_model as rm
from model.case_files import GENERATED, SearchCase, format_search_case, write_if_changed
from model.fail_maps import Die, cells_to_words, march_passes

RESULT_NAMES = {rm.SOLUTION: "solution", rm.NONE: "none", rm.EXHAUSTED: "exhausted"}
OUTCOME_NAMES = {
    rm.REPAIRED: "repaired",
    rm.TOO_MANY_FORCED: "too many forced lines",
    rm.LIST_TOO_LONG: "list too long",
    rm.UNREPAIRABLE: "unrepairable",
    rm.BUDGET_EXHAUSTED: "budget exhausted",
}


# SEARCH CASES

def random_list(rng, count, rows, columns):
    entries = set()
    while len(entries) < count:
        entries.add((rng.choice(rows), rng.choice(columns)))
    return sorted(entries)


def find_list(seed, make, accept, tries=200000):
    """Draw lists from a fixed seed until one meets the predicate."""
    rng = random.Random(seed)
    for _ in range(tries):
        case = make(rng)
        found = rm.search(case.entries, case.rows_free, case.columns_free, case.budget, trace=True)
        if accept(case, found):
            return case
    raise RuntimeError(f"no list found for seed {seed}")


def switch_at(found, depth):
    if found.result != rm.SOLUTION or len(found.lines) <= depth or found.lines[depth][0] != rm.COLUMN:
        return False
    trace = found.subtrees[found.subtree].trace
    return any(event == "switch" and line == found.lines[depth] for _, event, line in trace)


def longest_pop_run(found):
    longest = 0
    for subtree in found.subtrees:
        run = 0
        for _, event, _ in subtree.trace:
            run = run + 1 if event == "pop" else 0
            longest = max(longest, run)
    return longest


def hand_search_cases():
    cases = []

    def add(name, note, entries, rows_free, columns_free, budget=0x1000):
        cases.append((name, note, SearchCase(sorted(entries), rows_free, columns_free, budget)))

    def add_case(name, note, case):
        cases.append((name, note, case))

    # SMALL LISTS
    add("single_entry", "One entry, taken by the row of subtree 0.", [(17, 300)], 8, 8)
    add("single_entry_no_rows", "No free row, so subtrees 0 to 3 fail at once and subtree 4 takes the column.", [(17, 300)], 0, 3)
    add("single_entry_no_spares", "No free line at all. Every subtree fails on its first decision.", [(17, 300)], 0, 0)
    add("two_entries_same_row", "Both entries lie in row 5.", [(5, 10), (5, 400)], 1, 1)
    add("two_entries_same_column", "Both entries lie in column 10. Subtrees 0 and 1 want a second row.", [(5, 10), (300, 10)], 1, 1)
    add("two_entries_diagonal", "Needs one row and one column, found first in subtree 2.", [(1, 1), (2, 2)], 1, 1)
    add("three_entries_corner", "Row 3 and column 3 cover the corner.", [(3, 3), (3, 9), (8, 3)], 1, 1)
    add("three_entries_diagonal", "Three lines with two rows and one column, found in subtree 1.", [(1, 1), (2, 2), (3, 3)], 2, 1)
    add("three_entries_one_column", "All entries in column 511, no free row.", [(0, 511), (200, 511), (511, 511)], 0, 1)
    add("three_entries_too_few", "Three independent entries and two lines.", [(10, 20), (30, 40), (50, 60)], 1, 1)

    # ALTERNATIVE OF AN EARLY FRAME
    def small_list(rows_free, columns_free, low, high, size):
        def make(rng):
            count = rng.randint(low, high)
            return SearchCase(random_list(rng, count, range(size), range(size)), rows_free, columns_free, 0x1000)
        return make

    case = find_list(11, small_list(4, 1, 6, 9, 8), lambda c, f: f.subtree == 0 and switch_at(f, 3))
    add_case("alternative_early_frame", "Subtree 0 solves only after frame 3, the first frame that is not fixed, switches to its column.", case)
    case = find_list(12, small_list(5, 2, 9, 12, 8), lambda c, f: f.subtree == 0 and switch_at(f, 3) and len(f.lines) == 7)
    add_case("alternative_early_frame_deep", "Frame 3 switches to its column and four more frames follow it.", case)
    case = find_list(13, small_list(4, 3, 8, 12, 10), lambda c, f: f.subtree >= 1 and switch_at(f, 3))
    add_case("alternative_early_frame_later_subtree", "The switch of frame 3 decides in a subtree after 0.", case)

    # SPARES 2 AND 2
    def six_entries(rng):
        return SearchCase(random_list(rng, 6, range(6), range(6)), 2, 2, 0x1000)

    case = find_list(21, six_entries, lambda c, f: f.result == rm.SOLUTION and f.subtree == 4)
    add_case("spares_2_2_subtree_4", "Six entries with 2 and 2 spares, solved first by subtree 4.", case)
    case = find_list(22, six_entries, lambda c, f: f.result == rm.SOLUTION and f.subtree >= 5)
    add_case("spares_2_2_late_subtree", "Six entries with 2 and 2 spares, solved first by a subtree above 4.", case)
    case = find_list(23, six_entries, lambda c, f: f.result == rm.SOLUTION and f.subtree == 0)
    add_case("spares_2_2_subtree_0", "Six entries in two rows, solved by subtree 0 before its third fixed decision.", case)
    case = find_list(24, six_entries, lambda c, f: f.result == rm.NONE)
    add_case("spares_2_2_unrepairable", "Six entries with 2 and 2 spares and no repair.", case)

    # BACKTRACKING
    def medium_list(rows_free, columns_free, low, high, size):
        def make(rng):
            count = rng.randint(low, high)
            return SearchCase(random_list(rng, count, range(size), range(size)), rows_free, columns_free, 0x1000)
        return make

    case = find_list(31, medium_list(6, 3, 14, 20, 12), lambda c, f: f.result == rm.SOLUTION and longest_pop_run(f) >= 3)
    add_case("backtrack_several_frames", "The deciding subtree pops at least three frames in a row before it switches.", case)
    case = find_list(32, medium_list(5, 4, 16, 22, 12), lambda c, f: f.result == rm.SOLUTION and f.nodes >= 60)
    add_case("backtrack_long", "A solution after many nodes.", case)
    case = find_list(33, medium_list(5, 4, 18, 24, 14), lambda c, f: f.result == rm.NONE and f.subtrees[0].nodes >= 30)
    add_case("backtrack_unrepairable", "Every subtree backtracks to its fixed frames and fails.", case)

    # NODE BUDGET
    def exhausts_first(case, found):
        if found.result != rm.SOLUTION or found.subtree == 0:
            return False
        first = found.subtrees[0].nodes
        return 20 <= first and rm.search(case.entries, case.rows_free, case.columns_free, first - 5).result == rm.EXHAUSTED

    case = find_list(41, medium_list(5, 3, 14, 20, 12), exhausts_first)
    full = rm.search(case.entries, case.rows_free, case.columns_free, 0x1000)
    case.budget = full.subtrees[0].nodes - 5
    add_case("budget_exhausted_subtree_0",
             f"Subtree 0 runs out of budget, although with budget 4096 it fails after {full.subtrees[0].nodes} nodes "
             f"and subtree {full.subtree} solves after {full.nodes}.", case)
    add("budget_zero", "Budget 0 stops subtree 0 before its first push.", [(1, 1), (2, 2)], 2, 2, 0)
    add("budget_zero_no_rows", "Budget 0 without free rows. Subtrees 0 to 3 fail on the resource before the budget is checked.", [(1, 1), (2, 2)], 0, 2, 0)
    add("budget_one_solves", "One push is enough.", [(40, 41)], 1, 1, 1)
    add("budget_one_exhausted", "The second push needs a second node.", [(1, 1), (2, 2)], 2, 2, 1)
    exact = find_list(42, medium_list(4, 3, 10, 14, 10), lambda c, f: f.result == rm.SOLUTION and 12 <= f.nodes <= 40)
    nodes = rm.search(exact.entries, exact.rows_free, exact.columns_free, 0x1000).nodes
    add("budget_exact", "The budget equals the nodes that the solution needs.", exact.entries, exact.rows_free, exact.columns_free, nodes)
    add("budget_one_short", "The same list with one node less.", exact.entries, exact.rows_free, exact.columns_free, nodes - 1)

    # NO FREE ROWS OR COLUMNS
    add("no_free_rows", "Columns only.", [(3, 7), (9, 7), (9, 100), (60, 100), (61, 200), (400, 7)], 0, 4)
    add("no_free_rows_unrepairable", "Three columns needed and two free.", [(3, 7), (9, 100), (60, 200)], 0, 2)
    add("no_free_columns", "Rows only.", [(3, 7), (3, 9), (90, 100), (90, 7), (200, 300), (511, 0)], 4, 0)
    add("no_free_columns_unrepairable", "Three rows needed and two free.", [(3, 7), (9, 100), (60, 200)], 2, 0)

    # FULL STACK
    entries = [(row, 100 + 2 * row + half) for row in range(8) for half in range(2)]
    entries += [(300 + 2 * index + half, 200 + index) for index in range(8) for half in range(2)]
    add("full_stack_plain", "Eight rows and eight columns fill all 16 frames without backtracking.", entries, 8, 8)
    case = find_list(51, medium_list(8, 8, 40, 60, 24), lambda c, f: f.result == rm.SOLUTION and len(f.lines) == 16 and f.nodes > 16)
    add_case("full_stack_backtrack", "All 16 frames after backtracking.", case)

    # LONG LISTS
    rows = [row * 7 for row in range(8)]
    columns = [400 + column for column in range(8)]
    entries = [(row, 100 + 8 * index + offset) for index, row in enumerate(rows) for offset in range(8)]
    entries += [(row, column) for row in range(100, 108) for column in columns]
    add("list_128", "128 entries, the longest list that passes the bound at 8 and 8, in eight rows and eight columns.", entries, 8, 8)
    add("list_127", "The same list without its last entry.", entries[:-1], 8, 8)
    entries = [(row, 32 * index + column) for index, row in enumerate(range(10, 18)) for column in range(32)]
    add("list_256", "A full list of 256 entries in eight rows. A region never searches a list this long.", entries, 8, 8)
    rng = random.Random(61)
    entries = random_list(rng, 255, range(512), range(512))
    add("list_255_exhausted", "255 scattered entries with a small budget.", entries, 8, 8, 40)
    return cases


def clustered_search_cases():
    """Fail lists of regions drawn from the clustered defect model, taken after must-repair."""
    cases = []
    rng = random.Random(71)
    wanted = {rm.SOLUTION: 7, rm.NONE: 3, rm.EXHAUSTED: 2}
    taken = {result: 0 for result in wanted}
    for _ in draws(20000):
        if taken == wanted:
            break
        die = Die(rng, mean_defects=rng.choice((4.0, 8.0, 16.0)), allowed={"cell", "pair", "block", "column_segment", "row_segment"})
        region = rm.Region()
        for row, word, data in cells_to_words(die.cells):
            region.add_word(row, word, data)
        spare_rows = rng.randint(2, 8)
        spare_columns = rng.randint(2, 8)
        budget = rng.choice((0x1000, 0x1000, 200))
        analysis = rm.analyse(region, spare_rows, spare_columns, budget)
        if analysis.search is None or analysis.length < 4:
            continue
        result = analysis.search.result
        if taken[result] >= wanted[result]:
            continue
        taken[result] += 1
        name = f"clustered_{len(cases):02d}"
        note = (f"Clustered map with spares {spare_rows} and {spare_columns}, "
                f"{len(analysis.forced_columns)} forced columns and {len(analysis.forced_rows)} forced rows.")
        cases.append((name, note, SearchCase(analysis.entries, analysis.rows_free, analysis.columns_free, budget)))
    return cases


def search_case_text(name, note, case):
    found = rm.search(case.entries, case.rows_free, case.columns_free, case.budget)
    case.expect = (found.result, found.subtree, found.nodes, len(found.lines))
    case.lines = found.lines
    comments = [note]
    for subtree in found.subtrees:
        comments.append(f"subtree {subtree.subtree}: {RESULT_NAMES[subtree.result]}, "
                        f"{subtree.nodes} nodes, ends in cycle {subtree.cycles}")
    return format_search_case(case, comments), found


def search_cases():
    return hand_search_cases() + clustered_search_cases()


# BENCH SCRIPTS

class BenchScript:
    """One bench file: the tester's steps, checked region by region against the model."""

    def __init__(self, name, note):
        self.name = name
        self.lines = [f"# {line}" for line in note]
        self.chip = rm.Chip()
        self.words = 0
        self.regions = 0
        self.search_cycles = 0

    def region(self, note, words, spares=(8, 8), budget=0x1000, keep=0, gaps=None, end_beat=False):
        """Send one region. gaps[i] idle cycles go before word i. end_beat ends with a bare end beat."""
        self.lines.append(f"# region {self.regions}: {note}")
        self.lines.append(f"spares {spares[0]} {spares[1]}")
        self.lines.append(f"budget {budget}")
        self.lines.append(f"keep {keep}")
        self.chip.spare_rows, self.chip.spare_columns = spares
        self.chip.budget = budget
        self.chip.keep_map = bool(keep)

        for index, (row, word, data) in enumerate(words):
            if gaps and gaps[index]:
                self.lines.append(f"idle {gaps[index]}")
            last = index == len(words) - 1 and not end_beat
            self.lines.append(f"{'last' if last else 'word'} {row} {word} {data:08x}")
            self.chip.word(row, word, data)
        if end_beat or not words:
            self.lines.append("end")
        self.words += len(words)

        analysis, record, (result, search) = self.chip.end_region()
        summary = (f"# {OUTCOME_NAMES[analysis.outcome]}, {len(analysis.forced_columns)} forced columns, "
                   f"{len(analysis.forced_rows)} forced rows, list length {analysis.length}")
        if analysis.search is not None:
            cycles = sum(subtree.cycles + 1 for subtree in analysis.search.subtrees)
            self.search_cycles += cycles
            summary += f", subtree {analysis.subtree} with {analysis.nodes} nodes, {cycles} search cycles in all"
        self.lines.append(summary)
        self.lines.append("record " + " ".join(f"{byte:02x}" for byte in record))
        self.lines.append(f"regs {result:08x} {search:08x}")
        self.regions += 1
        return analysis

    def text(self):
        header = [GENERATED, f"# {self.words} fail words in {self.regions} regions, "
                  f"at most {self.search_cycles} search cycles"]
        return "\n".join(header + self.lines) + "\n"


def map_words(cells):
    return cells_to_words(cells)


def die_words(rng, mean_defects, low, high, allowed=None, tries=20000):
    for _ in range(tries):
        die = Die(rng, mean_defects, allowed=allowed)
        words = cells_to_words(die.cells)
        if low <= len(words) <= high:
            return die, words
    raise RuntimeError("no die with a fitting word count")


def draws(tries=2000):
    """Bound a loop of random draws, so that a model change cannot make the generator hang."""
    for index in range(tries):
        yield index
    raise RuntimeError("too many draws rejected")


def bounded_search(words, spares, budget, limit):
    region = rm.Region()
    for row, word, data in words:
        region.add_word(row, word, data)
    analysis = rm.analyse(region, spares[0], spares[1], budget, trace=True)
    if analysis.search is None:
        return analysis
    if sum(subtree.cycles + 1 for subtree in analysis.search.subtrees) > limit:
        return None
    return analysis


def list_words(entries):
    return cells_to_words(set(entries))


def workload_script():
    script = BenchScript("workload", ["Sustained capture at the full bus rate. Every fail word of a clustered map",
                                      "is sent once for each read element of a six-element march test."])
    rng = random.Random(101)
    for _ in draws():
        if script.regions == 4:
            break
        die, words = die_words(rng, 12.0, 40, 250)
        passes = max(2, round(500 / len(words)))
        stream = march_passes(words, passes)
        if bounded_search(stream, (8, 8), 0x1000, 100000) is None:
            continue
        script.region(f"{len(words)} distinct words, {passes} passes, no idle beat", stream)
    return script


def virus_script():
    script = BenchScript("virus", ["Power virus: every word sets all 32 bits of a new row in the next bank,",
                                   "and the map is cleared after every short region."])
    for region in range(8):
        words = []
        for index in range(200):
            bank = index % 8
            half = (index // 8 + region) % 2
            row = (index * 53 + region * 101) % rm.ROWS
            words.append((row, 2 * bank + half, 0xFFFFFFFF))
        script.region("200 full words, banks in rotation", words)
    return script


def collision_script():
    script = BenchScript("collisions", ["Words that meet in the accumulator pipeline: the same row in other banks,",
                                        "the same 32-column word in other rows, and the same word twice, each",
                                        "back to back and with idle gaps."])
    for gap in (0, 1, 2, 3):
        gaps = lambda count: [0] + [gap] * (count - 1)

        # same row, other banks
        words = [(200, 3, 0xFFFFFFFF), (200, 4, 0x00000001)]
        words += [(100, word, 0x00000007 << word) for word in (0, 2, 4, 6, 8, 10, 12, 14, 1, 3)]
        words += [(101, 5, 0x00000011), (101, 9, 0x00000300), (101, 13, 0x00000005), (101, 15, 0x80000000), (101, 0, 0)]
        words += [(101, 1, 0x00000001)]
        words += [(102, word, 0x00000001 << (2 * word)) for word in range(9)]
        script.region(f"same row in other banks, gap {gap}", words, gaps=gaps(len(words)))

        # same word group, other rows
        words = [(row, 5, 1 << 7) for row in range(10, 26)]
        words += [(row, 5, 1 << 9) for row in range(30, 39)]
        words += [(row, 6, 1 << 1) for row in range(40, 48)]
        script.region(f"same 32-column word in other rows, gap {gap}", words, gaps=gaps(len(words)))

        # same word twice
        words = [(50, 2, 0x00000003), (50, 2, 0x0000000F), (51, 2, 0x0000000F), (51, 2, 0x0000000F)]
        words += [(60, 3, 0x00000001), (61, 3, 0x00000001), (61, 3, 0x00000001), (62, 3, 0x00000001), (63, 3, 0x00000001)]
        script.region(f"same word twice, gap {gap}, spares 4 and 4", words, spares=(4, 4), gaps=gaps(len(words)))

    # interleaved pairs
    words = []
    for word in range(8):
        words += [(7, word, 1 << word), (8, word, 1 << word), (7, word, 1 << (word + 8))]
    script.region("two rows interleaved, one word apart", words, spares=(4, 8))

    # Random words in a small window, with C set to the median row count so that
    # a count that is off by one moves a row across the limit.
    rng = random.Random(131)
    for region in range(4):
        words = []
        for _ in range(40):
            data = 0
            for _ in range(rng.randint(1, 2)):
                data |= 1 << rng.randrange(32)
            words.append((rng.randrange(6) + 64 * region, rng.randrange(2) * 8 + region, data))
        counts = rm.Region()
        for row, word, data in words:
            counts.add_word(row, word, data)
        median = sorted(count for count in counts.row_counts if count)[2]
        gaps = [rng.choice((0, 0, 0, 1, 2)) for _ in words]
        script.region(f"random words in 6 rows and 2 word groups, C at {min(8, median)}", words,
                      spares=(8, min(8, median)), budget=64, gaps=gaps)
    return script


def forced_script():
    script = BenchScript("forced", ["Forced columns and rows, their limits and the clamp of SPARES."])

    columns = {(row, column) for column in (33, 300, 511) for row in range(100, 112)}
    isolated = {(5, 5), (400, 200), (401, 201)}
    script.region("three forced columns and three isolated fails", map_words(columns | isolated))

    rows = {(row, column) for row in (0, 17, 511) for column in range(64, 73)}
    script.region("three forced rows with nine fails each and isolated fails", map_words(rows | isolated))

    # A row whose ninth fail lies on a forced column is still forced, because the
    # counts are taken over the whole map.
    cells = {(row, 250) for row in range(300, 310)}
    cells |= {(300, column) for column in range(10, 18)}
    cells |= {(20, 20), (21, 30)}
    script.region("row forced by a fail on a forced column", map_words(cells))

    exact = {(row, column) for column in (1, 2, 3) for row in range(4, 9)}
    script.region("exactly C forced columns at spares 4 and 3", map_words(exact | {(300, 300)}), spares=(4, 3))
    over = exact | {(row, 4) for row in range(4, 9)}
    script.region("one forced column more than C", map_words(over), spares=(4, 3))
    rows = {(row, column) for row in (10, 20, 30) for column in range(0, 5)}
    script.region("one forced row more than R", map_words(rows), spares=(2, 4))
    script.region("no spares and one fail", [(77, 7, 0x00010000)], spares=(0, 0))
    script.region("no spares and no fail", [], spares=(0, 0))
    script.region("empty region", [])

    # SPARES fields above 8 are stored as 8.
    cells = {(row, 40) for row in range(0, 9)} | {(200 + index, 300 + index) for index in range(6)}
    script.region("spares written as 15 and 15", map_words(cells), spares=(15, 15))
    script.region("the same map at spares 8 and 8", map_words(cells))
    return script


def bound_script():
    script = BenchScript("bound", ["The list bound R'C + C'R, and regions repaired by forced lines alone."])
    isolated = [(3 * index, (7 * index) % rm.COLUMNS) for index in range(129)]
    script.region("129 isolated fails at spares 8 and 8", map_words(isolated))
    script.region("128 isolated fails at spares 8 and 8", map_words(isolated[:128]), budget=200)

    forced = {(row, column) for row in (2, 3) for column in range(0, 512)}
    forced |= {(row, column) for column in (100, 101, 102) for row in range(50, 70)}
    script.region("every fail on a forced line", map_words(forced))

    # Two forced rows and one forced column leave a bound of 6 x 8 + 7 x 8 = 104.
    lines = {(row, column) for row in (500, 501) for column in range(20, 40)}
    lines |= {(row, 508) for row in range(200, 215)}
    others = {(5 + 4 * index, 3 * index + 1) for index in range(105)}
    script.region("forced lines and 105 further isolated fails", map_words(lines | others))
    script.region("forced lines and 104 further isolated fails", map_words(lines | set(sorted(others)[:104])), budget=100)
    return script


def find_region(seed, make, accept, limit=60000, tries=20000):
    rng = random.Random(seed)
    for _ in range(tries):
        cells, spares, budget = make(rng)
        words = map_words(cells)
        analysis = bounded_search(words, spares, budget, limit)
        if analysis is not None and accept(analysis, words, spares):
            return words, spares, budget
    raise RuntimeError(f"no region found for seed {seed}")


def small_map(size, low, high, spares, budget=0x1000):
    def make(rng):
        count = rng.randint(low, high)
        cells = {(rng.randrange(size) * 37 % rm.ROWS, rng.randrange(size) * 29 % rm.COLUMNS) for _ in range(count)}
        return cells, spares, budget
    return make


def unforced(analysis):
    return analysis.search is not None and not analysis.forced_rows and not analysis.forced_columns


def budget_script():
    script = BenchScript("budget", ["Node budget: exhaustion in subtree 0 while a later subtree solves, and budgets 0 and 1."])

    def later_solves(analysis, words, spares):
        if not unforced(analysis) or analysis.search.result != rm.SOLUTION or analysis.subtree == 0:
            return False
        return analysis.search.subtrees[0].nodes >= 20

    words, spares, _ = find_region(141, small_map(12, 14, 20, (5, 3)), later_solves)
    first = bounded_search(words, spares, 0x1000, 10 ** 6).search.subtrees[0].nodes
    script.region("subtree 0 runs out of budget", words, spares=spares, budget=first - 4)
    script.region("the same map, solved by a later subtree", words, spares=spares)
    script.region("budget 0", words, spares=spares, budget=0)
    no_row = map_words({(9, column) for column in range(4)} | {(20, 100), (30, 200)})
    script.region("budget 0 and no free row after a forced row", no_row, spares=(1, 3), budget=0)
    script.region("budget 1, one push is enough", [(9, 1, 0x00000001)], budget=1)
    script.region("budget 0 and only forced lines", map_words({(row, 9) for row in range(20)}), budget=0)
    words, spares, _ = find_region(142, small_map(14, 18, 24, (6, 5)), lambda a, w, s: unforced(a) and a.search.result == rm.NONE and a.search.subtrees[0].nodes >= 40)
    script.region("unrepairable after backtracking in every subtree", words, spares=spares)
    return script


def search_region_script():
    script = BenchScript("search", ["Regions whose repair depends on the order of the search."])

    def alternative(analysis, words, spares):
        return unforced(analysis) and switch_at(analysis.search, 3 + len(analysis.forced_columns) + len(analysis.forced_rows))

    words, spares, _ = find_region(151, small_map(8, 6, 10, (4, 1)), alternative)
    script.region("repair needs the alternative of frame 3", words, spares=spares)
    words, spares, _ = find_region(152, small_map(10, 8, 12, (4, 3)), lambda a, w, s: alternative(a, w, s) and a.subtree >= 1)
    script.region("alternative of frame 3 in a later subtree", words, spares=spares)

    def six_entries(subtrees):
        def accept(analysis, words, spares):
            return unforced(analysis) and analysis.length == 6 and analysis.search.result == rm.SOLUTION and analysis.subtree in subtrees
        return accept

    words, spares, _ = find_region(153, small_map(6, 6, 6, (2, 2)), six_entries((4,)))
    script.region("spares 2 and 2, six entries, solved by subtree 4", words, spares=spares)
    words, spares, _ = find_region(154, small_map(6, 6, 6, (2, 2)), six_entries((5, 6, 7)))
    script.region("spares 2 and 2, six entries, solved after subtree 4", words, spares=spares)

    def backtracks(analysis, words, spares):
        return unforced(analysis) and analysis.search.result == rm.SOLUTION and longest_pop_run(analysis.search) >= 3

    words, spares, _ = find_region(155, small_map(12, 14, 20, (6, 3)), backtracks)
    script.region("backtracking through several frames", words, spares=spares)

    entries = [(row, 100 + 2 * row + half) for row in range(8) for half in range(2)]
    entries += [(300 + 2 * index + half, 200 + index) for index in range(8) for half in range(2)]
    script.region("all 16 spares used by the search", map_words(entries))
    return script


def burn_in_script():
    script = BenchScript("burnin", ["Retests after burn-in. The first test keeps its map, and the retest",
                                    "sends every fail again together with the new ones from latent defects."])
    rng = random.Random(161)
    devices = 0
    for _ in draws():
        if devices == 3:
            break
        die, words = die_words(rng, 8.0, 8, 120)
        before = set(die.cells)
        new = die.burn_in()
        if devices < 2 and not new:
            continue
        if bounded_search(words, (8, 8), 0x1000, 60000) is None or bounded_search(cells_to_words(die.cells), (8, 8), 0x1000, 60000) is None:
            continue
        script.region(f"device {devices}, test before burn-in, {len(before)} failing cells", march_passes(words, 2), keep=1)
        script.region(f"device {devices}, retest after burn-in, {len(new)} new cells", march_passes(cells_to_words(die.cells), 2))
        devices += 1

    # A third test on a kept map, with a column that crosses the spares only in sum.
    script.region("kept column with 6 fails", map_words({(row, 130) for row in range(6)}), keep=1)
    script.region("kept again with 2 more", map_words({(row, 130) for row in range(6, 8)}), keep=1)
    script.region("one more fail forces the column", map_words({(8, 130), (9, 131)}))
    return script


def saturation_script():
    script = BenchScript("saturation", ["Row counts saturate at 255 and column counts at 15. A count that wrapped",
                                        "would leave the line unforced."])
    row = [(300, word, 0xFFFFFFFF) for word in range(8)]
    script.region("a row with 256 fails", row + [(5, 9, 0x00000100)])
    whole = [(301, word, 0xFFFFFFFF) for word in range(16)]
    script.region("a row with 512 fails", whole)
    column = [(row, 7, 0x00000400) for row in range(100, 116)]
    script.region("a column with 16 fails", column)
    column = [(row, 7, 0x00000400) for row in range(100, 132)]
    script.region("a column with 32 fails", column)

    # Counts also saturate across kept regions.
    script.region("column 300 with 8 fails, kept", map_words({(row, 300) for row in range(8)}), keep=1)
    script.region("8 more fails in column 300", map_words({(row, 300) for row in range(8, 16)}), keep=1)
    script.region("a row with 128 fails, kept", [(400, word, 0xFFFFFFFF) for word in range(4)], keep=1)
    script.region("128 more fails in that row", [(400, word, 0xFFFFFFFF) for word in range(4, 8)])
    return script


def clustered_script():
    script = BenchScript("clustered", ["Regions drawn from the clustered defect model with assorted spares and budgets."])
    rng = random.Random(171)
    for _ in draws():
        if script.regions == 10:
            break
        die, words = die_words(rng, rng.choice((3.0, 6.0, 12.0)), 3, 300)
        spares = (rng.randint(1, 8), rng.randint(1, 8))
        budget = rng.choice((0x1000, 0x1000, 300))
        if bounded_search(words, spares, budget, 60000) is None:
            continue
        gaps = [rng.choice((0, 0, 0, 1, 5)) for _ in words]
        script.region(f"{len(die.cells)} failing cells", words, spares=spares, budget=budget, gaps=gaps)
    return script


BENCH_SCRIPTS = (
    workload_script,
    virus_script,
    collision_script,
    forced_script,
    bound_script,
    budget_script,
    search_region_script,
    burn_in_script,
    saturation_script,
    clustered_script,
)


# MAIN

def generate(root):
    files = {}
    for name, note, case in search_cases():
        text, _ = search_case_text(name, note, case)
        files[os.path.join(root, "tests", "cases", "search", name + ".txt")] = text
    for make in BENCH_SCRIPTS:
        script = make()
        files[os.path.join(root, "tests", "cases", "bench", script.name + ".txt")] = script.text()
    return files


def main():
    parser = argparse.ArgumentParser(description="Write the search and bench case files from the reference model.")
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--check", action="store_true", help="fail if a committed case file differs from the model")
    arguments = parser.parse_args()

    files = generate(arguments.root)
    stale = []
    for path, text in sorted(files.items()):
        if arguments.check:
            current = open(path).read() if os.path.exists(path) else None
            if current != text:
                stale.append(path)
        elif write_if_changed(path, text):
            print(f"wrote {os.path.relpath(path, arguments.root)}")
    if stale:
        for path in stale:
            print(f"differs from the model: {os.path.relpath(path, arguments.root)}")
        sys.exit(1)
    print(f"{len(files)} case files {'checked' if arguments.check else 'up to date'}")


if __name__ == "__main__":
    main()
