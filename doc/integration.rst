Ondatra-RA chip integration
===========================

Ondatra-RA sits on the fail-processing board, one part per test site. It takes the fail bus from the tester, is configured by an SPI host and sends its results back to the tester. The chip is one flat block, ``ra_chip``, on a 2,720 x 2,720 um die with 85 pads: 69 signal pads, five core supply pairs and three I/O supply pairs. This note gives what the package and the board need beyond the interface specification, which holds the ports, the pad order, the register map and the resets. The hand-off is release 1.2's ``9_ir_eco``: the IR ECO (run ir-1v2-1) of the frozen design ``8_hold``, a layout of the RTL with the synchronous soft reset (run route-11). The measured figures of this note (power, drop, the timing at the pins and the scan shift) are from the hand-off's sign-off run signoff-16 and that run's own checks. The pad order (the own floorplan check of signoff-15) and the scan chains (the chain report of route-11) are those of the placement of ``8_hold``, which the IR ECO keeps as it is (the frozen check of signoff-16).

Pads and supplies
-----------------

The pad order is given in the interface specification (section Pad order). The floorplan stage places the pads in that order, and the own floorplan check reads the order back from the placed database on all four edges (``pad_order``, in signoff-15's own checks). The pitch below is that of the I/O cells, and the bond pad positions themselves are in the DEF and GDS.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads
     - Pitch (um)
   * - south
     - 23
     - 90
   * - west
     - 22
     - 93
   * - east
     - 17
     - 80 for the 13 fail pads, then 170 and 260 for the four supply pads north of them
   * - north
     - 23
     - 90

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Nominal (V)
     - Range timed in sign-off (V)
   * - VDD, VSS (core)
     - one pair each on the south, east and north edges, two on the west edge
     - 1.2
     - 1.08 to 1.32
   * - IOVDD, IOVSS (pad ring)
     - one pair each on the south, west and east edges
     - 3.3
     - 3.0 to 3.6

The three sign-off corners pair the core supply with the I/O supply as the I/O libraries of the kit do: 1.08 V and 3.0 V at 125 C, 1.2 V and 3.3 V at 25 C, 1.32 V and 3.6 V at -40 C. The board must hold both supplies inside these ranges.

The chip draws 71.96 mW on the power virus over its sustained window and 66.23 mW in the search phase over its window, both at the typical corner (signoff-16 for the virus, and the search configuration's power check on the same database in that run's own checks). The virus figure includes 2.07 mW a bank that the sign-off configuration adds for the banks' CLEAR writes, which is an estimate from the Liberty's write energy. The pad cells take 7.49 mW of it, and the report does not split that by supply. Both figures are estimates for supply sizing. They come from a simulation without cell delays, so glitch power is left out, and no other corner was run.

.. list-table:: Supply current at the typical corner, 1.2 V core (signoff-16 and its search power check)
   :header-rows: 1

   * - Workload
     - Power (mW)
     - Without the pad cells (mW)
     - VDD current without the pad cells (mA)
     - The same at 1.25 times (mA)
   * - power virus
     - 71.96
     - 64.47
     - 53.7
     - 67.2
   * - search phase
     - 66.23
     - 58.79
     - 49.0
     - 61.2

The sign-off judges the static drop at 1.25 times the larger power, so the board should size the VDD supply for at least 67.2 mA plus the share of the pad cells' 7.49 mW that it carries, 6.2 mA more if all of it came from VDD. With the pad pins taken as ideal sources, the worst static drop is 2.10 mV on VDD (0.17%) and 2.04 mV on VSS (0.17%) at 1.0 times the virus, and 2.62 mV (0.22%) and 2.55 mV (0.21%) at 1.25 times by linear scaling (signoff-16). Its maps are ``runs/ir-1v2-vdd-after.png`` and ``runs/ir-1v2-vss-after.png``. The IR ECO's three VDD straps sit at the peaks of the frozen design's map, where ``8_hold`` reads 2.32 mV on VDD (signoff-15, ``runs/ir-1v2-vdd-before.png``), and leave VSS as it was.

Note that all 13 output pads sit on the north edge, which has no IOVDD and IOVSS pair. Ten of them (``res_clk``, ``res_valid`` and ``res_data``) switch on the same core edge. Their current reaches the north edge only through the pad ring's rails, and neither that drop nor the ground bounce of the ten drivers has been analysed. We recommend close decoupling of IOVDD at the east and west pairs, the nearest to the north edge.

Board loads and drive
---------------------

The outputs are ``sg13g2_IOPadOut16mA`` cells, 16 mA drivers, and each was timed into a 10 pF board load. The Liberty limit of the cell is 2.1 pF, but its delay tables reach 15 pF, and the sign-off holds the load inside that range. A load above 10 pF has not been timed. At 10 pF an output edge takes a sizeable part of each period:

.. list-table:: Output edges at 10 pF, 10% to 90% at the pad (signoff-16)
   :header-rows: 1

   * - Corner
     - Slower edge (ns)
     - ``res_clk`` rise at its pin after the ``core_clk`` rise (ns)
   * - slow_1p08V_125C
     - 3.75
     - 7.87
   * - typ_1p20V_25C
     - 2.45
     - 4.92
   * - fast_1p32V_m40C
     - 1.73
     - 3.39

The edge is the slower of rise and fall over the 13 outputs, as the electrical report lists it, and the ``res_clk`` figure is the capture clock's arrival in the timing report, which carries the early derate of 5%. The fall is the faster edge: 3.55, 2.26 and 1.61 ns from the same pad cell and load in signoff-5, on release 1.0's layout, since the sign-off's report gives only the slower edge.

The inputs are ``sg13g2_IOPadIn`` cells. The cell has no pull-up or pull-down in the netlist of the kit, so each input must be driven, the static pins (``test_mode``, ``scan_en``, ``bist_mode``) included. Its pad pin loads the board with 0.22 pF (0.20 to 0.24 pF over rise and fall at typical), and the kit limits the edge at that pin to 3.5 ns. The kit's Liberty gives the input swing as 0 V to IOVDD and no switching threshold. We have not simulated the threshold, so the board should drive every input from rail to rail of IOVDD.

The sign-off times each input as driven by a ``sg13g2_buf_4``, which gives edges of 0.14 to 0.40 ns at the pad. A board trace gives a slower edge, and the extra delay in the input cell is not in the figures below.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Notes
   * - ``core_clk``
     - a clock source on the board, the tester in scan test
     - 8.333, and 40 in scan test
     - must run while ``rst_n`` is low
   * - ``fail_clk``
     - the tester, forwarded with the fail bus
     - 20 at least
     - asynchronous to ``core_clk``, runs continuously, also while ``rst_n`` is low, not used in scan test
   * - ``spi_sclk``
     - the SPI host
     - 40 at least
     - SPI mode 0, idles low and runs only during frames
   * - ``res_clk``
     - the chip, ``core_clk`` divided by two
     - 16.667, and 80 in scan test
     - forwarded with the result bus, low while ``rst_n`` holds the core in reset, runs through a soft reset

The input clocks are timed with a 50% duty cycle and with 0.25 ns of setup and 0.05 ns of hold uncertainty. The jitter of each source must fit inside that uncertainty. No other duty cycle has been timed.

``res_clk`` comes from a divider flop in the core through an output pad. Its rising edge appears at the pin 7.87 ns after the ``core_clk`` rise that made it at the slow corner, 4.92 ns at typical and 3.39 ns at fast with the early derate of 5%, or about 8.3, 5.2 and 3.6 ns without it (signoff-16). The tester must therefore capture the result bus with ``res_clk`` alone and never with ``core_clk``. The pad rises more slowly than it falls, so ``res_clk`` is high for about 48% of its period at the pin. That figure is an estimate from the pad cell's delay tables at 10 pF, not from a sign-off report.

Power-up and reset
------------------

The minimum reset lengths and the behaviour of the chip after ``rst_n`` rises are given in the interface specification (section Resets). The board sequence is:

1. Ramp VDD and IOVDD with ``rst_n`` held low, ``test_mode``, ``scan_en`` and ``bist_mode`` low, and ``spi_cs_n`` high.
2. Start ``core_clk`` and ``fail_clk``, and keep ``rst_n`` low for at least 100 ns after both supplies are in range and both clocks run.
3. Release ``rst_n``. It is asynchronous and is synchronized inside each clock domain.
4. Wait 60 ns before the first SPI frame, then write ``SPARES``, ``BUDGET`` and ``CONTROL`` where the test needs other values than their reset values.
5. Send the first fail word only once ``STATUS.map_ready`` is high, at most 530 core cycles (4.4 us) after the release. Earlier words are dropped and counted.

The tester must ignore ``res_clk`` and the result bus while ``rst_n`` is low. In gate-level simulation from an all-ones start, the divider's first edge came before reset had reached it and the testbench took it as a one-byte record (see the verification document, section Top-level testbench). No analysis of the ramp order of VDD and IOVDD exists, so we give none.

Result bus at the pins
----------------------

A result byte and the ``res_clk`` rise that goes with it leave on the same core edge, and the tester samples the byte on the next ``res_clk`` rise, one ``res_clk`` period later. The SDC asks for 7.5 ns of setup and 0 ns of hold at the pins, both measured against ``res_clk`` at its own pin (see the timing constraints document, section Result bus).

The table gives what the sign-off found at the pins in modes func and mbist, which read the same figures. Setup at the pins is the 7.5 ns budget plus the worst setup slack, and hold is the worst hold slack. The clock uncertainty of the SDC (0.25 ns for setup, 0.05 ns for hold) is kept out of these figures as our margin. The last column is the rest of the period, the time after the launching ``res_clk`` rise at the pin within which each output changes.

.. list-table:: Result bus at the pins, 10 pF (signoff-16, ``make pin-table``)
   :header-rows: 1

   * - Corner
     - Pins
     - Setup slack (ns)
     - Setup at the pins (ns)
     - Hold at the pins (ns)
     - Output change after the launching rise (ns)
   * - slow_1p08V_125C
     - ``res_data``
     - +5.512 (``res_data[5]``)
     - 13.01
     - 0.860 (``res_data[7]``)
     - 0.86 to 3.65
   * - slow_1p08V_125C
     - ``res_valid``
     - +5.675
     - 13.17
     - 1.234
     - 1.23 to 3.49
   * - typ_1p20V_25C
     - ``res_data``
     - +6.823 (``res_data[5]``)
     - 14.32
     - 0.309 (``res_data[7]``)
     - 0.31 to 2.34
   * - typ_1p20V_25C
     - ``res_valid``
     - +6.907
     - 14.41
     - 0.543
     - 0.54 to 2.26
   * - fast_1p32V_m40C
     - ``res_data``
     - +7.526 (``res_data[5]``)
     - 15.03
     - 0.062 (``res_data[7]``)
     - 0.06 to 1.64
   * - fast_1p32V_m40C
     - ``res_valid``
     - +7.568
     - 15.07
     - 0.232
     - 0.23 to 1.60

The hold side is the tight one. At the fast corner ``res_data[7]`` changes only 0.062 ns after ``res_clk`` rises at the pins, and every other line 0.194 ns or more after it; ``res_valid`` has 0.232 ns, since the first of the last rounds put a delay cell ahead of its pad (run route-11). The board and the tester's inputs may delay ``res_clk`` against each data line by no more than that line's hold slack at the fast corner, and delay the line against ``res_clk`` by no more than its setup slack at the slow corner. The SDC's hold uncertainty of 50 ps stays on top as our margin for jitter.

.. list-table:: Skew that the board may add between ``res_clk`` and each line (signoff-16, ``make pin-table``)
   :header-rows: 1

   * - Pin
     - ``res_clk`` later than the line, at most (ps)
     - Line later than ``res_clk``, at most (ps)
   * - ``res_data[0]``
     - 201
     - 5,813
   * - ``res_data[1]``
     - 194
     - 5,875
   * - ``res_data[2]``
     - 245
     - 5,694
   * - ``res_data[3]``
     - 231
     - 5,734
   * - ``res_data[4]``
     - 228
     - 5,686
   * - ``res_data[5]``
     - 295
     - 5,512
   * - ``res_data[6]``
     - 241
     - 5,757
   * - ``res_data[7]``
     - 62
     - 6,146
   * - ``res_valid``
     - 232
     - 5,675

At about 7 ps per mm of board trace, 62 ps is about 8.8 mm, so the ``res_data[7]`` trace must be no more than 8.8 mm shorter than the ``res_clk`` trace, and the tester must not add delay to its ``res_clk`` input that it does not add to the data lines. We recommend routing the result bus as one group, with every data trace as long as the ``res_clk`` trace or longer. A longer data trace costs nothing up to the setup figures.

All times are at 50% of the pad swing. With the edges above, a tester threshold away from mid-swing moves the rising and falling edges apart by a fraction of a nanosecond, which these figures do not include.

Other interfaces at the pins
----------------------------

The budgets of the tester are those of the interface specification. The sign-off figures below show how much room the pins leave beyond them, as the worst slack over the pins of each group in modes func and mbist. A board skew between a clock and its data must fit inside that room, a late data line inside the setup slack and a late clock inside the hold slack.

.. list-table:: Worst slack over each group (signoff-16, ``make pin-table``)
   :header-rows: 1

   * - Pins
     - Budget in the SDC
     - Setup slack at slow (ns)
     - Hold slack at fast (ns)
   * - fail bus inputs
     - valid 0 to 9 ns after ``fail_clk``
     - +5.178 (``fail_data[5]``)
     - +0.840 (``fail_row[4]``)
   * - ``spi_mosi``
     - valid 0 to 16 ns after ``spi_sclk``
     - +19.033
     - +1.099
   * - ``spi_miso``
     - host setup 16 ns, host hold 0 ns
     - +17.292
     - +2.057
   * - ``spi_cs_n``
     - as an SPI input
     - +2.682, and recovery +17.167
     - removal +1.793
   * - ``bist_done``, ``bist_fail``
     - at the pin one core period after the register
     - +2.967
     -
   * - ``rst_n``
     - at each register within one core period
     - +6.737, and recovery +6.055
     -

Scan test
---------

The tester runs scan with ``core_clk`` at 40 ns (25 MHz) for both shift and capture. ``test_mode`` is held high for the whole test, ``rst_n`` high through shift and capture, and ``bist_mode`` static. ``scan_en`` high shifts and low captures. In test mode ``fail_clk``, ``spi_sclk`` and ``spi_cs_n`` reach only blocked multiplexer inputs, so their levels do not matter, but they must still be driven. The SRAM enables are held low, so neither shift nor capture writes a macro.

Chain i enters on ``fail_data[i]`` and leaves on ``res_data[i]``, for i from 0 to 7. The chains hold all 6,318 flops, grouped by clock domain and ordered along a serpentine through the placed design, and they differ by one flop at most. Release 1.2 has no spare flops. A lockup latch passes its bit while its launching clock is low, so it adds no shift cycle.

.. list-table:: Scan chains (the placement stage's chain report of route-11)
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
   * - 0
     - 790
     - 2
   * - 1 to 5
     - 790 each
     - 1 each
   * - 6
     - 789
     - 1
   * - 7
     - 789
     - 3

A full load therefore takes 790 shift cycles, 31.6 us. The tester applies inputs 0 to 16 ns after the ``core_clk`` rise at its pin and strobes outputs 16 ns before the next rise. In mode shift the sign-off leaves the outputs at least 11.311 ns of setup slack at slow (``res_data[0]``). The inputs have 0.188 ns of hold slack at fast (``fail_row[4]``, 0.352 ns on the scan inputs and 0.331 ns on ``scan_en``, signoff-16), so the tester must never change an input before the ``core_clk`` rise at the pin. Capture at 120 MHz with ``test_mode`` high has not been timed.

``make scan-shift`` shifted ones, a 0011 pattern and a random section through all eight chains of ``9_ir_eco`` with the macro enables low (29 passed, in signoff-16's own checks). The repository holds no ATPG pattern set and no fault coverage figure.

Memory BIST
-----------

The tester raises ``bist_mode`` and holds it static. The core starts March C- on all twelve macros once it is idle in CAPTURE or has sent its current record, and a run takes about 5,120 core cycles (43 us at 120 MHz). ``bist_done`` then rises, with ``bist_fail`` high if any read differed. Both pins are levels that hold until ``bist_mode`` falls or a soft reset makes the core start a new run, and the tester polls them with no clock of ours. They reach their pins within one core period of the register that sets them.

The same result can be read over SPI. ``STATUS`` carries ``bist_done`` and ``bist_fail``, and ``BIST`` adds the mask of failing macros and keeps the last run's result until ``rst_n``. The bit layout is in the interface specification (section Registers). After ``bist_mode`` falls, both pins fall, the core runs a CLEAR and ``STATUS.map_ready`` shows when the next region may start. Fail words sent during MBIST are dropped and counted. Release 1.1 adds the failure log: after a run, ``BISTLOG`` gives the macro, the March C- element and the word address of the first failing read, and ``BISTCNT`` the number of failing reads (interface specification, section Memory BIST, Failure log). Both read zero after ``rst_n``, clear when a run starts, and hold until the next run, so the tester reads them after ``bist_done`` and before it raises ``bist_mode`` again. The testbench's macro fault runs plant a fault in a bank, the row-count macro, a column-count macro and the fail list, and see ``bist_fail`` and the mask at the pins and over SPI, and the exact ``BISTLOG`` and ``BISTCNT`` that the fault predicts (verification document, bench-2).

Hand-off views
--------------

``make views`` writes the hand-off views from ``9_ir_eco`` into ``build/views/``: the GDS with seal ring and fill, the LEF abstract, the netlists with and without physical cells, SPEF and a timing model at each corner, and the SDC of each mode. Each model is written in a session that loads its corner alone, and its SDC leaves the driving cell off ``core_clk``, so the clock driver of the integrator sets the clock edge. All of them were written and checked in run views-8. The design note "Ondatra-RA hand-off views" gives how each is written and checked, with the model check's figures.

Open items
----------

- Release 1.1 was not released; its layout has the soft-reset fault of design review D1.
- The power figures rest on the typical corner alone, and the banks' CLEAR addition of 2.07 mW a bank is an estimate.

The following are unchecked or only partly checked, and each bears on the board:

- IOVDD and IOVSS, their drop and the simultaneous switching of the outputs on the north edge. The static drop analysis leaves out the current of the pads.
- The edge at each output pin facing the board. The sign-off holds those 13 pins to their delay tables' range and does not judge their slew.
- Input switching thresholds, and input edges slower than a ``sg13g2_buf_4`` gives.
- Power at the slow and fast corners.
- The fast corner reads the kit's SRAM views at -55 C, not -40 C (see the timing constraints document, section Margins).
- The kit's recommended pad exit rule (Pad.fR) leaves 919 markers where each bond pad meets its I/O cell. They lie inside cells that the sign-off treats as black boxes and are not counted (release-1, signoff-10, signoff-11).
- The antenna check skips the inputs of the output pads and the bond pads, whose LEF gives no gate area (release-1).
- The macro fault runs are RTL runs of the extra bench. The sign-off runs only the main bench on the netlists, so a failing MBIST run has not been simulated at gate level.
