#!/usr/bin/env python3
"""Release 1.0 against release 1.1: a reStructuredText table of the sign-off
figures of two runs of the sign-off command, the own clock reports of each
database and the 1.1 ECO's edit report.

Every figure is read from a file; a missing file, key or line stops the
script with the name of what is missing, so that no cell of the table is
left empty or made up.
"""
import argparse
import json
import pathlib
import re
import sys

MODES = ["func", "mbist", "shift"]
CORNERS = [("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m40C")]


def fail(message):
    sys.exit(f"release_table: {message}")


def read_report(run):
    path = pathlib.Path(run) / "report.json"
    if not path.is_file():
        fail(f"{path}: missing")
    return json.loads(path.read_text())


def check(report, name, run):
    checks = report.get("checks", {})
    if name not in checks:
        fail(f"{run}: no check {name}")
    return checks[name]


def figure(report, name, key, run):
    figures = check(report, name, run).get("figures", {})
    if key not in figures:
        fail(f"{run}: check {name} has no figure {key}")
    return figures[key]["value"]


def item(report, name, key, run):
    for entry in check(report, name, run).get("items", []):
        if entry["name"] == key:
            return entry
    fail(f"{run}: check {name} has no item {key}")


def tns(run, mode, corner):
    """Sum of the negative setup slacks of one mode and corner, from the
    command's timing facts, in ns, and the count of setup lines read."""
    path = pathlib.Path(run) / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        fail(f"{path}: missing")
    total = 0.0
    lines = 0
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) != 7:
                fail(f"{path}: unreadable slack line: {line.strip()}")
            lines += 1
            total += min(0.0, float(fields[4]))
    if lines == 0:
        fail(f"{path}: no setup slack line")
    return total


def clock_report(path):
    text = pathlib.Path(path).read_text() if pathlib.Path(path).is_file() else fail(f"{path}: missing")
    found = {}
    for key in ("insertion", "skew"):
        match = re.search(rf"^(PASS|FAIL) {key}: ([0-9.]+) ns", text, re.M)
        if not match:
            fail(f"{path}: no {key} line")
        found[key] = (float(match.group(2)), match.group(1))
    return found


def spares(path):
    text = pathlib.Path(path).read_text() if pathlib.Path(path).is_file() else fail(f"{path}: missing")
    match = re.search(r"^spares: (\d+) groups, (\d+) cells, ([0-9.]+) um2, leakage ([0-9.]+) pW", text, re.M)
    if not match:
        fail(f"{path}: no spares line")
    return int(match.group(1)), int(match.group(2)), float(match.group(3)), float(match.group(4))


def drop(report, rail, run):
    text = item(report, "ir", f"drop/{rail}", run)["text"]
    match = re.search(r"([0-9.]+) mV", text)
    if not match:
        fail(f"{run}: drop/{rail} gives no mV: {text}")
    return float(match.group(1))


def status(report, name, run):
    return check(report, name, run)["status"].upper()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="sign-off run of release 1.0 (its folder)")
    parser.add_argument("--after", required=True, help="sign-off run of release 1.1")
    parser.add_argument("--before-clock", required=True, help="own clock report of release 1.0")
    parser.add_argument("--after-clock", required=True, help="own clock report of release 1.1")
    parser.add_argument("--edits", required=True, help="the 1.1 join's edit report")
    parser.add_argument("--markdown", action="store_true", help="a Markdown table, for the README")
    args = parser.parse_args()

    runs = [(args.before, read_report(args.before)), (args.after, read_report(args.after))]
    rows = []
    for mode in MODES:
        for label, corner in CORNERS:
            rows.append((f"Setup WNS {mode}, {label} (ns)",
                         [f"{figure(r, 'slack', f'setup_slack_{mode}_{corner}_ns', run):+.3f}" for run, r in runs]))
            rows.append((f"Setup TNS {mode}, {label} (ns)", [f"{tns(run, mode, corner):.3f}" for run, r in runs]))
            rows.append((f"Hold {mode}, {label} (ns)",
                         [f"{figure(r, 'slack', f'hold_slack_{mode}_{corner}_ns', run):+.3f}" for run, r in runs]))
    clocks = [clock_report(args.before_clock), clock_report(args.after_clock)]
    rows.append(("Clock insertion, latest register, slow (ns)", [f"{c['insertion'][0]:.3f}" for c in clocks]))
    rows.append(("Clock skew, registers, slow (ns)", [f"{c['skew'][0]:.3f}" for c in clocks]))
    after_run, after = runs[1]
    changes = ", ".join(f"{int(figure(after, 'frozen', key, after_run)):,}"
                        for key in ("cells_added", "cells_removed", "cells_moved"))
    rows.append(("Cells added, removed, moved (against 1.0)", ["start", changes]))
    rows.append(("Nets rerouted (against 1.0)", ["start", f"{int(figure(after, 'frozen', 'nets_rerouted', after_run)):,}"]))
    groups, cells, area, leakage = spares(args.edits)
    rows.append(("Spare cells", ["none", f"{cells:,} in {groups} groups, {area:,.0f} um2, {leakage / 1000:.1f} nW"]))
    rows.append(("Placed cells", [f"{int(figure(r, 'placement', 'placed_cells', run)):,}" for run, r in runs]))
    rows.append(("Utilization (%)", [f"{figure(r, 'placement', 'utilisation_pct', run):.1f}" for run, r in runs]))
    for rail in ("VDD", "VSS"):
        rows.append((f"Drop {rail} (mV)", [f"{drop(r, rail, run):.2f}" for run, r in runs]))
    rows.append(("DRC violations", [f"{int(figure(r, 'drc', 'drc_violations', run))}" for run, r in runs]))
    rows.append(("LVS", [status(r, "lvs", run) for run, r in runs]))
    rows.append(("Power on the virus (mW)", [f"{figure(r, 'power', 'power_mw', run):.2f}" for run, r in runs]))
    rows.append(("Verdict", [f"{r['verdict']}" for run, r in runs]))

    if args.markdown:
        print("| Figure | Release 1.0 | Release 1.1 |")
        print("|---|---|---|")
        for name, values in rows:
            print(f"| {name} | " + " | ".join(values) + " |")
        return
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Figure")
    print("     - Release 1.0")
    print("     - Release 1.1")
    for name, values in rows:
        print(f"   * - {name}")
        for value in values:
            print(f"     - {value}")


if __name__ == "__main__":
    main()
