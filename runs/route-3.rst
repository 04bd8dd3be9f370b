route-3: first layout through the routed repair stage
=====================================================

The flow ran with eight threads from the clock tree to the GDS (``make gds THREADS=8``), on route-2's placement, with the global route stage starting incremental routing before legalization. Synthesis, the RTL and the placement are unchanged from route-2. The layout picture is ``final-route-3.png``.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Clock tree and its repair (4_1_tree, 4_cts)
     - 19
   * - Global routing (5_1_grt)
     - 12
   * - Detailed routing (5_2_route)
     - 46
   * - Routed repair (5_3_repair)
     - 75
   * - Final stage and GDS with seal ring and fill
     - 4

Global and detailed routing
---------------------------

The clock tree stage gave exactly route-2's figures (WNS -0.220 ns, TNS -0.862 ns, hold -0.040 ns). Global routing had no overflow, and its timing equals route-2c's (WNS -0.718 ns, TNS -3.997 ns, hold -1.169 ns on global-route parasitics, 48,221 cells, 58.2%).

Detailed routing reached zero markers in the thirteenth pass, where the scratch run of route-2c was stopped after the ninth at 27::

    25736  9314  8740  333  50  31  28  27  27  10  7  7  0

check_antennas then found 36 nets over the ratio.

Routed repair
-------------

The repair stage extracted the routed wires with the kit's rules, scaled as the sign-off corners are. Before repair, WNS was -1.633 ns on 66 endpoints (the BIST compare into ``u_core.g_slice[3].u_slice.bist_mismatch_reg``), TNS -18.79 ns and hold -0.213 ns. Sizing (60 cells) and pin swaps (30) brought setup to -0.013 ns on the old wires, and 76 hold buffers brought hold to +0.030 ns. 559 nets changed. The router then routed every signal net again along its guides, reaching zero markers in the seventeenth pass::

    25673  9357  9172  384  52  36  34  33  33  14  7  7  1  1  1  1  0

Three rounds of diode repair took the antenna nets from 33 to 5, 1 and 0.

.. list-table::
   :header-rows: 1

   * - Figure (slow, func)
     - before repair, extracted
     - after reroute, extracted
     - final stage, placement parasitics
   * - WNS
     - -1.633 ns
     - -1.853 ns
     - +0.157 ns
   * - TNS
     - -18.79 ns
     - -226.2 ns
     - 0
   * - Hold
     - -0.213 ns
     - -0.048 ns
     - +0.051 ns

The final stage ends with 48,459 cells, 804,828 um2 of cell area and 58.3% utilization.

Open
----

The stage's own extraction after the reroute reads far worse than before it (TNS -226.2 ns against -18.79 ns), and the cause is not known yet. Its worst path (``u_core.g_slice[3].u_slice.extract_many_reg``, -1.853 ns) passes through a chain of 19 ``rebuffer`` cells left by the global route stage's repair, and the second worst (``u_core.u_phase.line_value[4]_reg``, -1.732 ns) starts 0.72 ns later on the clock than it ends. The second extraction runs in the same session as the first, after ``adjust_rc`` has been applied, which has not yet been ruled out. The sign-off command's own timing of this layout is the figure that counts, and its full run had not finished at the time of writing. In that run the antenna and crossings checks found nothing to fail, and equivalence with the synthesized netlist passed.

Later finding
-------------

The second extraction in one session was the cause. A fresh session that loads ``5_3_repair.odb`` and extracts once reads WNS -0.754 ns, TNS -5.156 ns and hold +0.019 ns, which is what sign-off found (signoff-2); a second extraction in that same session reads -1.853 ns and -226.2 ns again. Sign-off also found that the stage's extraction before saving had dropped the router's patches (41,390 Metal2 areas under the minimum). The repair stage now saves without a second extraction, and the final stage extracts after writing its outputs.
