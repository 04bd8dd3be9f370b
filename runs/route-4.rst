route-4: the chip rebuilt from synthesis with signoff-2's fixes
===============================================================

``make place THREADS=6`` and then ``make gds THREADS=8`` from a clean build folder, with the flow of this record's commit: flops kept through the generic synthesis passes, the clock tree built in regions, shift-mode hold repair in the clock stage, and a repair stage that saves before any second extraction. The clock tree stage ran three times: the first tree was read and stopped (below), and detailed routing was restarted once when the repair stage's change went in. The layout picture is ``final-route-4.png``.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis, floorplan and placement (6 threads)
     - 22
   * - Clock tree (4_1_tree)
     - 11
   * - Clock repair stages (4_cts)
     - 13
   * - Global routing (5_1_grt)
     - 12
   * - Detailed routing (5_2_route)
     - 54
   * - Routed repair (5_3_repair)
     - 81
   * - Final stage with extraction, GDS with seal ring and fill
     - 6

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Notes
   * - detailed placement (ideal clocks)
     - -0.183
     - -0.972
     - -0.335
     - 35,583 synthesized cells; 41,934 placed, 55.5%
   * - clock stage (placement parasitics)
     - -0.071
     - -0.181
     - +0.023
     - 46,948 cells, 57.9%; 36 hold buffers for shift mode (37 endpoints)
   * - global routing
     - -0.573
     - -0.690
     - -0.297
     - no overflow; 48,131 cells, 58.2%
   * - repair stage, extracted before repair
     - -2.416
     - -30.84
     - -0.111
     - 71 setup endpoints (BIST compare of bank slice 3); 45 resized, 18 pin swaps to -0.001 ns, 90 hold buffers to +0.030 ns on the old wires
   * - final stage, extracted in its own session
     - -0.602
     - -9.555
     - +0.015
     - worst: bank slice 0's ``read_word[36]`` into the must-repair unit's ``fetched_row``; 48,303 cells, 805,223 um2, 58.3%

Detailed routing reached zero markers in 17 passes (16426 9869 9412 339 41 31 30 30 20 19 12 12 1 1 1 1 0) with 47 antenna nets. After the repair, the full reroute reached zero markers in 14 passes, and the diode rounds took the antenna nets from 47 to 4, 1 and 0.

Clock tree
----------

``make clock-report`` on the tree database (placement parasitics):

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ns)
     - Skew (ns)
     - Macro leads (ns)
   * - route-3 (one builder run over the root net)
     - 3.701
     - 0.925
     - -0.05 to 0.29
   * - regions, first try
     - 3.503
     - 0.657
     - -0.153 to 0.264
   * - regions, as committed
     - 3.197
     - 0.327
     - 0.167 to 0.247

In the first try a lane gate's clock pin was moved onto a net between two delay cells, 855 um from its sg13g2_buf_2 driver. That slowed the rest of the chain, so its region's 235 registers and two macros arrived 0.25 ns late, and the gate's own lane arrived late as well. Nets between delay cells now take no moved pin.

On the final layout with the sign-off command's slow-corner parasitics (``make clock-report``, after the command's extraction of route-4): insertion 3.459 ns (limit 3.5), skew 0.565 ns (limit 0.6), mean 3.193 ns over 5,723 registers, macro leads 0.053 to 0.272 ns. Both limits are met, with 41 ps and 35 ps to spare. route-3's tree read 4.212 ns and 1.322 ns on its own routed parasitics.
