import json
import sys
import tomllib

# Reads the [power] table of a sign-off configuration for the drop
# measurement of the IR ECO.
#   power_sources.py CONFIG              the sources, as one line of NET LAYER X Y groups
#   power_sources.py --macro-mw CONFIG   the power added to each macro master, as
#                                        one line of MASTER MW pairs (empty when none)
#   power_sources.py --table CONFIG      the whole table as one line of sorted JSON,
#                                        for a stamp that comments do not change
args = sys.argv[1:]
option = args[0] if args[:1] in (["--macro-mw"], ["--table"]) else None
if option:
    args = args[1:]
if len(args) != 1:
    raise SystemExit("usage: power_sources.py [--macro-mw | --table] CONFIG")
with open(args[0], "rb") as handle:
    power = tomllib.load(handle).get("power", {})
if option == "--table":
    if not power:
        raise SystemExit(f"power_sources: no [power] table in {args[0]}")
    print(json.dumps(power, sort_keys=True))
    raise SystemExit(0)
macro_mw = option == "--macro-mw"
if macro_mw:
    print(" ".join(f"{master} {mw}" for master, mw in power.get("macro_mw", {}).items()))
    raise SystemExit(0)
sources = power.get("sources", {})
if not sources:
    raise SystemExit(f"power_sources: no [power] sources in {args[0]}")
print(" ".join(f"{net} {layer} {x} {y}" for net, points in sources.items() for layer, x, y in points))
