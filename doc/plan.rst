Ondatra-RA design plan
======================

Ondatra-RA is a redundancy analyzer for one test site of a memory tester. It captures the fail stream of a 512 x 512 repair region into a bitmap, counts the fails of every row and column, marks the lines that must be repaired, and searches for a repair with up to eight spare rows and eight spare columns. The chip is one flat block, ``ra_chip``, in IHP SG13G2, with its 85-pad ring, twelve SRAM macros and about 31,000 standard cells. What is seen at the pads and registers is specified in the interface document. This document gives the internal structure, the budgets and the physical plan.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``ra_chip``
     - all
     - Pad ring, test output multiplexers, ``ra_core``
   * - ``ra_core``
     - all
     - Connects the units below
   * - ``ra_clock_reset``
     - all
     - Reset synchronizers, test clock multiplexers, result clock divider
   * - ``ra_capture``
     - fail_clk, core_clk
     - Input registers at the fail bus, 8 x 47-bit asynchronous FIFO with Gray pointers, pop and drop logic
   * - ``ra_phase``
     - core_clk
     - Phase sequencer: clear, capture, must-repair, search, report, MBIST
   * - ``ra_accum``
     - core_clk
     - Issues one word every two cycles, OR-writes the banks, clears the map
   * - ``ra_bank_slice`` x 8
     - core_clk
     - One 512x64 bank with its read register, column mask, lowest-fail search and BIST compare
   * - ``ra_counter``
     - core_clk
     - Row counts and flags (512x16), column counts (2 x 64x64), popcount, saturating add, forwarding
   * - ``ra_mustrepair``
     - core_clk
     - Forced lines, extraction of the remaining fails into the fail list
   * - ``ra_faillist``
     - core_clk
     - 256x32 fail list with its read register
   * - ``ra_search``
     - core_clk
     - Broadcast of list entries, dispatch of subtrees, choice of the result
   * - ``ra_lane`` x LANES
     - core_clk
     - Branch and bound over one subtree with a 16-frame stack
   * - ``ra_spi``
     - spi_sclk, core_clk
     - Mode 0 slave and its handshake into the core clock domain
   * - ``ra_regs``
     - core_clk
     - Register file
   * - ``ra_result``
     - core_clk
     - Result record on ``res_data`` with ``res_valid``
   * - ``ra_mbist``
     - core_clk
     - March C- on all twelve macros through their BIST ports

Wrappers hide the kit's cells: ``ra_sram_512x64``, ``ra_sram_512x16``, ``ra_sram_64x64`` and ``ra_sram_256x32`` (with ``ra_sram_guard``), ``ra_clock_gate``, ``ra_sync`` and ``ra_clock_mux``. Every SRAM wrapper ties A_DLY high, clocks A_BIST_CLK from the same net as A_CLK, and holds A_MEN, A_BIST_EN and A_BIST_MEN low while ``test_mode`` is high.

LANES is the sizing parameter of ``ra_chip`` and ``ra_core`` (4 to 8, planned 6). We set it to 4 from the first synthesis, which counted 32,321 logic cells at 4 lanes, about 37,300 at 6 and 43,157 at 8, so 4 lies nearest the planned 31,000. Each lane costs about 2,700 cells. After the timing fixes of the first placement the count at 4 lanes is 35,519 (run place-2).

Resets inside the core
~~~~~~~~~~~~~~~~~~~~~~

``ra_clock_reset`` gives each domain its reset, asserted asynchronously and released by a two-flop ``ra_sync``:

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Asserted by
     - Resets
   * - ``core_hard_rst_n``
     - core_clk
     - ``rst_n``
     - every core_clk register
   * - ``soft_clear`` (synchronous)
     - core_clk
     - soft reset
     - the state of ``ra_phase``, ``ra_accum``, slices, ``ra_mustrepair``, ``ra_search``, lanes, ``ra_faillist``, ``ra_result`` and the sequencer of ``ra_mbist``
   * - ``fail_rst_n``
     - fail_clk
     - ``rst_n``
     - FIFO write side and input registers
   * - ``spi_rst_n``
     - spi_sclk
     - ``rst_n`` low or ``spi_cs_n`` high
     - SPI bit counter and shift register

The soft reset is a synchronous clear. ``ra_clock_reset`` raises ``soft_clear`` for 4 core cycles from the first cycle in which ``res_phase`` is high after the request, so the core takes its reset values at a rising ``res_clk`` edge and the result bus changes there like any other byte. Each unit, bank slice and lane registers its own copy of the clear from ``soft_clear_next``, the clear of the next cycle, so every copy acts on that edge and no one flop drives every core register. No path runs from a soft reset through an asynchronous clear, and every path that it drives is an ordinary core_clk path. The FIFO read side, the pop and drop logic, ``ra_regs``, the BIST results and pins, ``ra_spi`` and the clock divider are left out of it. Registers that reload in every cycle (the read registers of the slices and of ``ra_counter``, the BIST compares) or that are read only under a flag that the clear resets (the stage payloads and bank write mask of ``ra_accum``, the last-written counts of ``ra_counter``) keep only their ``rst_n`` clear, since the synchronous clear costs a gate at each of them. In test mode every reset comes straight from ``rst_n``, ``soft_clear`` is held low, and ``spi_cs_n`` is blocked.

Internal interfaces
-------------------

All internal signals are active high unless named ``_n``. Flops have asynchronous resets.

FIFO to accumulator
~~~~~~~~~~~~~~~~~~~

``ra_capture`` pops at most one beat every two core cycles, on cycles where a free-running phase bit is zero. A popped beat is presented for one cycle:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``beat_valid``
     - 1
     - a beat is presented this cycle and the core is in CAPTURE (``accept`` was high)
   * - ``beat_fail``
     - 1
     - the beat carries a fail word
   * - ``beat_end``
     - 1
     - the beat ends the region
   * - ``beat_data``
     - 32
     - fail bits
   * - ``beat_row``
     - 9
     - row
   * - ``beat_col``
     - 4
     - 32-column word
   * - ``accept``
     - 1
     - from ``ra_phase``: the core is in CAPTURE; when low, popped fail words pulse ``drop``
   * - ``drop``
     - 1
     - one dropped fail word, to ``ra_regs``

Phase sequencer
~~~~~~~~~~~~~~~

``ra_phase`` starts each unit with a one-cycle ``start`` and waits for its one-cycle ``done``. It starts a CLEAR after reset, MUSTREPAIR at a region end once the accumulator pipeline is empty, SEARCH when the list is not empty and no early outcome applies, then CLEAR if ``keep_map`` is low, then REPORT. It latches ``keep_map``, ``SPARES`` and ``BUDGET`` at the region end. It starts MBIST when ``bist_mode`` is high in CAPTURE before the first word of a region, or after a record, and returns through CLEAR when ``bist_mode`` falls.

Search
~~~~~~

.. list-table:: ``ra_search`` ports
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``start``
     - in
     - 1
     - one cycle: the list is ready
   * - ``list_length``
     - in
     - 9
     - N, 1 to 256
   * - ``rows_free``, ``columns_free``
     - in
     - 4 each
     - R' and C'
   * - ``budget``
     - in
     - 16
     - node budget of each subtree
   * - ``list_read``, ``list_address``
     - out
     - 1, 8
     - read of the fail list
   * - ``list_row``, ``list_column``
     - in
     - 9, 9
     - entry read, valid two cycles after ``list_read``
   * - ``done``
     - out
     - 1
     - one cycle: the result below is valid until the next ``start``
   * - ``result``
     - out
     - 2
     - 0 solution, 1 no subtree has a solution, 2 budget exhausted
   * - ``subtree``, ``nodes``
     - out
     - 3, 16
     - the deciding subtree and its node count
   * - ``line_count``
     - out
     - 5
     - frames of the solution, 0 to 16
   * - ``line_index``
     - in
     - 4
     - selects a frame, bottom first
   * - ``line_column``, ``line_address``
     - out
     - 1, 9
     - the selected frame's type (1 for a column) and address

The entry in the broadcast register is screened by every lane in the same cycle. A lane that is given subtree k starts in the cycle where the broadcast holds entry 0. Subtrees go to free lanes in numerical order. ``ra_search`` records each subtree's end (no solution, solution, budget exhausted) and ends as soon as the lowest-numbered subtree that did not end without a solution has ended, or when all eight have ended without one. A lane whose subtree is no longer needed is stopped.

Fail list
~~~~~~~~~

``ra_mustrepair`` first scans the 512 row counts for forced rows, so R' is final before the extraction starts, and then sweeps the unforced rows. Each bank slice keeps its remaining fails and the lowest of them in registers, and ``ra_mustrepair`` picks the lowest bank from those registered flags. The extraction therefore takes one fail every two cycles, and no path crosses the core twice in a cycle. The forced-line read port has one register stage.

``ra_faillist`` holds one entry per word: row in bits 8:0 and column in bits 24:16. ``ra_mustrepair`` writes it with ``write``, ``write_address``, ``write_row`` and ``write_column``. ``ra_search`` reads it with a latency of two cycles: the macro's output is registered beside the macro.

Memory BIST
~~~~~~~~~~~

``ra_mbist`` drives one BIST bus to all twelve macros: ``bist_enable`` (A_BIST_EN), ``bist_memory_enable``, ``bist_write``, ``bist_read``, ``bist_address`` (9 bits), ``bist_data`` (one bit, written to every bit of the word), and, two cycles after each read, ``bist_check`` with ``bist_expect``. A macro with fewer than 512 words takes part only where the address lies below its depth, and its compare site delays that condition by two cycles. Each compare site registers its result and sends ``bist_mismatch`` for one cycle, one cycle after ``bist_check``, when a checked word differs from ``bist_expect`` in any bit. ``ra_mbist`` registers it again on arrival and counts mismatches up to three cycles after the last check, so each direction crosses the die in a cycle of its own. Macros are numbered 0 to 7 for the banks, 8 for the row counts, 9 and 10 for the column counts and 11 for the fail list.

Result, registers and MBIST control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ra_phase`` fills the line store of ``ra_result`` before it starts the record: ``line_write`` with ``line_index`` (4 bits) and ``line_value`` (10 bits: type in bit 9, address in bits 8:0), forced columns first, then forced rows, then the search frames. It then pulses ``start`` with the header fields ``region`` (8), ``outcome`` (3), ``dropped`` (1) and ``line_count`` (5). ``ra_result`` sends the record on the next bytes whose core cycle ends on a rising edge of ``res_clk`` (``res_phase`` from ``ra_clock_reset``), gives ``sent`` in the cycle that ends on the rising ``res_clk`` at which the tester samples the last byte, and pulses ``done`` in the cycle after. ``lines`` (160 bits, line i in bits 10i+9:10i) goes from the store to ``ra_regs``.

On ``sent``, ``ra_regs`` takes ``outcome``, ``line_count``, ``list_length`` (9), ``region``, ``subtree`` (3) and ``nodes`` (16) from ``ra_phase`` and the lines from ``ra_result``, also in a cycle of ``soft_clear``, so a record that the tester has received is kept. With ``done``, ``ra_phase`` counts the region and returns to CAPTURE. ``ra_regs`` gives ``keep_map``, ``spare_rows``, ``spare_columns`` (4 bits each, at most 8), ``budget`` (16) and a one-cycle ``soft_reset`` request, and takes ``phase`` (3), ``map_ready``, ``drop`` and the BIST results.

``ra_phase`` pulses ``mbist_start`` and ``mbist_stop`` (``bist_mode`` fell), and waits for ``mbist_done``. ``ra_mbist`` holds ``bist_done``, ``bist_fail`` and the failing-macro mask for the pins and ``BIST``.

Sizes and margins
-----------------

Area and die
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (mm2)
   * - 512x64 banks (784.48 x 191.34 um)
     - 8
     - 1.201
   * - 512x16 row macro (236.8 x 191.3 um)
     - 1
     - 0.045
   * - 64x64 column macros (784.5 x 64.4 um)
     - 2
     - 0.101
   * - 256x32 fail list (416.6 x 118.8 um)
     - 1
     - 0.049
   * - scan flops at 64 um2
     - 5,000
     - 0.320
   * - other cells at 11 um2
     - 26,000
     - 0.286
   * - total
     -
     - 2.002

At 53% starting utilization the core needs 3.78 mm2, a square of 1,944 um. The pad ring sets the die. The bond pads and the seal ring take 140 um at the die edge and the I/O cells are 180 um deep, so the ring's inner edge lies 320 um inside the die. The east edge must hold its 13 fail pads (80 um each, 1,040 um) between the south-east corner cell and the edge's midline, so half the die is at least 320 + 1,040 um and the die is at least 2,720 um square. That die leaves 2,080 um inside the ring, which is 68 um on each side of the core for the core power ring. We use a 2,720 um die and a 1,944 um core.

Every east fail pad is placed from the south-east corner at the pad pitch, so ``fail_col[3]`` ends 40 um below the midline. The other edges spread their pads evenly.

SRAM read and hold
~~~~~~~~~~~~~~~~~~

At the slow corner the banks' clock-to-output is 6.48 ns (6.31 ns for the row macro and 5.2 ns for the others). With the 5% late derate (6.80 ns), 0.25 ns setup uncertainty and a scan flop's 0.33 ns setup, a bank read leaves 0.95 ns of the 8.333 ns period for the wire to its read register. The macros' clock pins lead their registers by about 0.2 ns, which adds that time to the read path. Every macro output therefore goes straight into a register placed beside the macro pins, and nothing else happens in that cycle.

The macros need 0.5 to 1.2 ns of hold on A_DIN, A_BM and A_ADDR at the slow corner. The 0.2 ns lead and the register's own clock-to-output give about 0.5 ns, and the flow covers the rest with delay cells on each pin. A lead of 0.5 ns would cover more of the hold, but it would take most of the 0.6 ns skew limit, so we keep it at 0.2 ns.

Clock tree
~~~~~~~~~~

``core_clk`` enters at the north-east corner, far from the banks in the south half. A trunk of six ``sg13g2_buf_16`` runs from the pad south into the north logic band, west along it and south down the central channel to the tree root at (1360, 1475) um, near the centroid of the ``core_clk`` sinks. The tree builder works below the root with ``sg13g2_buf_4`` and ``sg13g2_buf_8``, leaf clusters of 8 sinks at most and 60 um across, and a buffer every 200 um on long branches. The trunk's cell stays out of the tree builder's list, because the builder skips a net that one of its own buffers drives. The insertion budget from the pad is 0.4 ns for the pad, 1.2 ns for the trunk and 1.5 ns for the tree, 3.1 ns against the 3.5 ns limit. Of the 0.6 ns skew limit, 0.2 ns goes to the macros' lead and 0.4 ns to the spread among registers.

One tree builder run over the whole root net spread an H-tree evenly over its 4,100 sinks and over the banks and channels between them, which pulled leaf buffers 600 to 800 um away from their drivers. On route-3's tree that gave 3.70 ns insertion and 0.925 ns skew (``make clock-report``, placement parasitics), both over their limits. The tree is therefore built in regions:

* The registers on the root net are split by position into regions of about 250 (k-means on their clock pins, seeded farthest first, so that a run repeats), each under a tap ``sg13g2_buf_16`` placed at the region's register nearest its centre. Each lane gate's registers are split the same way.
* Chains of ``sg13g2_buf_16``, one every 320 um, run from the root to the taps, at most 6 from the root (which keeps two places for the test multiplexers) and 8 from any other driver; beyond that the taps are grouped under hub buffers. Each chain follows the shortest path on lines through the free space between the macros, kept 10 um off them, so that no hop is planned across a bank. Chains used to run upright first and then across, and a buffer whose point fell on a bank was pushed to the bank's nearest edge: in route-10 one landed at the mouth of the 13 um gap between banks 2 and 4, and the global router took the next 430 um hop round bank 2 by the west edge, 1.9 mm, so that the 556 registers of bank slices 2 and 3 came 0.5 ns late. Each lane gate drives its chains through a ``sg13g2_buf_16`` beside it, since the gate's own output is weak. The tree builder then works on each tap's net alone.
* Each early tap gets ``sg13g2_buf_2`` cells ahead of it, counted at 0.12 ns each, until it reaches the latest tap of its net. Padding an early branch costs no insertion. These counts rest on placement estimates, which read the chains' wires short: on route-10's extracted wires the taps came 0.04 to 0.31 ns later than estimated, and the two behind the long hop 0.67 and 0.74 ns. The first ECO round therefore sets the counts again (see ECO on the finished database).
* Each lane gate's clock pin goes to a trunk or chain net no later than its target, and delay cells ahead of the pin bring its registers' mean to the mean of the root's registers. Each macro clock pin is moved to the net whose arrival lies 0.2 ns before the mean register arrival, counting 0.02 ns per 100 um of extra wire. The nets between delay cells take no pin, because a long wire on their small driver delays the rest of the chain: on the first padded tree a lane gate placed on one made its region 0.25 ns late and the tree missed both limits (3.503 ns and 0.657 ns).

The fail and SPI domains have their own small trees behind ``ra_clock_mux``. In test mode both carry ``core_clk``, and their insertion must then match the core tree within the hold margin of the shift and capture paths between domains.

The tree builder can give a small tree's root more buffers than the kit's fanout limit of 8 (the SPI tree's root drove 16 in run route-1). After the trees are built, such a net's loads are split by position under two or more ``sg13g2_buf_8``, so each branch gains the same stage.

The result pads fall faster than they rise, so each ``res_data`` and ``res_valid`` path gets ``sg13g2_dlygate4sd3_1`` cells beside its pad until it leaves after ``res_clk`` at the fast corner with 0.05 ns to spare. These are counted in a session with the fast corner alone, because with both corners loaded OpenSTA mixes the corners in the forwarded clock's latency and shows a hold miss of several nanoseconds that neither corner has.

Scan shift hold
~~~~~~~~~~~~~~~

In shift mode the tester's inputs change up to 0 ns after the ``core_clk`` edge at its pad, and every register sees that edge only after the trunk and the tree, about 3.6 ns later at the slow corner. Run route-1 missed hold on 4,765 endpoints in shift (spi_cs_n by 3.04 ns, scan_en at the scan enables by 2.14 ns). The clock tree stage therefore loads the shift SDC with both corners and puts ``sg13g2_dlygate4sd3_1`` cells after each tester input pad until every path from it meets hold with 0.05 ns to spare. Placed there, the cells delay every path from the pad alike, and the 40 ns shift period and the 9 ns fail-bus budget leave room for them. The scan_en tree is buffered before this, with its case analysis released, so the delays are counted on the buffered tree.

A synchronizer's first stage may feed its second stage and nothing else. In a chain it is therefore followed by that second stage, whose scan input then joins the net that its data input already uses. In route-1 the fail-domain reset synchronizer's first stage fed a lockup latch, which the crossing check rejects.

Routing and routed repair
~~~~~~~~~~~~~~~~~~~~~~~~~

Every upright net between the bank columns crosses the 230 um central channel, and in route-1 the global router kept it free of overflow by taking some two-pin nets round through the east or west edge of the core. One such net ran 1.8 mm for a 0.5 mm connection and carried 0.52 pF, which gave a 4.9 ns edge and the worst setup path (-1.53 ns at slow after extraction). The flow's layer capacitances, from the platform's correlation, read Metal5 at about half of what extraction gives in this dense routing, so the global-route timing showed only -0.15 ns. We now repair slew and load again on the global routes before timing repair.

After detailed routing, a repair stage works on parasitics extracted with the kit's OpenRCX rules, with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, as the sign-off corners are. On route-1's routed database this gave the sign-off figures exactly (WNS -1.531 ns, TNS -64.59 ns, hold -0.331 ns at slow). The stage repairs setup and then hold with a 0.03 ns margin, legalizes only the new and resized cells, removes the wires of every net whose pins changed and routes those nets again incrementally. Antenna repair follows in up to three rounds, each with its own detailed route, and fill cells go back last.

ECO on the finished database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed repair stage only resizes cells and swaps pins, and route-4 left it with setup -0.602 ns at slow on 26 endpoints and 68 pins over their slew or load limit (own extraction, which matched signoff-3's figures). A first try ran the resizer's electrical and setup repair with buffering on the finished database. It reported setup met at +0.044 ns, but extraction after routing read -0.569 ns with the same worst path. The resizer judges each net that it changes on a placement estimate, which on this layout reads a long net's wire capacitance about a quarter lower than extraction (median of 400 nets over 80 um), and it placed repair buffers on Steiner points over the SRAMs that legalization then moved up to 250 um. That try cut the electrical misses only to 40.

The ECO stage (``make eco``) therefore buffers by rule and measures on the routed result. It runs in rounds on the final stage's database. In each round one session extracts parasitics with the flow's scaling and writes them to files. A second session reads those files, so that extraction never runs in a session that saves the database, and then makes four edits:

- A macro input over its slew limit is fed by a long wire: a ``sg13g2_buf_4`` just outside the macro's halo, level with the pin, takes that net's pins on that macro.
- A macro output over its load limit drives such a buffer, which takes the whole net.
- On the worst path to each endpoint within 0.05 ns of failing, a gate or register whose output edge is slower than 0.5 ns gets a buffer beside it that takes its whole net. Buffers, delay cells, pads and macros are left as they are.
- On the same paths, a ``sg13g2_buf_1``, ``_2`` or ``_4`` whose output edge is slower than 0.5 ns takes the cell of ``sg13g2_buf_8``.

Hold is then repaired with the routed repair's margin. Only the new cells are legalized. Only the nets whose pins changed lose their wires, the router draws them again with every other wire in place, and antenna rounds and fill cells follow as in the repair stage. The first round's buffers leave other paths the worst, so the stage runs three rounds. The GDS, the own checks and the sign-off command read the database of the last round after the ECO (``8_hold``, below). On route-4 the first round took setup from -0.602 ns to -0.224 ns and the electrical misses from 68 to 4, and the second to +0.066 ns and none (route-5, own extraction); the sign-off command then read the same +0.066 ns and no slew or capacitance pin over its limit at any corner (signoff-5). The ECO session loads the slow, typical and fast corners, each with the extracted capacitance scaled as sign-off scales it (1.12, 1.0 and 0.88), and buffers a pin that misses at any of them. On route-4's finished database that rule finds 68 pins, every one of the 14 typical and 29 fast pins also among the 68 at slow. Sign-off's own typical view counted 28 such pins on the same layout (signoff-4), so the flow's typical extraction reads fewer misses than the command's.

The first round starts with the clock, before any other edit. With the extracted parasitics loaded, it takes each core_clk tap's latest register arrival at the slow corner, subtracts 0.14 ns for each ``sg13g2_buf_2`` ahead of the tap, and takes the latest of these as the target. Each tap then keeps, loses or gains cells ahead of it until its latest register meets the target, so the latest tap carries none and the tree's insertion is the least that its wires allow. The removed cells' nets join, and the new cells are legalized and routed with the round's other edits.

The placement's resize stage applies the slow-gate rule once as well, after its own repair. Four last rounds (``make hold``) follow, each on its own extracted parasitics. The first three work in sessions of one corner each, since with the three corners loaded in one session the fast corner's hold read met at macro inputs and at the result pads where the fast corner alone missed by up to 0.17 ns (route-10). ``8_1_hold`` loads the fast corner, puts delay cells in front of each result pad that misses and repairs hold elsewhere. ``8_2_setup`` and ``8_3_setup`` load the slow corner and size gates and swap pins to a margin of 0.15 ns, with no buffer inserted. The last, ``8_hold``, loads the shift SDC with the three corners: it puts delay cells after each tester input pad that misses hold, as the clock stage does, and repairs hold on register paths to a margin of 0.1 ns. In shift mode the SPI and fail domains carry core_clk on trees of their own, so their paths into the core rest on how well those trees match the core tree: without this repair five such endpoints (the SPI's ``register_write_data[0]`` and the capture pointer synchronizers' first stages) missed by up to 0.149 ns at slow (route-11). ``8_hold`` is release 1.2's frozen design, and its IR ECO ``9_ir_eco`` (section IR ECO of release 1.2) is the hand-off.

GDS and metal fill
~~~~~~~~~~~~~~~~~~

The GDS is streamed from the final DEF with the kit's cell layouts, the kit's seal ring on the die edge and our own fill in 200 um tiles. Fill keeps 1 um from wires on every metal but Metal2, to limit the coupling that extraction from the database does not see. In run route-1 the kit's density rules failed on Metal2 alone at 29.1% over the chip (35% minimum) and below 25% in seven 800 um windows of the north logic, and on Metal5 in seven windows over the banks. The upright routing leaves few gaps wide enough for fill, and the I/O cells, a quarter of the die, draw 0 to 11% of Metal2. Metal2 fill therefore comes to 0.45 um of the wires, ends with 1 um squares on four shifted grids, and goes into the I/O cells around their own Metal2. Metal5 is filled over the SRAMs, which draw nothing on it. On route-1's layout this gave 40.4% of Metal2 over the chip and at least 27% in every 400 um tile of the core (own count from the GDS), and Metal5 49.4% (the kit's density deck). The kit's main deck, run on that GDS outside the sign-off command, flagged nothing in the fill tables. It flagged only ``metal1_pin_Offgrid`` inside the SRAM layouts and the recommended pad exit rule ``Pad.fR``, with 470 markers on Metal2 against 85 on each of Metal3 to Metal5, so the Metal2 fill in the I/O cells adds some of those.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The static drop limit is 2% of 1.2 V at 1.25 times the larger of the power-virus and search-phase powers. At the simulated power that is 1.6%, or 19.2 mV per rail. The core ring on TopMetal1 and TopMetal2 takes the five core supply pad pairs. TopMetal1 straps run upright and TopMetal2 straps across the core, Metal1 rails follow the rows, and Metal5 stripes cross each macro's Metal4 supply pins. Only one supply pair enters on the south edge, beside the banks, so the south half draws most of its current through the ring from the east and west pairs.

A CLEAR writes all eight banks in every cycle. At the Liberty's typical write energy of 80.0 pJ that is 9.6 mW per bank at 120 MHz, or about 77 mW in the banks, against about 7 mW while capturing, so the CLEAR sets the virus. This estimate counts the banks alone and a CLEAR alone. The virus window (first fail word to last CLEAR) spends 31.6% of its time in CLEARs, so the estimate gives 24.3 mW in the banks on average over it, beside the logic, clock tree and pads. The sign-off command measured 54.80 mW for the whole chip over that window, with 7.90 mW in the banks (run virus-window). That bank figure equals the write energy weighted by the product of the probabilities of ``A_MEN`` and ``A_WEN``, as if the two were independent, while in a CLEAR they are high together, so it counts about a third of the CLEAR writes. With the banks at the estimate the virus comes to 71.36 mW (run virus-banks, an estimate). The search phase of the longest region measured 65.22 mW (run search-window), with the banks idle, all four lanes clocked and the fail list read in every cycle. By the command's figures alone the search phase would be the larger. With the banks counted the virus is the larger by 9%, and its worst VSS drop is 0.16 mV higher, so the sign-off configuration adds the banks' difference (``power.macro_mw``, 2.07 mW a bank) and signs off on the virus. The Metal5 stripes over the banks are sized for the CLEAR in the frozen grid, because Metal5 there is shared with the buses that cross the banks and no stripe can be added there once they are routed.

IR ECO on the power virus
~~~~~~~~~~~~~~~~~~~~~~~~~

The frozen grid meets the drop limit by a wide margin. Release 1.2's frozen design reads 2.32 mV (0.19%) on VDD and 2.04 mV (0.17%) on VSS on the virus at 71.96 mW (signoff-14, signoff-15), and 2.09 mV on VDD after its IR ECO by the own map (run ir-1v2-1; section IR ECO of release 1.2 below). On the power virus (54.62 mW) signoff-5 read 1.86 mV (0.155%) on VDD and 2.20 mV (0.183%) on VSS, against 19.2 mV. Windowed runs of the same layout read 54.80 mW for the virus and 65.22 mW for the search phase, with the worst rail at 2.20 and 2.40 mV and the worst points in the same places (runs virus-window and search-window). On route-6, with the banks' CLEAR writes added (71.31 mW over the virus window with the bench of bench-1), the frozen layout reads 2.26 mV (0.188%) on VDD and 2.56 mV (0.214%) on VSS (signoff-7), and signoff-9 reads the same at 71.35 mW. After the IR ECO it reads 2.26 mV (0.188%) and 2.10 mV (0.175%) (run ir-eco-3); the search phase reads 65.22 mW over its window (power-search beside signoff-8). The IR ECO is therefore not needed to meet the limit. It removes the local peak of the VSS map, and it keeps the frozen design as it is: RTL, scripts and ``7_eco`` are unchanged, and the ECO writes ``8_ir_eco`` from a copy.

The maps without the banks' addition showed two peaks in the central channel, away from the banks. With it (run ir-eco-3) only the VSS peak stands out of its map; the VDD drop is broad over the bank rows, its worst point only 1.15 times its 99th percentile:

- VSS peaks at the west end of a row at (1285, 1554) um. That rail segment starts at the channel's edge, and the VSS strap west of it lies over the bank beside the channel, so the rail end is fed from the east only, 47 um away. Two ``sg13g2_buf_16`` of the core_clk tree (a tap and a chain buffer) sit on that rail end.
- VDD's worst point lies at (1548, 1686) um, midway between two VDD straps and beside two ``sg13g2_buf_8`` leaf drivers, 2.26 mV against 1.96 mV at the map's 99th percentile.

The stage (``make ir-eco``) measures each rail in a session of its own, with every instance at its power from a sign-off power run (``IR_POWER``), the banks' addition of ``[power] macro_mw`` on top, and the pads at the sign-off configuration's points. On 7_eco this measurement gives the command's figures (signoff-5 before the addition existed; signoff-9 and ir-eco-3 with it). Runs ir-eco-1 and ir-eco-2 measured without the addition, and so also strapped the VDD point. A rail's worst point counts as a hot spot when it lies above 1.2 times the rail's 99th percentile. Over each hot spot we add a TopMetal1 strap of the core grid's width (10 um) from the rail's nearest TopMetal2 strap, joined to it by the core grid's TopVia2 array. The strap keeps 3 um from every other TopMetal1 shape and lies within 30 um of the hot spot. Each rail of the net within 20 um of the hot spot gets the core grid's via stack from Metal1 to TopMetal1, unless another supply shape lies within 1 um of its landing. Signal nets within 0.3 um of a new stack lose their wires and are routed again incrementally. Antenna repair and fill cells follow only if a rerouted net breaks the antenna rule. On route-5 (run ir-eco-1) two straps with eight stacks took VDD from 1.86 to 1.75 mV and VSS from 2.20 to 1.71 mV. The router redrew 180 signal nets and no cell changed. The worst setup and hold slack stayed as signed off, and one register hold path lost 27 ps at the fast corner. On route-6 (run ir-eco-3) the VSS strap with five stacks took VSS from 2.56 to 2.10 mV and left VDD at 2.26 mV; 129 signal nets were redrawn and no cell changed.

We add no Metal5 stripe. Over every bank, Metal5 holds the macro grid's stripes (19% of the area) and no signal wire. No clock buffer is moved either: the VSS strap's stacks feed the rail end under the two tree buffers directly, and a move would cost part of the 40 ps left under the 3.5 ns insertion limit.

In release 1.0 the IR ECO signed off with its own configuration, ``signoff/ra_chip_ir.toml`` (in that release's tree), which shares the common configuration and the locked limits with the frozen design's. Its ``[frozen]`` table starts at ``7_eco`` and keeps ports, pins, pin order, outline, logic, netlist, placement, base layers and the clock tree, and its goals hold the worse rail's drop to the frozen layout's 2.56 mV and the ECO to no changed cell and at most 180 rerouted nets. Its ``make signoff-ir`` ran it with the own checks: scan shift and clock insertion and skew on ``8_ir_eco`` (the latter with that run's parasitics), and the floorplan check on the placement, which the ECO leaves as it is.

IR ECO of release 1.2
~~~~~~~~~~~~~~~~~~~~~

Release 1.2's frozen design is ``8_hold``, and ``make ir-eco`` writes its IR ECO, ``9_ir_eco``, from a copy. The power is the instance power file of the frozen design's sign-off run, with the banks' addition on top. Neither rail's worst point stands clear of its map: VDD's is 1.19 times its 99th percentile and VSS's 1.14 times. ``signoff/ra_chip_1v2_ir.toml`` holds the worse rail's drop to 2.26 mV, the goal of releases 1.0 and 1.1 after their IR ECOs, and the frozen design's VDD reads 2.32 mV. The stage therefore takes every terminal over the goal less 0.02 mV that lies more than 60 um in x or y from each higher one as a hot spot of its own. The distance is twice the farthest that a strap may lie from its hot spot. Each hot spot gets the strap and via stacks described above, and a strap keeps 3 um from the straps planned before it too.

On ``8_hold`` (run ir-1v2-1) that gives three VDD straps with 14 via stacks. The first lies in the central channel under the core_clk trunk buffer ``clock_trunk_534334`` (2.320 mV). The second is at the clock tap ``clktap_root_1134351`` (2.285 mV), and the third under two chain buffers in the north-west (2.282 mV). No VSS strap is needed. The own map then reads VDD 2.092 mV at another trunk buffer, and VSS 2.041 mV, unchanged. The stage cleared 190 signal nets from the stacks' way. One of them, rerouted, broke the antenna rule on Metal4. Antenna repair on the IR ECO tries jumpers first, which add no cell; they found nothing to do on that net. Diodes then follow, in place of filler cells: 4 diodes on that net, with 17 filler cells removed. The configuration's ``[frozen]`` table starts at ``8_hold`` and keeps ports, pins, pin order, outline, logic, netlist, placement and the clock tree. It does not keep the base layers, which the diodes change. Its goals allow no added, removed, resized or moved cell, and at most 570 rerouted nets, three times the nets in the stacks' way. The command counts 501. Every peak sits under a clock buffer, and no clock buffer is respread, for the reason given above.

Release 1.1 ECO
---------------

Release 1.1 adds the memory BIST's failure log (interface document, section Memory BIST) to release 1.0's layout as a netlist patch, so that the released placement, clock tree and grid stay as they are. Release 1.0's layout is built from its own commit into ``build/start_1v0`` (``make start-1v0``), and the build fails unless its DEF and netlist are byte for byte those of release 1.0.

All new logic is in ``ra_bist_log``, whose inputs are registers of 1.0 (``mismatch_seen``, ``bist_check``, ``bist_enable`` and ``register_address``), the core clock and the hard core reset. The stage synthesizes it alone with the chip's script and libraries, keeps the register names of the whole 1.1 synthesis, and joins its ports to the drivers that ``flow/ra_chip/eco_1v1_map.txt`` names by instance and pin. Each register's clock pin goes to the nearest leaf net of the existing tree that has room under the kit's fanout limit of 8. The read data reaches the SPI read capture through one ``sg13g2_a21o_1`` per bit that can be set (22), so that ``read_hold`` takes ``D | (pending_read & log_read_data)``, which equals the RTL's capture of ``register_read_data | log_read_data`` under ``pending_read``. The new registers are stitched into the scan chains. Every start cell is locked while the new cells are legalized into free sites within 150 um of their targets, fillers give way and are refilled, only the nets whose pins changed lose their wires, and hold on the new paths is repaired in func and in shift with delay cells. The result must keep every setup, hold and electrical figure of the start in every mode at every corner. New cells also keep 2 um from the wires of the core_clk tree above its leaves (trunk, chains and the tree builder's upper levels) on Metal1 to Metal3: in run eco-1v1-1 the router redrew a trunk net beside new cells, the launch clock of a chain's registers came 6 ps later, and shift hold at fast fell from +0.019 to +0.018 ns. The keep-out does not hold the router's new wires away from the trunk, and in run eco-1v1-2 their coupling raised the load of the trunk's net ``core_clk_in`` from 384.2 to 392.6 fF, which moved the same path by half a picosecond. Each mode's hold round therefore also puts a delay cell ahead of any start endpoint whose hold slack falls under both the start's worst of that mode and the margin of 0.03 ns: one, at ``u_core.u_capture.popped[21]_reg/D`` in shift, in run eco-1v1-3.

Spare cells
~~~~~~~~~~~

A later metal-only fix needs gates near any point of the core. We put one group in every 150 um tile whose rows cover at least a quarter of it, the channels between the banks included, at a free place within 100 um of the centre of the tile's rows, which gives 111 groups:

.. list-table::
   :header-rows: 1

   * - Cells of a group
     - Count
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2``
     - 2 each
   * - ``sg13g2_buf_4``, ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
   * - ``sg13g2_sdfrbpq_1``
     - 1
   * - ``sg13g2_tielo``, holding the inputs, at most 8 pins each
     - 4

That is 1,665 cells (spare_* by name), 20,744 um2 of cell area and 262 nW of leakage at the typical corner, from the typical Liberty (run eco-1v1-1). Outputs are left open. The gates are marked dont_touch. The flops are not, since a dont_touch flop stops the tree builder, and their clock and reset pins are tied low like every other input, so a fix that uses one must also connect it to a clock leaf.

IR ECO of release 1.1
~~~~~~~~~~~~~~~~~~~~~

The patch and the spares add load to the virus (71.65 mW against 71.36 mW), and the drop on VDD at release 1.0's worst point rose from 2.259 to 2.267 mV in signoff-10, over the goal of ``signoff/ra_chip_1v1.toml`` that holds it to release 1.0's 2.26 mV. ``make ir-1v1`` therefore repeats release 1.0's IR ECO on the patched layout. The command's power check measures ``9_eco_1v1`` (the configuration with ``-D stage=9_eco_1v1``), the own map places the straps, and ``10_ir_1v1`` is the hand-off. Since 1.1's VDD peak does not stand clear of its map (2.262 mV against a 99th percentile of 1.963 mV), the stage also takes a rail's worst point when it is over the goal less 0.02 mV; the own map reads 4 to 5 uV under the command's. In run ir-1v1-1 that gave one TopMetal1 strap with three via stacks at the VDD peak, 44 rerouted signal nets and no changed cell, and the own map's VDD peak fell to 2.216 mV, at the map's second peak. The stage then judges the result in every mode at every corner as the ECO stage does, and counts its cells against release 1.0.
