ir-1v2-1: IR ECO on release 1.2's frozen design
================================================

``make build/ra_chip/9_ir_eco.odb build/ra_chip/9_ir_eco.gds THREADS=4`` on route-11's ``8_hold``, with ``IR_POWER`` the instance power file of signoff-15 (equal byte for byte to signoff-14's), beside signoff-15. The stage ran twice. The first run repaired the one antenna net with diodes at once. The second run, with the jumper round that now comes first, ended with the same DEF: the jumpers inserted nothing, and the diodes followed. The second run took 30 min, 20 min of it in detailed routing at 14 threads.

Input
-----

The own map of ``8_hold`` on that power file, with the banks' addition: VDD 2.320 mV and VSS 2.041 mV, the command's figures (signoff-15: 2.32 and 2.04 mV). Neither worst point stands clear of its map. VDD's is 1.19 times its 99th percentile (1.952 mV), and VSS's is 1.14 times its own (1.787 mV). The ratio rule alone would therefore place no strap. The configuration's drop goal is 2.26 mV, and three VDD peaks more than 60 um apart lie over 2.24 mV (the goal less 0.02 mV):

- 2.320 mV at (1360.8, 1474.2) um in the central channel, under the core_clk trunk buffer ``clock_trunk_534334`` (``sg13g2_buf_16``, 111.5 uW). It is 22 um from the nearest TopMetal1 strap and has no strap above it.
- 2.285 mV at (1429.7, 1164.2) um, beside the clock tap ``clktap_root_1134351`` and its delay cells.
- 2.282 mV at (928.3, 1912.7) um, under two ``sg13g2_buf_16`` of a clock chain (``clkchain_root_1_1`` and ``_1_2``).

VSS stays under 2.24 mV everywhere.

Edits
-----

``ir_eco.tcl`` with ``IR_GOAL_MV=2.26`` (``reports/9_ir_eco_edits.txt``)::

    VDD: hot spot 2.320 mV at 1360.8 1474.2 (99th percentile 1.952 mV); TopMetal1 strap at x 1355.80 to 1365.80, y 1458.45 to 1494.34, 5 via stacks
    VDD: hot spot 2.285 mV at 1429.7 1164.2 (99th percentile 1.952 mV); TopMetal1 strap at x 1419.40 to 1429.40, y 1148.49 to 1194.34, 5 via stacks
    VDD: hot spot 2.282 mV at 928.3 1912.7 (99th percentile 1.952 mV); TopMetal1 strap at x 945.88 to 955.88, y 1884.34 to 1928.43, 4 via stacks
    VSS: no hot spot above 1.2 times the 99th percentile or 2.240 mV (the goal 2.260 mV less 0.020 mV)
    signal nets within 0.3 um of a new stack: 190
    antenna nets after routing: 1
    jumper round 1: 1 antenna nets before, 1 after
    antenna nets left after diodes: 0
    nets whose pins or cells changed: 1

No Metal5 signal wire lies over any bank (0.0% of each bank's tracks), and no strap is on Metal5. The one antenna net is ``net34770``, one of the 190 nets whose wires the stage cleared. Rerouted, it ran long on Metal3 into ``_45803_/A2`` (``sg13g2_o21ai_1``), with a cumulative area ratio of 219 on Metal4 against 200 (``reports/9_ir_eco_antennas_routed.rpt``). The jumper repair found no place to act. The diode repair added 4 antenna diodes in place of 17 filler cells and left no violation. Detailed routing ended with 0 violations.

Result
------

- Own drop map of ``9_ir_eco``: VDD 2.092 mV (0.174%) at (1365.8, 1686.4) um, at the core_clk trunk buffer ``clock_trunk_434335``, which was the map's fifth peak before; VSS 2.041 mV, unchanged.
- ``signoff run signoff/ra_chip_1v2_ir.toml --only frozen -v`` with the metal-only keep list: 8 of 9 items passed. Ports, pins, pin order, outline, logic, netlist, placement and clock tree were unchanged. The base layers failed on 17 changes, the filler cells that gave way to the diodes. The command's figures were ``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=501``, since it counts neither diodes nor fill as cells. The configuration therefore keeps everything but the base layers, with that reason. Its goal on rerouted nets is at most three times the 190 nets in the stacks' way, 570.
- Drop maps of both rails on the scale of the earlier releases, 2.5 mV to full red: ``runs/ir-1v2-vdd-before.png`` and ``runs/ir-1v2-vss-before.png`` (``make drop-maps`` on signoff-15 and ``8_hold``), and ``runs/ir-1v2-vdd-after.png`` and ``runs/ir-1v2-vss-after.png`` from signoff-16's voltage files on ``9_ir_eco``, where the command reads VDD 2.10 mV and VSS 2.04 mV.
