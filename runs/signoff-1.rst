signoff-1: the sign-off command on route-1
==========================================

The first sign-off run on a routed layout: route-1's final database, netlist and filled GDS, before the routed repair stage existed. It was run in three parts, each with its own output folder: ``--only layout,timing,logic,decks`` (8 cores), ``--only gatesim`` (4 cores) and, after the ``[[inserted]]`` entry gained ``test_mode = 0``, ``--only rtl,equiv``. The function checks (bench, coverage, mutants) run in CI on every landing. Several pending rows still said "not run", so the command also failed those checks for a pending row with nothing under it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures and cause
   * - size, constrained, exceptions, sdc
     - pass
     - 35,598 synthesized cells
   * - lvs
     - pass (pending row left over)
     - every pin and port on its net; the kit's SRAM, I/O and bond pad layouts are black boxes
   * - placement, macros, grid, parasitics, corners
     - pass (pending rows left over)
     -
   * - power
     - pass (pending row left over)
     - 54.75 mW on the power virus; activity from a run without cell delays
   * - ir
     - VDD 0.21% (2.47 mV), VSS not run
     - the south and north VSS feed points named TopMetal2, but a VSS pad's stub is on TopMetal1
   * - drc
     - density only
     - Metal2 29.05% over the chip (35% minimum), M2Fil.h in 7 windows and M5Fil.h in 7 windows (25% minimum); every other rule of the kit's deck passed
   * - routing
     - 69 nets above Metal5
     - the signal ports were drawn on the bond pads' TopMetal2
   * - antenna
     - 47 nets
     - ratios up to 235.6 against 200 after detailed routing
   * - slack
     - setup -1.531 ns, hold -0.331 ns (func, slow); shift hold -3.045 ns
     - setup: 2-pin nets routed round the central channel (one 1.8 mm net with 0.52 pF behind an inverter, 4.9 ns edge); shift: 4,765 endpoints, tester inputs against the core_clk edge at its pad
   * - electrical
     - 234 slew and 14 capacitance pins over at slow, one clock net with fanout 16
     - the same detoured nets; the SPI tree's root drove 16 buffers
   * - clocks
     - 5 clock pins at 224 ps against 150 ps at typical
     - fail-domain leaves
   * - crossings
     - 1 of 15 failed
     - the fail-domain reset synchronizer's first stage fed a lockup latch of scan chain 7
   * - structure
     - 9 latches not listed
     - the scan lockup latches
   * - equiv
     - pass with test_mode held at 0
     - res_data differed while test_mode was free, because each chain's end replaces the test multiplexer's tie-low input
   * - rtl
     - 1,126 of 5,660 registers differ
     - 592 RTL and 577 netlist registers found no partner (``lowest``, ``remaining``, lane state); not yet explained
   * - gatesim
     - 22 of 24 runs failed, every one from the all-ones start
     - a result record of a single 0xff byte appears after reset; every random start passed

What changed for the next run
-----------------------------

- Scan stitching follows each synchronizer's first stage with its own second stage.
- Tester inputs get delay cells after their pads for shift-mode hold, counted on the buffered scan_en tree.
- The tree's root nets are split to the fanout limit.
- Slew and load are repaired again on the global routes, and a routed repair stage works on extracted parasitics.
- Signal ports move to Metal5 of the bond pad stack in the final stage.
- Metal2 fill is denser and enters the I/O cells, and Metal5 is filled over the SRAMs (own count on route-1's layout: Metal2 40.4%).
- The VSS feed points are on the TopMetal1 stubs, the lockup latches are listed under ``[[allow]]`` and test_mode is held at 0 for equivalence.

The drop map of VDD is ``ir-route-1.png`` (``scripts/drop_map.py`` on the run's voltage file, full red at 2.5 mV).
