route-10: release 1.2's layout
==============================

``make build/ra_chip/7_eco.odb build/ra_chip/7_eco.gds`` in the build folder of route-7 to route-9, on 0b0966f (the RTL of e6060ad, the resize stage that buffers slow gates, and the flow pinned at 14 threads), from synthesis to the ECO. Every stage ran once up to the final database, and the ECO stage ran three times (see below). The layout picture is ``final-route-10.png``.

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
     - 37,167 logic cells, 6,318 flops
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
     - ideal clocks, before repair
   * - Resize
     - 4
     - +0.003
     - 0
     - -0.421
     - the repair stopped at -2.233 ns (35 endpoints); 12 buffers after slow gates and a second repair met timing
   * - Detailed placement
     - 3
     - -0.292
     - -1.663
     - -0.446
     - placement estimate 2,185 overflows, on the core's east and west edges
   * - Clock tree and its repairs
     - 12
     - -0.264
     - -0.345
     - -0.067
     - the repair stage itself read +0.001 ns
   * - Global routing
     - 6
     - -0.123
     - -0.429
     -
     - no overflow after 12 extra iterations; 58.9%
   * - Detailed routing
     - 18
     -
     -
     -
     - 0 violations
   * - Routed repair
     - 25
     - -1.257 before
     - -35.9 before
     - -0.247 before
     - extracted parasitics
   * - Final
     - 1
     - -0.759
     - -16.8
     - +0.024
     - 50,534 cells, 828,626 um2, 58.9%

Against route-6 (release 1.0), the placement and global route read better (-0.292 against -0.183 after placement, -0.123 against -0.573 at global route) and the final database worse (-0.759 against -0.602 ns). Hold in these sessions is the worst over the slow and fast corners with the result ports left out, and is not a sign-off figure.

ECO
---

The first ECO, two rounds of the stage of route-6, gave -0.188 ns after round 1 and -0.063 ns, TNS -0.376 ns and hold +0.035 ns after round 2, with no electrical miss. Its worst path ran from ``g_slice[5].u_slice.read_word[45]_reg`` to ``u_mustrepair.read_row[4]_reg`` through a repair buffer on a long wire::

     1    0.441    1.144    0.750    6.288 v wire34898/X (sg13g2_buf_2)
     1    0.018    0.102    0.765    7.052 v wire34897/X (sg13g2_buf_2)

The slow-gate rule skips buffers, so a further round would not have touched it. The stage now also gives a buffer smaller than ``sg13g2_buf_8`` on a failing path whose edge exceeds 0.5 ns that cell (de2983f), and runs three rounds. The first try of that stopped in round 1 (``replace_cell`` takes one lib cell, and three corners were loaded; 75f6bd0). The second ran all three rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - WNS (ns)
     - TNS (ns)
     - Hold in the session (ns)
   * - ``7_1_eco``
     - 39 buffers at macro inputs, 7 at macro outputs, 18 after slow gates, 5 buffers upsized
     - -0.046
     - -0.180
     - -0.166
   * - ``7_2_eco``
     - 4 at macro inputs, 6 after slow gates, 4 upsized
     - -0.024
     - -0.024
     - +0.035
   * - ``7_eco``
     - 2 after slow gates
     - -0.024
     - -0.024
     - +0.035

The last miss lay on a 40-gate path inside bank slice 3, from ``read_word[0]_reg`` to ``extract_many_reg``, with no gate edge over 0.5 ns and the launching register's clock 1.1 ns later than the capturing one's at the slow corner, so the ECO's rules had nothing left to do.

A session with the fast corner alone and 7_1_eco's extracted parasitics also found hold misses that the three-corner sessions read as met: ``A_BIST_ADDR[2]`` of banks 2 and 0 by 0.17 and 0.14 ns, ``A_BM[63]`` of bank 2 by 0.08 ns, and ``res_data[4]``, ``res_valid``, ``res_data[6]`` and ``res_data[7]`` by 0.12 to 0.05 ns.

Rounds at one corner
--------------------

``make hold`` (``eco_corner.tcl``) follows the ECO with rounds that each load one corner with its extracted parasitics (00b4938, c1ca108). A first order, sizing at slow before hold at fast with a margin of 0.05 ns, swapped pins on two gates: the resizer read +0.063 ns and the routed result -0.000 ns, so the hold round now comes first and each sizing round aims at 0.15 ns.

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Before
     - After (own extraction)
   * - ``8_1_hold``, fast corner
     - a ``sg13g2_dlygate4sd3_1`` before ``res_data[4]`` to ``[7]`` and ``res_valid``, then hold repair; 10 nets changed
     - hold -0.123 ns
     - hold +0.019 ns; result pads +0.094 ns or more
   * - ``8_2_setup``, slow corner
     - 7 cells up, 8 pin swaps (predicted +0.140 ns)
     - -0.025 ns
     - -0.001 ns
   * - ``8_hold``, slow corner
     - 2 cells up, 9 pin swaps
     - -0.001 ns
     - +0.012 ns, TNS 0

The second sizing round was added after the first: its result (-0.0008 ns in the sign-off command's first timing check, which was then stopped) was kept as ``8_2_setup`` and the second round run on it alone. Each sizing round gained far less on the routed wires than the resizer predicted, so the 0.012 ns are thin.

The sign-off command's first timing checks on that result (also stopped) then read func and mbist setup +0.012 ns and hold +0.036 ns, and shift-mode hold -0.130 to -0.145 ns at the three corners on one path: ``spi_cs_n`` into ``u_spi_select_sync.stage1_reg``, whose four delay cells from the clock stage fell short once the tree and the wires were final. A last round (bca77ee) loads the shift SDC with the three corners and their extracted parasitics and puts delay cells after each tester input's pad that misses, as the clock stage does. It put one cell after ``spi_cs_n`` (-0.136 to +0.114 ns on the estimate) and read shift hold +0.009 ns and setup +11.536 ns after extraction. The sizing round's result is ``8_3_setup`` and this round's ``8_hold``, the hand-off: 50,660 cells, 830,402 um2 of cell area, 59.0% utilization.

The rounds after ``8_1_hold`` were run one at a time as they were added, each on the result of the one before it; the build folder's outputs were renamed and their dates set so that make took them as built, since each rule's own inputs had not changed. A build from a clean checkout runs the same chain in one go; that was not done here.
