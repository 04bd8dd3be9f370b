place-2: placement after the timing fixes
=========================================

Same flow and floorplan as place-1, with the pipelined RTL (LANES 4, 35,519 logic cells) and the 230 um central channel.

::

    worst slack max -0.241
    tns max -2.328
    worst slack min -0.384
    Startpoint: u_core.g_slice[3].u_slice.read_word[47]_reg
    Endpoint: u_core.u_mustrepair.read_row[6]_reg      -0.241   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - WNS, core_clk (ns)
     - -7.750
     - -0.241
   * - TNS (ns)
     - -5,698
     - -2.33
   * - Global-route overflow
     - 4,362
     - 1,634
   * - Placed standard cells
     - 38,937
     - 42,108
   * - Utilization
     - 54.6%
     - 55.5%

The worst path is a bank's read register to the must-repair row register across the south half, which is within the 0.42 ns (5% of the period) that we accept before the clock tree. The eight scan chains hold 779 or 780 flops each, with one lockup latch each and two in chain 0.

Not yet clean: 1,634 overflow in the estimate, of which a large part lies in zero-capacity cells where the router reaches pad pins through the pad cells, and the rest at the mouths of the channels and over the stacked banks. No clock tree, detailed routing, DRC or hold repair has run.
