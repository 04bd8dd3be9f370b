# Release 1.2's IR ECO on the power virus: TopMetal1 straps and via stacks
# added to the frozen design (8_hold, ra_chip_1v2.toml) where the static
# drop peaks. Only the supply wiring and the signal nets in the way of a new
# via stack may change. This database is the hand-off.
include = "signoff/ra_chip.common.toml"

[vars]
stage = "9_ir_eco"

[files]
odb = "build/ra_chip/$stage.odb"
gds = "build/ra_chip/$stage.gds"

[power]
# The same workload, window and bank addition as ra_chip_1v2.toml, whose
# comments give their reasons; make power-window-check compares the window
# with the bench's prints.
workload = "test=virus"
from_ns = 7157.201
to_ns = 170144.893
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 2.07

[frozen]
start = "build/ra_chip/8_hold.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "netlist", "placement", "clock_tree"]
reason = "the IR ECO adds supply straps and via stacks and reroutes the signal nets in their way; cells, connections and the clock tree stay as signed off. A rerouted net that breaks the antenna rule gets diodes in place of filler cells where jumpers do not mend it, so the base layers are not kept; the check counts neither diodes nor fill as cells of the netlist or the placement"

# GOALS
# The worse rail's drop no worse than that of releases 1.0 and 1.1 after
# their IR ECOs (2.26 mV on VDD at most), and the ECO no larger than its plan
# of changes: no cell added, removed, resized or moved, and at most three
# times as many rerouted nets as lie in the way of the new via stacks. The
# stage clears 190 such nets in run ir-1v2-1; the router's repair passes
# redrew 1.5 times as many neighbours in release 1.0's IR ECO (78 beside 51
# in run ir-eco-3).
[[goal]]
figure = "ir_drop_mv"
max = 2.26

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 570
