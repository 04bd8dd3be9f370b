# Release 1.1: the memory BIST's failure log (BISTLOG, BISTCNT) joined to
# release 1.0's layout as a netlist patch, with spare cells over the core.
# Every 1.0 cell keeps its place; equivalence compares the patched layout
# with the whole 1.1 RTL synthesized (files.synth of the common part).
include = "signoff/ra_chip.common.toml"

# The hand-off is the IR ECO's database; -D stage=9_eco_1v1 measures the
# patched layout before it, whose virus power places the straps.
[vars]
stage = "10_ir_1v1"

[files]
odb = "build/ra_chip/$stage.odb"
gds = "build/ra_chip/$stage.gds"

[power]
# The same workload, window and bank addition as release 1.0 (ra_chip.toml
# of that release); make power-window-check compares the window with the
# bench's prints.
workload = "test=virus"
from_ns = 7157.201
to_ns = 170144.893
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 2.07

[frozen]
start = "build/start_1v0/build/ra_chip/8_ir_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the patch and the spare cells are new cells in the white space; no 1.0 cell moves, and filler cells, which the check leaves out, give way to them and are refilled around them"

# GOALS
# The plan of changes (design plan, section Release 1.1 ECO): the patch (276
# cells), 22 read-capture gates, 1,665 spare cells, and at most 137 buffers
# and delay cells for fanout, long scan hops and hold (90 in run eco-1v1-2),
# so at most 2,100 cells added; no 1.0 cell removed or moved. Nets: the
# patch's and the spares' new nets and the 1.0 nets that take new pins,
# which the command counted as 2,103 in eco-1v1-2, and up to a tenth more
# for delay cells and for neighbours that the router redraws, so at most
# 2,300. The worst drop no worse than release 1.0's (2.26 mV on VDD after
# its IR ECO).
[[goal]]
figure = "cells_added"
max = 2100

[[goal]]
figure = "nets_rerouted"
max = 2300

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "ir_drop_mv"
max = 2.26
