signoff-15: the frozen design of release 1.2 with the planned size of 31,000 cells
=================================================================================

``make signoff-frozen RECORD=--record THREADS=7`` at e300e72 on route-11's ``8_hold``, the first half of ``make signoff``, started at 09:45 in the build folder of signoff-14. The flow's stamps were unchanged, so no stage ran again. The locked limits now state ``cells = 31000``, and ``signoff/pending`` is empty.

The command printed, after 60 minutes::

    SIGNOFF PASS ra_chip_1v2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record wrote 19 figures to ``runs/signoff.csv``, each the same as signoff-14's, so the file did not change.

Checks
------

- size: ``37167 cells (at most 46500), buffers and ties aside; 31000 planned``. The command counts 37,246 synthesized cells (``synth_cells``) and 6,318 registers.
- Timing from the command's timing facts (``timing/MODE/CORNER/sta.tsv``, the ``worst`` rows), in ns. mbist reads as func. Every figure equals signoff-14's.

  .. list-table::
     :header-rows: 1

     * - Mode
       - Setup slow
       - Setup typ
       - Setup fast
       - Hold slow
       - Hold typ
       - Hold fast
     * - func, mbist
       - +0.072
       - +3.173
       - +3.999
       - +0.134
       - +0.112
       - +0.036
     * - shift
       - +11.305
       - +15.988
       - +18.307
       - +0.278
       - +0.169
       - +0.100

- ir: VDD 2.32 mV (0.194%) and VSS 2.04 mV (0.170%) at 1.0 times the virus, both worst at ``clock_trunk_534334`` (1365.84, 1474.71 um), against 1.6%. Power 71.959 mW on the virus window.
- electrical 28 of 28, slack 60 of 60, LVS 26 of 26, DRC with the kit's extra rules clean (3,600 s; 919 markers inside black boxes where a bond pad meets its I/O cell, not counted). Coverage 98.5% of lines and 97.4% of branches by the main bench, mutants 86.7% and 95% in control logic, survivor 100. Every other check passed as in signoff-14.

Own checks
----------

``make signoff-frozen`` ran its own checks after the command, in ``build/signoff/own``: 7 passed, 0 failed.

- power-search: 66.229 mW over the search window on ``8_hold``. power-window: both windows equal the bench's prints.
- reset-x: 28 passed. scan-shift on ``8_hold``: 29 passed. Floorplan and scan check: passed.
- clock-report on ``8_hold`` with this run's slow parasitics: insertion 3.455 ns, skew 0.408 ns, 12 macro clock pins within the limit.

This run's instance power file (``power/instances.tsv``) equals signoff-14's byte for byte. It is the power that the IR ECO of run ir-1v2-1 reads.
