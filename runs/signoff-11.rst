signoff-11: the record run of release 1.1 after its IR ECO
==========================================================

``make signoff RECORD=--record THREADS=7`` at d86e413, in the build folder of eco-1v1-3 and ir-1v1-1. ``make start-1v0`` found release 1.0's layout unchanged (``7_eco.def``, ``8_ir_eco.def`` and ``8_ir_eco.v`` matched ``signoff/start_1v0.sha``), ``make eco-1v1 ir-1v1`` found their stamps unchanged and rebuilt nothing, and ``signoff run signoff/ra_chip_1v1.toml -j 7 --record`` ran on ``10_ir_1v1``, followed by the own checks. The target took 2 h 3 min in all, beside a flow run of 8 threads (the start of the next release run) and the views of run views-5. The flow's figures are those of runs eco-1v1-3 and ir-1v1-1.

Verdict
-------

``SIGNOFF PASS ra_chip_1v1: 30 passed; not applicable: rebuilt, levels, faults, record``. The record wrote 19 figures to ``runs/signoff.csv`` under ``ra_chip_1v1``; against signoff-10 setup went from +0.075435 to +0.075367 ns, hold from +0.009066 to +0.009083 ns, power from 71.6522 to 71.653 mW, and the wire length by 30 um. ``signoff/pending`` was empty.

- goals 7 of 7: cells added 2,018 (at most 2,100), nets rerouted 2,146 (at most 2,300; 2,073 in signoff-10, before the IR ECO's 44 reroutes and their neighbours), none removed or moved, ``ir_drop_mv`` 2.221 (at most 2.26), die and capture rate met.
- ir: VDD 2.22 mV (0.185%) at ``clkbuf_4_15__f_clktap_root_1231807`` (1431.8, 1216.71 um), VSS 2.11 mV (0.176%) at ``clock_trunk_531791``, at 1.0 times the virus. The VDD point is the own map's (run ir-1v1-1). Drop maps on release 1.0's scale of 2.5 mV: ``runs/ir-1v1-vdd-after.png`` and ``runs/ir-1v1-vss-after.png`` (``make drop-maps IR_RUN=build/signoff/full IR_ODB=build/ra_chip/10_ir_1v1.odb IR_WORKLOAD=1v1 IR_STAGE=after``).
- mutants, with the default time-outs (``patience`` removed) and the bench whose tests are processes of their own: 30 of 30 over all modules (100%, 1 more proved equivalent) and 19 of 20 in control logic (95%, 2 proved equivalent, 1 set aside), 86.7% and 95% by the main bench alone; survivor 101 (``ra_result``, ``start`` inverted in ``header_status``) stands. The check took 2,869 s.
- bench 17 of 17 in 770 s (signoff-10: 11,477 s), coverage 98.89% of lines and 97.96% of branches (98.2% and 97.0% by the main bench alone), gatesim 24 of 24.
- frozen 5 of 5 against release 1.0's ``8_ir_eco``: ports, pins, pin order, outline and placement unchanged. equiv 6 of 6 against the whole 1.1 RTL synthesized (6,299 registers, 3,074 macro inputs).
- slack 60 of 60 and corners: setup +0.075 ns at slow in func and mbist (+3.092 ns typical, +4.799 ns fast), +11.206 ns in shift; hold +0.009 ns at fast in func and mbist (``res_valid`` at the pins), +0.033 ns in shift.
- DRC with the kit's extra rules and density: 0 counted (863 rules; 919 markers inside the bond pads' black boxes, not counted), 6,462 s. LVS 26 of 26. Electrical 28 of 28, routing, antenna, grid, power (71.65 mW, pads 7.49 mW), clocks, sdc, constrained, exceptions, crossings, macros, rtl, size (35,900 logic cells, 6,299 registers), structure, placement, parasitics, lock, design: all passed.

Own checks
----------

``make signoff``'s own pass after the command: 7 passed, 0 failed (the command's line among them).

- power-search: 65.523 mW over the search window on ``10_ir_1v1`` (``signoff run signoff/ra_chip_search.toml -D stage=10_ir_1v1 --only power``).
- power-window: both windows equal the bench's prints (virus 7157.201 to 170144.893 ns, search 1204510.969 to 1224929.269 ns).
- reset-x: 28 passed.
- scan-shift on ``10_ir_1v1``: 29 passed.
- clock-report on ``10_ir_1v1`` with this run's slow parasitics: insertion 3.474 ns, skew 0.575 ns, 12 macro clock pins within the limit.
- floorplan and scan check on ``10_ir_1v1``: passed, 8 chains of 787 and 788 flops, 111 spare flops outside them with every pin tied.

The same six checks had also been run by hand beside the end of the command, into their own log folder, with the same results.

Release 1.0 against release 1.1
-------------------------------

``make release-table`` with release 1.0's figures from release-2's ``ra_chip_ir`` run on ``8_ir_eco`` and its own clock report, and release 1.1's from this run with the clock report above (TNS is the sum of the negative setup slacks in the command's timing facts):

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
     - +4.799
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
     - +4.799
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
     - 2,146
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
     - 2.22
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
     - PASS

Hold at fast in func and mbist is ``res_valid``'s output hold against ``res_clk`` at the pins, 1 ps less than release 1.0's; the ECO stage judges register paths only and does not see it. Shift hold at fast rose by 14 ps from the delay cell of eco-1v1-3.
