import argparse
import csv
import struct
import sys
import zlib


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="ir/NET.voltage.csv from a sign-off run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--die", type=float, default=2720.0, help="die edge in um")
    parser.add_argument("--pixels", type=int, default=272)
    parser.add_argument("--scale-mv", type=float, default=19.2, help="drop drawn in full red")
    return parser.parse_args()


# Each pixel takes the worst drop of the cell terminals inside it.
def read_drops(path, supply, die, pixels):
    grid = [[None] * pixels for _ in range(pixels)]
    count = 0
    worst = 0.0
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            x = float(row["X location"])
            y = float(row["Y location"])
            drop = abs(supply - float(row["Voltage"])) * 1000.0
            column = min(int(x / die * pixels), pixels - 1)
            line = min(int((die - y) / die * pixels), pixels - 1)
            if grid[line][column] is None or drop > grid[line][column]:
                grid[line][column] = drop
            worst = max(worst, drop)
            count += 1
    if count == 0:
        raise SystemExit(f"drop_map: no terminals in {path}")
    return grid, count, worst


# White for no drop, through yellow to red at the full scale.
def colour(drop, scale):
    if drop is None:
        return (235, 235, 235)
    level = min(drop / scale, 1.0)
    if level < 0.5:
        return (255, 255, int(255 * (1.0 - 2.0 * level)))
    return (255, int(255 * (2.0 - 2.0 * level)), 0)


def write_png(path, grid, scale):
    height = len(grid)
    width = len(grid[0])
    raw = bytearray()
    for line in grid:
        raw.append(0)
        for drop in line:
            raw.extend(colour(drop, scale))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    arguments = parse_arguments()
    grid, count, worst = read_drops(arguments.voltages, arguments.supply, arguments.die, arguments.pixels)
    write_png(arguments.out, grid, arguments.scale_mv)
    print(f"drop_map: {count} terminals, worst drop {worst:.2f} mV "
          f"({100.0 * worst / 1000.0 / arguments.supply:.3f}%), full red at {arguments.scale_mv} mV")


if __name__ == "__main__":
    sys.exit(main())
