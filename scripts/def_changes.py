import argparse
import fnmatch
import re
import sys


def statements(lines, end):
    """Yields each '- name ... ;' statement of a section as one string."""
    current = []
    for line in lines:
        if line.startswith(end):
            return
        stripped = line.strip()
        if stripped.startswith("- ") and current:
            yield " ".join(current)
            current = []
        if stripped:
            current.append(stripped)
        if stripped.endswith(";") and current:
            yield " ".join(current)
            current = []
    raise ValueError(f"no {end} line")


def read_def(path):
    cells = {}
    nets = {}
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith("COMPONENTS "):
                for text in statements(lines, "END COMPONENTS"):
                    fields = text.split()
                    place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?", text)
                    if place is None:
                        raise ValueError(f"{path}: component without placement: {text[:80]}")
                    cells[fields[1]] = (fields[2], place.group(2), place.group(3), place.group(4))
            elif line.startswith("NETS "):
                for text in statements(lines, "END NETS"):
                    name = text.split()[1]
                    head, _, wiring = text.partition("+ ROUTED")
                    pins = sorted(re.findall(r"\( (\S+) (\S+) \)", head.split(" + ")[0]))
                    segments = sorted(part.strip(" ;") for part in re.split(r"\bNEW\b", wiring) if part.strip(" ;"))
                    nets[name] = (pins, segments)
    if not cells or not nets:
        raise ValueError(f"{path}: no components or no nets")
    return cells, nets


def main():
    parser = argparse.ArgumentParser(description="Counts the cells and nets that one DEF changes against another.")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--fill", action="append", default=[], help="master pattern of filler cells")
    parser.add_argument("--list", type=int, default=20, help="names listed for each kind of change")
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)

    def is_fill(master):
        return any(fnmatch.fnmatch(master, pattern) for pattern in args.fill)

    added = [name for name, cell in final_cells.items() if name not in start_cells and not is_fill(cell[0])]
    removed = [name for name, cell in start_cells.items() if name not in final_cells and not is_fill(cell[0])]
    moved = []
    resized = []
    for name, cell in start_cells.items():
        if name not in final_cells or is_fill(cell[0]):
            continue
        other = final_cells[name]
        if other[1:] != cell[1:]:
            moved.append(name)
        if other[0] != cell[0]:
            resized.append(name)
    fill_removed = sum(1 for name, cell in start_cells.items() if name not in final_cells and is_fill(cell[0]))
    fill_added = sum(1 for name, cell in final_cells.items() if name not in start_cells and is_fill(cell[0]))

    rerouted = [name for name, net in start_nets.items() if name in final_nets and final_nets[name][1] != net[1]]
    repinned = [name for name, net in start_nets.items() if name in final_nets and final_nets[name][0] != net[0]]
    new_nets = [name for name in final_nets if name not in start_nets]
    gone_nets = [name for name in start_nets if name not in final_nets]

    print(f"cells added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)} (fillers aside)")
    print(f"fillers removed {fill_removed}, added {fill_added}")
    print(f"nets rerouted {len(rerouted)} of {len(start_nets)} ({len(repinned)} with changed pins), "
          f"new {len(new_nets)}, removed {len(gone_nets)}")
    for title, names in (("removed", removed), ("moved", moved), ("resized", resized), ("rerouted", rerouted),
                         ("removed net", gone_nets)):
        for name in sorted(names)[:args.list]:
            print(f"  {title}: {name}")
    return 1 if removed or moved else 0


if __name__ == "__main__":
    sys.exit(main())
