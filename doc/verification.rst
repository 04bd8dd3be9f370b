Ondatra-RA verification
=======================

The chip is checked against a Python reference model that follows the interface specification step by step. The model builds the fail map and the counts of a region, marks the forced lines, extracts the fail list, runs the search cycle by cycle and forms the result record and the ``RESULT`` and ``SEARCH`` registers. The search unit bench and the top-level testbench read their expected values from case files that the model writes, so the RTL is compared with the model bit for bit.

Reference model
---------------

The model is in ``model/`` and uses the Python 3.11 standard library only.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/ra_model.py``
     - Map, counts, must-repair, extraction, search, record and registers
   * - ``model/fail_maps.py``
     - Clustered fail maps, burn-in retests and march-test word streams
   * - ``model/case_files.py``
     - Writer and readers of both case formats
   * - ``model/gen_cases.py``
     - Generator of every file under ``tests/cases/search`` and ``tests/cases/bench``
   * - ``model/test_model.py``
     - Tests of the model and of the committed case files

The model covers:

- the region map as the OR of all words, with each count grown only by newly set cells, row counts saturating at 255 and column counts at 15
- ``keep_map``, which keeps the map and counts for the next region
- ``SPARES`` fields above 8 taken as 8
- forced columns, then forced rows, each in ascending order, and outcome 1
- extraction in row and column order, stopped as soon as N exceeds R'·C + C'·R (outcome 2), and the empty list (outcome 0)
- the search with its cyclic sweep, the three fixed decisions of each subtree, backtracking one frame per cycle, the node budget and the choice over subtrees in numerical order
- the result record, ``RESULT`` and ``SEARCH``

The capture pipeline, FIFO, drops, SPI timing, resets and MBIST are not modelled. The testbench checks those from the specification itself.

Search step by step
~~~~~~~~~~~~~~~~~~~

``run_subtree`` executes one loop pass per core cycle. Cycle 0 is the cycle in which the broadcast holds entry 0, and entry ``t mod N`` is on the broadcast in cycle t, whether the subtree screens or backtracks. With ``trace`` set, every push, switch, pop and dead end is logged with its cycle. ``search`` runs the subtrees in order and stops at the first one that does not end without a solution. That is equal to the lane-parallel search, because each subtree starts on entry 0.

Fail maps
---------

Fail maps are drawn from the negative binomial yield model. The defect density of each region is drawn from a gamma distribution with clustering factor alpha, and the number of defects is Poisson at that density ("Modeling and Analyzing Yield, Burn-In and Reliability for Semiconductor Manufacturing: Overview", section 9.1.3, equation 9.3). The same gamma spread of density is given in "A Defect Model of Reliability", supplementary slides on clustering effects ("Defect Density Variation").

We use alpha = 2 and a mean of 3 to 16 defects per region, depending on the case. Defects are placed around one or more cluster centres per region, with a spread of 24 rows and columns. Each defect fails a single cell, a pair, a small block, a row segment, a whole row, a column segment or a whole column. This signature mix is our own choice and does not come from the references.

A retest after burn-in adds latent reliability defects to the same region, at the density drawn for its yield defects times a fixed ratio ("A Defect Model of Reliability", "Relationship Between Yield and Reliability Defect Densities"). The reference measures a ratio of about 0.01. We use 0.1, because at 0.01 nearly every retest in a short bench would add nothing. The retest sends every earlier fail again, so it also checks that repeated cells add nothing to the counts.

The tester sends fail words in address order. For the workload, each word is sent once per read element of a march test, up and down in turn.

Search unit cases
-----------------

Each file in ``tests/cases/search`` holds one call of ``ra_search``:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``length N``
     - list length
   * - ``free R' C'``
     - ``rows_free`` and ``columns_free``
   * - ``budget B``
     - node budget of each subtree
   * - ``entry ROW COL``
     - N lines, in list order
   * - ``expect RESULT SUBTREE NODES LINES``
     - ``result`` (0 solution, 1 none, 2 exhausted), ``subtree``, ``nodes``, ``line_count``
   * - ``line TYPE ADDR``
     - one frame per line, bottom first (type 0 row, 1 column)

Lines starting with ``#`` are comments. The comments give the end of every subtree that was run, with its result, node count and the cycle of its last step.

.. list-table::
   :header-rows: 1

   * - Cases
     - What they test
   * - ``single_entry``, ``single_entry_no_rows``, ``single_entry_no_spares``
     - N = 1, with free lines, without a free row, and without any free line
   * - ``two_entries_*``, ``three_entries_*``
     - N = 2 and 3, the fixed decisions and the choice of the first subtree that solves
   * - ``alternative_early_frame*``
     - a repair found only after frame 3, the first frame that is not fixed, switches to its column (R4)
   * - ``spares_2_2_*``
     - spares 2 and 2 with six entries, solved in subtree 0, in subtree 4, after subtree 4, and not at all (R2)
   * - ``backtrack_several_frames``, ``backtrack_long``, ``backtrack_unrepairable``
     - three or more pops in a row, a solution after many nodes, and every subtree backtracking to its fixed frames
   * - ``budget_exhausted_subtree_0``
     - subtree 0 exhausts its budget while subtree 6 would solve
   * - ``budget_zero``, ``budget_zero_no_rows``, ``budget_one_*``, ``budget_exact``
     - budgets 0 and 1, and a budget equal to the nodes needed and one less
   * - ``no_free_rows*``, ``no_free_columns*``
     - R' = 0 or C' = 0, repairable and not
   * - ``full_stack_plain``, ``full_stack_backtrack``
     - all 16 frames, without and with backtracking
   * - ``list_127``, ``list_128``
     - the longest lists that a region can search at 8 and 8
   * - ``list_255_exhausted``, ``list_256``
     - lists up to the fail list size, which only the unit bench can apply
   * - ``clustered_00`` to ``clustered_11``
     - fail lists of clustered maps after must-repair, 7 solved, 3 unrepairable and 2 out of budget

Note that a region never starts a search with R' = C' = 0 or with N above 128, because the bound stops it first. ``single_entry_no_spares`` and the lists above 128 entries test the unit alone.

Region cases
------------

Each file in ``tests/cases/bench`` is a script for the top-level testbench, which resets the chip at the start of every file. The region number in the records counts from 0 in each file.

.. list-table::
   :header-rows: 1

   * - Line
     - Action
   * - ``spares R C``
     - SPI write of ``SPARES`` before the region
   * - ``budget B``
     - SPI write of ``BUDGET``
   * - ``keep K``
     - SPI write of ``CONTROL.keep_map``
   * - ``word ROW COL DATA``
     - fail beat (decimal row and word, hex data)
   * - ``last ROW COL DATA``
     - fail beat that also ends the region
   * - ``end``
     - end beat without a word
   * - ``idle N``
     - N idle ``fail_clk`` cycles
   * - ``record B0 B1 ...``
     - expected result record of the region just ended (hex bytes)
   * - ``regs RESULT SEARCH``
     - expected ``RESULT`` and ``SEARCH`` after that record (hex)

Every region writes ``SPARES``, ``BUDGET`` and ``keep_map`` before its first word. The second line of each file gives its word count, its regions and the search cycles of all subtrees run one after the other, which bounds the search time at any lane count. The scripts expect ``STATUS.dropped`` low, so the testbench must send the next region only after the record has ended.

.. list-table::
   :header-rows: 1

   * - File
     - Words
     - Regions
     - What it tests
   * - ``workload.txt``
     - 1943
     - 4
     - sustained capture with a beat in every bus cycle, from clustered maps sent in 7 to 10 march passes
   * - ``virus.txt``
     - 1600
     - 8
     - power virus, every word all ones in a new row and the next bank, 200 words per region with ``keep_map`` low
   * - ``collisions.txt``
     - 460
     - 17
     - the same row in other banks, the same 32-column word in other rows, and the same word twice, each with gaps of 0 to 3 cycles, plus interleaved rows and random words in a small window (R1)
   * - ``forced.txt``
     - 103
     - 11
     - forced columns and rows, a row forced through a fail on a forced column, C and C + 1 forced columns, R + 1 forced rows, spares 0, an empty region and ``SPARES`` written as 15
   * - ``bound.txt``
     - 556
     - 5
     - 129 and 128 isolated fails at 8 and 8, every fail on a forced line, and the bound after forced lines (R12)
   * - ``budget.txt``
     - 95
     - 7
     - budget exhausted in subtree 0 and the same map solved by subtree 3, budgets 0 and 1, and a region unrepairable after backtracking
   * - ``search.txt``
     - 70
     - 6
     - the alternative of frame 3 (R4), spares 2 and 2 with six entries solved by subtree 4 and later (R2), several pops in a row, and all 16 spares
   * - ``burnin.txt``
     - 342
     - 9
     - three devices tested with ``keep_map`` high and retested after burn-in, and a column forced only by the sum of three kept regions
   * - ``saturation.txt``
     - 97
     - 8
     - rows with 256 and 512 fails, columns with 16 and 32 fails, and the same sums reached across kept regions
   * - ``clustered.txt``
     - 144
     - 10
     - clustered maps with spares of 1 to 8, budgets of 300 and 4096 and random idle gaps

The saturation cases are chosen so that a count that wraps instead of saturating would leave the line unforced, which changes the record. In the collision cases the counts sit at the spare limits, so a lost or doubled update moves a line across the limit and changes the forced lines or the list length.

Top-level testbench
-------------------

``tb/ra_chip_tb.sv`` drives ``ra_chip`` at its pads, written from the interface document alone. It generates the three clocks at random start phases, resets the chip at the start of every case file, reads the case files of ``tests/cases/`` and checks every result record byte by byte and the registers after it. ``tb/ra_tb_model.sv`` is a second model of the map, the counts and the search, used by the runs that make their own traffic. Every run has a watchdog.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - about 4,100 words at a beat every fail_clk cycle, a retest with the map kept, then an empty map, then the counted region below; prints ``FIGURE capture_words_per_us``
   * - ``test=virus``
     - 12 short regions of all-ones words, each in another bank, with the map cleared between them; gives the activity for power
   * - ``test=collisions``
     - R1: back-to-back words to one row, one word group and one word, with and without gaps, and saturating counts
   * - ``test=search``
     - R2, R4 and R12, budget exhaustion and every outcome, the column masks and fail takes of every bank, and subtrees 1 to 3 deciding
   * - ``test=cases``
     - the generated forced, clustered, burn-in, workload and virus files
   * - ``test=spi``
     - R3 and R5, S2: frames back to back at 25 MHz, ignored frames, a write whose ``spi_cs_n`` rises at once, frames after and during ``rst_n``
   * - ``test=softreset``
     - R6 and S3, soft resets stepped across a region's analysis with words on the bus throughout, each word counted as dropped or found in the next region, soft resets stepped across the region flow, and soft resets stepped by quarter core cycles across a record's last bytes and across both phases of ``res_clk``
   * - ``test=drops``
     - R8, a region straight after a record, words during analysis and CLEAR, and ``DROPS`` saturating at 0xFFFF
   * - ``test=mbist``
     - R11: a run from idle, a request during a region, ``bist_mode`` falling mid-run, and the CLEAR after it (S1); ``BISTLOG`` and ``BISTCNT`` zero after the passing run, after ``bist_mode`` falls, during the second run, as the third starts and after it is stopped
   * - ``test=resets`` (seeds 1 and 2)
     - each reset alone and together at its minimum length in mid-traffic, from random states, and the first access after each
   * - ``test=steps``
     - ``rst_n`` rising across a fail_clk cycle and an SPI bit, ``spi_cs_n`` across the last bit of a write

Every check of the reset values, after power-up in ``test=spi`` and after each ``rst_n`` in ``test=resets``, also reads ``BISTLOG``, ``BISTCNT`` and the unlisted address 0x4C, which must all be zero. ``test=spi`` writes all ones to the three addresses and reads zero back. On fault-free macros the failure log stays zero, so the main bench cannot show a value other than zero. The values of a failing run are checked by the macro fault runs below.

``rst_n`` is low from power-up. The bench drives it high at time 0 and low again in the same time step, because an asynchronous reset acts only on an edge in simulation. A low level from time 0 with no edge leaves the reset synchronizers, and every flop behind them, in their power-up state until the first ``core_clk`` edge, while in silicon the level acts at once. For the same reason the bench sends an empty frame (``spi_cs_n`` low for one SPI period, with no ``spi_sclk`` edge) 60 ns after the first ``rst_n`` rise. The SPI frame reset is the level of ``spi_cs_n`` gated by a flop that ``rst_n`` clears, so in simulation it has no edge before the first frame ends, and the first frame would start from the power-up state of the frame logic. A frame that ends before its last data bit has no effect on the chip, and ``spi_miso`` must be low after it.

In ``test=softreset`` each of 18 steps sends a region of 12 words and then numbered words from its end beat until 560 core cycles and 60 words after the last bit of the ``CONTROL`` write, with an idle beat every 2 to 5 beats in two steps out of three. The soft reset falls 0.3 to 8 us after the end beat, across the must-repair sweep, the search and the CLEAR. Word i sets the one cell at row i mod 512 and column (37i + 5) mod 512. The core is outside CAPTURE from the end beat until the CLEAR after the soft reset has ended, so every word is either dropped and counted or taken into the next region. The bench reads ``DROPS`` after that region's record, takes the words not dropped as the last ones sent, and checks the record and ``RESULT`` against the model of those words alone. Each word adds one list entry, so the list length in ``RESULT`` must equal the words sent minus ``DROPS`` exactly. The budget is 1, which keeps that region's search short (outcome 4). A copy of the RTL that counts no drop for a word in row 300 failed this run at step 0 (``RESULT`` list length 79, expected 80).

The last two sweeps of ``test=softreset`` place a soft reset against a record. The bench reads the result bus as a tester does, at each rising ``res_clk`` edge, taking the values held at the falling ``core_clk`` edge before it. A record whose last byte was sampled counts as sent, and ``RESULT``, ``SEARCH`` and ``LINES0`` must then hold its region. A record cut short must be a prefix of the model's and leave the three registers as they were. Either way, ``STATUS.result_valid`` must read 0 in every read after the soft reset, and the next record must carry region number 0. The ``CONTROL`` write sends its first 47 bits at 25 MHz and holds ``spi_sclk`` low until its last bit is due, counted from the sample of the record's first byte, because the record's start moves by about a core cycle with the end beat's crossing of the fail FIFO. Every last bit lies an eighth of a core cycle off a core edge.

- Record end, 32 steps with ``SPARES`` 0x0808, ``BUDGET`` 0x1000 and ``keep_map`` 0. Region 0 holds one cell (row 1, column 1) and region 1 three single-cell words (rows 10, 30 and 50 at columns 20, 40 and 60) and an end beat, which gives the record ``01 00 03 00 0a 00 1e 00 32``. The last bit steps by a quarter core cycle from the sample of region 1's fourth byte to that of its eighth. The sweep must give both whole and cut records.
- Long record, 32 steps. Eight rows (40 to 89 in steps of 7) with nine fails each (columns 3 to 403 in steps of 50) are forced and give a record of 19 bytes. The last bit steps by a quarter core cycle over eight core cycles from the launch of the sixth byte, and every record must be cut. Only ``RESULT`` and ``STATUS`` are read here.

The result bus monitor of every run fails on a change of ``res_data`` or ``res_valid`` at any time other than a rising ``res_clk`` edge while ``rst_n`` is high, and so judges the cuts. Neither the RTL nor the netlists of the sign-off command carry delays, so the exact time applies to both. The RTL of release 1.1, whose soft reset cleared ``result_valid`` on the request and the core asynchronously two cycles later, fails both sweeps, with ``result_valid`` set after the soft reset, whole records missing from the registers and cuts at a falling ``res_clk`` edge (run bench-softreset). The RTL with the synchronous soft reset passes, with 20 whole and 12 cut records at the record end.

The capture rate comes from the words that reach the map. ``test=workload`` ends with a counted region on an empty map: 2,048 words on row 511 at the full bus rate, which force that row, then 120 timed words, each of which adds exactly one entry to the fail list (120 is the most that the list holds with that row forced). The bench model checks this before the words are sent. The figure is the list length in ``RESULT`` over the bus time of the 120 timed words, and it is printed only when ``DROPS`` reads 0, the record and the registers match the model, and the list holds every timed word. Otherwise the run fails with "no capture rate". The 2,048 words in front fill the 8-entry FIFO first when the core is slower than the bus, so the timed words measure the sustained rate and not the FIFO's slack. Copies of ``ra_capture`` that take 49.0 and 49.5 words/us fail the run with 117 and 119 of 120 timed words, and a core between about 49.6 and 50 words/us could lose no timed word and still pass (run bench-capture).

``test=drops`` ends by holding the core in MBIST with ``bist_mode`` high and sending 65,534 words at the full bus rate. ``DROPS`` must read 0xFFFE, then 0xFFFF after one more word and still 0xFFFF after 40 more, keep that value through the CLEAR after MBIST, and clear to 0 together with ``STATUS.dropped`` on a write.

Macro fault sites
~~~~~~~~~~~~~~~~~

The macro fault runs use an extra bench of the sign-off configuration, the same ``ra_chip_tb`` built with ``tb/ra_macro_sites.sv``. The command's design check allows no bench that reaches inside the design, and no more than 12 runs, in design.json's list (a sign-off run with the fault runs there failed ``bench/runs`` and ``bench/inside``), so they stay out of it. The command counts the extra bench for coverage and mutants but not at a release, and does not run it on the netlists. ``make starts`` runs it on the RTL from three random starts and from all ones.

``tb/ra_macro_sites.sv`` binds a fault site into every instance of the kit's four macro models (``RM_IHPSG13_1P_*``). Each site reads its macro's pins by their kit names and reaches the model's memory array through the model's own instance ``i_SRAM_1P_behavioral_bm_bist``. The bank and column faults pick their macro by the generate index in its instance name (``g_slice[5]``, ``g_column_macros[1]``), which the RTL, the flattened RTL of the command's mutant check and the netlists all keep. Built with -O0 on the flattened RTL of a CI mutant check of fe99907 and on the final netlist of signoff-6, every fault run printed its site (``...g_slice[5].u_slice.u_bank.u_macro.u_site`` in the flattened RTL, ``...u_u_core.g_slice[5]...`` in the netlist) and passed.

An earlier revision bound the sites into the SRAM wrappers (``ra_sram_*``). The command's mutant check flattens the wrappers away, so there no site was bound, the bank fault run saw ``bist_fail`` low, and the check stopped before drawing a mutant (a CI run on the merged bench). Those runs were then taken out of the configuration and run in ``make starts`` only, until the sites were bound into the kit's models.

Every site checks that its macro never sees ``A_WEN`` and ``A_REN`` high together, nor ``A_BIST_WEN`` and ``A_BIST_REN``. The macros are single-port, and with both enables high the kit's model passes the written word to ``A_DOUT``. The check is held off while the bench holds ``rst_n`` low. With ``+fault=KIND`` one site puts a fault into its macro's model, and ``fault=pair`` puts one into two. The expected registers come from the walk described below:

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - ``BIST``
     - ``BISTLOG``
     - ``BISTCNT``
   * - ``test=mbist_fault fault=bank``
     - bank 5, word 200, bit 17 stuck at 0
     - 0x0020_0003
     - 0x80C8_0205
     - 2
   * - ``test=mbist_fault fault=row``
     - address fault in the row macro, where a write to word 301 also lands in word 300
     - 0x0100_0003
     - 0x812C_0308
     - 2
   * - ``test=mbist_fault fault=column``
     - second column macro (macro 10), word 40, bit 3 stuck at 0
     - 0x0400_0003
     - 0x8028_020A
     - 2
   * - ``test=mbist_fault fault=list``
     - fail list, word 100, bit 30 stuck at 0
     - 0x0800_0003
     - 0x8064_020B
     - 2
   * - ``test=mbist_fault fault=row_order``
     - order fault in the row macro, where an access to word 303 directly after one to word 300 reaches word 300
     - 0x0000_0001
     - 0
     - 0
   * - ``test=mbist_fault fault=pair``
     - bank 5, word 19, bit 17 and macro 10, word 19, bit 3, both stuck at 0
     - 0x0420_0003
     - 0x8013_0205
     - 2

Each run sends the probe region and then makes two whole MBIST runs. After each it expects ``bist_done``, ``bist_fail`` as the walk predicts, ``STATUS`` (0xE5, or 0xA5 without a failing read), ``BIST``, ``BISTLOG`` and ``BISTCNT``, both pins held for 1 us and falling with ``bist_mode``, the three registers unchanged after the CLEAR, a correct probe region, and the log unchanged after that region. ``BISTLOG`` and ``BISTCNT`` are read again as the second run starts, within about 400 core cycles, which lies inside element 0 (writes only), and must be zero there. A soft reset follows, which must leave the log. A third run is stopped by the fall of ``bist_mode`` 3,500 core cycles after it rose, inside element 3, and must leave the log of the reads it made, which is the first failing read with a count of 1 for every run but ``row_order``. Last, ``rst_n`` must clear both registers together with every other reset value. The faulty cells lie outside the probe's rows and columns. Without the fault sites the run fails (``fault=list`` on the main bench: ``bist_fail`` low, ``BIST`` reads 0x0000_0001).

Failure log expected from the fault
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``march_fault`` in ``tb/ra_tb_model.sv`` derives ``BIST``, ``BISTLOG`` and ``BISTCNT`` for each fault from the specification ("Ondatra-RA interface", section Memory BIST), not from a run. It walks the six March C- elements in their order, with the addresses from 0 to 511 in every element, up or down. A macro with fewer words is accessed only below its size, every write puts all zeros or all ones into a word, and a read fails when any faulty macro returns another word. After every access the walk applies the fault as the site does. A stuck cell is cleared after each write, a write to word 301 of the row macro is copied into word 300, and the order fault sends the access to the other word. The walk gives the number of failing reads, the failing macros, and the element, address and lowest macro number of the first failing read. With a limit in core cycles, at one access per cycle, it gives the stopped run. The run fails if a failing read lies within 300 cycles of the stop, because the run starts and stops a few cycles after ``bist_mode`` moves. The fault sites and the walk take their words and bits from the same constants of the bench's package.

As a separate check, the reference model's ``march`` (release 1.1) gave the same three registers for the bank, column, list and pair faults and for the row fault written as 16 aliased cells. The model cannot express the order fault.

Word order
^^^^^^^^^^

March C- finds every stuck cell and every coupling of two words in any address order whose down elements retrace its up elements. The row fault is therefore found with the word order swapped in pairs as well, only at another read (element 1, address 301, ``BISTLOG`` 0x812D_0108). The order fault is one that the true order never triggers. That order steps only between neighbouring words, and between elements from 511 to 0 or from 0 to 511, so it never goes from word 300 straight to word 303. With the pairs swapped, the up elements visit 301, 300, 303, 302 and so on, so element 1 reads word 303 as word 300's new ones and element 2 reads it as zeros. That gives two failing reads, the first in element 1 at address 302 (``BISTLOG`` 0x812E_0108). ``fault=row_order`` expects the fault-free result. It also fails when the walk with swapped pairs finds no failing read, so that the fault stays one that a wrong order shows.

The site swaps words 300 and 303 of the model's array at the falling clock edge before the redirected access and swaps them back at the next one. A read therefore returns word 300, and a write lands in word 300.

Failure log checks on bad inputs
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each new check was seen to fail on a bad input (bench-2). The copies of ``ra_core`` change only the connection of ``u_bist_log`` and were built with ``tests/starts/run.sh`` from seed 1.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result on the bad input
   * - ``BISTLOG`` and ``BISTCNT`` after each fault run
     - the release 1.0 RTL, which has neither register
     - ``bank``, ``row``, ``column`` and ``list`` failed every read of both after a run, for example ``BISTLOG`` 0x0000_0000 against 0x80C8_0205 (12 errors each, bench of 68da9da). ``row_order`` passed, and ``pair`` failed on the log alone with ``BIST`` right
   * - ``fault=row`` and ``fault=row_order``
     - ``bist_address[0]`` inverted at the row macro, by hand in a copy of the 1.1 RTL and as mutant 22 of the function group
     - ``row``: ``BISTLOG`` 0x812D_0108 against 0x812C_0308 (9 errors). ``row_order``: ``bist_fail`` high, ``BIST`` 0x0100_0003, ``BISTLOG`` 0x812E_0108, ``BISTCNT`` 2 (26 errors)
   * - the log as the second run starts
     - ``bist_enable`` of the log held high from the first run on, so that no later run starts it
     - ``BISTLOG`` 0x80C8_0205 and ``BISTCNT`` 2 at the start of run 2, then ``BISTCNT`` 4 after it (``fault=bank``, 7 errors)
   * - the log after a soft reset
     - the log reset by ``core_rst_n``, the soft reset's domain
     - both read zero after the soft reset (``fault=bank``, 2 errors)
   * - zero after ``rst_n`` and after power-up
     - the log without a reset
     - ``fault=bank``: ``BISTLOG`` 0x80C8_0205 and ``BISTCNT`` 1 after ``rst_n``. ``test=spi``: ``BISTLOG`` 0x8023_000B and ``BISTCNT`` 0x02F9 after power-up
   * - zero in ``test=mbist``
     - every compared read taken as a failure of macro 0
     - ``BISTLOG`` 0x8000_0100 and ``BISTCNT`` 0x0A00 (2,560 reads) after the passing run, and failures in the second run and after the stopped one (8 errors)
   * - the stopped run
     - mutant 22, as above
     - ``fault=row``: ``BISTCNT`` 2 against 1

On the input that fails every read, the reads as the third run of ``test=mbist`` starts and as the second run of ``fault=row_order`` starts both passed, which shows that they lie inside element 0. The read in the second run of ``test=mbist`` came after the region's register reads and saw 471 failing reads, so it is named for the run and not for its start. ``fault=row_order`` also failed on the 1.0 RTL with the inverted address bit (``bist_fail`` high, ``BIST`` 0x0100_0003), before the log existed.

Known limits of the failure log checks:

- The main bench can only see zero, since its macros have no fault. Every other value, the clear as a run starts, the soft reset and the stopped run are checked by the extra bench alone, which the sign-off command does not count at a release and does not run on the netlists.
- ``BISTCNT`` is expected at 2 after a whole run and at 1 after the stopped one, so its bits above bit 1 are only ever checked at zero. The saturation at 0xFFFF cannot be reached, because a run makes 5 x 512 = 2,560 reads. The bad input that failed every read showed 0x0A00.
- The first failing read lies in element 2 or 3 in every run, so bit 2 of the element field is only checked at zero. A fault that is found first in element 4 or 5 needs a coupling of two words, which no site has.
- The lowest macro number is checked for one pair (bank 5 and column macro 10), whose two macros fail in the same two reads.
- Only the row macro has an order fault, and only the swap in pairs has been tried on it. An inverted address bit at a faulty macro moves the logged address, so the stuck cells would show it too, but at a macro without a fault it shows nowhere.
- The stopped run assumes one access per core cycle, as the specification's run length suggests but does not state. The bench refuses a stop that lies within 300 cycles of a failing read.
- The fault sites and the walk share the faulty words and bits. A wrong constant moves both and goes unseen, but the elements, their order and the address stepping of the walk come from the specification alone.
- A soft reset is applied only between runs, not during one.
- The gate-level runs of the changed main bench were not made (``--only gatesim``), so the new reads of ``test=spi``, ``test=mbist`` and ``test=resets`` have not run on a netlist.

Results
~~~~~~~

All runs below used 2 threads and were made on the bench of this document's commits (bench-1).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Wall time
   * - ``make starts THREADS=2`` (both benches, seeds 1 to 3 and all ones)
     - 64 passed, 0 failed
     - 11 min (two builds at -O0, 4.5 min)
   * - ``signoff run signoff/ra_chip.toml -j 2 --only lock,design,bench,coverage,mutants``
     - lock 2 of 2 and design 14 of 14 passed, with the extra bench. Bench, coverage and mutants did not finish (below)
     - stopped after 84 min
   * - ``signoff run signoff/ra_chip.toml -j 2 --only gatesim``
     - passed, 24 of 24 items (all twelve runs on the synthesized and the final netlist, from seeds 1 to 3 and from all ones, 96 runs)
     - 68 min

At 2 threads each of the command's Verilator builds of the bench took about 40 minutes, nearly all of it in one C++ file at -O1 with coverage on. The function group needs five such builds (a coverage build of each bench, the bench check's own and a mutant build of each bench), so it was stopped after 84 minutes to leave time for the netlist runs. The eight coverage runs that had ended by then passed. The mutant score and the coverage figures of the new bench were not measured in that run; signoff-7 and signoff-8 measured them (below). At -O0 the sixteen runs take 59 s of wall time together from seed 1, against 8.4 s for the old twelve at -O1 in signoff-5. ``test=drops`` now simulates 2 ms, because saturation needs 65,535 words at 50 words per microsecond.

The failure log of release 1.1 was checked in bench-2, on this document's commits with the 1.1 RTL merged, at 3 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Wall time
   * - every run of both benches from seed 1 (``tests/starts/run.sh`` binaries, 59c0cec)
     - 18 passed, 0 failed
     - 3 min to build
   * - ``make starts THREADS=3`` (99446bd)
     - 72 passed, 0 failed
     - 9 min 53 s
   * - ``make starts THREADS=3`` (a93122f)
     - 72 passed, 0 failed
     - 9 min 8 s
   * - ``signoff run signoff/ra_chip.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff/function`` (59c0cec)
     - lock 2 of 2, design 14 of 14, bench 17 of 17, coverage 3 of 3 and mutants 2 of 2 passed
     - 4 h 0 min
   * - the same (a93122f)
     - not finished: the session stopped the run before its end
     - stopped after about 1 h 30 min

The three function checks ran side by side in the first sign-off run and took 11,392 s (bench), 11,396 s (coverage) and 14,386 s (mutants), nearly all of it in the C++ builds beside other jobs on the machine. The run on 59c0cec predates the last two bench commits, which add the read as the third run of ``test=mbist`` starts and move the pair fault to word 19. Each fault run now simulates 334 us (119 us before) and takes 2.1 s at -O0.

The search run also reads two hand case files, written against survivors of an earlier run. Each was seen to catch its mutant both in the sign-off run and in a copy of the RTL with the mutant put in by hand:

.. list-table::
   :header-rows: 1

   * - Case file
     - What it tests
     - Mutant it catches
   * - ``bench_hand/extraction.txt``
     - forced columns in the low and in the high half of every bank, each with a fail at the same place in the other half, and in every bank a row of three fails that sits in the read register while an earlier row is extracted, with only columns left for the search
     - ``mask_half`` inverted in slice 4 (outcome 2 instead of a repair), and the load condition of ``lowest`` inverted in slice 5 (column 331 lost and column 330 listed twice)
   * - ``bench_hand/subtrees.txt``
     - subtrees 1, 2 and 3, each the only one with a repair, ending with row frames up to frame 6
     - ``screen && free[i]`` stuck at 1 for the row address of frame 6 in lane 1 (outcome 3 instead of the repair of subtree 1)

Mutant score of the current bench
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- CI run on fe99907 (bench of bench-1, macro fault runs in ``make starts`` only): 25 of 30 over all modules (83.3%, at least 85: failed) and the control group passed. A sixth survivor over all modules, 25, sets ``region_started`` inverted in ``ra_phase``, so that a region's first fail word leaves the flag low and a rising ``bist_mode`` starts MBIST in the middle of the region. ``test=mbist`` raised ``bist_mode`` inside a region and sent the rest of its words at once, so the bus was never idle while the core could leave. It now waits 200 core cycles with the bus idle after ``bist_mode`` rises, and checks that the phase is still CAPTURE and ``bist_done`` low. On the flattened RTL of that CI run the mutant failed the run ("MBIST requested inside a region: phase 5 before its end"), and the run passed without it.
- signoff-7 (b0dcc78, release bars, main bench only): 26 of 30 over all modules (86.7%) and 19 of 20 in control logic (95%). Survivors 17, 20, 21 and 30 over all modules and 101 in control logic, described below.
- signoff-8 (1fcd8a6, extra bench counted): not finished.
- signoff-9 (2f2c10f, record run, extra bench counted): 28 of 30 over all modules (93.3%) and 19 of 20 in control logic (95%); by the main bench alone, which binds at a release, 26 of 30 (86.7%) and 95%. Survivors 21 and 30 over all modules and 101 in control logic. The same scores in the IR configuration's record run (ir-eco-3).
- release-1 (release bars, both configurations): 26 of 30 (86.7%) and 19 of 20 (95%) by the main bench; survivors 17, 20, 21, 30 and 101.
- bench-2, function group on 59c0cec (release 1.1 RTL, extra bench counted): 30 of 30 over all modules (100%) and 19 of 20 in control logic (95%); by the main bench alone 26 of 30 (86.7%) and 95%. Survivor 101 in control logic.
- bench-2, function group on a93122f: not finished, so the score of the final bench is not measured
- signoff-10, the full run on release 1.1's layout at 07f5095 (final bench): bench 17 of 17, gatesim 24 of 24, coverage 98.89% of lines and 97.96% of branches (98.2% and 97.0% by the main bench alone). The mutant check did not judge there: the build of the mutated design had not finished after its 60 minutes beside the rest of the run. With every time-out doubled (``patience = 2``), the check alone on the same tree passed: 30 of 30 over all modules (100%) and 19 of 20 in control logic (95%) with the extra bench, 86.7% and 95% by the main bench alone, survivor 101 in control logic (signoff-10's mutant rerun).
- signoff-11, the record run on ``10_ir_1v1`` at d86e413 with the bench whose tests are processes of their own and the default time-outs: bench 17 of 17 (770 s), gatesim 24 of 24, coverage 98.89% of lines and 97.96% of branches (98.2% and 97.0% by the main bench alone), mutants 30 of 30 over all modules (100%) and 19 of 20 in control logic (95%) with the extra bench, 86.7% and 95% by the main bench alone, survivor 101 (2,869 s).
- signoff-12, release 1.2 at bca77ee (the synchronous soft reset, the capture-rate region and the soft-reset sweeps), not finished: bench 17 of 17, gatesim 24 of 24, coverage 98.5% of lines and 97.4% of branches by the main bench alone, mutants 86.7% over all modules and 95% in control logic by the main bench alone, survivor 100 (``ra_result``, ``start`` inverted in ``header_status``). The CI run of 2a03b16 gave 99.07% and 98.29% with the extra bench and 30 of 30 mutants over all modules with it.
- signoff-14, release 1.2 on route-11's ``8_hold`` at 7cda414 (the same RTL and bench as signoff-12): bench 17 of 17, gatesim 24 of 24, coverage 98.5% of lines and 97.4% of branches by the main bench alone, mutants 86.7% over all modules and 95% in control logic by the main bench alone, survivor 100 (``ra_result``, ``start`` inverted in ``header_status``).

The failure log's module moved the draw by one. Mutant 6 of bench-2 lies in ``ra_bist_log`` (``read_index[10]`` stuck at 1 in the address of a failing read). ``fault=list`` caught it, and ``fault=pair`` also fails on it (``BISTLOG`` 0x81D7_0205 against 0x8028_0205, with the pair then at word 40). The former mutant 21, ``bist_address[0]`` inverted at the row macro, is now mutant 22 and is caught by ``fault=row``, whose log then reads element 1 at address 301 (0x812D_0108 against 0x812C_0308). Run by hand with ``+signoff_mutant=22``, ``fault=row_order`` fails on it as well, with ``bist_fail`` high, ``BIST`` 0x0100_0003, ``BISTLOG`` 0x812E_0108 and ``BISTCNT`` 2, which is what the walk with swapped pairs predicts. The former survivor 30 in ``ra_mustrepair`` was not drawn. The extra bench alone catches 6, 18, 21 and 22, so the main bench alone stays at 26 of 30, the score that binds at a release, where mutant 22 still counts as a survivor. In control logic 99 was set aside and 29, 100 and 107 were proved equivalent. Coverage reached 98.9% of lines and 98.0% of branches (98.2% and 97.0% by the main bench alone), with no line or branch of ``ra_bist_log`` left out.

signoff-5 left six survivors, four over all modules and two in control logic, that changed nothing the main bench could show at the pins or registers. The macro fault runs of the extra bench catch two of them, which the command counts except at a release. Each was put by hand into a copy of the RTL and run with ``tests/starts/run.sh`` from seed 1 and from all ones (bench-1), and both failed their runs again on the flattened RTL of the CI run on fe99907 with the sites bound into the kit's models (mutants 17 and 20 there):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
     - Result with the mutant
   * - ``ra_faillist``: ``bist_range`` stuck at 0
     - ``fault=list``
     - ``bist_fail`` low and ``BIST`` 0x0000_0001 at 75.6 us, in both ``fault=list`` runs (30 of 32 passed)
   * - ``ra_faillist``: ``read_enable`` of the fail list macro stuck at 1
     - the pin check
     - ``A_WEN`` and ``A_REN`` together at the fail list macro at 12.5 us, in all 8 runs of the extra bench (24 of 32 passed)

The other four stayed, because nothing that the specification stated up to release 1.0 could show them. The first is caught since release 1.1, as described above:

- ``ra_sram_512x16``: ``bist_address[0]`` inverted at the row macro. March C- then visits the row macro's words in swapped pairs. Each element runs over every word in one direction, so a fault of the macro is found in the swapped order just as in the true one, and the CLEAR after MBIST writes every row again. With the mutant put in by hand all 32 runs passed, the row macro's address fault among them. With the failure log, ``fault=row`` sees the fault at another read, and ``fault=row_order`` sees a fault that only the swapped order triggers (bench-2).
- ``ra_mustrepair``: ``overflow`` stuck at 0 in ``fetch_work``. In the one cycle in which an overflowed sweep leaves for FLAGS, a load or a rewind can still be issued. The slices load once more and are cleared in the next cycle, and the extraction row and read address are set again before the next sweep uses them. No macro access and no list write follows from it, so the pin checks cannot see it either.
- ``ra_result``: ``start`` inverted for the header status. The status byte then follows ``outcome`` and ``region_dropped`` in every cycle but the start. ``ra_phase`` sets both before it starts the record and holds them until the record has ended, so the byte that is sent is the same.
- ``ra_result``: ``start`` stuck at 0 in the logic of ``res_data``. ``res_data`` then also loads in a start cycle on a ``res_phase`` cycle. ``sending`` is low in that cycle, so it loads 0, which it already holds between records.

The virus and search runs print the bounds of their sustained phase for the power check. ``test=virus`` prints ``virus_start_ns`` (its first fail word) and ``virus_end_ns`` (the first byte of its last record, 33 ns after the last CLEAR ends). ``test=search`` keeps the region with the longest time from its last beat to its record and prints that region's end and record start (``heaviest_region_end_ns`` and ``heaviest_record_ns``). The last beat is the region's end beat where the region has no word: timed from the last word instead, an empty region took its start from the region before it, and the printed span held two regions (signoff-7). The SEARCH phase itself is not visible at the pins, so its window is set from those two times with offsets taken from ``ra_phase``'s phase code in an RTL run (``tests/power_window/run.sh`` with ``phase_probe.sv``). The sign-off configuration takes the windows as numbers, and ``make power-window-check`` compares them with the FIGURE lines of the power check's own bench run, which ``make signoff`` does after the full run. It failed on a moved and on an unprinted window (``make power-window-bad``). The offsets of the search window are not checked against the phase code, so a change of the must-repair or CLEAR length would move the window without a failure until the probe is run again.

Known limits of the bench are these. Scan mode is not run here, and a soft reset in CAPTURE sends the words before it into a map that the CLEAR removes, so those words cannot be counted at the pins (the region-flow steps of ``test=softreset`` check only the record and the probe after it). The sign-off command's Verilator build of the bench took 14 minutes on an idle machine and 25 to 70 minutes beside other runs (signoff-7, signoff-8, signoff-10), nearly all of it in the C++ compilation of one process into which Verilator had inlined every test and task: a 25 MB function. Verilator refuses to keep the tasks out of line (``no_inline_task``: IMPURE, since they use the module's variables), and the command's own step that compiles a long process unoptimized looks for it only among the files of the ``$root`` class, while Verilator 5.046 keeps the bench's top module in a class of its own. Each test is therefore an ``initial`` block of its own, started by the main block at time 0, as of commit 27fdf80; its largest file is 4.1 MB, the command's -O1 build took 2 min 46 s at 4 jobs on an idle machine, and all 12 runs of the main bench printed the same lines and ended at the same times as in signoff-10. A run of ``.ci/run`` in a clean clone of that commit passed its function group (lock, design, bench, coverage, mutants, after the runs from four starts) in 1,069 s, where the run of ad6da74 had not finished it in 3 hours. ``tests/starts/run.sh`` builds with -O0 in about 2 minutes per bench.

The sign-off command also runs the bench on the synthesized and the final netlists, from three random starts and from all ones (signoff-1, on route-1's netlist). Every run from a random start passed, and every run from all ones failed on a one-byte record before the first region. ``rst_n`` is low from time 0 without a falling edge, so the core's reset reaches its flops only through the synchronizers, after the first ``core_clk`` edge. At that edge the ``res_clk`` divider toggles from its power-up 1 to 0 while ``res_valid`` and ``res_data`` still hold ones, and the bench took that byte. A tester ignores the result bus while ``rst_n`` is low, and the bench now takes no byte then. With the change, the twelve runs from all ones pass on the synthesized and the final netlist and on the RTL (Verilator, own runs), the random starts of both netlists still pass, and the sign-off bench passes 17 of 17. In the sign-off command's full run on route-3 (signoff-2) the twelve runs from all ones failed again, each at time 0: from the all-ones start the divider's flop shows its power-up 1 at time 0, and the bench's ``res_clk`` monitor judged that as an edge away from ``core_clk`` and inside reset. The monitor now leaves out a rise at time 0 and judges every later rise as before. With it, the command's gate-level check (``--only gatesim``, own output folder) passed 24 of 24 runs on route-3's netlists, and ``make function`` passed bench, coverage and mutants with the same survivors.

RTL runs from random starts and from all ones were made by hand until now. ``tests/starts/run.sh`` (``make starts``, which ``make function`` runs first) builds both benches with random initial values and runs every run of both from seeds 1, 2 and 3 and from all ones. On the bench before the changes above it failed 36 of 48 runs (bench-1). From all ones, ``ra_accum``'s assertion on line 231 stopped every run at the first ``core_clk`` edge (6 ns). From seed 1 the bench flagged ``res_clk`` rising while ``rst_n`` was low, and from seed 3 ``ra_sram_guard``'s assertion on line 36 fired at that edge after ``spi_miso`` had been high at 0 ns. Seed 2 passed. With the falling edge of ``rst_n`` at time 0 no assertion fired, and ten seeds then showed ``spi_miso`` held high into the first frame from seeds 5 and 10, which the empty frame cured. The results on the current bench are under Results above.

The search unit bench (``tests/unit/search/run.sh``) runs all search cases at LANES 4, 5, 6, 7 and 8 with equal results, which covers R2 at the unit. ``tests/lanes/run.sh`` (``make lanes``) repeats the top-level search and collision runs at LANES 4 and 8. All four runs passed. It stays outside CI because its two builds take about 30 minutes.

Scan shift simulation
---------------------

``scripts/scan_shift.sh`` (``make scan-shift``) writes the gate netlist of the final database and simulates it in Icarus with the kit's cell models. ``PLACED_DB`` selects another database, and ``NETLIST`` hands in a netlist that is simulated as it is. With ``test_mode`` and ``scan_en`` high, the bench shifts all eight chains from core_clk at 25 MHz, in on ``fail_data[7:0]`` and out on ``res_data[7:0]``. Every chain gets eight ones, a 0011 pattern and a random section, and must be exactly as long as the scan report lists it. A lockup latch adds no stage, because it passes its bit on while its launching clock is low. The enables of all twelve macros (``A_MEN``, ``A_BIST_EN`` and ``A_BIST_MEN``) must stay low for the whole shift.

The kit's flop models switch Q in zero time. The clock buffers carry no delay in this simulation either, but every buffer level adds a delta cycle, so behind the clock tree a flop clocked a few deltas late samples the value that its neighbour has just taken. On the clock-tree database the check lost bits this way in chain 5. The script therefore simulates a copy of the cell models, written into its run folder, in which every flop and data latch switches Q 0.2 ns after its edge. The clock-gate latches keep zero delay. Any delay above zero orders the edges, and 0.2 ns is far below the 20 ns half period, so the lockup latches and the sampling point of the bench keep their cycle. The script fails if the copy does not delay every flop and latch model of the kit.

Filler and antenna cells stay in the netlist, because the kit models them as empty cells.

.. list-table::
   :header-rows: 1

   * - Database
     - Q delay
     - Result
     - Run time
   * - placed (``3_3_place.odb``)
     - 0.2 ns
     - 29 passed, 0 failed
     - 3 min 10 s
   * - clock tree (``4_1_tree.odb``)
     - none
     - 27 passed, 2 failed (chain 5, 393 of 792 bits of the 0011 stream wrong)
     - 2 min 33 s
   * - clock tree (``4_1_tree.odb``)
     - 0.2 ns
     - 29 passed, 0 failed
     - 3 min 35 s
   * - hold repair (``4_cts.odb``) with 268,492 filler cells and one antenna cell added in memory
     - 0.2 ns
     - 29 passed, 0 failed
     - 3 min 55 s

Nearly all of the run time is simulation on one core. The build takes under 15 s.

``tests/scan_shift/bad_cases.sh`` damages the database in memory through ``DAMAGE`` in ``scripts/write_netlist.tcl``, writes the netlist and hands it to the check in ``NETLIST``. The two cases run side by side, and each passes only when the check exits non-zero with both streams of the damaged chain failing and nothing else. On the clock-tree database both passed in 3 min 24 s.

.. list-table::
   :header-rows: 1

   * - Case
     - Damage
     - Check result
   * - ``cut_chain``
     - the scan input of the first flop of chain 0 disconnected from its pad
     - chain 0 reads X on every bit of both streams, 27 passed, 2 failed
   * - ``swap_scan_in``
     - the scan inputs of flops 405 and 406 of chain 3 swapped, each flop on its own leaf buffer
     - chain 3, 393 of 792 bits of the 0011 stream wrong, 27 passed, 2 failed

A copy of the case script, given a damage that changes nothing and a wrong expected chain, failed both cases as it should.

The final database has not been run yet, and the run above with filler cells stands in for it. The simulation checks the order and length of the chains and the macro enables, not the shift timing, which belongs to the timing sign-off. Only seed 1 has been run.

Hand-off views
--------------

``make views`` checks every view that it writes, and a view that fails its check fails the target. "Ondatra-RA hand-off views" describes the views themselves.

.. list-table::
   :header-rows: 1

   * - View
     - Check
   * - GDS
     - ``ra_chip`` the only top cell, a seal ring whose boundary is the die, fill on nine layers
   * - Abstract
     - one pin for each port of the database, the die's size
   * - Netlists
     - instances by master equal to the database's, with no physical cell in ``ra_chip.v``
   * - Models' SDC
     - the driving cell removed from every input clock port and from nothing else, the forwarded clock left out
   * - Timing models
     - read in sta without a warning, five port arcs equal to the layout's within 0.002 ns, clock to output falling from slow to typical to fast
   * - Every view
     - file present and not empty

``tests/views/bad_cases.sh`` (``make views-bad``) damages one view at a time in ``build/views/bad/`` and passes a case only when that view's check exits non-zero and prints every line that ``tests/cases/views_bad/expected.txt`` gives for it. On route-5 (run views-1) all seven passed.

.. list-table::
   :header-rows: 1

   * - Case
     - Damage
     - Check result
   * - ``sdc_clock_port``
     - func SDC without core_clk's driving cell
     - driving cells removed on two ports of three
   * - ``lef_pin``
     - abstract without the pin core_clk
     - 72 pins for 73 ports
   * - ``netlist_antenna``
     - every antenna diode named as a fill cell in the physical netlist
     - 0 instances of ``sg13g2_antennanp`` against 710
   * - ``gds_fill``
     - GDS without Metal3 fill and without the seal ring's boundary
     - no fill on Metal3, no seal ring
   * - ``model_value``
     - slow model 0.05 ns late from core_clk to ``res_data[0]`` rising
     - that arc 0.050 ns off
   * - ``model_forwarded``
     - slow model with the ``res_clk`` arcs from ``res_clk`` itself
     - core_clk to ``res_clk`` read 0 against 7.868 ns
   * - ``fast_as_slow``
     - fast model with the slow figures, as a two-corner session gives
     - clock to output not falling from typical to fast

Known limits of these checks:

- The model check compares the model with figures from the same OpenSTA, so an error common to both is not seen. Sign-off's SPEF gave the same setup and hold as the views' SPEF at slow and fast (views-1), but no independent tool has read the models.
- A model has one clocked output value, the late one, which gives a receiver's hold 0.051 ns too much margin at ``res_data[0]`` (slow, views-1). The models carry no derating and no exceptions.
- Five port arcs are compared. The other ports' arcs are written and not checked.
- The GDS check does not tie the GDS to the database it should come from.
- The abstract's obstructions cover the signal pins' own Metal5 squares.
- The mode SDC files, the abstract and the netlist without physical cells were read back once by hand (views-1), not by ``make views``.

Drop maps
---------

``scripts/drop_map.py`` (``make drop-maps``) reads a sign-off run's voltage files, instance powers and a dump of the database's macros, pads and supply straps (``scripts/ir_layout.tcl``). It stops on a missing file, a header without the expected columns, a row with the wrong number of fields, a number it cannot read, or a file that does not end with a newline, and ``make drop-map-bad`` sees it fail on a truncated file and on a short row (``tests/cases/drop_map/``). A file cut exactly at a line end passes as a shorter file, since the voltage file carries no count of its rows. The nearest TopMetal1 strap that it names is the nearest by distance, whether or not that strap has vias to Metal1 at the cell's row (over a macro it has none).

Static drop measurement
-----------------------

``flow/ra_chip/ir_drop.tcl`` measures the static drop of VDD and VSS on a database for the IR ECO, which picks its hot spots from that map. Every instance but the pads gets its power from a sign-off power file (``power/instances.tsv``), the supply pins give way to the pad points of ``[power] sources`` in the common sign-off configuration, and the layers take the kit's sheet resistances. Each instance of a master named under ``[power] macro_mw`` in the sign-off configuration (``signoff/ra_chip_1v1.toml``; ``signoff/ra_chip_ir.toml`` in release 1.0's tree) gets that addition on top of its power, as in the sign-off command's own drop analysis (the banks' CLEAR writes, 2.07 mW a bank). The session never saves, since it rewires the supply pins. On route-5's ``7_eco`` it gave 1.860 mV on VDD and 2.197 mV on VSS, signoff-5's figures to the microvolt, in about 2 minutes a rail on 3 threads; the configuration had no bank addition then.

The bank addition came into the sign-off configuration after that (run virus-banks), and the measurement did not follow it until run ir-eco-3: on route-6's ``7_eco`` it read 1.868 mV on VDD and 2.200 mV on VSS where the command read 2.26 and 2.56 mV (signoff-7), a total of 47.3 mW against the command's 63.8 mW on VDD, the difference being 8 times 2.07 mW. The stage's hot-spot rule (a peak over 1.2 times the rail's 99th percentile) then saw a VDD peak at 1.240 times its 99th percentile that with the banks' power is 1.154, so ir-eco-1 and ir-eco-2 added a VDD strap that the corrected map does not call for. With the addition, the same power file of signoff-7 gives 2.256 mV and 2.565 mV, the command's figures (scratch run on route-6's ``7_eco``).

The measurement fails when fewer than 95% of the power file's instances are found in the database, when the file holds none, and when a master of the macro addition has no instance in the layout. ``make ir-drop-bad`` feeds it one power file of each of the first two kinds (``tests/cases/ir_bad``) and a macro addition for a master that the layout does not hold, and passes only when all three are refused with their messages. The empty file passed the first version silently, at zero drop, which was found by reading the script after run ir-eco-1.

Weaknesses that stand:

- The map is only as good as the power file. The banks' addition is an estimate from the Liberty's single write energy (design plan, "Power grid and IR drop").
- The hot-spot rule (a peak over 1.2 times the rail's 99th percentile) is a fixed ratio: on route-6 the VDD map's peak stood at 1.240 without the banks' power and at 1.154 with it, so a small change of the power file decides whether VDD gets a strap.
- The pads' own current and the pad ring's rails are left out, as in sign-off.
- Release 1.1's IR ECO also takes a rail's worst point when it is over the drop goal less 0.02 mV. The margin rests on two readings only (the own map 4 uV under the command's on release 1.0's ``7_eco``, 5 uV on ``9_eco_1v1``). After its one strap the VDD peak moved to the map's second peak, 2.216 mV by the own map and 2.221 mV by the command (ir-1v1-1, signoff-11), 0.04 mV under the goal; release 1.1's stage placed only one strap a rail per run. Release 1.2's stage takes every peak over the goal less the margin that lies more than 60 um from a higher one (three on VDD in ir-1v2-1). A peak within 60 um of a higher one gets no strap of its own, and the stage does not measure again after its straps, so a second peak that stays over the goal shows only in the sign-off's drop and goals.
- The stage's test for nets in a new via stack's way takes every wire as 0.8 um wide, every via as a 0.8 um square and every patch as a 2 um square, and keeps them 0.3 um from the stack, so it clears more nets than strictly needed. The router also redrew nets that the stage did not clear (85 in ir-eco-1, 78 in ir-eco-3), and the stage neither lists nor times them. Sign-off's frozen check counts them (180 in all in ir-eco-1, 129 in ir-eco-3, 501 in ir-1v2-1 beside 190 cleared), and its timing is the only check of the change. In ir-1v2-1 one cleared net came back from the router over the antenna rule and took 4 diodes, which the stage does not foresee.

Running
-------

The case files are committed with the generator. To rebuild them, and to check that the committed files match the model:

.. code-block:: sh

   python3 -m model.gen_cases
   python3 -m model.gen_cases --check
   python3 -m pytest -q -p no:cacheprovider model/test_model.py

The generator uses fixed seeds, so it writes the same files on every run. The tests need pytest. Without it, ``python3 -m model.test_model`` runs the same tests and stops at the first failure.

The tests check the search against two hand traces, the budget rules, a brute-force repair check of 400 random lists, the counts, the forced lines, the bound, the record and registers, the map keeping, the mean and variance of the drawn defect counts, and that every committed case file is current and replays through the model. Each test was seen to fail once on a broken model or case file, by a script outside the repository that copies the model, breaks one line and runs the tests. Every test failed under at least one of 18 such changes, for example the fixed bits taken in the wrong order, a backtrack that never switches, the map cleared with ``keep_map`` high, and an edited record in a bench file.

The RTL has not yet been run against these files, and the comparison at LANES 4, 6 and 8 (R2) belongs to the search unit simulation.

Reading of the specification
----------------------------

Where the interface specification leaves a choice, the model takes the reading below. Each is covered by a case.

- When all eight subtrees end without a solution (outcome 3), ``SEARCH`` reports subtree 7 and its own node count, because that choice does not depend on the lane count. The specification sets them to zero only for outcomes 1 and 2 and for an empty list.
- A fixed decision whose resource is not free ends the subtree without a solution before the budget is checked, because the budget is checked only before a push or a switch that will happen (``budget_zero_no_rows``).
- For outcome 2 the list length in ``RESULT`` is the bound plus one, where the extraction stopped. For outcome 1 it is zero, because no extraction runs.
- A fail word with no bit set is a valid beat that changes nothing (``collisions.txt``).
