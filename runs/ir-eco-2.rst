ir-eco-2: the IR ECO on route-6 and its sign-off with the release bars
======================================================================

The IR branch of ``make signoff THREADS=7 RELEASE=--release`` (run signoff-7). Its own power check of ``signoff/ra_chip.toml`` (36 min, 71.31 mW on the virus) gave the instance powers, ``make ir-eco`` wrote ``8_ir_eco`` from a copy of route-6's ``7_eco`` (25 min, with the drop measured before and after), the GDS rule added the seal ring and fill, and ``signoff run signoff/ra_chip_ir.toml -j 7 --release`` ran for 2 h 15 min, followed by the own checks on ``8_ir_eco``. The stage ran with the scripts of 6b0b30c, which are those of b0dcc78. Every figure below is from this run unless another is named.

Edits
-----

The stage made the same edits as in run ir-eco-1 on route-5 (``8_ir_eco_edits.txt``); route-6 repeats route-4 up to the final stage, and the hot spots came out at the same places:

.. code-block:: text

   VDD: hot spot 1.868 mV at 1547.5 1685.9 (99th percentile 1.506 mV); TopMetal1 strap at x 1545.88 to 1555.88, y 1670.13 to 1694.34, 3 via stacks
   VSS: hot spot 2.200 mV at 1285.4 1553.6 (99th percentile 1.372 mV); TopMetal1 strap at x 1296.28 to 1306.28, y 1534.34 to 1569.33, 5 via stacks
   signal nets within 0.3 um of a new stack: 95

The stage's own measurement gave 1.87 and 2.20 mV before, against the command's 2.26 and 2.56 mV on the same power file. The cause was not traced; the banks' addition (``power.macro_mw``), which the command applies and the power file may not hold, is one candidate. Detailed routing of the 95 cleared nets started at 806 markers and ended at none, with no antenna net. Metal5 over the eight banks again carries no signal wire (0.0% of 455 tracks each).

Results
-------

Before is the frozen database in signoff-7 and its own clock report; after is this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (signoff-7, ``7_eco``)
     - After (ir-eco-2, ``8_ir_eco``)
   * - Virus power over the window
     - 71.31 mW
     - 71.31 mW
   * - Worst drop VDD
     - 2.26 mV (0.188%), at (1544.9, 1685.9) um
     - 2.21 mV (0.185%), at the tree buffer ``clkbuf_4_15__f_clktap_root_1231807`` (1431.8, 1216.7) um
   * - Worst drop VSS
     - 2.56 mV (0.214%), at a core_clk tap pad buffer (1298.1, 1553.3) um
     - 2.10 mV (0.175%), at a core_clk tap pad buffer (1288.5, 1198.6) um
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
   * - core_clk insertion and skew (``make clock-report`` with each run's slow parasitics)
     - 3.459 ns, 0.566 ns
     - 3.467 ns, 0.574 ns
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - Nets rerouted (the command's count)
     -
     - 174 (goal at most 180)
   * - Wire length, vias
     - 4,856,846 um, 397,308
     - 4,857,302 um, 397,425
   * - DRC, router markers
     - 0 counted, 0
     - 0 counted, 0

The clock report before is ``make clock-report`` on ``7_eco`` with signoff-7's slow parasitics, run beside signoff-8. The worst VSS drop moved from the rail end in the central channel, which the new strap feeds, to the core_clk tap buffers 355 um south of it, 0.46 mV lower; the worst VDD point moved to a tree buffer with no strap above it, 0.05 mV lower. Insertion rose by 8 ps and skew by 8 ps, both inside their limits with 33 and 26 ps left.

Verdict: ``SIGNOFF FAIL ra_chip_ir (not signed off): 30 passed; failed: record``. Every check passed: frozen (9 of 9, no change to ports, pins, pin order, outline, logic, netlist, placement, base layers or clock tree), goals (8 of 8: capture rate, die area, drop 2.215 mV against at most 2.56, no cell added, removed, resized or moved, 174 nets rerouted against at most 180), slack 60 of 60, electrical 28 of 28, DRC (the kit's extra rules left out, as at every release of over 10,000 cells), LVS 26 of 26, gatesim 24 of 24, mutants as in signoff-7. The record check failed because ``runs/signoff.csv`` has no row for ``ra_chip_ir``: a release compares its figures with a record that a run of its own writes. ``make signoff RECORD=--record`` now passes ``--record`` to this configuration as well.

Own checks on ``8_ir_eco``: scan shift 29 passed, 0 failed; clock report passed (above); floorplan check passed.

Drop maps: ``ir-route6-vdd-after.png`` and ``ir-route6-vss-after.png``, drawn by ``make drop-maps IR_RUN=build/signoff/ir_full IR_TITLE=ir-eco-2 IR_WORKLOAD=route6 IR_STAGE=after`` at the before maps' scale of 2.5 mV to full red. The outline of pads and macros is read from ``7_eco``; the new straps are not drawn.

Not run or open
---------------

- The record of ``ra_chip_ir`` and a release run that passes it.
- The kit's extra DRC rules on ``8_ir_eco.gds`` (ir-eco-1 ran them on route-5's IR ECO, with no marker counted).

Later finding: the cause of the lower measurement is the banks' addition, which the stage left out (``ir-eco-3.rst``). With it, the VDD peak is no hot spot by the stage's rule, so this run's VDD strap was not called for by the corrected map.
