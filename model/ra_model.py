ROWS = 512
COLUMNS = 512
WORDS_PER_ROW = 16
ROW_COUNT_MAX = 255
COLUMN_COUNT_MAX = 15
SPARES_MAX = 8
FIXED_DEPTH = 3
SUBTREES = 8
LIST_MAX = 256

ROW = 0
COLUMN = 1

# search results, as on the ra_search result port
SOLUTION = 0
NONE = 1
EXHAUSTED = 2

# region outcomes
REPAIRED = 0
TOO_MANY_FORCED = 1
LIST_TOO_LONG = 2
UNREPAIRABLE = 3
BUDGET_EXHAUSTED = 4


class Frame:
    __slots__ = ("kind", "address", "other", "tried")

    def __init__(self, kind, address, other, tried):
        self.kind = kind
        self.address = address
        self.other = other  # the entry's other address, for the switch
        self.tried = tried

    def line(self):
        return (self.kind, self.address)


class SubtreeResult:
    def __init__(self, subtree, result, nodes, lines, cycles, trace):
        self.subtree = subtree
        self.result = result
        self.nodes = nodes
        self.lines = lines
        self.cycles = cycles  # cycle of the last step, counted from the subtree start
        self.trace = trace


class SearchResult:
    def __init__(self, result, subtree, nodes, lines, subtrees):
        self.result = result
        self.subtree = subtree
        self.nodes = nodes
        self.lines = lines
        self.subtrees = subtrees


def run_subtree(entries, subtree, rows_free, columns_free, budget, trace=False):
    """Step one subtree of the search, one core cycle per loop pass."""
    length = len(entries)
    assert 1 <= length <= LIST_MAX
    stack = []
    row_taken = {}
    column_taken = {}
    nodes = 0
    quiet = 0
    screening = True
    events = [] if trace else None
    cycle = 0

    def end(result):
        lines = [frame.line() for frame in stack] if result == SOLUTION else []
        return SubtreeResult(subtree, result, nodes, lines, cycle, events)

    while True:
        row, column = entries[cycle % length]

        # SCREEN
        if screening:
            if row_taken.get(row, 0) or column_taken.get(column, 0):
                quiet += 1
                if quiet == length:
                    return end(SOLUTION)
                cycle += 1
                continue

            if len(stack) < FIXED_DEPTH:
                bit = (subtree >> (FIXED_DEPTH - 1 - len(stack))) & 1
                if bit == 0 and rows_free == 0:
                    return end(NONE)
                if bit == 1 and columns_free == 0:
                    return end(NONE)
                if nodes == budget:
                    return end(EXHAUSTED)
                if bit == 0:
                    frame = Frame(ROW, row, column, True)
                else:
                    frame = Frame(COLUMN, column, row, True)
            elif rows_free > 0:
                if nodes == budget:
                    return end(EXHAUSTED)
                frame = Frame(ROW, row, column, False)
            elif columns_free > 0:
                if nodes == budget:
                    return end(EXHAUSTED)
                frame = Frame(COLUMN, column, row, True)
            else:
                screening = False
                if trace:
                    events.append((cycle, "dead", None))
                cycle += 1
                continue

            stack.append(frame)
            if frame.kind == ROW:
                rows_free -= 1
                row_taken[frame.address] = row_taken.get(frame.address, 0) + 1
            else:
                columns_free -= 1
                column_taken[frame.address] = column_taken.get(frame.address, 0) + 1
            nodes += 1
            quiet = 0
            if trace:
                events.append((cycle, "push", frame.line()))
            cycle += 1
            continue

        # BACKTRACK
        if len(stack) <= FIXED_DEPTH:
            return end(NONE)
        top = stack[-1]
        if top.kind == ROW and not top.tried and columns_free > 0:
            if nodes == budget:
                return end(EXHAUSTED)
            row_taken[top.address] -= 1
            rows_free += 1
            top.kind, top.address, top.other = COLUMN, top.other, top.address
            top.tried = True
            column_taken[top.address] = column_taken.get(top.address, 0) + 1
            columns_free -= 1
            nodes += 1
            quiet = 0
            screening = True
            if trace:
                events.append((cycle, "switch", top.line()))
        else:
            stack.pop()
            if top.kind == ROW:
                row_taken[top.address] -= 1
                rows_free += 1
            else:
                column_taken[top.address] -= 1
                columns_free += 1
            if trace:
                events.append((cycle, "pop", top.line()))
        cycle += 1


def search(entries, rows_free, columns_free, budget, trace=False):
    """Run the eight subtrees in order and pick the result as ra_search does."""
    done = []
    for subtree in range(SUBTREES):
        outcome = run_subtree(entries, subtree, rows_free, columns_free, budget, trace)
        done.append(outcome)
        if outcome.result != NONE:
            return SearchResult(outcome.result, subtree, outcome.nodes, outcome.lines, done)

    # All eight ended without a solution. The last subtree in order is taken as
    # the deciding one, because that choice does not depend on the lane count.
    last = done[-1]
    return SearchResult(NONE, last.subtree, last.nodes, [], done)


class Region:
    """Fail map and counts of one repair region, as the banks and count macros hold them."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.bits = [0] * ROWS  # one 512-bit integer per row
        self.row_counts = [0] * ROWS
        self.column_counts = [0] * COLUMNS

    def add_word(self, row, word, data):
        assert 0 <= row < ROWS and 0 <= word < WORDS_PER_ROW and 0 <= data < (1 << 32)
        shift = 32 * word
        new = (data << shift) & ~self.bits[row]
        if not new:
            return
        self.bits[row] |= new
        self.row_counts[row] = min(ROW_COUNT_MAX, self.row_counts[row] + bin(new).count("1"))
        new >>= shift
        while new:
            low = new & -new
            column = shift + low.bit_length() - 1
            self.column_counts[column] = min(COLUMN_COUNT_MAX, self.column_counts[column] + 1)
            new ^= low

    def fail_count(self):
        return sum(bin(bits).count("1") for bits in self.bits)


class Analysis:
    def __init__(self):
        self.outcome = REPAIRED
        self.forced_columns = []
        self.forced_rows = []
        self.rows_free = 0
        self.columns_free = 0
        self.bound = 0
        self.entries = []
        self.search = None
        self.lines = []
        self.subtree = 0
        self.nodes = 0

    @property
    def length(self):
        return len(self.entries)


def clamp_spares(value):
    return min(SPARES_MAX, value)


def analyse(region, spare_rows, spare_columns, budget, trace=False):
    """Must-repair, extraction and search of a region that has just ended."""
    spare_rows = clamp_spares(spare_rows)
    spare_columns = clamp_spares(spare_columns)
    analysis = Analysis()

    # FORCED LINES
    analysis.forced_columns = [c for c in range(COLUMNS) if region.column_counts[c] > spare_rows]
    analysis.forced_rows = [r for r in range(ROWS) if region.row_counts[r] > spare_columns]
    if len(analysis.forced_columns) > spare_columns or len(analysis.forced_rows) > spare_rows:
        analysis.outcome = TOO_MANY_FORCED
        return analysis

    # EXTRACTION
    rows_free = spare_rows - len(analysis.forced_rows)
    columns_free = spare_columns - len(analysis.forced_columns)
    bound = rows_free * spare_columns + columns_free * spare_rows
    analysis.rows_free = rows_free
    analysis.columns_free = columns_free
    analysis.bound = bound
    column_mask = 0
    for column in analysis.forced_columns:
        column_mask |= 1 << column
    forced_rows = set(analysis.forced_rows)
    for row in range(ROWS):
        if row in forced_rows:
            continue
        remaining = region.bits[row] & ~column_mask
        while remaining:
            low = remaining & -remaining
            analysis.entries.append((row, low.bit_length() - 1))
            remaining ^= low
            if len(analysis.entries) > bound:
                analysis.outcome = LIST_TOO_LONG
                return analysis

    forced = [(COLUMN, c) for c in analysis.forced_columns] + [(ROW, r) for r in analysis.forced_rows]
    if not analysis.entries:
        analysis.lines = forced
        return analysis

    # SEARCH
    found = search(analysis.entries, rows_free, columns_free, budget, trace)
    analysis.search = found
    analysis.subtree = found.subtree
    analysis.nodes = found.nodes
    if found.result == SOLUTION:
        analysis.lines = forced + found.lines
    elif found.result == NONE:
        analysis.outcome = UNREPAIRABLE
    else:
        analysis.outcome = BUDGET_EXHAUSTED
    return analysis


def record_bytes(region_number, analysis, dropped=False):
    data = [region_number & 0xFF, analysis.outcome | (int(dropped) << 3), len(analysis.lines)]
    for kind, address in analysis.lines:
        data.append((kind << 7) | (address >> 8))
        data.append(address & 0xFF)
    return data


def result_register(analysis):
    return analysis.outcome | (len(analysis.lines) << 8) | (analysis.length << 16)


def search_register(region_number, analysis):
    return (region_number & 0xFF) | (analysis.subtree << 8) | (analysis.nodes << 16)


class Chip:
    """Region sequence as the tester sees it: registers, map keeping and records."""

    def __init__(self):
        self.region = Region()
        self.region_number = 0
        self.spare_rows = 8
        self.spare_columns = 8
        self.budget = 0x1000
        self.keep_map = False
        self.dropped = False

    def word(self, row, word, data):
        self.region.add_word(row, word, data)

    def end_region(self):
        analysis = analyse(self.region, self.spare_rows, self.spare_columns, self.budget)
        record = record_bytes(self.region_number, analysis, self.dropped)
        registers = (result_register(analysis), search_register(self.region_number, analysis))
        if not self.keep_map:
            self.region.clear()
        self.region_number = (self.region_number + 1) & 0xFF
        return analysis, record, registers


# MEMORY BIST
# Macros in the numbering of the BIST register: banks 0 to 7, row counts 8,
# column counts 9 and 10, fail list 11.
MACRO_WORDS = (512,) * 8 + (512, 64, 64, 256)
MACRO_BITS = (64,) * 8 + (16, 64, 64, 32)
BIST_ADDRESSES = 512

# March C- elements in the specification's order, as (descending, value read,
# value written), with None where the element has no such access.
MARCH_ELEMENTS = (
    (False, None, 0),
    (False, 0, 1),
    (False, 1, 0),
    (True, 0, 1),
    (True, 1, 0),
    (True, 0, None),
)
BIST_READS = BIST_ADDRESSES * sum(1 for _, read, _ in MARCH_ELEMENTS if read is not None)
COUNT_MAX = 0xFFFF

# cell fault kinds
STUCK_AT_0 = "stuck-at-0"
STUCK_AT_1 = "stuck-at-1"
ALIAS = "alias"  # a write to word source also writes the cell


class MacroFault:
    __slots__ = ("macro", "word", "bit", "kind", "source")

    def __init__(self, macro, word, bit, kind, source=None):
        if not 0 <= macro < len(MACRO_WORDS):
            raise ValueError(f"no macro {macro}")
        if not 0 <= word < MACRO_WORDS[macro] or not 0 <= bit < MACRO_BITS[macro]:
            raise ValueError(f"macro {macro} has no cell at word {word}, bit {bit}")
        if kind == ALIAS:
            if source is None or not 0 <= source < MACRO_WORDS[macro] or source == word:
                raise ValueError(f"alias of word {word} needs another word of macro {macro}")
        elif kind not in (STUCK_AT_0, STUCK_AT_1):
            raise ValueError(f"unknown fault kind {kind}")
        self.macro = macro
        self.word = word
        self.bit = bit
        self.kind = kind
        self.source = source


class BistRun:
    def __init__(self):
        self.failing = 0  # macro mask of the BIST register
        self.first = None  # (element, address, macro) of the first failing read
        self.count = 0  # failing reads

    def bist_register(self):
        return 0x1 | (int(self.failing != 0) << 1) | (self.failing << 16)

    def log_register(self):
        if self.first is None:
            return 0
        element, address, macro = self.first
        return (1 << 31) | (address << 16) | (element << 8) | macro

    def count_register(self):
        return min(self.count, COUNT_MAX)


def march(faults=()):
    """Run the March C- elements on the twelve macros with the given cell faults, read by read."""
    faults = list(faults)
    memories = {fault.macro: [0] * MACRO_WORDS[fault.macro] for fault in faults}

    def settle(macro, written):
        memory = memories[macro]
        for fault in faults:
            if fault.macro != macro:
                continue
            mask = 1 << fault.bit
            if fault.kind == ALIAS and fault.source == written:
                memory[fault.word] = (memory[fault.word] & ~mask) | (memory[written] & mask)
            elif fault.kind == STUCK_AT_0:
                memory[fault.word] &= ~mask
            elif fault.kind == STUCK_AT_1:
                memory[fault.word] |= mask

    for macro in memories:
        settle(macro, None)

    # Every read goes to all macros at once. A macro smaller than the BIST's
    # address range is accessed only below its size.
    run = BistRun()
    for element, (descending, read, write) in enumerate(MARCH_ELEMENTS):
        addresses = range(BIST_ADDRESSES - 1, -1, -1) if descending else range(BIST_ADDRESSES)
        for address in addresses:
            macros = [macro for macro in sorted(memories) if address < MACRO_WORDS[macro]]
            if read is not None:
                failed = []
                for macro in macros:
                    expected = (1 << MACRO_BITS[macro]) - 1 if read else 0
                    if memories[macro][address] != expected:
                        failed.append(macro)
                if failed:
                    run.count += 1
                    if run.first is None:
                        run.first = (element, address, failed[0])
                    for macro in failed:
                        run.failing |= 1 << macro
            if write is not None:
                for macro in macros:
                    memories[macro][address] = (1 << MACRO_BITS[macro]) - 1 if write else 0
                    settle(macro, address)
    return run
