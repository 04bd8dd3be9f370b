signoff-5: make signoff on route-5
==================================

``make signoff THREADS=8 RECORD=--record`` on route-5, route-4 with the ECO stage (``route-5.rst``), in one run: the flow's stamps matched up to the ECO, so ``make`` built only the GDS with seal ring and fill, and the command then ran every check in one session (6,653 s), with the own checks after it. It wrote its figures to ``runs/signoff.csv``.

Verdict: ``SIGNOFF FAIL ra_chip (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record``. The only failed item under each of slack and electrical is the pending row with nothing failing under it: every slack and electrical item passed. Both rows were removed from ``signoff/pending``, which is now empty.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures and cause
   * - slack
     - 60 of 61 (the failed item is the stale pending row)
     - setup +0.066 ns at slow in func and mbist (slice 5's ``read_word[59]`` into the must-repair unit's ``fetched_row[4]``); +3.089 ns at typical and +4.796 ns at fast; shift +11.213 ns. Hold: worst +0.010 ns (``res_valid`` output hold at fast), register hold worst +0.045 ns at fast, shift +0.019 ns at fast. Recovery +1.942 ns, removal +0.486 ns at fast
   * - electrical
     - 28 of 29 (the failed item is the stale pending row)
     - no slew or capacitance pin over its limit in any mode at any corner (signoff-4: 65 slew pins at slow, 28 at typical, 27 at fast, and 3 capacitance pins)
   * - drc
     - pass, 3 of 3
     - the kit's deck and density rules on the filled GDS: 0 markers; 919 markers inside black boxes where a bond pad meets its I/O cell (Pad.fR rules), not counted by the command
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, goals
     - pass
     - 35,555 synthesized cells, 48,375 placed; coverage 98.9% of lines and 97.7% of branches; gatesim 24 of 24; LVS 26 of 26 with the SRAM, I/O and bond pad layouts as black boxes; no antenna net; no router marker; capture rate 50.0 words/us
   * - power
     - pass
     - 54.62 mW on the power virus at typical
   * - ir
     - pass
     - VDD 0.155% (1.86 mV), VSS 0.183% (2.20 mV), against 1.6%; static, with the pads as sources. Drop map of VDD: ``ir-route-5.png`` (``scripts/drop_map.py``, full red at 2.5 mV)

With the two rows removed, ``signoff run signoff/ra_chip.toml --only slack,electrical`` on the same layout (its own output folder) passed both: slack 60 of 60, electrical 28 of 28, verdict ``SIGNOFF PARTIAL`` as for any ``--only`` run. No full run has yet been made with the empty pending list, so the design has no ``SIGNOFF PASS`` line yet; on these results every check of such a run would pass.

Own checks after it, from the same ``make signoff``: power-search passed (search phase 52.49 mW, below the virus's 54.62 mW, so the virus sets the IR workload); ``make reset-x`` 28 passed, 0 failed; ``make scan-shift`` 29 passed, 0 failed on the ECO's database; ``make clock-report`` with the command's slow-corner parasitics passed: insertion 3.460 ns (limit 3.5), skew 0.566 ns (limit 0.6), macro leads 0.050 to 0.273 ns; ``make check-floorplan`` passed.
