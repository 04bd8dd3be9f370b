ir-eco-3: the IR ECO on route-6 with the banks' power in its map, and its record run
====================================================================================

The IR branch of ``make signoff THREADS=7 RECORD=--record`` (run signoff-9), started at 2f2c10f. The branch's first step, the command's power check of ``signoff/ra_chip.toml`` on ``7_eco`` (34 min, 71.354 mW over the virus window of bench-1), ran with the scripts of 2f2c10f; its second step, ``make signoff-ir``, started after 4ce66ab had landed and ran with that commit's scripts, which measure the drop map with the banks' addition. ``make ir-eco`` wrote ``8_ir_eco`` from a copy of route-6's ``7_eco`` (16 min from the power file to the filled GDS, with the drop measured before and after), and ``signoff run signoff/ra_chip_ir.toml -j 7 --record`` ran for 2 h 42 min (9,710 s) beside the frozen branch. Every figure below is from this run unless another is named.

Cause of the change
-------------------

The stage's own map read 1.87 mV on VDD and 2.20 mV on VSS on ``7_eco`` in ir-eco-2, where the command read 2.26 and 2.56 mV on the same power file. The command's drop script of ir-eco-2 (``ir/VDD.tcl``) gives each bank 3.05 mW and a total of 63.8 mW on VDD; the stage gave each bank the power file's 0.98 mW, 47.3 mW in all. The 16.5 mW between them is the 2.07 mW a bank that ``[power] macro_mw`` adds for the CLEAR writes. A scratch measurement on ``7_eco`` with that addition read 2.256 mV and 2.565 mV, the command's figures. ``flow/ra_chip/ir_drop.tcl`` now adds it, reading ``[power] macro_mw`` of ``signoff/ra_chip_ir.toml`` (4ce66ab).

With the banks' power the VDD drop is broad over the bank rows: its peak is 1.154 times its 99th percentile (2.255 against 1.956 mV), under the stage's hot-spot rule of 1.2, where the map without the banks gave 1.240. So the stage adds no VDD strap.

Edits
-----

.. code-block:: text

   VDD: no hot spot above 1.2 times the 99th percentile
   VSS: hot spot 2.564 mV at 1285.4 1553.6 (99th percentile 1.795 mV); TopMetal1 strap at x 1296.28 to 1306.28, y 1534.34 to 1569.33, 5 via stacks
   signal nets within 0.3 um of a new stack: 51
   antenna nets after routing: 0
   nets whose pins or cells changed: 0

Detailed routing of the 51 cleared nets started at 667 markers and ended at none after 12 passes. Metal5 over the eight banks carries no signal wire (0.0% of 455 tracks each), as before.

Results
-------

Before is the frozen database in signoff-9; after is this run. The stage's own measurement agrees with the command's: 2.255 and 2.564 mV before, 2.255 and 2.097 mV after.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (signoff-9, ``7_eco``)
     - After (ir-eco-3, ``8_ir_eco``)
   * - Virus power over the window
     - 71.354 mW
     - 71.356 mW
   * - Worst drop VDD
     - 2.26 mV (0.188%), at (1544.9, 1685.9) um
     - 2.26 mV (0.188%), at the same place (no VDD edit)
   * - Worst drop VSS
     - 2.56 mV (0.214%), at a core_clk tap pad buffer (1298.1, 1553.3) um
     - 2.10 mV (0.175%), at the tap pad buffer ``clkpad_clktap_root_1231809_231898`` (1288.5, 1198.6) um
   * - Setup WNS, func and mbist, slow / fast
     - +0.074 / +4.796 ns
     - +0.076 / +4.795 ns
   * - Setup WNS, shift, slow / fast
     - +11.214 / +18.186 ns
     - +11.214 / +18.186 ns
   * - TNS, every mode and corner
     - 0
     - 0
   * - Hold, func and mbist, slow / fast
     - +0.113 / +0.010 ns
     - +0.105 / +0.010 ns
   * - Hold, shift, slow / fast
     - +0.130 / +0.019 ns
     - +0.122 / +0.019 ns
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - Nets rerouted (the command's count)
     -
     - 129 (51 cleared by the stage, 78 neighbours redrawn by the router)
   * - DRC (with the kit's extra rules), LVS, antennas
     - 0 counted, 26 of 26, 0
     - 0 counted, 26 of 26, 0

The clock report and the other own checks on ``8_ir_eco`` are in ``signoff-9.rst``.

Verdict
-------

``SIGNOFF PASS ra_chip_ir: 30 passed; not applicable: rebuilt, levels, faults, record``. Goals 8 of 8: drop 2.259 mV (at most 2.56), no cell added, removed, resized or moved, 129 nets rerouted (at most 180). Mutants 28 of 30 (93.3%) with the extra bench, 26 of 30 by the main bench alone. The record wrote 19 figures of ``ra_chip_ir`` into ``runs/signoff.csv``.

The drop maps are ``ir-route6-vdd-before.png``, ``ir-route6-vss-before.png`` (signoff-9) and ``ir-route6-vdd-after.png``, ``ir-route6-vss-after.png`` (this run), on one scale of 2.5 mV.
