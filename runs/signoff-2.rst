signoff-2: the sign-off command's full run on route-3
=====================================================

``make signoff THREADS=8 RECORD=--record`` on route-3's final database, netlist and filled GDS with seal ring: the sign-off command in every mode (func, mbist, shift) at every corner, the search-phase power, and the own checks after it. It is the first run of every check in one session, and the first to write the figures baseline ``runs/signoff.csv``. The command took 6,613 s, of which DRC took the most (6,596 s from the start).

Verdict: SIGNOFF FAIL, 21 checks passed; failed: ir, record (each only because its pending row had nothing under it); open: gatesim, rtl, routing, drc, slack, clocks, electrical.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures and cause
   * - lock, design, size, structure, placement, macros, grid, corners, parasitics, constrained, exceptions, sdc, goals
     - pass
     - 35,598 synthesized cells
   * - bench, coverage, mutants
     - pass
     - the survivors are listed in the verification document
   * - antenna
     - pass
     - no antenna net after the routed repair stage
   * - crossings
     - pass, 15 of 15
     -
   * - equiv
     - pass, 6 of 6
     - with ``scan_en`` and ``test_mode`` held at 0
   * - lvs
     - pass, 26 of 26
     - the kit's SRAM, I/O and bond pad layouts are black boxes
   * - power
     - pass
     - 54.79 mW on the power virus at typical (internal 39.75 mW, switching 15.03 mW, clock 16.76 mW, macros 8.43 mW, pads 7.49 mW); activity from a run without cell delays
   * - ir
     - both supplies within the limit
     - VDD 0.163% (1.95 mV, at a clock buffer at (837, 1617) um), VSS 0.212% (2.54 mV), against 1.6%; static, with the pads as sources. Drop map of VDD: ``ir-route-3.png`` (full red at 2.5 mV)
   * - slack
     - 53 of 60
     - setup -0.754 ns at slow in func and mbist, 33 of 14,636 endpoints, TNS -5.156 ns (bank slice 3's extraction path through 19 chained buffers from the global-route repair; the phase unit's line select); hold -0.0008 ns at fast in func (1 endpoint); hold in shift -0.134 ns at fast (2 endpoints, ``slots`` to ``popped`` between the fail domain and the core)
   * - electrical
     - 13 of 28
     - 47 slew pins over at slow, worst 1.041 ns at bank 0's macro clock pins, which the tree put on a net 744 um away; 2 capacitance pins over (macro outputs at 76 fF against 64 fF)
   * - clocks
     - 24 of 27
     - 5 fail-domain clock pins at 261 ps against 150 ps at typical
   * - routing
     - 5 of 9
     - Metal2 spacing at one net (6 markers at (408, 1161) um) and minimum area on Metal2, Metal3 and Metal4 (16,590, 2,333 and 792 wires)
   * - drc
     - 3 of 7
     - density passes. M2.b: 2 markers; minimum area M2.d 41,390, M3.d 5,954, M4.d 1,919. The repair stage extracted parasitics after rerouting and then saved the database, and extraction drops the router's patches
   * - rtl
     - 4 of 6
     - 1,069 of 5,664 registers differ; 587 RTL and 572 netlist registers without a partner (``lowest`` of each bank slice first)
   * - gatesim
     - 12 of 24
     - every run from the all-ones start failed at 0 ns: the bench judged the rise of ``res_clk`` from its power-up value as a divider edge; every run from the random start passed
   * - record
     - baseline written
     - 15 figures written to ``runs/signoff.csv``, not compared

Own checks after the command, in the same ``make signoff`` run:

- search-phase power (``signoff run signoff/ra_chip_search.toml --only power``): 52.65 mW, below the power virus's 54.79 mW, so the virus sets the IR workload;
- ``make reset-x``: 28 passed, 0 failed (no control output unknown after reset, synthesized netlist);
- ``make scan-shift``: 29 passed, 0 failed (0011 and random patterns through all eight chains of 779 and 780 flops, final database);
- ``make check-floorplan``: passed (utilization, keep-outs, pin sides, macro orientation, chains, routing and grid layers);
- ``make clock-report`` with sign-off's slow-corner parasitics: failed, insertion 4.212 ns (limit 3.5) and skew 1.322 ns (limit 0.6), macro leads -0.194 to 0.397 ns. On the tree database with placement parasitics the same tree read 3.70 ns and 0.925 ns, so the routed clock wires add about 0.5 ns to the latest branch.

The gate-level check was rerun on the same layout with the bench that leaves time 0 out (``--only gatesim``, own output folder): 24 of 24 runs passed.

Timing of the repair stage's extraction
---------------------------------------

route-3's repair stage read WNS -1.853 ns and TNS -226.2 ns after its reroute. A fresh session that loads the saved database and extracts once reads WNS -0.754 ns, TNS -5.156 ns and hold +0.019 ns, as the sign-off command does; a second extraction in that same session reads -1.853 ns and -226.2 ns again. The second extraction in one session is wrong, and route-3's repair figure came from one.

What changed for the next run
-----------------------------

- The repair stage saves its database without extracting again, so the router's patches stay, and the final stage extracts in a session of its own after writing every output.
- Flops are kept through the generic synthesis passes, so every RTL register keeps a partner.
- The clock tree is built in regions under tap buffers, with delay padding of early regions (see the plan's clock tree section).
- The clock stage repairs hold in mode shift as well.
- The bench leaves out a ``res_clk`` rise at time 0.
