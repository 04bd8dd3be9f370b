import itertools
import os
import random

from model import ra_model as rm
from model.case_files import GENERATED, parse_bench_script, parse_search_case
from model.fail_maps import Die, cells_to_words
from model.gen_cases import generate

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def repairable(entries, rows_free, columns_free):
    rows = sorted({row for row, _ in entries})
    for count in range(min(rows_free, len(rows)) + 1):
        for chosen in itertools.combinations(rows, count):
            columns = {column for row, column in entries if row not in chosen}
            if len(columns) <= columns_free:
                return True
    return False


# SEARCH BY HAND

def test_fixed_decisions_by_hand():
    found = rm.search([(5, 10), (300, 10)], 1, 1, 0x1000)
    steps = [(s.result, s.nodes, s.cycles) for s in found.subtrees]
    assert steps == [(rm.NONE, 1, 1), (rm.NONE, 1, 1), (rm.SOLUTION, 2, 3)]
    assert (found.result, found.subtree, found.nodes) == (rm.SOLUTION, 2, 2)
    assert found.lines == [(rm.ROW, 5), (rm.COLUMN, 10)]


def test_switch_of_frame_3_by_hand():
    entries = [(1, 1), (2, 2), (3, 3), (4, 9), (5, 9), (6, 6)]
    found = rm.search(entries, 4, 1, 0x1000, trace=True)
    expected = [
        (0, "push", (rm.ROW, 1)),
        (1, "push", (rm.ROW, 2)),
        (2, "push", (rm.ROW, 3)),
        (3, "push", (rm.ROW, 4)),
        (4, "push", (rm.COLUMN, 9)),
        (5, "dead", None),
        (6, "pop", (rm.COLUMN, 9)),
        (7, "switch", (rm.COLUMN, 9)),
        (11, "push", (rm.ROW, 6)),
    ]
    subtree = found.subtrees[0]
    assert subtree.trace == expected
    assert (subtree.result, subtree.nodes, subtree.cycles) == (rm.SOLUTION, 7, 17)
    assert found.lines == [(rm.ROW, 1), (rm.ROW, 2), (rm.ROW, 3), (rm.COLUMN, 9), (rm.ROW, 6)]


def test_budget_rules():
    zero = rm.search([(1, 1), (2, 2)], 2, 2, 0)
    assert (zero.result, zero.subtree, zero.nodes, zero.subtrees[0].cycles) == (rm.EXHAUSTED, 0, 0, 0)

    no_rows = rm.search([(1, 1), (2, 2)], 0, 2, 0)
    assert [s.result for s in no_rows.subtrees] == [rm.NONE] * 4 + [rm.EXHAUSTED]
    assert (no_rows.subtree, no_rows.nodes) == (4, 0)

    entries = [(1, 1), (2, 2), (3, 3), (4, 9), (5, 9), (6, 6)]
    assert rm.search(entries, 4, 1, 7).result == rm.SOLUTION
    short = rm.search(entries, 4, 1, 6)
    assert (short.result, short.subtree, short.nodes) == (rm.EXHAUSTED, 0, 6)


def test_all_subtrees_fail():
    found = rm.search([(10, 20), (30, 40), (50, 60)], 1, 1, 0x1000)
    assert (found.result, found.subtree, found.nodes, found.lines) == (rm.NONE, 7, 1, [])


# SEARCH PROPERTIES

def test_solutions_cover_the_list():
    rng = random.Random(5)
    for _ in range(400):
        entries = sorted({(rng.randrange(10), rng.randrange(10)) for _ in range(rng.randint(1, 16))})
        rows_free, columns_free = rng.randint(0, 5), rng.randint(0, 5)
        found = rm.search(entries, rows_free, columns_free, 0x1000)
        if found.result != rm.SOLUTION:
            continue
        rows = [address for kind, address in found.lines if kind == rm.ROW]
        columns = [address for kind, address in found.lines if kind == rm.COLUMN]
        assert len(rows) <= rows_free and len(columns) <= columns_free
        assert len(set(found.lines)) == len(found.lines)
        assert all(row in rows or column in columns for row, column in entries)


def test_search_is_complete():
    rng = random.Random(6)
    for _ in range(400):
        entries = sorted({(rng.randrange(8), rng.randrange(8)) for _ in range(rng.randint(1, 14))})
        rows_free, columns_free = rng.randint(0, 4), rng.randint(0, 4)
        found = rm.search(entries, rows_free, columns_free, 0xFFFF)
        assert found.result != rm.EXHAUSTED
        assert (found.result == rm.SOLUTION) == repairable(entries, rows_free, columns_free)


# MAP AND COUNTS

def test_counts_grow_by_new_cells():
    region = rm.Region()
    region.add_word(7, 1, 0x0000000F)
    region.add_word(7, 1, 0x000000FF)
    region.add_word(7, 1, 0x000000FF)
    region.add_word(7, 2, 0x00000001)
    assert region.row_counts[7] == 9
    assert [region.column_counts[c] for c in (32, 39, 40, 64)] == [1, 1, 0, 1]


def test_counts_saturate():
    region = rm.Region()
    for word in range(16):
        region.add_word(3, word, 0xFFFFFFFF)
    for row in range(20):
        region.add_word(row + 10, 0, 0x00000001)
    assert region.row_counts[3] == 255
    assert region.column_counts[0] == 15
    assert region.column_counts[1] == 1


# ANALYSIS

def test_forced_lines():
    region = rm.Region()
    for row in range(100, 110):
        region.add_word(row, 9, 0x00000001)
    for column in range(0, 288, 32):
        region.add_word(400, column // 32, 0x00000004)
    region.add_word(5, 0, 0x00000010)
    analysis = rm.analyse(region, 8, 8, 0x1000)
    assert analysis.forced_columns == [288]
    assert analysis.forced_rows == [400]
    assert analysis.entries == [(5, 4)]
    assert analysis.lines == [(rm.COLUMN, 288), (rm.ROW, 400), (rm.ROW, 5)]

    too_many = rm.analyse(region, 8, 0, 0x1000)
    assert too_many.outcome == rm.TOO_MANY_FORCED and too_many.length == 0 and too_many.lines == []


def test_list_bound():
    region = rm.Region()
    for index in range(129):
        region.add_word(3 * index, (7 * index % 512) // 32, 1 << (7 * index % 32))
    analysis = rm.analyse(region, 8, 8, 10)
    assert (analysis.outcome, analysis.length, analysis.subtree, analysis.nodes) == (rm.LIST_TOO_LONG, 129, 0, 0)

    region.clear()
    for index in range(128):
        region.add_word(3 * index, (7 * index % 512) // 32, 1 << (7 * index % 32))
    analysis = rm.analyse(region, 8, 8, 10)
    assert (analysis.outcome, analysis.length, analysis.nodes) == (rm.BUDGET_EXHAUSTED, 128, 10)


def test_spares_clamp():
    region = rm.Region()
    for row in range(9):
        region.add_word(row, 0, 0x00000001)
    assert rm.analyse(region, 15, 15, 0x1000).forced_columns == [0]
    assert rm.analyse(region, 9, 8, 0x1000).forced_columns == [0]


# RECORD AND REGISTERS

def test_record_and_registers():
    chip = rm.Chip()
    chip.region_number = 255
    for row in range(10):
        chip.word(row, 9, 0x00001000)
    chip.word(261, 0, 0x00000002)
    analysis, record, registers = chip.end_region()
    assert record == [0xFF, 0x00, 0x02, 0x81, 0x2C, 0x01, 0x05]
    assert registers == (0x00010200, 0x000100FF)
    assert chip.region_number == 0

    for index in range(5):
        chip.word(index, index, 0x00000100)
    chip.spare_rows, chip.spare_columns = 2, 2
    analysis, record, registers = chip.end_region()
    assert record == [0x00, 0x03, 0x00]
    assert registers == (0x00050003, 0x00020700)


def test_keep_map():
    chip = rm.Chip()
    chip.keep_map = True
    for row in range(8):
        chip.word(row, 0, 0x00000001)
    assert chip.end_region()[0].forced_columns == []
    chip.keep_map = False
    chip.word(8, 0, 0x00000001)
    assert chip.end_region()[0].forced_columns == [0]
    chip.word(9, 0, 0x00000001)
    assert chip.end_region()[0].forced_columns == []


# FAIL MAPS

def test_defect_counts_are_negative_binomial():
    rng = random.Random(9)
    mean = 6.0
    counts = []
    for _ in range(4000):
        die = Die(rng, mean, alpha=2.0, allowed={"cell"})
        counts.append(len(die.cells))
    average = sum(counts) / len(counts)
    variance = sum((count - average) ** 2 for count in counts) / len(counts)
    assert abs(average - mean) < 0.4
    assert abs(variance - (mean + mean * mean / 2.0)) < 4.0


def test_words_hold_the_cells():
    rng = random.Random(10)
    die = Die(rng, 20.0)
    region = rm.Region()
    for row, word, data in cells_to_words(die.cells):
        region.add_word(row, word, data)
    cells = {(row, column) for row in range(rm.ROWS) for column in range(rm.COLUMNS) if region.bits[row] >> column & 1}
    assert cells == die.cells


# CASE FILES

def test_case_files_are_current():
    files = generate(ROOT)
    for path, text in files.items():
        with open(path) as handle:
            assert handle.read() == text, path
    on_disk = {os.path.join(CASES, folder, name) for folder in ("search", "bench") for name in os.listdir(os.path.join(CASES, folder))}
    assert on_disk == set(files)


def test_search_cases_replay():
    folder = os.path.join(CASES, "search")
    names = sorted(os.listdir(folder))
    assert len(names) >= 40
    for name in names:
        with open(os.path.join(folder, name)) as handle:
            text = handle.read()
        assert text.startswith(GENERATED)
        case = parse_search_case(text)
        found = rm.search(case.entries, case.rows_free, case.columns_free, case.budget)
        assert case.expect == (found.result, found.subtree, found.nodes, len(found.lines)), name
        assert case.lines == found.lines, name


def test_bench_scripts_replay():
    folder = os.path.join(CASES, "bench")
    for name in sorted(os.listdir(folder)):
        with open(os.path.join(folder, name)) as handle:
            text = handle.read()
        assert text.startswith(GENERATED)
        chip = rm.Chip()
        pending = None
        words = 0
        for key, values in parse_bench_script(text):
            if key == "spares":
                chip.spare_rows, chip.spare_columns = values
            elif key == "budget":
                chip.budget = values[0]
            elif key == "keep":
                chip.keep_map = bool(values[0])
            elif key in ("word", "last"):
                row, word, data = values
                assert 0 <= row < 512 and 0 <= word < 16 and 0 <= data < 1 << 32
                chip.word(row, word, data)
                words += 1
                if key == "last":
                    pending = chip.end_region()
            elif key == "end":
                pending = chip.end_region()
            elif key == "record":
                assert pending is not None and values == pending[1], name
            elif key == "regs":
                assert tuple(values) == pending[2], name
                pending = None
        assert pending is None
        assert words <= 3000, name


# MEMORY BIST

def bist_registers(*faults):
    run = rm.march(faults)
    return run.bist_register(), run.log_register(), run.count_register()


def test_march_fault_free():
    assert rm.BIST_READS == 2560
    assert bist_registers() == (0x0000_0001, 0, 0)


def test_march_bench_faults():
    # the faults of the bench's macro fault runs
    bank = rm.MacroFault(5, 200, 17, rm.STUCK_AT_0)
    row = rm.MacroFault(8, 300, 0, rm.ALIAS, source=301)
    column = rm.MacroFault(10, 40, 3, rm.STUCK_AT_0)
    fail_list = rm.MacroFault(11, 100, 30, rm.STUCK_AT_0)
    assert bist_registers(bank) == (0x0020_0003, 0x80C8_0205, 2)
    assert bist_registers(row) == (0x0100_0003, 0x812C_0308, 2)
    assert bist_registers(column) == (0x0400_0003, 0x8028_020A, 2)
    assert bist_registers(fail_list) == (0x0800_0003, 0x8064_020B, 2)


def test_march_fault_kinds():
    assert bist_registers(rm.MacroFault(0, 0, 63, rm.STUCK_AT_1)) == (0x0001_0003, 0x8000_0100, 3)
    assert bist_registers(rm.MacroFault(0, 511, 0, rm.STUCK_AT_0)) == (0x0001_0003, 0x81FF_0200, 2)
    # a write to word 100 also lands in word 101, which element 1 reads next
    assert bist_registers(rm.MacroFault(3, 101, 9, rm.ALIAS, source=100)) == (0x0008_0003, 0x8065_0103, 2)


def test_march_first_read_and_lowest_macro():
    # same read: the lowest macro number
    both = bist_registers(rm.MacroFault(6, 10, 0, rm.STUCK_AT_0), rm.MacroFault(3, 10, 5, rm.STUCK_AT_0))
    assert both == (0x0048_0003, 0x800A_0203, 2)

    # an earlier read of a higher macro comes first; every failing read counts once
    earlier = bist_registers(rm.MacroFault(0, 5, 0, rm.STUCK_AT_0), rm.MacroFault(11, 5, 0, rm.STUCK_AT_1))
    assert earlier == (0x0801_0003, 0x8005_010B, 5)

    # ascending and descending elements
    ascending = bist_registers(rm.MacroFault(1, 7, 0, rm.STUCK_AT_0), rm.MacroFault(1, 3, 0, rm.STUCK_AT_0))
    assert ascending == (0x0002_0003, 0x8003_0201, 4)
    descending = bist_registers(rm.MacroFault(8, 300, 1, rm.ALIAS, source=301),
                                rm.MacroFault(8, 400, 1, rm.ALIAS, source=401))
    assert descending == (0x0100_0003, 0x8190_0308, 4)


def test_march_dead_macro():
    stuck = [rm.MacroFault(7, word, 0, rm.STUCK_AT_0) for word in range(512)]
    assert bist_registers(*stuck) == (0x0080_0003, 0x8000_0207, 1024)

    # every read of every word fails, which is the largest count of a run
    dead = [rm.MacroFault(2, word, bit, kind) for word in range(512) for bit, kind in ((0, rm.STUCK_AT_0), (1, rm.STUCK_AT_1))]
    run = rm.march(dead)
    assert run.count == rm.BIST_READS < rm.COUNT_MAX
    assert (run.log_register(), run.count_register()) == (0x8000_0102, 2560)


def test_march_small_macro_addresses():
    column = rm.march([rm.MacroFault(9, 63, 63, rm.STUCK_AT_1)]).log_register()
    assert column == 0x803F_0109 and (column >> 22) & 0x7 == 0
    fail_list = rm.march([rm.MacroFault(11, 255, 31, rm.STUCK_AT_0)]).log_register()
    assert fail_list == 0x80FF_020B and (fail_list >> 24) & 0x1 == 0
    column_run = rm.march([rm.MacroFault(10, word, 0, rm.STUCK_AT_0) for word in range(64)])
    assert column_run.count == 128


def test_march_fault_must_fit_its_macro():
    for arguments in ((9, 64, 0, rm.STUCK_AT_0), (8, 0, 16, rm.STUCK_AT_1), (11, 256, 0, rm.STUCK_AT_0),
                      (12, 0, 0, rm.STUCK_AT_0), (0, 5, 0, rm.ALIAS), (0, 5, 0, rm.ALIAS, 5), (0, 5, 0, "open")):
        try:
            rm.MacroFault(*arguments)
        except ValueError:
            continue
        raise AssertionError(f"fault {arguments} was taken")


if __name__ == "__main__":
    for name, function in list(globals().items()):
        if name.startswith("test_"):
            function()
            print(f"passed {name}")
