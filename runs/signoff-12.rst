signoff-12: sign-off of release 1.2's layout (not finished)
===========================================================

``make signoff RECORD=--record THREADS=14`` at bca77ee on route-10's ``8_hold``, started at 00:33 once ``make build/ra_chip/8_hold.odb build/ra_chip/8_hold.gds`` had ended. The own checks were also run by hand beside it, into ``build/signoff/own_hand``, with the command's slow parasitics for the clock report. This record was written while the command's DRC was still running, and the working session ended before it finished, so the run printed no verdict and wrote no row to ``runs/signoff.csv``.

Checks that had finished
------------------------

27 passed and none failed; frozen and rebuilt were not applicable::

    PASS  equiv        6 of 6 items passed, 176 s
    PASS  slack        60 of 60 items passed, 266 s
    PASS  gatesim      24 of 24 items passed, 480 s
    PASS  mutants      2 of 2 items passed, 599 s
    PASS  ir           2 of 2 items passed, 614 s
    PASS  lvs          26 of 26 items passed, 1374 s

- lock, design, size, structure, antenna, placement, crossings, parasitics, electrical (28 of 28), corners, grid, bench (17 of 17), clocks (27 of 27), constrained, exceptions, sdc, coverage, power, routing, macros and rtl passed as well.
- Timing from the command's reports, in ns:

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
       - +0.012
       - +3.019
       - +3.995
       - +0.151
       - +0.088
       - +0.036
     * - shift
       - +11.536
       - +16.128
       - +18.291
       - +0.105
       - +0.044
       - +0.009

  The worst setup path is that of route-10, bank slice 3's ``read_word[0]`` into ``extract_many``. Hold at fast is worst between bank slice 1's read and remaining registers, and in shift at a FIFO pointer synchronizer's first stage.
- Static drop on the virus at 1.0 times its power: VDD 2.35 mV and VSS 2.40 mV, 0.20% each (``ir/VDD.log``, ``ir/VSS.log``). The virus power figure itself is printed only at the end of the run and was not read.
- Coverage 98.5% of lines and 97.4% of branches by the main bench, mutants 86.7% by the main bench and 95% in control logic, survivor 100 (``ra_result``, ``start`` inverted in ``header_status``), as in the CI run of 2a03b16.

Not finished: drc (the kit's extra rules were running), goals and record.

Own checks
----------

Run by hand beside the command: 4 passed and 1 failed, and reset-x passed in the same pass.

- power-search: 66.122 mW over the search window on ``8_hold``.
- reset-x: 28 passed. scan-shift on ``8_hold``: 29 passed. Floorplan and scan check: passed, 8 chains of 789 and 790 flops, no spare flops.
- clock-report on ``8_hold`` with this run's slow parasitics: failed::

      registers 5787, mean insertion 3.246 ns
      latest  3.903 ns at u_core.g_slice[2].u_slice.column_mask[59]_reg/CLK
      earliest 2.830 ns at u_core.u_result.res_data[4]_reg/CLK
      FAIL insertion: 3.903 ns (limit 3.5)
      FAIL skew: 1.073 ns (limit 0.6)

  A histogram of the same arrivals put 556 registers of bank slices 2 and 3 (``column_mask``, ``remaining``, ``lowest``) at 3.8 to 3.9 ns and the other 5,231 at 2.83 to 3.45 ns: one branch of the tree is about 0.5 ns late. On route-10's ``7_eco`` with placement parasitics the report had read 3.191 and 0.399 ns. The miss stands in ``signoff/pending``; balancing that branch means building the layout again from the clock stage. power-window was not run by hand.
