signoff-4: make signoff on route-4
===================================

``make signoff THREADS=8 RECORD=--record`` on route-4's build, in one run: every stage's stamp matched, so nothing was rebuilt, and the command ran every check in one session (6,144 s) with the own checks after it. It wrote its figures to ``runs/signoff.csv``, which was signoff-2's baseline until then.

Verdict: ``SIGNOFF FAIL ra_chip (not signed off): 26 passed; failed: drc; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record``. The only failed item under ``drc`` is the pending row ``ra_chip:drc`` with nothing failing under it, so the run's real state is open on slack and electrical.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures and cause
   * - drc
     - 3 of 4
     - the kit's deck and density rules on the filled GDS: no marker outside black boxes; 919 markers inside them, where a bond pad meets its I/O cell (Pad.fR rules), not counted by the command. The failed item is the stale pending row, now removed
   * - lock, design, bench, coverage, mutants, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, goals
     - pass
     - 35,555 synthesized cells; gatesim 24 of 24; LVS 26 of 26 with the SRAM, I/O and bond pad layouts as black boxes; no antenna net; bench capture rate 50.0 words/us
   * - power
     - pass
     - 54.62 mW on the power virus at typical; the search phase reads 52.48 mW (``signoff/ra_chip_search.toml --only power``), so the virus sets the IR workload
   * - ir
     - pass
     - VDD 0.154% (1.85 mV), VSS 0.183% (2.20 mV), against 1.6%
   * - slack
     - 58 of 60
     - setup -0.602 ns at slow in func and mbist, 26 of 14,676 endpoints, TNS -9.554 ns (bank slice 0's ``read_word[36]`` into the must-repair unit's ``fetched_row[4]``); hold +0.005 ns, met in every mode and corner
   * - electrical
     - 10 of 28
     - slew: 65 pins over at slow (worst ``A_BM[40]`` of banks 0 and 2, 0.855 ns against 0.595 ns), 28 at typical (limit 0.476 ns) and 27 at fast (limit 0.38 ns); capacitance: 3 macro outputs over 64 fF at slow, worst ``A_DOUT[33]`` of a column macro at 126.9 fF

Own checks after it, from the same ``make signoff``: power-search passed (52.48 mW, 1,938 s); ``make reset-x`` 28 passed, 0 failed; ``make scan-shift`` 29 passed, 0 failed on the final database; ``make clock-report`` with the command's slow-corner parasitics passed: insertion 3.459 ns (limit 3.5), skew 0.565 ns (limit 0.6), 12 macro clock pins within the insertion limit; ``make check-floorplan`` passed.

This is the first full ``make signoff`` run that reached a verdict with every check on the current layout. The row ``ra_chip:drc`` is removed from ``signoff/pending``; slack and electrical stay open, and are the work of the ECO stage.
