signoff-10: the record run of release 1.1
=========================================

``make signoff RECORD=--record THREADS=7`` at 07f5095, in the working tree of eco-1v1-3's build folder. ``make start-1v0`` and ``make eco-1v1`` found their stamps unchanged and rebuilt nothing (release 1.0's ``7_eco.def``, ``8_ir_eco.def`` and ``8_ir_eco.v`` matched ``signoff/start_1v0.sha``), and ``signoff run signoff/ra_chip_1v1.toml -j 7 --record`` started at 22:45 on ``9_eco_1v1``, to be followed by the own checks. The flow's figures are those of run eco-1v1-3.

Verdict
-------

``SIGNOFF FAIL ra_chip_1v1 (not signed off): 28 passed; failed: mutants, goals; not applicable: rebuilt, levels, faults, record``, after 14,500 s (4 h 2 min), the function group's C++ builds taking most of it beside the layout checks. The record wrote 19 figures to ``runs/signoff.csv`` under ``ra_chip_1v1``.

- mutants: an error, not a verdict on the bench. The build of the mutated design with the main bench had not finished after the default 60 minutes (``make had not finished after 60 minutes``). ``signoff/ra_chip_1v1.toml`` now sets ``patience = 2``, and the check alone at 8e41cf3 (``signoff run signoff/ra_chip_1v1.toml -j 6 --only mutants``, own output folder, 50 min beside the end of this run) passed 2 of 2: 30 of 30 over all modules (100%, 1 more proved equivalent) and 19 of 20 in control logic (95%, 2 proved equivalent, 1 set aside), and by the main bench alone 86.7% and 95%. Survivor 101 (``ra_result``, ``start`` inverted in ``header_status``) stands, as in bench-2.
- goals: 6 of 7. cells added 2,018 (at most 2,100), nets rerouted 2,073 (at most 2,300), none removed or moved, die and capture rate met; ``ir_drop_mv`` 2.267 against at most 2.26, release 1.0's worst. The worst VDD point is release 1.0's own (``ANTENNA_619`` at 1544.88, 1685.88 um), 8 uV deeper. The row stands in ``signoff/pending``.

Every other check passed: lock, design, size (35,900 logic cells, 6,299 registers), structure (the spare flops raised no item), frozen 5 of 5, equiv 6 of 6 against the whole 1.1 RTL synthesized, crossings, placement, LVS 26 of 26, power, antenna, grid, parasitics, electrical 28 of 28, slack 60 of 60, corners, ir (VDD 2.27 mV at 0.189%, VSS 2.11 mV at 0.176%, at 1.0 times the virus), bench 17 of 17, exceptions, clocks, constrained, sdc, coverage (98.89% of lines and 97.96% of branches with the extra bench, 98.2% and 97.0% by the main bench alone), routing, macros, rtl, DRC with the kit's extra rules (0 counted, 919 markers inside the bond pads' black boxes) and gatesim 24 of 24.

Release 1.0 against release 1.1
-------------------------------

``make release-table`` with release 1.0's figures from release-2's ``ra_chip_ir`` run on ``8_ir_eco`` and its own clock report, and release 1.1's from this run with the clock report below (TNS is the sum of the negative setup slacks in the command's timing facts):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup WNS func, slow (ns)
     - +0.076
     - +0.075
   * - Setup TNS func, slow (ns)
     - 0.000
     - 0.000
   * - Hold func, slow (ns)
     - +0.105
     - +0.108
   * - Setup WNS func, fast (ns)
     - +4.795
     - +4.800
   * - Setup TNS func, fast (ns)
     - 0.000
     - 0.000
   * - Hold func, fast (ns)
     - +0.010
     - +0.009
   * - Setup WNS mbist, slow (ns)
     - +0.076
     - +0.075
   * - Setup TNS mbist, slow (ns)
     - 0.000
     - 0.000
   * - Hold mbist, slow (ns)
     - +0.105
     - +0.108
   * - Setup WNS mbist, fast (ns)
     - +4.795
     - +4.800
   * - Setup TNS mbist, fast (ns)
     - 0.000
     - 0.000
   * - Hold mbist, fast (ns)
     - +0.010
     - +0.009
   * - Setup WNS shift, slow (ns)
     - +11.214
     - +11.206
   * - Setup TNS shift, slow (ns)
     - 0.000
     - 0.000
   * - Hold shift, slow (ns)
     - +0.122
     - +0.125
   * - Setup WNS shift, fast (ns)
     - +18.186
     - +18.191
   * - Setup TNS shift, fast (ns)
     - 0.000
     - 0.000
   * - Hold shift, fast (ns)
     - +0.019
     - +0.033
   * - Clock insertion, latest register, slow (ns)
     - 3.467
     - 3.474
   * - Clock skew, registers, slow (ns)
     - 0.574
     - 0.575
   * - Cells added, removed, moved (against 1.0)
     - start
     - 2,018, 0, 0
   * - Nets rerouted (against 1.0)
     - start
     - 2,073
   * - Spare cells
     - none
     - 1,665 in 111 groups, 20,744 um2, 261.7 nW
   * - Placed cells
     - 48,370
     - 50,402
   * - Utilization (%)
     - 58.3
     - 59.0
   * - Drop VDD (mV)
     - 2.26
     - 2.27
   * - Drop VSS (mV)
     - 2.10
     - 2.11
   * - DRC violations
     - 0
     - 0
   * - LVS
     - PASS
     - PASS
   * - Power on the virus (mW)
     - 71.36
     - 71.65
   * - Verdict
     - PASS
     - FAIL

Hold at fast in func and mbist is ``res_valid``'s output hold against ``res_clk``, 0.009 ns against 0.010 ns: the ECO stage judges register paths only, and the later core clock at the result registers and the ``res_clk`` divider (runs views-3 and views-4) took 1 ps of it.

Order of ending
---------------

The command printed the first checks in this order:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size
     - 1 of 1, 14 of 14, 2 of 2
   * - structure
     - 7 of 7; the 111 spare flops, whose clock and reset pins are tied low, raised no item
   * - frozen
     - 5 of 5: ports, pins, pin order, outline and placement of release 1.0's ``8_ir_eco`` unchanged
   * - equiv
     - 6 of 6 against the whole 1.1 RTL synthesized, after 5,356 s
   * - crossings
     - 15 of 15
   * - placement
     - 3 of 3
   * - lvs
     - 26 of 26, after 7,032 s

The function group (bench, coverage and mutants with the two benches) spent most of the run in single-threaded C++ builds of the benches.

Own checks
----------

``make signoff`` ran them after the command: power-search (3,154 s), power-window, reset-x, scan-shift (216 s), clock-report and floorplan passed, and the target ended ``6 passed, 1 failed`` (the command's verdict) with exit status 2 at 03:44. Before that, each had been run by hand on the same database in its own output folder:

- ``make scan-shift FINAL=build/ra_chip/9_eco_1v1.odb``: 29 passed, 0 failed, on the chain report of eco-1v1-3 (8 chains, longest 788 flops).
- ``make reset-x`` on the 1.1 synthesis: 28 passed, 0 failed.
- ``signoff run signoff/ra_chip_search.toml -D stage=9_eco_1v1 -j 4 --only power``: 65.522 mW in the search phase over its window (``SIGNOFF PARTIAL``, the power check alone), against 65.224 mW on release 1.0's layout (release-2).
- ``make check-floorplan PLACED=build/ra_chip/9_eco_1v1.odb FLOORPLAN_START=build/start_1v0/build/ra_chip/2_3_scan.odb``, the form that ``make signoff`` runs: passed, with 8 chains of 787 and 788 flops and 111 spare flops outside them with every input tied; ``make check-floorplan-1v1-bad`` on the same database reported both planted faults.

The working tree was moved from 07f5095 to a later commit while the command ran; between the two only documents, records and the Makefile's ``release-table`` target changed, so the own checks that ``make signoff`` runs after the command are those of 07f5095.
- ``make clock-report FINAL=build/ra_chip/9_eco_1v1.odb`` with this run's slow parasitics: insertion 3.474 ns, skew 0.575 ns, 5,767 registers, the 12 macro clock pins within the limit (3 passed).
- ``make power-window-check`` with this run's virus activity and the search run above: 4 of 4 bounds equal the bench's prints.
