route-5: the ECO stage on route-4
=================================

``make eco THREADS=8`` on route-4's finished database (``6_final``), with the ECO stage of this record's commit: two rounds, each with an extraction session and a session that buffers by rule, routes the changed nets incrementally, repairs antennas and saves (``doc/plan.rst``, ECO on the finished database). Every earlier stage's stamp matched, so nothing before the ECO was rebuilt. The layout picture is ``final-route-5.png``. Figures are the flow's own extraction at slow (capacitance times 1.12), which on route-4 read the same WNS, TNS and electrical counts as signoff-4.

A first try, before this stage, ran the resizer's ``repair_design`` and ``repair_timing -setup`` with buffering on the same database. In its session it reported setup met at +0.044 ns; extraction after routing read -0.569 ns on the same worst path, with 40 electrical misses left. Over 400 sampled nets longer than 80 um, the extracted wire capacitance is 1.24 times the placement estimate (median; 1.51 at the 90th percentile) that the resizer uses for every net that it changes, and its repair buffers were legalized up to 250 um from their places. The rule-based stage replaced it.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - Round 1: extraction
     - 1
   * - Round 1: edits, incremental detailed route (7 min), one antenna round, save, extraction and reports
     - 26
   * - Round 2: extraction
     - 1
   * - Round 2: edits, incremental detailed route (7 min), save, extraction and reports
     - 16
   * - GDS with seal ring and fill (``make signoff``'s first step)
     - 5

Figures
-------

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Electrical misses at slow (pads left out)
     - Edits
   * - route-4 final database
     - -0.602
     - -9.555
     - +0.015
     - 68 (65 slew, 3 load)
     -
   * - after round 1
     - -0.224
     - -1.470
     - +0.028
     - 4 (slew at one bank's BIST data pins)
     - 44 buffers at macro inputs, 3 at macro outputs, 9 after slow gates, 3 hold buffers; 107 nets changed, 48 routed nets redrawn; 4 antenna nets, repaired in one round
   * - after round 2 (``7_eco``)
     - +0.066
     - 0
     - +0.036
     - 0
     - 1 buffer at macro inputs, 4 after slow gates, 2 hold buffers; 14 nets changed, 7 routed nets redrawn; no antenna net

The round-1 worst path, from bank slice 0's ``read_word[36]`` to the must-repair unit's ``fetched_row[4]``, had a ``nand3_1`` driving 68 fF with a 0.94 ns edge and a ``nor4_2`` after it with a 0.78 ns edge; each got a buffer. After round 1 the worst path started at slice 0's ``extract_any`` and had three ``nor2_2`` gates with edges of 0.62 to 0.70 ns on 95 to 107 fF, which round 2 buffered. The final worst path (+0.066 ns) runs from slice 5's ``read_word[59]`` to the same register.

The final layout has 48,375 cells and 806,223 um2 of cell area, 58.3% of the core (route-4: 48,303 and 805,223 um2). Detailed routing ended with no marker in both rounds.

The ECO reads only the slow corner for its electrical rule. The sign-off command judges slew at typical and fast as well (signoff-4: 28 and 27 pins there, against 65 at slow); signoff-5 shows whether the repairs at slow covered them.
