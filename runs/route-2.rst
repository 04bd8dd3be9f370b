route-2: fixes from signoff-1, stalled in detailed routing
=========================================================

The flow rebuilt from the floorplan with eight threads, with the changes that signoff-1 called for (its record lists them). Synthesis and the RTL are unchanged from route-1.

Clock tree stage
----------------

The SPI tree's root net was split under two ``sg13g2_buf_8`` (16 loads). scan_en is now buffered in this stage, so the shift-mode hold delays are counted on its tree. The shift session added 224 ``sg13g2_dlygate4sd3_1`` cells after 50 tester input pads (2 to 6 each). Before them the worst shift hold slack over both corners was -2.816 ns (spi_cs_n), and after them every input met it with at least 0.056 ns.

.. list-table::
   :header-rows: 1

   * - Figure (4_cts, placement parasitics)
     - route-1
     - route-2
   * - Cells
     - 43,910
     - 47,035
   * - Utilization
     - 56.6%
     - 57.8%
   * - WNS, TNS at slow
     - -0.422 ns, -9.34 ns
     - -0.220 ns, -0.862 ns
   * - Hold, both corners, result pads apart
     - -0.047 ns
     - -0.040 ns

The repair with the 0.75 ns transition limit now runs in this stage, which accounts for most of the added cells and for the better WNS (the reset release paths).

Global routing
--------------

No overflow in either attempt. Repair of slew and load on the global routes found 399 slew and 7 capacitance violations (398 buffers), and setup repair took WNS from -1.455 to -0.121 ns. Antenna repair then found 414 violations, where route-1's record lists 4 diodes.

.. list-table::
   :header-rows: 1

   * - Figure (5_1_grt, global-route parasitics)
     - route-2, diodes and jumpers
     - route-2b, diodes only
   * - Antenna repair
     - 259 jumpers, 351 diodes
     - 843 diodes, 6 nets left after three rounds
   * - WNS, TNS at slow
     - -0.632 ns, -3.2 ns
     - -0.270 ns, -0.905 ns
   * - Hold, both corners, result pads apart
     - -1.161 ns
     - -0.573 ns
   * - Cells, utilization
     - 48,035, 58.2%
     - 48,527, 58.2%

Detailed routing
----------------

Neither attempt converged. Route-1 fell from 342 markers after the fourth pass to none after the twelfth. Route-2 stood between 716 and 652 from the sixth pass on, and was stopped after thirteen passes::

    [INFO DRT-0199]   Number of violations = 657.
    Viol/Layer      Metal3 Metal4   Via4 Metal5
    Cut Spacing          0      0      3      0
    Metal Spacing        0     53      0     22
    Short                1    577      0      1

Route-1 had no jumpers, so route-2b repaired antennas with diodes only. It went 26,820, 9,848, 9,608, 771, 403 and then slowly down to 315, where it stood for three passes, and was stopped after fourteen::

    [INFO DRT-0199]   Number of violations = 315.
    Viol/Layer      Metal4 Metal5
    Metal Spacing       20     15
    Short              279      1

The jumpers account for about half of the markers, but the rest are still Metal4 shorts that route-1 did not have.

Cause
-----

A nine-pass detailed route from route-2b's global route, with the filler cells placed as in the flow, ended at 339 markers and wrote their report. Nearly all are shorts on Metal4 between five nets and VDD, VSS or the bank SRAMs of slices 2 and 3::

     54   srcs: net:VSS net:net36680
     46   srcs: net:VSS net:net36626
     36   srcs: net:VDD net:net36659
     35   srcs: net:VSS net:net36675
     31   srcs: net:VSS net:net36660
     12   srcs: inst:u_core.g_slice[2].u_slice.u_bank.u_macro net:net36626

Each of the five is a two-pin net between ``wire`` buffers that the new repair on the global routes put in. ``net36626`` joins ``wire36628`` at (761, 737) um, just below the bank of slice 2, to ``wire36627`` at (414, 1126) um on the west edge. Its guides run from the west end only to (766, 975) um, the top edge of that bank, so they miss the driver's pin by 240 um, and the router could only reach it straight across the SRAM, whose supply pins run upright on Metal4. The repair had put the buffer in the 13 um gap between the banks of slices 2 and 4, and legalization then moved it below the bank. The stage started incremental routing after that legalization, so no net that it moved was routed again. In route-2b's global-route database, 548 nets have a pin that none of their guides reaches, each at a ``wire`` buffer (own check on the guides). Route-1 had no repair on the global routes, and its setup repair moved few cells.

The stage now starts incremental routing before legalization, as the routed repair stage already did. Its result is judged below at global routing by the same guide check.

.. list-table::
   :header-rows: 1

   * - Figure (5_1_grt, global-route parasitics)
     - route-2b
     - route-2c, incremental routing before legalization
   * - Nets with a pin outside their guides
     - 548
     - 0
   * - Antenna violations found, diodes
     - 414, 843
     - 279, 537
   * - WNS, TNS at slow
     - -0.270 ns, -0.905 ns
     - -0.718 ns, -4.0 ns
   * - Hold, both corners, result pads apart
     - -0.573 ns
     - -1.169 ns

route-2c reads worse, because the moved buffers' nets now carry their real routes. The routed repair stage is meant to take that up on extracted parasitics. Detailed routing of route-2c ran in a scratch folder with eight threads and the flow's filler cells, limited to twelve passes. Its first nine passes went 25,736, 9,314, 8,740, 333, 50, 31, 28, 27 and 27 markers, with no Metal4 short left (the 27 are Metal2 spacing and Metal3 shorts). It had not ended when the run was stopped, and no database was saved.

