Ondatra-RA interface
====================

The chip takes the fail stream of one memory test site, builds the fail bitmap of a repair region of 512 rows by 512 columns, and finds a repair with up to eight spare rows and eight spare columns. The tester sends fail words on the fail bus, configures the chip and reads status over SPI, and receives one result record per region on the result bus. This document gives everything that is seen at the pads and in the registers. Everything a testbench needs is stated here once.

Pads
----

All signal pads are 3.3 V I/O cells of the kit. Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. Every output drives a 10 pF board load.

.. list-table:: Signal ports
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     - -
     - Core clock, 120 MHz (8.333 ns). 25 MHz in scan shift.
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low.
   * - ``fail_clk``
     - in
     - -
     - Fail bus clock, 50 MHz at most, forwarded by the tester, asynchronous to ``core_clk``. Runs continuously.
   * - ``fail_data[31:0]``
     - in
     - fail_clk
     - Fail bits of one 32-column word. Bit i is column ``32*fail_col + i``. Scan inputs of chains 0 to 7 on bits 7:0.
   * - ``fail_row[8:0]``
     - in
     - fail_clk
     - Row address.
   * - ``fail_col[3:0]``
     - in
     - fail_clk
     - 32-column word address.
   * - ``fail_valid``
     - in
     - fail_clk
     - The beat carries a fail word.
   * - ``fail_end``
     - in
     - fail_clk
     - The beat ends the region.
   * - ``spi_cs_n``
     - in
     - async
     - SPI chip select, active low.
   * - ``spi_sclk``
     - in
     - -
     - SPI clock, 25 MHz at most, runs only during frames.
   * - ``spi_mosi``
     - in
     - spi_sclk
     - SPI data in.
   * - ``spi_miso``
     - out
     - spi_sclk
     - SPI data out. Driven low outside read data.
   * - ``res_clk``
     - out
     - -
     - Result clock, ``core_clk`` divided by two. Low while ``rst_n`` holds the core in reset. A soft reset does not stop it.
   * - ``res_data[7:0]``
     - out
     - res_clk
     - Result byte. Scan outputs of chains 0 to 7.
   * - ``res_valid``
     - out
     - res_clk
     - The result byte is valid.
   * - ``test_mode``
     - in
     - static
     - Scan test mode. Low in normal operation.
   * - ``scan_en``
     - in
     - static
     - Scan shift enable, used only with ``test_mode`` high.
   * - ``bist_mode``
     - in
     - static
     - Runs memory BIST while high.
   * - ``bist_done``
     - out
     - core_clk
     - Memory BIST has finished.
   * - ``bist_fail``
     - out
     - core_clk
     - Memory BIST found a fault. Valid with ``bist_done``.

Pad order
~~~~~~~~~

The pad order is the previous part's and is fixed. ``VDD`` and ``VSS`` are core supply pads, ``IOVDD`` and ``IOVSS`` I/O supply pads.

.. list-table::
   :header-rows: 1

   * - Edge, in order
     - Pads
   * - south, west to east (23)
     - ``fail_data[0..9]``, VDD, VSS, IOVDD, IOVSS, ``fail_data[10..18]``
   * - west, south to north (22)
     - ``fail_data[19..25]``, VDD, VSS, ``fail_clk``, ``fail_valid``, ``fail_end``, IOVDD, IOVSS, ``fail_data[26..31]``, VDD, VSS
   * - east, south to north (17)
     - ``fail_row[0..8]``, ``fail_col[0..3]``, VDD, VSS, IOVDD, IOVSS
   * - north, west to east (23)
     - ``rst_n``, ``test_mode``, ``scan_en``, ``bist_mode``, ``bist_done``, ``bist_fail``, ``spi_cs_n``, ``spi_sclk``, ``spi_mosi``, ``spi_miso``, ``res_data[0..7]``, ``res_valid``, ``res_clk``, VSS, VDD, ``core_clk``

That is 69 signal pads, five core supply pairs and three I/O supply pairs. Every east fail pad lies south of the east edge's midline.

Region flow
-----------

A region passes through its phases in this order, and the phase can be read in ``STATUS``:

.. list-table::
   :header-rows: 1

   * - Code
     - Phase
     - What happens
   * - 0
     - CLEAR
     - All eight banks, the row macro and the column macros are written to zero.
   * - 1
     - CAPTURE
     - Fail words are accumulated into the map.
   * - 2
     - MUSTREPAIR
     - Forced columns and rows are marked, the remaining fails are extracted into the fail list.
   * - 3
     - SEARCH
     - The search lanes look for a repair of the fail list.
   * - 4
     - REPORT
     - The result record is sent on the result bus.
   * - 5
     - MBIST
     - Memory BIST runs on all twelve macros.

A region starts in CAPTURE and ends with a beat that has ``fail_end`` high. Then MUSTREPAIR and SEARCH run. If ``CONTROL.keep_map`` is low when the region ends, a CLEAR runs next. REPORT comes last, and the core returns to CAPTURE in the cycle after the last result byte. The end of the record therefore tells the tester that the next region may start. With ``keep_map`` high the map and the counts are kept, so the next region (a retest after burn-in) adds its fails to the same map, and only cells that were not set before count as new.

A CLEAR also runs after ``rst_n`` is released, after a soft reset and after MBIST, so a region always starts from an empty map unless ``keep_map`` kept it. ``STATUS.map_ready`` is high while the core is in CAPTURE. The CLEAR writes one row of all eight banks, one row of the row macro and, in its first 16 cycles, one word of both column macros in every core cycle, so it takes 512 cycles plus at most 8 cycles of pipeline.

Fail bus
--------

The tester launches each beat on the rising edge of ``fail_clk``. The chip samples ``fail_data``, ``fail_row``, ``fail_col``, ``fail_valid`` and ``fail_end`` on the next rising edge. The inputs are valid at most 9 ns after the launching edge. A beat with neither ``fail_valid`` nor ``fail_end`` high is idle.

A beat with ``fail_valid`` high is a fail word: every set bit of ``fail_data`` is a failing cell at row ``fail_row`` and column ``32*fail_col + i``. A beat with ``fail_end`` high ends the region. When both are high, the word belongs to the region that it ends.

The bus may carry a beat in every ``fail_clk`` cycle, and the chip sustains that rate. Beats go through an 8-entry asynchronous FIFO. The core takes at most one beat every two core cycles (60 Mbeats/s), which is faster than the bus. At 50 MHz the core takes a beat at most 16 core cycles after the ``fail_clk`` edge that samples it.

Every beat that the core takes outside CAPTURE is dropped. A dropped fail word increments ``DROPS.count`` and sets ``STATUS.dropped``. A dropped end beat is discarded without a count. Drops happen when beats arrive during analysis, CLEAR, REPORT, MBIST or a soft reset, or before the first CLEAR after ``rst_n`` has ended.

Consecutive words
~~~~~~~~~~~~~~~~~

Words are applied in bus order, and each word sees the map that all earlier words left. Two words may address the same row, the same 32-column word or the same cells, back to back or with gaps, and the result is the same as if each word had been applied alone: the bitmap is the OR of all words, and each count grows by the number of cells that were newly set in its row or column.

Counts
~~~~~~

Each row has an 8-bit count that saturates at 255, and each column a 4-bit count that saturates at 15. A count grows only by cells that are newly set, so a word that repeats earlier fails adds nothing. With ``keep_map`` high the counts are kept with the map.

Analysis
--------

Must-repair
~~~~~~~~~~~

With R spare rows and C spare columns (``SPARES``), every column whose count exceeds R is forced, and then every row whose count exceeds C is forced. The counts are the saturated counts of the whole map. Forced columns are found in ascending order, and forced rows in ascending order. If more than C columns or more than R rows are forced, the region is unrepairable (outcome 1).

Let R' and C' be the spare rows and columns left after the forced lines. Every failing cell that lies on no forced line is written to the fail list, rows in ascending order and, within a row, columns in ascending order. Let N be the length of the list. If N exceeds R'·C + C'·R, the region is unrepairable without a search (outcome 2), because no unforced row holds more than C fails and no unforced column more than R. The extraction stops as soon as N exceeds that bound. If N is zero, the region is repaired by the forced lines alone (outcome 0). Outcome 1 takes precedence over outcome 2. The forced rows are still collected after the extraction has stopped, and the bound uses the final R'.

Search
~~~~~~

The search is a depth-first branch and bound over the list. It is defined here step by step, because its result, its node count and the order of the reported lines all follow from it.

The list entries are broadcast in a cyclic sweep, one entry per core cycle: entry 0, 1, ..., N-1, 0, 1, and so on. The search tree is split into eight subtrees, numbered 0 to 7. In subtree k, the first three decisions are fixed by the bits of k, most significant bit first: a 0 bit chooses the entry's row, a 1 bit its column. Each subtree starts in a cycle in which the broadcast holds entry 0, with an empty stack, R' free rows, C' free columns and a node count of zero. It then runs one step per cycle:

1. Screen. The broadcast entry (r, c) is covered if a row frame on the stack holds r or a column frame holds c.

   a. Covered: the quiet count grows by one. When it reaches N, the subtree has a solution.
   b. Uncovered, and the stack holds fewer than three frames: the decision is fixed by bit (2 - depth) of k. A row decision needs a free row and a column decision a free column. If the resource is free, a frame is pushed with the alternative marked as tried. Otherwise the subtree has no solution.
   c. Uncovered, with three or more frames: if a row is free, a row frame for r is pushed with its column alternative untried. Else, if a column is free, a column frame for c is pushed with its alternative marked as tried. Else the subtree backtracks from the next cycle.

   Every push clears the quiet count and counts one node.

2. Backtrack, one frame per cycle, while the broadcast keeps moving and is not screened:

   a. The top frame is one of the three fixed frames: the subtree has no solution.
   b. The top frame is a row frame with its alternative untried and a column is free: the frame becomes a column frame for its entry's column, its alternative is marked as tried, the row is freed and the column taken. This counts one node and clears the quiet count, and screening resumes in the next cycle.
   c. Otherwise the top frame is popped and its line freed.

Before a push or a switch, a subtree whose node count equals ``BUDGET`` stops with its budget exhausted.

The result follows the subtrees in numerical order. It is that of the lowest-numbered subtree that did not end without a solution: either its solution (outcome 0) or an exhausted budget (outcome 4). If all eight end without a solution, the region is unrepairable (outcome 3). This equals a sequential search of the subtrees in order, so it does not depend on the number of lanes or on when a lane takes a subtree.

A solution reports the forced columns, then the forced rows, then the stack frames from the bottom up.

Outcomes
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Outcome
     - Lines reported
   * - 0
     - Repaired
     - forced columns, forced rows, chosen lines
   * - 1
     - Unrepairable: more forced lines than spares
     - none
   * - 2
     - Unrepairable: fail list longer than R'·C + C'·R
     - none
   * - 3
     - Unrepairable: no subtree has a solution
     - none
   * - 4
     - Node budget exhausted
     - none

Result bus
----------

``res_clk`` is ``core_clk`` divided by two. ``res_data`` and ``res_valid`` change only just after rising edges of ``res_clk``, and the tester samples them on the rising edge of ``res_clk``. Each byte is therefore sampled on the rising edge after the one that launched it. The outputs change at least 0 ns after ``res_clk`` at the pads and settle at least 7.5 ns before the next rising edge.

A result record is a run of consecutive bytes with ``res_valid`` high. ``res_valid`` is low between records.

.. list-table:: Result record
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Region number, counted from 0 after ``rst_n`` and after a soft reset, wrapping at 256
   * - 1
     - Bits 2:0 outcome, bit 3 ``STATUS.dropped`` at the end of the region, bits 7:4 zero
   * - 2
     - Number of lines L (0 to 16)
   * - 3 + 2i
     - Line i: bit 7 type (0 row, 1 column), bit 0 address bit 8, other bits zero
   * - 4 + 2i
     - Line i: address bits 7:0

The record is 3 + 2L bytes long.

SPI port
--------

The port is an SPI slave in mode 0: ``spi_sclk`` idles low, and both sides sample on its rising edge. Data goes MSB first. A frame starts when ``spi_cs_n`` falls and ends when it rises.

.. list-table:: Frames
   :header-rows: 1

   * - Frame
     - Bits from the host
     - Bits to the host
   * - Write
     - command 0x02, 8-bit address, 32 data bits
     - none
   * - Read
     - command 0x03, 8-bit address, 8 dummy bits
     - 32 data bits after the dummy byte

``spi_miso`` changes on the rising edge of ``spi_sclk`` at which the host samples the previous bit, so the host samples each bit one rising edge after it was launched. The first data bit of a read is driven from the rising edge that samples the last dummy bit. ``spi_miso`` is low at all other times. Input and output budgets are 16 ns of the 40 ns period.

A write takes effect in the core within 8 core cycles after the last data bit has been sampled, whether or not ``spi_cs_n`` rises at once. A read returns the register's value at a core cycle during the dummy byte. A frame with another command, or one that ends before its last data bit, has no effect. Bits after the last data bit are ignored. A frame whose ``spi_cs_n`` falls while ``rst_n`` is low is ignored, even if ``rst_n`` rises during it. A frame whose ``spi_cs_n`` falls 60 ns or more after ``rst_n`` has risen is accepted. Two writes to the same register take effect in frame order.

Registers
---------

Registers are 32 bits wide. Bits not listed read zero, and writes to them are ignored. Unlisted addresses, including those that are not a multiple of four, read zero and ignore writes.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5241_0000 + lanes
     - chip identifier; bits 3:0 give the number of search lanes
   * - 0x04
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``keep_map``; bit 1 ``soft_reset`` (write 1 to reset the core, reads 0)
   * - 0x08
     - ``SPARES``
     - RW
     - 0x0808
     - bits 3:0 spare rows R, bits 11:8 spare columns C; values above 8 are stored as 8
   * - 0x0C
     - ``BUDGET``
     - RW
     - 0x1000
     - bits 15:0 node budget of each subtree
   * - 0x10
     - ``STATUS``
     - RO
     - 0
     - bits 2:0 phase; bit 3 ``map_ready``; bit 4 ``dropped``; bit 5 ``bist_done``; bit 6 ``bist_fail``; bit 7 ``result_valid``
   * - 0x14
     - ``DROPS``
     - RW
     - 0
     - bits 15:0 ``count`` of dropped fail words, saturating at 0xFFFF; any write clears the count and ``STATUS.dropped``. A word dropped in the cycle of a clearing write counts after the clear.
   * - 0x18
     - ``RESULT``
     - RO
     - 0
     - bits 2:0 outcome, bits 12:8 line count, bits 24:16 list length N, of the last reported region. N reads 0 for outcome 1 and R'·C + C'·R + 1 for outcome 2, with the final R' and C'
   * - 0x1C
     - ``SEARCH``
     - RO
     - 0
     - bits 7:0 region number, bits 10:8 deciding subtree, bits 31:16 its node count, of the last reported region
   * - 0x20 to 0x3C
     - ``LINES0`` to ``LINES7``
     - RO
     - 0
     - register j holds line 2j in bits 9:0 and line 2j+1 in bits 25:16, each as type in bit 9 and address in bits 8:0; lines past the line count read zero
   * - 0x40
     - ``BIST``
     - RO
     - 0
     - bit 0 done, bit 1 fail, bits 27:16 failing macros (0 to 7 banks, 8 row counts, 9 and 10 column counts, 11 fail list)
   * - 0x44
     - ``BISTLOG``
     - RO
     - 0
     - bit 31 ``logged``, bits 24:16 word address, bits 10:8 March element and bits 3:0 macro of the first failing read of the last run
   * - 0x48
     - ``BISTCNT``
     - RO
     - 0
     - bits 15:0 number of failing reads of the last run, saturating at 0xFFFF

``SPARES``, ``BUDGET`` and ``keep_map`` are read when a region ends. A change during a region applies to that region. ``result_valid`` is set when a record has been sent and stays set until ``rst_n`` or a soft reset. The deciding subtree and its node count are zero for outcomes 1 and 2 and for an empty list. For outcome 3 they are subtree 7 and its node count.

``BISTLOG`` and ``BISTCNT`` are the failure log of the memory BIST, described under Memory BIST.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
   * - ``rst_n`` low
     - 100 ns
     - Everything. The core and fail clock domains leave reset through their own synchronizers, the SPI domain at the first fall of ``spi_cs_n`` after the core has seen it high. A CLEAR follows.
   * - ``spi_cs_n`` high
     - 50 ns between frames
     - The SPI bit counter and frame state. A write already received is still applied.
   * - ``CONTROL.soft_reset``
     - held internally for 4 core cycles, from a rising edge of ``res_clk``
     - The phase, the capture pipeline, the analysis, the search, the result bus and the region number. A CLEAR follows. The FIFO, the drop count, the registers and the SPI port keep running. ``RESULT``, ``SEARCH`` and ``LINES`` keep the last reported region.

All clocks must run during ``rst_n`` low, except ``spi_sclk``. After ``rst_n`` rises:

- The fail bus accepts beats from the third rising edge of ``fail_clk``. Earlier beats are ignored without a count.
- The core starts its CLEAR within 4 core cycles. ``map_ready`` rises at most 530 core cycles after ``rst_n`` rises. Fail words before that are dropped and counted.
- A frame whose ``spi_cs_n`` falls 60 ns or more after ``rst_n`` has risen is accepted, and its first ``spi_sclk`` edge may follow at once. The SPI port leaves reset only once the core has seen ``spi_cs_n`` high after ``rst_n``, which takes up to 50 ns.
- ``res_clk`` starts within 4 core cycles.

A soft reset acts at one rising edge of ``res_clk``, 2 or 3 core cycles after the core takes the ``CONTROL`` write, and ends a region or record in progress. A record whose last byte the tester samples at that edge or before it counts as sent, so ``RESULT``, ``SEARCH`` and ``LINES`` hold it and ``result_valid`` then reads 0. A record cut short ends with ``res_valid`` low from that edge and leaves those registers unchanged. Words in the FIFO and words that arrive during the soft reset and the CLEAR after it are taken by the core and dropped, so every lost fail word is counted. A write to ``CONTROL`` during a soft reset is applied.

Memory BIST
-----------

``bist_mode`` is synchronized to ``core_clk``. When it is high, the core waits until it is in CAPTURE with no word of the current region taken, or until the current region's record has been sent, and then runs March C- on all twelve macros at once through their BIST ports: up with write 0; up with read 0, write 1; up with read 1, write 0; down with read 0, write 1; down with read 1, write 0; down with read 0. ``bist_done`` rises when the run ends, with ``bist_fail`` high if any read differed. Both pins keep their values until ``bist_mode`` falls, and then both fall. After ``bist_mode`` falls the core runs a CLEAR and returns to CAPTURE. If ``bist_mode`` falls during the run, the run stops, and the CLEAR follows. ``map_ready`` rises at most 540 core cycles after ``bist_mode`` falls. Fail words during MBIST are dropped and counted. ``BIST`` holds the last run's result until ``rst_n``. A run stopped by the fall of ``bist_mode`` leaves ``BIST`` unchanged.

A run takes about 10 x 512 core cycles plus a few cycles per element.

A soft reset while ``bist_mode`` is high stops the run. A new run starts after the CLEAR, and both pins fall when it starts.

Failure log
~~~~~~~~~~~

``BIST`` tells which macros failed but not where. The failure log in ``BISTLOG`` and ``BISTCNT`` locates the first failing read of a run and counts the failing reads, so that a single bad word can be told from a dead macro.

A read is one read access of a March element at one word address, made to all macros at once. It fails when any macro returns a word that differs from the expected value in any bit. The elements are numbered 0 to 5 in the order given above. Element 0 has no read, so a run makes 5 x 512 = 2,560 reads.

.. list-table:: ``BISTLOG`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 31
     - ``logged``
     - A read of the run has failed.
   * - 24:16
     - address
     - Word address that the BIST gave the first failing read.
   * - 10:8
     - element
     - March element of that read, 1 to 5.
   * - 3:0
     - macro
     - Macro that failed in that read, numbered as in ``BIST``. When several macros failed in it, the lowest number.

The first failing read of a run sets ``logged`` and the other fields, and later reads leave them unchanged. ``BISTCNT`` counts each failing read of the run once, however many macros fail in it, and saturates at 0xFFFF. Both registers read zero after ``rst_n`` and are cleared when a run starts. They then hold their values until the next run, also after ``bist_mode`` falls, and a soft reset does not clear them. A run stopped by the fall of ``bist_mode`` leaves the log and the count of the reads that it made.

The BIST steps the address through 0 to 511 in every element, but a macro with fewer words is accessed only at the addresses below its size. A failing read of such a macro therefore gives an address within the macro, and the address bits above its size read 0:

.. list-table:: Macro sizes and logged addresses
   :header-rows: 1

   * - Macro
     - Words
     - Address
     - ``BISTLOG`` bits that read 0
   * - 0 to 7, banks
     - 512
     - 0 to 511
     - none
   * - 8, row counts
     - 512
     - 0 to 511
     - none
   * - 9 and 10, column counts
     - 64
     - 0 to 63
     - 24:22
   * - 11, fail list
     - 256
     - 0 to 255
     - 24

Scan test
---------

With ``test_mode`` high, every flip-flop is clocked from ``core_clk``, the fail and SPI domains through test clock multiplexers. Each domain's reset then comes straight from ``rst_n``, and ``spi_cs_n`` and the soft reset have no effect. The SRAM enables are held low, so shifting never writes a macro. With ``scan_en`` high, chain i shifts in from ``fail_data[i]`` and out on ``res_data[i]`` at 25 MHz, for i from 0 to 7.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Change
   * - 1.0
     - 1e3b3cb, signed off in run release-1; 0d8682f builds the same layout from its own files (run release-2)
     - the first release
   * - 1.1
     - not released; signed off at d86e413 in run signoff-11, without a release run, and replaced by 1.2
     - the memory BIST's failure log, ``BISTLOG`` at 0x44 and ``BISTCNT`` at 0x48 (sections Registers and Memory BIST); pins, pin order, the other registers, the March algorithm and its cycle count are those of release 1.0
   * - 1.2
     - not yet released
     - the soft reset acts at one rising edge of ``res_clk``, and a record that the tester has received whole stays in ``RESULT``, ``SEARCH`` and ``LINES`` (section Resets); a new layout without the spare cells of 1.1; pins, pin order and registers are those of release 1.1
