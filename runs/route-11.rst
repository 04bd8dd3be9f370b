route-11: release 1.2's layout with chains through the channels
===============================================================

``make build/ra_chip/8_hold.odb build/ra_chip/8_hold.gds`` from an empty build folder, the flow at 14 threads, on the RTL of route-10 (e6060ad) with the clock chains of d3dcfd2 and the first ECO round's tap balance. The chain stopped twice and was restarted from the stage that had changed: at the second ECO round, whose empty ``ECO_CLOCK`` Tcl refused as a boolean (c1bba26), and after ``8_hold``, whose shift-mode hold the sign-off command read as missed (see below). Each restart ran round 1 or the last rounds again with the same results to the picosecond, so the pinned thread count repeats them. The layout picture is ``final-route-11.png``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Notes
   * - Synthesis
     - 1
     -
     -
     -
     - as route-10, 6,318 flops
   * - Floorplan, macros, scan, grid
     - 1
     -
     -
     -
     -
   * - Global placement
     - 5
     - -6.185
     - -1,757.8
     - -0.421
     - ideal clocks, as route-10
   * - Resize
     - 4
     - +0.003
     - 0
     - -0.421
     - as route-10
   * - Detailed placement
     - 3
     - -0.292
     - -1.663
     - -0.446
     - as route-10
   * - Clock tree and its repairs
     - 12
     - -0.264
     - -0.323
     - +0.006
     - the tree's estimated target 3.273 ns (route-10 3.189), latency 3.44 ns at most on placement parasitics
   * - Global routing
     - 6
     - -0.224
     - -0.307
     - -0.191
     - no overflow after the extra iterations; 20.5% of the routing resources
   * - Detailed routing
     - 18
     -
     -
     -
     - 0 violations
   * - Routed repair
     - 26
     - -0.885 before
     - -21.5 before
     - -0.332 before
     - extracted parasitics (route-10: -1.257 before)
   * - Final
     - 1
     - -0.120
     - -1.326
     - +0.020
     - 50,434 cells, 827,568 um2, 58.9%

The clock chains now follow the free space between the macros. A check of the global-route guides of the clock nets against each net's half perimeter, run on ``5_1_grt`` outside the flow, flagged 7 chain nets with at most about 430 um of extra length, where route-10 had 9 with two detours of about 2 mm. The worst path after the final stage runs in bank slice 3 to ``extract_many``, as in route-10.

ECO
---

The first round set the delay cells ahead of the 25 core_clk taps on extracted wires before its other edits (``reports/7_1_eco_clock.txt``). Its target, the latest register of a tap that carries no cell, was 3.573 ns at slow with the SDC's late derate of 1.05 (``clktap_root_934349``). The taps had 45 ``sg13g2_buf_2`` cells from the clock stage and kept, lost or gained cells to 66.

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - WNS (ns)
     - TNS (ns)
     - Electrical misses
   * - ``7_1_eco``
     - clock taps to 66 cells; 43 buffers at macro inputs, 8 at macro outputs, 6 after slow gates
     - +0.006
     - 0
     - 8
   * - ``7_2_eco``
     - 2 at macro inputs, 3 after slow gates
     - +0.055
     - 0
     - 0
   * - ``7_eco``
     - none
     - +0.055
     - 0
     - 0

Hold in these sessions read +0.036 ns with the three corners loaded, which is not a sign-off figure.

Rounds after the ECO
--------------------

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Before
     - After (own extraction)
   * - ``8_1_hold``, fast corner
     - a ``sg13g2_dlygate4sd3_1`` before ``res_valid``, then hold repair; 2 nets changed
     - hold -0.009 ns
     - hold +0.022 ns
   * - ``8_2_setup``, slow corner
     - 5 cells up, pin swaps; 37 nets changed
     - +0.055 ns
     - +0.045 ns
   * - ``8_3_setup``, slow corner
     - 3 cells up, pin swaps; 27 nets changed
     - +0.045 ns
     - +0.074 ns, TNS 0
   * - ``8_hold``, shift SDC, three corners
     - a ``sg13g2_dlygate4sd3_1`` after ``spi_cs_n``, then hold repair on the 63 register endpoints under 0.1 ns with 78 hold buffers; 157 nets changed
     - hold -0.373 ns (``spi_cs_n``)
     - hold +0.100 ns in shift; 50,605 cells, 830,046 um2, 58.9%

The first sizing round lost 10 ps on the routed wires where the resizer predicted a gain, and the second gained 29 ps.

The first ``8_hold`` of this run only put delay cells after the tester inputs (one after ``spi_cs_n``, -0.373 to +0.033 ns on the estimate). The sign-off command's timing check on it (signoff-13, stopped once its checks other than DRC had ended) read shift-mode hold -0.149 ns at slow, -0.112 ns at typical and -0.087 ns at fast on five endpoints: the capture pointer synchronizers' first stages ``g_pointer_sync[0..3].u_write_to_core.stage1_reg`` and ``u_spi.register_write_data[0]_reg``. These are paths between the SPI or fail domain and the core, which in shift mode all run on core_clk through trees of their own; at fast the SPI register launched at 1.037 ns and the core register captured at 1.479 ns (own timing with the command's fast parasitics). The shift round now also repairs hold on register paths to a margin of 0.1 ns, with the shift SDC and the three corners loaded.

Clock insertion and skew
------------------------

``make clock-report`` on the final ``8_hold`` with the slow parasitics of its sign-off run (signoff-14), run by hand beside that run::

    registers 5787, mean insertion 3.351 ns
    latest  3.455 ns at u_core.u_search.g_lane[1].u_lane.frame_column_address[98]_reg/CLK
    earliest 3.047 ns at u_core.g_slice[6].u_slice.remaining[16]_reg/CLK
    PASS insertion: 3.455 ns (limit 3.5)
    PASS skew: 0.408 ns (limit 0.6)
    PASS macros: 12 macro clock pins within the insertion limit

The 12 macro clock pins lead the registers' mean by 0.16 to 0.38 ns. The same report on ``7_1_eco`` with the flow's own extraction gave the same three figures, so the rounds after the clock balance moved no register's clock by a picosecond. The insertion is 45 ps under its limit: it is set by the latest tap's wires, which no delay cell can shorten.
