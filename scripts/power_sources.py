import sys
import tomllib

# Reads the [power] table of a sign-off configuration for the drop
# measurement of the IR ECO.
#   power_sources.py CONFIG              the sources, as one line of NET LAYER X Y groups
#   power_sources.py --macro-mw CONFIG   the power added to each macro master, as
#                                        one line of MASTER MW pairs (empty when none)
args = sys.argv[1:]
macro_mw = args[:1] == ["--macro-mw"]
if macro_mw:
    args = args[1:]
if len(args) != 1:
    raise SystemExit("usage: power_sources.py [--macro-mw] CONFIG")
with open(args[0], "rb") as handle:
    power = tomllib.load(handle).get("power", {})
if macro_mw:
    print(" ".join(f"{master} {mw}" for master, mw in power.get("macro_mw", {}).items()))
    raise SystemExit(0)
sources = power.get("sources", {})
if not sources:
    raise SystemExit(f"power_sources: no [power] sources in {args[0]}")
print(" ".join(f"{net} {layer} {x} {y}" for net, points in sources.items() for layer, x, y in points))
