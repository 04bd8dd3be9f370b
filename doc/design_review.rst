Design review
=============

The plan was reviewed against the requirements before design work started, by reading concrete cases through it and recomputing its budgets. A second reading of the plan added the cases S1 to S5. Faults found later in the built design are listed from D1. Every fault below was fixed in the plan or in the specification. The last column names the test or run that covers it. A case whose test has not run yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two consecutive words to one row in different banks. The second reads the row count before the first writes it, so a 33-fail row counts 1 and is never forced. Column counts lose updates the same way.
     - serious
     - Three compares with the previous word, each qualified by its valid bit: row for the row count, word address for the column counts, both for the bitmap half.
     - bench run ``test=collisions`` and the datapath unit bench
   * - R2
     - Spares 2 and 2 with a six-entry list. A lane that joins the sweep late branches on other fails first, so the result depends on the number of lanes.
     - serious
     - Every subtree starts when the broadcast holds entry 0, and the result follows the subtrees in order.
     - search unit bench at LANES 4 to 8 and bench run ``test=search``; ``tests/lanes/run.sh`` at LANES 4 and 8
   * - R3
     - SPI read at 25 MHz with ``spi_miso`` launched on the falling edge leaves 4 ns for two pads and a flop. The read handshake also needs more than 20 ns.
     - serious
     - ``spi_miso`` changes on the rising edge at which the host samples the previous bit, and reads carry a dummy byte.
     - bench run ``test=spi``; ``spi_miso`` timing in ``signoff`` run signoff-2 (route-3): setup slack 17.14 ns at slow and 21.00 ns at fast, hold slack 5.44 ns at slow and 2.04 ns at fast
   * - R4
     - A frame holds only its chosen line, so after a dead end the lane cannot form the alternative and spends its budget.
     - serious
     - Each frame also stores the other address of its entry.
     - search cases with an early alternative, in the search unit bench and ``test=search``
   * - R5
     - The SPI domain left reset through an ``spi_sclk`` synchronizer, so the first frame after reset was decoded shifted.
     - serious
     - The SPI domain is reset while ``rst_n`` is low or ``spi_cs_n`` is high and leaves reset when ``spi_cs_n`` falls.
     - bench run ``test=spi`` with a frame right after ``rst_n`` and one during it
   * - R6
     - A soft reset in mid-traffic cleared the FIFO read pointer first, so stale slots were popped and words replayed or lost uncounted.
     - serious
     - The FIFO and the drop count are outside the soft reset (see S3), so the pointers never restart.
     - bench run ``test=softreset`` at every FIFO fill level
   * - R7
     - In scan shift the reset synchronizers sit in the chains, and a 0011 pattern clears every flop of their domain.
     - serious
     - In test mode each domain reset comes straight from ``rst_n``, and ``spi_cs_n`` and the soft reset are blocked.
     - scan shift simulation of all eight chains (``make scan-shift``, 29 passed on the clock-tree database)
   * - R8
     - A CLEAR after the report lets the next region start before the map is empty, and 205 words are lost unrecorded.
     - serious
     - The CLEAR runs before the report, the end of the record marks readiness, and words outside CAPTURE are dropped, counted and flagged.
     - bench run ``test=drops``
   * - R9
     - ``res_data`` leaves its pad 0.3 ns before ``res_clk`` at the fast corner, since the pads fall faster than they rise.
     - serious
     - Delay cells on each ``res_data`` and ``res_valid`` path, so each leaves after ``res_clk`` at every corner.
     - five or six ``sg13g2_dlygate4sd3_1`` a pad give 0.08 to 0.29 ns of hold at fast after the tree (run route-1); the routed figures are sign-off's timing
   * - R10
     - The macros need 0.5 to 1.2 ns of input hold at slow, which a register beside the pin does not give.
     - serious
     - Macro clock pins lead their registers, with a delay cell per pin for the rest (see S4 for the size of the lead).
     - routed timing in ``signoff`` run signoff-2 (route-3): hold met on every macro pin at every corner, worst 0.007 ns at fast (``A_BM[33]`` of bank 0) and 0.069 ns at slow; signoff-3 (route-4): worst 0.032 ns at fast and 0.110 ns at slow
   * - R11
     - Shift data reaches the BIST enables and writes the macros, and entering MBIST during a search leaves A_MEN high before A_BIST_EN rises.
     - minor
     - The wrappers hold the enables low in test mode, and MBIST starts only from an idle core with A_MEN low around every change of A_BIST_EN.
     - assertions in ``ra_sram_guard`` during bench run ``test=mbist``; scan shift simulation checks the macro enables stay low (``make scan-shift``)
   * - R12
     - 129 isolated fails with eight and eight spares spend the whole budget, and an empty list leaves the sweep nothing to count.
     - minor
     - A list longer than R'·C + C'·R ends as unrepairable without a search, and an empty list reports the forced lines at once.
     - bench run ``test=search``
   * - R13
     - On a 2,670 um die ``fail_col[3]`` lands north of the east edge's midline.
     - minor
     - A 2,720 um die with the east pads placed from the south-east corner.
     - ``scripts/check_floorplan.py`` in CI
   * - R14
     - A CLEAR of all eight banks per cycle draws about 77 mW, ten times the capture power, and sets the virus. Metal5 over the banks cannot be added by ECO once buses are routed there.
     - minor
     - The CLEAR rate is specified (eight banks per cycle) and the frozen grid sizes Metal5 over the banks for it.
     - ``signoff`` run signoff-2 (route-3), power virus at 54.79 mW: static drop VDD 0.163% (1.95 mV), VSS 0.212% (2.54 mV), limit 1.6%
   * - S1
     - Nothing clears the map after power-up, a reset or an aborted MBIST run, so the next device's words are ORed into old fails and not counted as new.
     - serious
     - A CLEAR runs after ``rst_n``, a soft reset and MBIST. Words before it ends are dropped and counted, and ``STATUS.map_ready`` shows its end.
     - bench runs ``test=resets`` and ``test=mbist`` (first region after each reset starts from an empty map)
   * - S2
     - ``spi_cs_n`` rising right after the last data bit clears the write request before the core has taken it, so the write is lost or partly applied.
     - serious
     - The request toggle, address and write data are reset only by ``rst_n``. ``spi_cs_n`` resets only the bit counter and frame state.
     - bench run ``test=spi`` with ``spi_cs_n`` rising at once after the last bit
   * - S3
     - A soft reset also reset the FIFO's write side, so words that arrived during it were neither stored nor counted.
     - serious
     - The FIFO and the drop count leave the soft reset. The core keeps popping and drops and counts every word until CAPTURE.
     - bench run ``test=softreset``
   * - S4
     - A 0.5 ns lead of the macro clocks leaves 0.1 ns of the 0.6 ns skew limit for all other spread.
     - minor
     - The lead is about 0.2 ns, and delay cells cover the rest of the macros' input hold.
     - ``make clock-report``: macro leads of -0.05 to 0.29 ns after the tree (run route-1)
   * - S5
     - The shift SDC fixed ``scan_en`` at 1, so capture paths between the test-clocked domains were timed in no mode.
     - serious
     - The shift mode leaves ``scan_en`` free, so shift and capture paths are both timed on the 40 ns clock.
     - ``signoff`` timing of mode ``shift``: in signoff-2 (route-3) hold missed on 2 endpoints by up to 0.134 ns, a capture path from the fail domain into the core; the clock stage now repairs hold in shift mode, and in signoff-3 (route-4) shift meets setup (11.24 ns at slow) and hold (0.024 ns at fast)
   * - D1
     - The soft reset cleared ``result_valid`` on its request and the core asynchronously two cycles later, on any core edge. A record ending between the two set ``result_valid`` again, a record that the tester had received whole was missing from ``RESULT``, ``SEARCH`` and ``LINES``, a cut record cleared the result pads at a falling ``res_clk`` edge, and no timing check covered the paths from the asynchronous clears.
     - serious
     - The soft reset is a synchronous clear of 4 cycles that starts at a rising ``res_clk`` edge, registered by each unit for itself. ``ra_regs`` takes a record at the edge at which the tester samples its last byte, also when the clear acts there. The core's asynchronous clears come from ``rst_n`` alone.
     - bench run ``test=softreset`` (record-end and long-record sweeps, failing on the earlier RTL in run bench-softreset); every soft-reset path is a core_clk path, timed in every mode and corner in run signoff-14 (setup +0.072 ns at slow, hold +0.036 ns at fast, shift hold +0.100 ns)

The review also checked, without a fault, the sustained rate of one word every two cycles, the writes within five cycles of the pop, the one-word forwarding distance, area and utilization, the fail bus input budget, the row-count cycle and the clock insertion estimate.
