release-2: make signoff RELEASE=--release from an empty build folder
====================================================================

``make signoff THREADS=6 RELEASE=--release`` in a fresh clone of 0d8682f (the commit that pins the flow's OpenROAD thread count at 8), with ``build`` a link to an empty folder, from 09:25. The flow ran at 8 threads and the two sign-off branches at 6 jobs each, beside other work on the machine.

Layout
------

Every stage report equalled route-6's, the layout of release 1.0:

.. list-table::
   :header-rows: 1

   * - Stage
     - release-2
     - route-6
   * - placement (``3_3_place``)
     - WNS -0.183 ns, TNS -0.972 ns
     - the same
   * - clock tree (``4_cts``)
     - WNS -0.071 ns, hold +0.023 ns
     - the same
   * - global route (``5_1_grt``)
     - WNS -0.573 ns, 58.2%
     - the same
   * - final (``6_final``)
     - WNS -0.602 ns, TNS -9.555 ns, hold +0.015 ns
     - the same
   * - ECO (``7_eco``)
     - WNS +0.074 ns, TNS 0, hold +0.032 ns, 48,370 cells, 58.3%
     - the same
   * - IR ECO (``8_ir_eco``)
     - VSS strap with 5 via stacks, 51 nets cleared
     - the same

The synthesized netlist and ``5_3_repair.odb`` are byte for byte release 1.0's, and so are ``7_eco.def``, ``8_ir_eco.def`` and ``8_ir_eco.v``, whose sums are now ``signoff/start_1v0.sha``. So the flow at its pinned thread count rebuilds release 1.0 exactly. The flow took 3 h 9 min to the frozen GDS, slower than route-6 because of the machine's other load. Only one thread count was run; the pin makes a second count unnecessary, and whether another count would give another layout was not tested.

Sign-off
--------

The frozen configuration (``signoff/ra_chip.toml`` of 0d8682f) printed ``SIGNOFF PASS ra_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults`` with the release bars, after 2 h 14 min. The record check passed 21 of 21 figures against signoff-9's. Its figures equal release-1's: setup +0.074 ns at slow, hold +0.010 ns at fast (``res_valid``), shift hold +0.019 ns, 71.354 mW on the virus window, drop 2.26 mV on VDD and 2.56 mV on VSS, DRC 0 counted with 591 rules and density (the kit's extra rules are left out at a release), gatesim passing from every start, coverage 98.85% and 97.88%, and mutants 86.7% and 95% by the main bench, which binds at a release.

IR branch and own checks
------------------------

The run went on after this record was first written and ended at 16:14, 6 h 49 min after its start. Make's console output was not kept, so the exit status of the target itself is not on record; each check's log in the build folder (``build/signoff/own`` and ``build/signoff/ir_own``) was read instead, and each ends passing:

- The frozen branch's own checks: power-search 65.224 mW (``SIGNOFF PARTIAL``, the power check alone, as the target expects), power-window 2 of 2, reset-x 28 of 28, scan-shift 29 of 29 (215 s), clock-report 3 of 3 on ``7_eco`` with the run's slow parasitics (latest insertion 3.459 ns, skew 0.566 ns, 5,723 registers, the 12 macro clock pins within the limit) and the floorplan check.
- The IR branch: its power check (71.354 mW), the IR ECO with ``8_ir_eco`` equal to release 1.0's, then ``signoff/ra_chip_ir.toml`` with the release bars, which printed ``SIGNOFF PASS ra_chip_ir: 31 passed; not applicable: rebuilt, levels, faults`` after 2 h 36 min. Record 21 of 21, frozen 9 of 9, goals 8 of 8 (no cell added, removed, resized or moved, 129 nets rerouted against at most 180, drop 2.259 mV against at most 2.56), drop 2.26 mV on VDD and 2.10 mV on VSS, setup +0.076 ns, hold +0.010 ns, 71.356 mW. The same mutant survivors as release-1 (17, 20, 21, 30 and control 101).
- The IR branch's own checks on ``8_ir_eco``: scan-shift 29 of 29 (178 s), clock-report 3 of 3 (latest insertion 3.467 ns, skew 0.574 ns) and the floorplan check.

So the release as one target is recorded in full at 0d8682f: the layout byte for byte release 1.0's, both configurations ``SIGNOFF PASS`` with the release bars, and the 7 and 4 own checks passing.
