bench-softreset: soft resets against a record
=============================================

The RTL is release 1.1's, unchanged since d86e413 (signoff-11). ``test=softreset`` gained two sweeps that place the last bit of a ``CONTROL`` write of 0x2 against a result record, by quarter core cycles, and judge the record by what the bench sampled at the rising ``res_clk`` edges. A record whose last byte was sampled must show in ``RESULT``, ``SEARCH`` and ``LINES0``, a cut one must leave them as they were, ``result_valid`` must read 0 after the soft reset, and the next record must carry region 0. The result bus monitor that every run already has judges the bus timing of the cuts. The verification plan, section Top-level testbench, describes both sweeps.

The record end sweep has 32 steps, a one-cell region 0 and region 1 with the record ``01 00 03 00 0a 00 1e 00 32``. The long record sweep has 32 steps with a 19-byte record of eight forced rows. The bench model gave the same records and the same register values as the written setup (region 0: ``RESULT`` 0x0001_0100, ``SEARCH`` 0x0001_0000, ``LINES0`` 0x0000_0001; region 1: 0x0003_0300, 0x0003_0001, 0x001e_000a).

Commands
--------

The sign-off command's bench check, before and after the change:

.. code-block:: text

   signoff run signoff/ra_chip_1v1.toml -j 4 --only bench --out build/signoff/bench
   signoff run signoff/ra_chip_1v1.toml -j 4 --only design,bench --out build/signoff/bench

Quick runs used the Verilator build of ``tests/power_window/run.sh`` (-O0, without the phase probe) against ``build/signoff/bench/bench/models.sv``, each run as ``bench +verilator+seed+1 +test=NAME +period_ns=8.333``. ``test=softreset`` was also run from random starts 2 and 3 and from all ones (``+verilator+rand+reset``), and printed the same 52 errors at the same times.

Result on release 1.1's RTL
---------------------------

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   OPEN  bench        16 of 17 items passed, 78 s
   NOTE record end sweep: 16 records whole, 16 cut
   BENCH FAIL: 52 error(s) in softreset

The other 11 runs passed, and their monitors did not fire. The bench's offsets below count from the sample of the record's last byte (16 core cycles after that of its first).

.. list-table::
   :header-rows: 1

   * - Fault
     - Steps that fail
     - First line
   * - ``result_valid`` set after the soft reset
     - record end 24 to 27, last bit 3.1 to 3.9 core cycles before the sample
     - ``soft reset at the record end, step 24: STATUS 0x89, result_valid set after the soft reset``
   * - a whole record missing from the registers
     - record end 16 to 23, last bit 4.1 to 5.9 core cycles before the sample, 3 errors each
     - ``step 16 RESULT: register 0x18 reads 0x00010100, expected 0x00030300``, then ``SEARCH`` 0x00010000 against 0x00030001 and ``LINES0`` 0x00000001 against 0x001e000a
   * - bus cleared at a falling ``res_clk`` edge
     - record end 4 to 7 and 12 to 15 (8 of 16 cuts), long record 4 to 7, 12 to 15, 20 to 23 and 28 to 31 (16 of 32)
     - ``BENCH FAIL at 1284667.382 ns [softreset]: res_valid or res_data changed at 1284667.381 ns, not at a rising res_clk edge``

Steps 28 to 31 of the record end sweep pass, since the soft reset there acts after ``result_valid`` has been set. The cut lengths are 7 and 8 bytes in the record end sweep and 8 to 11 in the long record sweep.

Run time
--------

.. list-table::
   :header-rows: 1

   * - ``test=softreset``
     - Simulated
     - Sign-off build (-O1)
     - Quick build (-O0)
   * - before
     - 1.09 to 1.11 ms
     - 0.47 s
     - 3.8 s
   * - after
     - 3.03 to 3.06 ms
     - 1.38 s
     - 9.0 to 10.8 s

The sum of all 12 runs in the sign-off check (``rtl_simulation_s``) went from 3.80 to 4.75 s. The watchdog stays at 4 ms, about 1 ms above the run's end.

Not checked
-----------

- The netlist runs (gatesim) and the mutant check were not run, since the build folder holds no layout. The netlists carry the same soft reset, so ``test=softreset`` will fail there too, and the mutant check, which needs every run to pass without a mutant, will stop on it. Only the bench item stands in ``signoff/pending``, because the other checks' item names could not be seen.
- The sweeps have not run on a mended RTL. The record end sweep gives both whole and cut records as long as the soft reset acts between about 2 and 8 core cycles after the write's last bit.
- No separate windowed monitor was added. The present monitor requires a change exactly at a rising ``res_clk`` edge, which is stricter than a window of a few ns. The sign-off command's netlist runs carry no delays, and signoff-11 passed all 24 of its netlist runs with that monitor.
