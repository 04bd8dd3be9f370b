signoff-10: the record run of release 1.1
=========================================

``make signoff RECORD=--record THREADS=7`` at 07f5095, in the working tree of eco-1v1-3's build folder. ``make start-1v0`` and ``make eco-1v1`` found their stamps unchanged and rebuilt nothing (release 1.0's ``7_eco.def``, ``8_ir_eco.def`` and ``8_ir_eco.v`` matched ``signoff/start_1v0.sha``), and ``signoff run signoff/ra_chip_1v1.toml -j 7 --record`` started at 22:45 on ``9_eco_1v1``, to be followed by the own checks. The flow's figures are those of run eco-1v1-3.

Reported so far
---------------

At this record's commit the command had printed, in the order of their ending:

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

Own checks run beside it
------------------------

Run by hand on the same database while the command ran, each in its own output folder; ``make signoff`` runs them again after the command:

- ``make scan-shift FINAL=build/ra_chip/9_eco_1v1.odb``: 29 passed, 0 failed, on the chain report of eco-1v1-3 (8 chains, longest 788 flops).
- ``make reset-x`` on the 1.1 synthesis: 28 passed, 0 failed.
- ``signoff run signoff/ra_chip_search.toml -D stage=9_eco_1v1 -j 4 --only power``: 65.522 mW in the search phase over its window (``SIGNOFF PARTIAL``, the power check alone), against 65.224 mW on release 1.0's layout (release-2).
- ``make check-floorplan PLACED=build/ra_chip/9_eco_1v1.odb FLOORPLAN_START=build/start_1v0/build/ra_chip/2_3_scan.odb``, the form that ``make signoff`` runs: passed, with 8 chains of 787 and 788 flops and 111 spare flops outside them with every input tied; ``make check-floorplan-1v1-bad`` on the same database reported both planted faults.

The working tree was moved from 07f5095 to a later commit while the command ran; between the two only documents, records and the Makefile's ``release-table`` target changed, so the own checks that ``make signoff`` runs after the command are those of 07f5095.
