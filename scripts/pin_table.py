#!/usr/bin/env python3
"""Worst slack at the chip's pins, read from a sign-off run's timing facts."""
import argparse
import pathlib
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
RESULT_PERIOD_NS = 16.667
RESULT_OUTPUT_NS = 7.5

# Input groups by the port that starts the worst path to a register.
INPUT_GROUPS = [
    ("fail bus", r"^fail_(data|row|col|valid|end)"),
    ("spi_mosi", r"^spi_mosi$"),
    ("spi_cs_n", r"^spi_cs_n$"),
    ("rst_n", r"^rst_n$"),
    ("scan_en", r"^scan_en$"),
]
OUTPUT_GROUPS = [
    ("res_data", r"^res_data\["),
    ("res_valid", r"^res_valid$"),
    ("spi_miso", r"^spi_miso$"),
    ("bist_done, bist_fail", r"^bist_(done|fail)$"),
]


def slacks(run, mode, corner):
    path = run / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        sys.exit(f"{path}: missing")
    rows = []
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"{path}: unreadable slack line: {line.strip()}")
            rows.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
    if not rows:
        sys.exit(f"{path}: no slack line")
    return rows


def worst(rows, side, checks, pattern, at_end):
    found = [row for row in rows if row[0] == side and row[1] in checks
             and re.match(pattern, row[3] if at_end else row[4].split("/")[0])]
    if not found:
        return None
    row = min(found, key=lambda row: row[2])
    return row[2], row[3] if at_end else row[4]


def text(found):
    return "-" if found is None else f"{found[0]:+.3f} ({found[1]})"


def pad_slew(run, mode, corner):
    path = run / "timing" / mode / corner / "max_slew.rpt"
    if not path.is_file():
        sys.exit(f"{path}: missing")
    values = [float(match.group(1)) for match in
              re.finditer(r"^u_pad_\S+/pad\s+\S+\s+(\S+)", path.read_text(), re.M)]
    if not values:
        sys.exit(f"{path}: no output pad read")
    return max(values)


def res_clk_latency(run, mode, corner):
    """The capture clock's arrival at the res_clk pin, less its edge, in the first path that shows it."""
    path = run / "timing" / mode / corner / "setup.rpt"
    edge = None
    for line in path.read_text().splitlines():
        match = re.match(r"\s+(\S+)\s+(\S+)\s+clock res_clk \(rise edge\)", line)
        if match:
            edge = float(match.group(2))
            continue
        match = re.search(r"\s(\S+) \^ res_clk \(out\)", line)
        if match and edge is not None:
            return float(match.group(1)) - edge
        if line.startswith("Startpoint"):
            edge = None
    sys.exit(f"{path}: no res_clk capture path")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path, help="a sign-off run's folder")
    args = parser.parse_args()
    run = args.run

    print("# result bus, mode func")
    print("corner\tpins\tsetup slack\tsetup at the pins\thold slack\tchange after the launching rise")
    for corner in CORNERS:
        rows = slacks(run, "func", corner)
        for name, pattern in OUTPUT_GROUPS[:2]:
            setup = worst(rows, "max", {"output setup"}, pattern, True)
            hold = worst(rows, "min", {"output hold"}, pattern, True)
            late = RESULT_PERIOD_NS - RESULT_OUTPUT_NS - setup[0]
            print(f"{corner}\t{name}\t{text(setup)}\t{RESULT_OUTPUT_NS + setup[0]:.2f}\t{text(hold)}"
                  f"\t{hold[0]:.2f} to {late:.2f}")

    print("# result bus per pin, mode func: hold at fast and setup at slow, in ps")
    print("pin\thold slack at fast (ps)\tsetup slack at slow (ps)")
    fast = slacks(run, "func", CORNERS[2])
    slow = slacks(run, "func", CORNERS[0])
    for pin in [f"res_data[{bit}]" for bit in range(8)] + ["res_valid"]:
        pattern = "^" + re.escape(pin) + "$"
        hold = worst(fast, "min", {"output hold"}, pattern, True)
        setup = worst(slow, "max", {"output setup"}, pattern, True)
        if hold is None or setup is None:
            sys.exit(f"{pin}: no output check found")
        print(f"{pin}\t{hold[0] * 1000:.0f}\t{setup[0] * 1000:.0f}")

    print("# other pins, modes func and mbist: setup at slow, hold at fast")
    print("pins\tsetup slack\trecovery slack\thold slack\tremoval slack")
    for name, pattern in INPUT_GROUPS[:4]:
        cells = []
        for checks, corner, side in (({"setup"}, CORNERS[0], "max"), ({"recovery"}, CORNERS[0], "max"),
                                     ({"hold"}, CORNERS[2], "min"), ({"removal"}, CORNERS[2], "min")):
            found = [worst(slacks(run, mode, corner), side, checks, pattern, False) for mode in ("func", "mbist")]
            found = [item for item in found if item is not None]
            cells.append(text(min(found) if found else None))
        print(name + "\t" + "\t".join(cells))
    for name, pattern in OUTPUT_GROUPS[2:]:
        setup = [worst(slacks(run, mode, CORNERS[0]), "max", {"output setup", "setup"}, pattern, True)
                 for mode in ("func", "mbist")]
        hold = [worst(slacks(run, mode, CORNERS[2]), "min", {"output hold", "hold"}, pattern, True)
                for mode in ("func", "mbist")]
        setup = [item for item in setup if item is not None]
        hold = [item for item in hold if item is not None]
        print(f"{name}\t{text(min(setup) if setup else None)}\t-\t{text(min(hold) if hold else None)}\t-")

    print("# mode shift: outputs' setup at slow, inputs' hold at fast")
    shift_setup = worst(slacks(run, "shift", CORNERS[0]), "max", {"output setup"}, r"^res_data\[", True)
    rows = slacks(run, "shift", CORNERS[2])
    print(f"res_data setup\t{text(shift_setup)}")
    for name, pattern in (("any input", r"^(fail_|spi_|rst_n|scan_en|test_mode|bist_mode)"),
                          ("scan inputs", r"^fail_data\[[0-7]\]$"), ("scan_en", r"^scan_en$")):
        print(f"{name} hold\t{text(worst(rows, 'min', {'hold'}, pattern, False))}")

    print("# output pads, mode func: slowest edge at the pad, res_clk at its pin")
    print("corner\tslowest edge (ns)\tres_clk after core_clk (ns)")
    for corner in CORNERS:
        print(f"{corner}\t{pad_slew(run, 'func', corner):.2f}\t{res_clk_latency(run, 'func', corner):.2f}")


if __name__ == "__main__":
    main()
