signoff-17: release 1.2 by one make signoff from a clean checkout
=================================================================

``make signoff THREADS=8`` in a fresh clone of main at 002eaec, with ``build`` linked to an empty folder. It started at 16:13 and ended at 20:14 with exit status 0, 4 h 1 min in one go,, with only light reads and edits beside it. The flow ran at its pinned 14 threads. No ``RECORD`` or ``RELEASE`` was given, so the record check compared each configuration's figures with ``runs/signoff.csv`` as signoff-15 and signoff-16 had written it.

Verdicts, each from the command's own last line (``build/signoff/own/signoff.log`` and ``build/signoff/own_ir/signoff.log``)::

    SIGNOFF PASS ra_chip_1v2: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ra_chip_1v2_ir: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check reads ``../shared/lock`` beside the project, and the clone's folder had none, so it had nothing to compare. ``signoff lock`` in the working tree of main, whose ``signoff/`` holds the same limits, printed ``LOCK PASS`` (0 of 1 locked files missing or changed).

Layout
------

The chain built every stage once, in order. Times from the databases' write times:

.. list-table::
   :header-rows: 1

   * - Stages
     - Ended
     - Minutes
   * - synthesis, floorplan, macros, scan, grid
     - 16:14
     - 1
   * - global placement, resize, detailed placement
     - 16:24
     - 10
   * - clock tree and its repairs
     - 16:35
     - 11
   * - global routing
     - 16:42
     - 7
   * - detailed routing
     - 16:59
     - 17
   * - routed repair and final
     - 17:26
     - 27
   * - ECO, three rounds
     - 17:49
     - 23
   * - hold, two sizing rounds, shift round (``8_hold``) and its GDS
     - 18:11
     - 22
   * - sign-off of ``8_hold`` and its own checks
     - 19:01
     - 50
   * - IR ECO (``9_ir_eco``) and its GDS
     - 19:24
     - 23
   * - sign-off of ``9_ir_eco`` and its own checks
     - 20:14
     - 50

All 42 databases, DEFs and netlists of the build folder, from ``1_synth.v`` to ``9_ir_eco``, equal byte for byte those of the build folder in which route-11 built ``8_hold`` and ir-1v2-1 built ``9_ir_eco``, the layouts that signoff-15 and signoff-16 signed off. The two GDS files differ from those in their date records and in the order of elements. Read with a short script outside the repository, every one of the 294 cells of each holds the same elements as before.

So the layout of release 1.2 is what its flow builds from committed files in one run, at the pinned thread count.

Frozen design, ``8_hold``
-------------------------

``signoff run signoff/ra_chip_1v2.toml``, 2,688 s. Of its 116 figures, 115 equal signoff-15's; the one that differs is the RTL simulation's run time (7.8 s against 8.2 s). Record 21 of 21. So: setup +0.072 ns at slow, hold +0.036 ns at fast in func and mbist, shift hold +0.100 ns, 71.959 mW on the virus window, drop VDD 2.32 mV and VSS 2.04 mV, 37,167 logic cells against 46,500. Electrical 28 of 28, slack 60 of 60 and LVS 26 of 26 passed, and DRC with the kit's extra rules was clean. Those extra rules leave 919 markers inside black boxes, where a bond pad meets its I/O cell, and the command does not count them.

Own checks, 7 passed, 0 failed:

- power-search: 66.229 mW.
- power-window: passed.
- reset-x: 28 passed.
- scan-shift: 29 passed.
- floorplan and scan check: passed (chains of 790, 790, 790, 790, 790, 790, 789 and 789 flops, 54.7% at the start).
- clock-report: insertion 3.455 ns and skew 0.408 ns, against 3.5 and 0.6 ns, with the 12 macro clock pins within the limit.

IR ECO, ``9_ir_eco``
--------------------

``make`` wrote ``9_ir_eco`` from this run's ``8_hold`` and instance power, equal to ir-1v2-1's. Its detailed route took 13 minutes.

``signoff run signoff/ra_chip_1v2_ir.toml`` took 2,649 s. Of its 121 figures, 120 equal signoff-16's, the RTL simulation's run time aside. The checks:

- record: 21 of 21.
- frozen: 8 of 8.
- goals: 8 of 8. Drop 2.098 mV against at most 2.26. No cell added, removed, resized or moved. 501 rerouted nets against at most 570.
- timing: setup +0.045 ns at slow, hold +0.036 ns at fast, shift hold +0.099 ns.
- drop: VDD 2.10 mV and VSS 2.04 mV.
- LVS 26 of 26; DRC clean in 2,642 s.

Own checks, 6 passed, 0 failed:

- power-search: 66.229 mW.
- power-window: passed.
- scan-shift on ``9_ir_eco``: 29 passed.
- clock-report: insertion 3.455 ns, skew 0.400 ns.
- drop-maps: drew the four maps into the clone's ``runs/``, and ``git status`` there stayed clean, so they equal the committed ones byte for byte.

``make pin-table`` on this run's IR ECO sign-off (``build/signoff/ir``) printed the same tables as on signoff-16's, so the integration note's pin figures hold for this run too.

Not run here: the release bars (``RELEASE=--release``), and a second thread count.
