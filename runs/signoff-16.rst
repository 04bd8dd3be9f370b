signoff-16: sign-off of release 1.2's IR ECO
============================================

``make signoff-ir RECORD=--record THREADS=8`` on ``9_ir_eco`` of run ir-1v2-1, the second half of ``make signoff``. It started at 14:32 in the build folder of signoff-15, whose instance power the IR ECO had read, and ran beside CI and the views of views-8. It runs ``signoff run signoff/ra_chip_1v2_ir.toml``, then the own checks on ``9_ir_eco``. The command printed, after 44 minutes::

    SIGNOFF PASS ra_chip_1v2_ir: 30 passed; not applicable: rebuilt, levels, faults, record

and wrote 19 figures to ``runs/signoff.csv`` under ``ra_chip_1v2_ir`` (``setup_slack_ns=0.044685``, ``hold_slack_ns=0.036456``, ``power_mw=71.959``, ``cell_area_um2=8.3007e+05``, ``wire_length_um=4.9352e+06``).

Checks
------

- frozen 8 of 8 against ``8_hold``: ports, pins, pin order, outline, logic, netlist, placement and clock tree unchanged.
- lock, design, size (37,167 logic cells against 46,500), structure, equiv 6 of 6, antenna, placement, bench 17 of 17, parasitics, crossings, electrical 28 of 28, corners, slack 60 of 60, grid, power, clocks, constrained, exceptions, sdc, coverage, routing, ir, gatesim, rtl, macros, mutants, LVS 26 of 26 (1,274 s) and DRC with the kit's extra rules (2,686 s; 0 shapes of the database missing from the GDS, 0 cells differing) passed.
- goals 8 of 8: ``ir_drop_mv`` 2.098 (at most 2.26), cells added, removed, resized and moved 0 each (at most 0), ``nets_rerouted`` 501 (at most 570), capture rate 50 words/us and die area met.
- ir: static drop at 1.0 times the virus, VDD 2.10 mV and VSS 2.04 mV (``ir/VDD.log``, ``ir/VSS.log``), against 1.6%. On ``8_hold`` signoff-15 read 2.32 mV and 2.04 mV. The instance power of this run is 55.3987 mW against 55.3990 mW on ``8_hold``.
- Timing from the command's timing facts (``worst`` rows), in ns, with signoff-15's figure on ``8_hold`` in brackets where it differs. mbist reads as func.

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
       - +0.045 (+0.072)
       - +3.147 (+3.173)
       - +3.998 (+3.999)
       - +0.134
       - +0.112
       - +0.036
     * - shift
       - +11.311 (+11.305)
       - +15.994 (+15.988)
       - +18.320 (+18.307)
       - +0.261 (+0.278)
       - +0.156 (+0.169)
       - +0.099 (+0.100)

  The worst setup path at slow is the same as on ``8_hold``, from ``g_slice[0].column_mask[62]`` to ``u_mustrepair.read_row[4]``. It lost 27 ps in the IR ECO's rerouting, and the paths to ``read_row[0]`` and ``read_row[1]`` come next (+0.061 and +0.067 ns). The ECO changes no cell, so the loss lies in the redrawn wires of nets on that path.

Drop maps
---------

``make drop-maps IR_RUN=build/signoff/ir IR_ODB=build/ra_chip/9_ir_eco.odb IR_WORKLOAD=1v2 IR_STAGE=after`` on this run's voltage files, by hand once the ir check had passed: ``runs/ir-1v2-vdd-after.png`` and ``runs/ir-1v2-vss-after.png``, on the scale of the maps before (2.5 mV to full red). VDD's worst point is now 2.098 mV at the core_clk trunk buffer ``clock_trunk_434335`` (1365.8, 1686.4) um, under a TopMetal2 VDD strap 3 um away. VSS's is 2.041 mV at ``clock_trunk_534334``, as before.

Own checks
----------

``make signoff-ir``'s own checks after the command, in ``build/signoff/own_ir``: 6 passed, 0 failed. power-search 66.229 mW on ``9_ir_eco``; power-window, both windows equal the bench's prints; scan-shift on ``9_ir_eco`` 29 passed; clock-report with this run's slow parasitics, insertion 3.455 ns and skew 0.400 ns against 3.5 and 0.6 ns, 12 macro clock pins within the limit; drop-maps redrew the four maps of both halves byte for byte as committed.
