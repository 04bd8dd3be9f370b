# The search phase as the power workload, for the figure beside the power
# virus. ra_chip_1v2.toml signs off on the virus, the larger of the two.
include = "signoff/ra_chip.common.toml"

[vars]
stage = "8_hold"

[files]
odb = "build/ra_chip/$stage.odb"
gds = "build/ra_chip/$stage.gds"

[power]
workload = "test=search"
# The SEARCH phase of the region closed at tests/cases/bench/budget.txt
# line 146, the longest analysis of the run. The run prints the region's last
# beat, its end beat (FIGURE heaviest_region_end_ns 1194877.201), and its
# first record byte (heaviest_record_ns 1229262.949). The search starts
# 9,633.768 ns after the first, once the must-repair scan is done, and ends
# 4,333.680 ns (520 core cycles of CLEAR and record set-up) before the second,
# as ra_phase's phase output gave in an RTL run of the same bench
# (tests/power_window/run.sh). make power-window-check compares these numbers
# with the prints.
from_ns = 1204510.969
to_ns = 1224929.269
