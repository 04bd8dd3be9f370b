signoff-3: the sign-off command on route-4
==========================================

The sign-off command on route-4's final database, netlist and filled GDS with seal ring, run as two parts at once, each with its own output folder, so that DRC, the longest check, started at once: ``--only drc`` (4 cores) and ``--only`` every other layout, timing and logic check (8 cores). The function checks (bench, coverage, mutants) ran in ``make function`` on the same commit and passed, with the survivors of the verification document. Because the run was split, it has no single verdict line and wrote no figures to ``runs/signoff.csv``, whose baseline is still signoff-2's. The own checks ran beside it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures and cause
   * - lock, design, size, placement, structure, antenna, grid, crossings, equiv, parasitics, corners, constrained, exceptions, sdc, macros, lvs, power
     - pass
     - 35,583 synthesized cells; no antenna net; LVS 26 of 26 with the kit's SRAM, I/O and bond pad layouts as black boxes
   * - gatesim
     - pass, 24 of 24
     - every random start and every all-ones start, synthesized and final netlists
   * - rtl
     - pass, 7 of 8
     - every register has its partner and proves equal; 16 of 21,760 compare points (the row macro's data inputs) rest on 20,000 random cycles. The failed item is only the pending row, which had nothing under it
   * - routing
     - pass, 6 of 7
     - no spacing or minimum-area marker; the failed item is only the pending row
   * - clocks
     - pass, 27 of 28
     - no clock pin over the slew limit; the failed item is only the pending row
   * - slack
     - 58 of 60
     - setup -0.602 ns at slow in func and mbist, 26 of 14,676 endpoints, TNS -9.554 ns (bank slice 0's ``read_word[36]`` into the must-repair unit's ``fetched_row``); hold met at every corner in func, mbist and shift
   * - electrical
     - 10 of 28
     - 65 slew pins over at slow, worst 0.855 ns at ``A_BM[40]`` of banks 0 and 2; 3 capacitance pins over, worst 126.9 fF at a column macro's ``A_DOUT[33]`` against 64 fF
   * - power
     - pass
     - 54.62 mW on the power virus at typical; the search phase reads 52.48 mW (``signoff/ra_chip_search.toml --only power``), so the virus sets the IR workload
   * - ir
     - pass
     - VDD 0.154% (1.85 mV), VSS 0.183% (2.20 mV), against 1.6%; static, with the pads as sources. Drop map of VDD: ``ir-route-4.png`` (full red at 2.5 mV)
   * - goals
     - error
     - the capture-rate goal reads the bench's figure, and the bench was not in this part of the split run (it passed in ``make function``, 50.0 words/us)

Own checks beside it: ``make scan-shift`` 29 passed, 0 failed (final database); ``make reset-x`` 28 passed, 0 failed; ``make check-floorplan`` passed; ``make clock-report`` with the command's slow-corner parasitics passed: insertion 3.459 ns, skew 0.565 ns, macro leads 0.053 to 0.272 ns.

The rows of ``signoff/pending`` under which nothing failed (rtl, routing, clocks, and the clock insertion and skew rows of the own report) are removed.

DRC
---

The ``--only drc`` part had not finished when this record was written: the kit's deck part ``extra0`` was still running after 95 minutes, and the stop ended it. The command has given no DRC verdict on route-4. The marker files of the deck parts that had finished were counted by their items:

- front, wells, density, extra1 to extra5: no markers;
- back: 919, the same count that signoff-2 reported and did not count, where a bond pad meets its I/O cell inside black boxes (Pad.fR rules).

These counts are not the command's judgement, and route-4's DRC stays open until a full run ends.
