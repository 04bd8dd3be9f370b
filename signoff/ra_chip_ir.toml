# The IR ECO on the power virus: straps and via stacks added to the signed-off
# layout (7_eco) where the static drop peaks. Only the supply wiring and the
# signal nets in the way of a new via stack may change.
include = "signoff/ra_chip.common.toml"

[files]
odb = "build/ra_chip/8_ir_eco.odb"
gds = "build/ra_chip/8_ir_eco.gds"

[power]
# The same workload, window and bank addition as ra_chip.toml.
workload = "test=virus"
from_ns = 7157.201
to_ns = 170144.893
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 2.07

[frozen]
start = "build/ra_chip/7_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "netlist", "placement", "base_layers", "clock_tree"]
reason = "the IR ECO adds supply straps and via stacks and reroutes the signal nets in their way; cells, connections and the clock tree stay as signed off"

# GOALS
# The drop of the worse rail no worse than the frozen layout's on the same
# workload (VSS 2.56 mV in run virus-banks on route-5, and in signoff-6 on
# route-6), and the ECO no larger than its plan of changes: no cell added,
# removed, resized or moved. Of the 129 rerouted nets in run ir-eco-3, 51 lay
# in the way of the VSS strap's via stacks and lost their wires; the router's
# repair passes redrew 78 of their neighbours. The limit of 180 is the count
# of runs ir-eco-1 and ir-eco-2, which also added a VDD strap.
[[goal]]
figure = "ir_drop_mv"
max = 2.56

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
max = 180
