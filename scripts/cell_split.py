#!/usr/bin/env python3
"""Split a layout's standard cells into those kept from synthesis and those the flow added."""
import argparse
import collections
import re
import sys

# Added cells by the name that the flow's stage gives them, first match wins.
# Tie cells go by their master, since the flow names them after the pin they
# hold.
GROUPS = [
    ("clock tree", r"^(clock_trunk|clkbuf|clktap|clkchain|clksplit|clkpad|clkload|clkgate)"),
    ("hold buffers, result bus", r"^hold_res_"),
    ("hold buffers, scan inputs", r"^shift_hold_"),
    ("hold buffers", r"^hold"),
    ("ECO buffers", r"^eco_"),
    ("repair buffers", r"^(fanout|wire|load_slew|rebuffer|max_cap|split|place|gate)"),
    ("antenna diodes", r"^ANTENNA"),
    ("scan lockup latches", r"^chain\d+_lockup"),
]
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)|^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad)|^RM_IHPSG13")


def unescape(name):
    return name.lstrip("\\").replace("\\", "")


def synthesized(path):
    cells = {}
    pattern = re.compile(r"^\s+(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                cells[unescape(match.group(2))] = match.group(1)
    if not cells:
        sys.exit(f"{path}: no cell instance read")
    return cells


def placed(path):
    cells = {}
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                cells[unescape(fields[1])] = fields[2]
    if not cells:
        sys.exit(f"{path}: no COMPONENTS section read")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    synth = {name: master for name, master in synthesized(args.synth).items() if not PHYSICAL.match(master)}
    layout = {name: master for name, master in placed(args.def_path).items() if not PHYSICAL.match(master)}

    kept = [name for name in layout if name in synth]
    removed = [name for name in synth if name not in layout]
    added = collections.Counter()
    unknown = []
    for name, master in layout.items():
        if name in synth:
            continue
        if master.startswith("sg13g2_tie"):
            added["tie cells"] += 1
            continue
        for group, pattern in GROUPS:
            if re.match(pattern, name):
                added[group] += 1
                break
        else:
            unknown.append(name)

    print(f"synthesized standard cells\t{len(synth)}")
    print(f"kept in the layout\t{len(kept)}")
    print(f"removed by the flow\t{len(removed)}")
    for group in [group for group, _ in GROUPS] + ["tie cells"]:
        print(f"added: {group}\t{added[group]}")
    print(f"added: other\t{len(unknown)}")
    print(f"layout standard cells\t{len(layout)}")
    if len(kept) + sum(added.values()) + len(unknown) != len(layout):
        sys.exit("the groups do not add up to the layout's count")
    if unknown:
        print("unmatched names, first ten: " + " ".join(sorted(unknown)[:10]), file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
