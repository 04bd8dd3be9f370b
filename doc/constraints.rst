Timing constraints
==================

The chip is timed in three modes, each with its own SDC under ``constraints/``. The mission modes share one body, ``ra_chip_mission.sdc``, and differ only in their case analysis:

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - Case analysis
     - Clocks
   * - func
     - ``ra_chip_func.sdc``
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` 0
     - core_clk, res_clk, fail_clk, spi_sclk
   * - mbist
     - ``ra_chip_mbist.sdc``
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` 1
     - as func
   * - shift
     - ``ra_chip_shift.sdc``
     - ``test_mode`` 1
     - core_clk at 40 ns, res_clk

The flow reads the func SDC. Every object that the files name is a port, a leaf cell or a clock, so the same text serves the synthesized netlist, the placed database and the flat sign-off layout.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Note
   * - core_clk
     - port ``core_clk``
     - 8.333
     - 40 in shift
   * - res_clk
     - port ``res_clk``, generated
     - 16.667
     - core_clk divided by two, forwarded to the tester
   * - fail_clk
     - port ``fail_clk``
     - 20
     - asynchronous to core_clk
   * - spi_sclk
     - port ``spi_sclk``
     - 40
     - asynchronous, runs only during frames

In the mission modes the two clock multiplexers in ``ra_clock_reset`` pass fail_clk and spi_sclk, because ``test_mode`` is held low. In shift mode they pass core_clk, so the fail and SPI domains are timed as core_clk and neither fail_clk nor spi_sclk is defined.

No other clock is defined. The SPI frame logic is released by the fall of ``spi_cs_n``, which is timed as an SPI input below.

res_clk is a generated clock on the ``res_clk`` port with core_clk as its master. The divider flop drives the pad and nothing else, so the clock's latency runs through the flop and the output pad and ends where the tester sees it. The flow's tree builder does not meet a generated clock on the divider's own output, and no combinational master is needed because no gate lies between the flop and the pad.

Margins
-------

Every clock carries 0.25 ns of setup and 0.05 ns of hold uncertainty. Cells and nets are derated by 5% early and late over the whole design (0.95 and 1.05). The SRAMs have slow and fast views, so no extra derate for typical-only views applies.

The sign-off corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, each with the kit's I/O library at the same core supply as an extra library. The kit's fast SRAM view is characterized at -55 C, not -40 C. signoff picks a kit macro's Liberty by the corner's role, so the fast corner reads the -55 C view without any setting. That view is the only fast one in the kit, and we use it as it stands. The 15 C difference is not corrected.

Ports
-----

Every signal port has a pad. Inputs are driven by ``sg13g2_buf_4`` and every output carries the 10 pF board load. The output pads' Liberty limit is 2.1 pF, below that load, but their delay tables reach 15 pF. Their outside pins are therefore listed as macro pins in the sign-off configuration.

Because each port sits on a pad, signoff holds port budgets against the clock's edge at its own port. The SDC therefore states plain ``-clock`` delays. ``at_mean_arrival`` is not used, since it would move every pad budget by the insertion delay of the tree.

.. list-table:: Mission modes
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Basis
   * - ``fail_data``, ``fail_row``, ``fail_col``, ``fail_valid``, ``fail_end``
     - fail_clk
     - 0 to 9.0
     -
     - specification
   * - ``spi_mosi``, ``spi_miso``
     - spi_sclk
     - 0 to 16.0
     - 0 to 16.0
     - specification
   * - ``res_data``, ``res_valid``
     - res_clk
     -
     - 0 to 7.5
     - specification
   * - ``bist_done``, ``bist_fail``
     - none
     -
     - at most 8.333 from the register
     - set_max_delay, see below
   * - ``rst_n``
     - none
     - at most 8.333 to every register
     -
     - set_max_delay, see below
   * - ``spi_cs_n``
     - spi_sclk
     - 0 to 16
     -
     - specification, as an SPI input

The fail bus leaves 20 - 9.0 - 0.25 = 10.75 ns for the input pad and the wire to the input registers. With a minimum of 0 ns the hold check at those registers compares the pad path against the fail clock's own pad, multiplexer and tree, so the flow adds delay cells on the bus.

``spi_miso`` launches on the rising edge at which the host samples the previous bit, so it has a whole SPI period. That leaves 40 - 16.0 - 0.25 = 23.75 ns for the spi_sclk pad and tree, the clock-to-output of ``shift_out[31]`` and the output pad (about 4.6 ns at 10 pF at the slow corner).

Result bus
~~~~~~~~~~

The result registers in ``ra_result`` load only when ``res_phase`` is high, which is the core cycle that ends on a rising res_clk. A byte therefore leaves on the core edge that raises res_clk and is sampled on the next rising res_clk, one res_clk period later. The timer would otherwise pair every core edge with the next res_clk edge and allow only 8.333 ns. Two exceptions restore the real relation for paths that start at those registers:

- ``set_multicycle_path 2 -setup -start`` moves the launch back by one core period, which gives 16.667 ns.
- ``set_multicycle_path 1 -hold -start`` keeps the hold check on the edge that launched the byte.

With the 7.5 ns budget and the setup uncertainty, a byte must reach its pad within 16.667 - 7.5 - 0.25 = 8.92 ns after res_clk reaches its own pad. Hold requires it to leave the pad at least 0.05 ns after res_clk. The pads fall faster than they rise, so the flow adds delay cells on each ``res_data`` and ``res_valid`` path to meet that at the fast corner. Both clock and data cross an identical output pad, so the pad delay drops out of the setup check.

The multicycle rests on the RTL, where ``res_data`` and ``res_valid`` are written only in the ``res_phase`` branch, and on the testbench, which flags any change of ``res_data`` or ``res_valid`` away from a rising res_clk while ``rst_n`` is high. The exceptions start at the registers' clock pins only. A soft reset clears those registers synchronously, from a ``soft_clear`` that starts in a ``res_phase`` cycle and holds them at zero for the next three, so they change only at a rising res_clk edge then too. Their asynchronous clear comes from ``rst_n`` alone, while the core is held in reset and ``res_clk`` is stopped, so no timed path runs through a clear pin's arc to an output.

Asynchronous inputs and status outputs
--------------------------------------

No crossing or asynchronous input is cut. Each keeps a ``set_max_delay -ignore_clock_latency`` bound, with ``set_false_path -hold`` beside it where the timer would otherwise check hold between unrelated clocks.

- ``rst_n`` is asserted at any time and released through a synchronizer in each domain. One core period keeps the release at every first stage within one cycle.
- ``spi_cs_n`` releases the SPI frame registers when it falls, through the AND with ``spi_idle_seen`` that forms ``spi_rst_n``. A mode 0 host leads the first rising spi_sclk by half a period, so ``spi_cs_n`` is given the SPI input budget of 16 ns against spi_sclk and the release is checked as recovery at the next rising edge. ``spi_idle_seen`` changes only while ``spi_cs_n`` is high, so its path into ``spi_rst_n`` is covered by the core_clk to spi_sclk bound.
- ``bist_mode`` is held by case analysis in both mission modes, so it starts no path there.
- ``test_mode`` and ``scan_en`` are held low in both mission modes.
- ``bist_done`` and ``bist_fail`` are levels that hold until ``bist_mode`` falls, and the tester polls them without a clock of ours. They are bounded from their registers to the pads by one core period, so a level is at its pad a cycle after it is set.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Structure
     - Bound (ns)
   * - fail_clk
     - core_clk
     - FIFO write pointer (Gray) into ``g_pointer_sync``, FIFO slots qualified by the synchronized pointer
     - 8.333
   * - core_clk
     - fail_clk
     - FIFO read pointer (Gray) into ``g_pointer_sync``
     - 8.333
   * - spi_sclk
     - core_clk
     - request toggle into ``u_request_sync``, address and data held until the toggle is seen
     - 8.333
   * - core_clk
     - spi_sclk
     - acknowledge toggle into ``u_acknowledge_sync``, read word held until the acknowledge returns
     - 8.333

One core period is the shorter period of every pair with core_clk. It keeps the skew between Gray pointer bits below one period of the faster clock, and the qualified data has at least two core cycles behind its synchronizer. The same structures stand in the sign-off configuration as ``[[crossing]]`` entries (synchroniser, qualified, reset and other), so the crossing check holds the netlist to them.

Scan shift
----------

With ``test_mode`` high every register is clocked from core_clk at 40 ns and every domain reset comes straight from ``rst_n``. ``scan_en`` is left free, so both shift and capture paths between the former domains are timed on the one clock. The tester budget of 16 ns applies to every port that a pattern drives or strobes (fail bus, ``spi_mosi``, ``scan_en``, result bus, ``spi_miso``, ``bist_done`` and ``bist_fail``) against core_clk. ``rst_n`` is held high by the tester through shift and capture, and ``bist_mode`` is static during a pattern. Both are bounded to one shift period. ``spi_cs_n``, ``fail_clk`` and ``spi_sclk`` reach only the blocked inputs of the clock multiplexers and start no path.

res_clk stays defined in shift, at 80 ns, because the divider keeps running and its pad still toggles.

Exceptions
----------

Every exception in the SDC has its reason written beside it. They are the case analysis of each mode, the two multicycle paths of the result bus, and the bounds above. There is no clock group, and no false path removes a setup check. The only multicycle paths are those of the result bus, and their proof is given above.

What was run
------------

We synthesized the RTL with the flow's synthesis script and ran the early sign-off on that netlist. It reads every mode at every corner and checks periods, uncertainty, derates, port budgets, drivers, loads, unconstrained endpoints, unbounded crossings and the reasons and reach of every exception.

.. list-table::
   :header-rows: 1

   * - Check
     - Items
     - Result
   * - sdc
     - 31
     - pass
   * - constrained
     - 26
     - pass
   * - exceptions
     - 3
     - pass
   * - crossings (synthesized netlist read as a database)
     - 15
     - pass

On a copy of the SDC with a false path added from fail_clk to core_clk, the early run fails on the unbounded crossing, as it should. Slack, clock latency, port budgets against the built tree and electrical limits need the routed layout and have not been run. The crossings were checked on the netlist before scan insertion, and the lockup latches that scan adds still need their entries once the netlist holds them.
