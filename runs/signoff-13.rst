signoff-13: sign-off of route-11's first 8_hold (stopped)
=========================================================

``make signoff RECORD=--record THREADS=14`` at c1bba26 on route-11's first ``8_hold``, whose shift round only put delay cells after the tester inputs. The run was stopped after 31 minutes, once every check but DRC had ended, since its timing had failed and the layout was to be built again from ``8_1_hold``. It printed no verdict and wrote no record row, and the own checks after the command did not run.

26 checks had passed and one had failed::

    PASS  equiv        6 of 6 items passed, 110 s
    PASS  electrical   28 of 28 items passed, 288 s
    FAIL  slack        57 of 60 items passed, 292 s
    PASS  gatesim      24 of 24 items passed, 545 s
    PASS  power        5 of 5 items passed, 655 s
    PASS  ir           2 of 2 items passed, 816 s
    PASS  lvs          26 of 26 items passed, 1858 s

- lock, design, size, structure, antenna, placement, crossings, bench (17 of 17), parasitics, grid, corners, exceptions, constrained, clocks, sdc, coverage, macros, rtl, routing and mutants passed as well.
- The slack check failed on hold in shift mode alone::

      fail hold/shift/slow_1p08V_125C: -0.14899 ns (at least 0), u_core.u_capture.write_gray[2]_reg/Q to u_core.u_capture.g_pointer_sync[2].u_write_to_core.stage1_reg/D; 4 of 18946 endpoints miss, by 0.4384 ns in all
      fail hold/shift/typ_1p20V_25C: -0.11242 ns (at least 0), u_core.u_spi.request_data[0]_reg/Q to u_core.u_spi.register_write_data[0]_reg/D; 4 of 18946 endpoints miss, by 0.2938 ns in all
      fail hold/shift/fast_1p32V_m40C: -0.087136 ns (at least 0), u_core.u_spi.request_data[0]_reg/Q to u_core.u_spi.register_write_data[0]_reg/D; 5 of 18946 endpoints miss, by 0.2079 ns in all

  In func the command's timing facts (``timing/MODE/CORNER/sta.tsv``, recovery and removal left out) gave setup +0.074 ns at slow (``u_mustrepair.read_row[4]``), +3.174 ns at typical and +3.999 ns at fast, and hold +0.134, +0.101 and +0.036 ns (fast: a column-counter macro's ``A_DIN[60]``).
- Static drop at 1.0 times the virus: VDD 2.32 mV (0.19%), VSS 2.04 mV (0.17%) (``ir/VDD.log``, ``ir/VSS.log``).
- The own clock report, run by hand with this run's slow parasitics on the same ``8_hold``, passed: insertion 3.455 ns and skew 0.408 ns against 3.5 and 0.6 ns, 5,787 registers with a mean of 3.351 ns, the 12 macro clock pins 0.30 to 0.38 ns ahead of that mean.

DRC was stopped unfinished. The shift round's register hold repair (7cda414) followed from this run (route-11).
