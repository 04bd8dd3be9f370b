signoff-14: sign-off of release 1.2 on route-11
===============================================

``make signoff RECORD=--record THREADS=14`` at 7cda414 on route-11's ``8_hold``, started at 06:40 once ``make build/ra_chip/8_hold.odb build/ra_chip/8_hold.gds`` had ended. The own checks were also run by hand beside the command, into ``build/signoff/own_hand``, with the command's slow parasitics for the clock report.

The command printed, after 55 minutes::

    SIGNOFF PASS ra_chip_1v2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and wrote 19 figures to ``runs/signoff.csv`` (``power_mw=71.959``, ``setup_slack_ns=0.072061``, ``hold_slack_ns=0.036454``, ``synth_cells=37246``, ``cell_area_um2=8.3005e+05``, 67,555 timed endpoints). The record check wrote them and compared none, as it does under ``--record``.

Checks
------

::

    PASS  equiv        6 of 6 items passed, 208 s
    PASS  bench        17 of 17 items passed, 296 s
    PASS  electrical   28 of 28 items passed, 372 s
    PASS  slack        60 of 60 items passed, 389 s
    PASS  gatesim      24 of 24 items passed, 535 s
    PASS  power        5 of 5 items passed, 646 s
    PASS  mutants      2 of 2 items passed, 715 s
    PASS  ir           2 of 2 items passed, 744 s
    PASS  lvs          26 of 26 items passed, 1730 s
    PASS  drc          3 of 3 items passed, 3319 s

- lock, design, size, structure, antenna, placement, crossings, grid, parasitics, corners, clocks, exceptions, constrained, sdc, coverage, macros, routing, rtl and goals passed as well. DRC ran with the kit's extra rules and left uncounted the 919 markers inside black boxes where a bond pad meets its I/O cell (Pad.fR on Metal2 to TopMetal2).

- Timing from the command's timing facts (``timing/MODE/CORNER/sta.tsv``, worst setup and hold endpoint, recovery and removal left out), in ns. mbist reads as func.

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

  The worst setup path at slow ends at ``u_mustrepair.read_row[4]``, and the worst hold at fast at a column-count macro's ``A_DIN[60]``. In shift the worst hold at fast is a scan input of a search lane register (``entry_column[3]_reg/SCD``), and the five endpoints that missed in signoff-13 now meet hold.
- Power on the virus window: 71.96 mW (55.40 mW from the power report's instances, 7.49 mW of it in the pads, and 8 times 2.07 mW for the banks' CLEAR writes). Static drop at 1.0 times that power: VDD 2.32 mV (0.19%), VSS 2.04 mV (0.17%) (``ir/VDD.log``, ``ir/VSS.log``).
- Coverage 98.5% of lines and 97.4% of branches by the main bench, mutants 86.7% by the main bench and 95% in control logic, survivor 100 (``ra_result``, ``start`` inverted in ``header_status``), as in signoff-12.

Own checks
----------

Run by hand beside the command, 6 passed and none failed:

- reset-x: 28 passed. scan-shift on ``8_hold``: 29 passed. Floorplan and scan check: passed, 8 chains of 789 and 790 flops, no spare flops, the pads in the specification's order, 54.7% utilization at the start.
- power-search: 66.229 mW over the search window on ``8_hold``. power-window: both windows of the configurations equal the bench's FIGURE lines (virus 7,157.201 to 170,144.893 ns, search 1,204,510.969 to 1,224,929.269 ns).
- clock-report on ``8_hold`` with this run's slow parasitics: insertion 3.455 ns and skew 0.408 ns against 3.5 and 0.6 ns (route-11 gives the report).
- ``make pin-table`` and ``make cell-split`` on this run and ``8_hold`` gave the integration note's pin tables and 37,177 synthesized standard cells, 10 removed by the flow and 50,605 in the layout.

``make signoff`` then ran the own checks itself after the command, in ``build/signoff/own``, and ended with ``7 passed, 0 failed`` at 07:44: the command (3,327 s), power-search (66.229 mW), power-window, reset-x (28 passed), scan-shift (29 passed), clock-report (3.455 ns and 0.408 ns, the same figures) and the floorplan check.
