bench-capture: capture rate from the words the map took
========================================================

The RTL is unchanged. This record covers the bench change of ``161e931`` and the runs that checked it.

Cause
-----

``FIGURE capture_words_per_us`` was the number of words that the bench put on the bus, divided by the time it took to send them at one beat per ``fail_clk`` cycle. The chip took no part in it. A word that arrives at a full FIFO is lost without a count in ``DROPS``, and the regions of ``test=workload`` and ``test=virus`` give the same record and registers when a few words are missing. A chip slower than the bus therefore printed 50.00 and passed.

We showed this on a copy of ``ra_capture`` in the build folder whose read side opens only 49 of every 60 pop slots, evenly spread, so that the core takes 49.0 words/us against the bus's 50. The exact change:

.. code-block:: diff

   --- rtl/ra_capture.sv
   +++ build/rate/mutant/ra_capture.sv
   @@ -106,7 +106,19 @@
        end
    
        assign read_binary_next = read_binary + 4'd1;
   -    assign pop = !pop_phase && read_gray != write_gray_synced;
   +    logic [5:0] pop_credit;
   +    logic       slot_open;
   +    assign slot_open = pop_credit >= 6'd11;
   +    assign pop = !pop_phase && slot_open && read_gray != write_gray_synced;
   +
   +    // 49 of every 60 pop slots open, evenly spread: 49.0 words/us at 8.333 ns
   +    always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
   +        if (!core_hard_rst_n) begin
   +            pop_credit <= '0;
   +        end else if (!pop_phase) begin
   +            pop_credit <= slot_open ? pop_credit - 6'd11 : pop_credit + 6'd49;
   +        end
   +    end
    
        always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
            if (!core_hard_rst_n) begin

A second copy took 49.5 words/us, the goal's own figure: the same change with a 7-bit ``pop_credit``, open at 21 or more, stepping by ``- 7'd21`` when open and ``+ 7'd99`` when closed (99 of every 120 slots).

Fix
---

``test=workload`` now ends with a counted region on an empty map. It starts with 2,048 lead-in words on row 511 at the full bus rate, which force that row. Then come 120 timed words in random order, each setting one cell: rows 0 to 6 with eight cells each and eight columns with eight cells each. That is exactly the bound R'·C + C'·R with one row forced, so every timed word adds one entry to the fail list, and the bench model confirms the list length before the words are sent. After the record the bench reads ``RESULT`` and ``DROPS``. The figure is the list length divided by the bus time of the timed words. It is printed only when ``DROPS`` reads 0, the record and registers match the model and the list holds every timed word. Otherwise the run fails with ``no capture rate``.

The lead-in matters because 120 words alone fit within the slack of the 8-entry FIFO. A temporary copy of the bench with a 16-word lead-in passed on the 49.0 copy with 50.00. With 2,048 words the FIFO of a slow core is full before the timed words arrive, so any core below about 49.6 words/us (one word in 120) loses a timed word.

The first pass and the retest of ``test=workload`` and the regions of ``test=virus`` are no longer timed, and ``test=virus`` prints no rate. Both send the same beats as before, so the virus power window is unchanged.

Results
-------

The first row is the sign-off command's bench check on ``649e39b`` (``--out build/signoff/bench_before``). The other rows are RTL runs built with Verilator at -O0 against that run's ``models.sv``, seed 1. The 16-word lead-in was a temporary copy of the bench in the build folder.

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL
     - ``test=workload``
     - ``test=virus``
   * - before (``649e39b``)
     - ``rtl/``
     - PASS, 50.00
     - PASS, 50.00
   * - before (``649e39b``)
     - 49.0 words/us copy
     - PASS, 50.00
     - PASS, 50.00
   * - ``161e931`` with a 16-word lead-in
     - 49.0 words/us copy
     - PASS, 50.00
     - PASS
   * - ``161e931``
     - 49.0 words/us copy
     - FAIL, 117 of 120 timed words, no figure
     - PASS
   * - ``161e931``
     - 49.5 words/us copy
     - FAIL, 119 of 120 timed words, no figure
     - PASS
   * - ``161e931``
     - ``rtl/``
     - PASS, 50.00
     - PASS

The failing lines of the 49.0 copy:

.. code-block:: text

   BENCH FAIL at 228326.201 ns [workload]: counted region RESULT: register 0x18 reads 0x00751000, expected 0x00781000 (mask 0xffffffff)
   BENCH FAIL at 255926.201 ns [workload]: no capture rate: 117 of 120 timed words reached the map
   BENCH FAIL: 2 error(s) in workload

and of the 49.5 copy:

.. code-block:: text

   BENCH FAIL at 228386.201 ns [workload]: counted region RESULT: register 0x18 reads 0x00771000, expected 0x00781000 (mask 0xffffffff)
   BENCH FAIL at 255986.201 ns [workload]: no capture rate: 119 of 120 timed words reached the map

``signoff run signoff/ra_chip_1v1.toml -j 4 --only bench --out build/signoff/bench`` on ``161e931``:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 65 s
   figures: bench_capture_words_per_us=50 bench_virus_start_ns=7157.2 bench_virus_end_ns=1.7014e+05 bench_heaviest_region_end_ns=1.1949e+06 bench_heaviest_record_ns=1.2293e+06

The workload run printed ``FIGURE capture_words_per_us 50.00`` and took 0.12 s (282 us simulated, 190 us before). ``test=virus`` printed ``virus_start_ns 7157.201`` and ``virus_end_ns 170144.893``, and ``scripts/check_power_window.py`` passed that log against ``signoff/ra_chip_1v1.toml``. ``tests/starts/run.sh`` with ``THREADS=4`` passed all 72 runs of both benches from seeds 1 to 3 and from all ones.

Not checked
-----------

- A core between about 49.6 and 50 words/us can lose no timed word and still pass.
- The gate-level runs, coverage and mutants of the sign-off command were not run on the new bench, nor the power check's own virus run. The window was compared on the RTL run's log.
