place-1: first placement of the full chip
=========================================

The first run took the whole RTL (LANES 4, 32,321 logic cells) through synthesis, floorplan, scan swap, power grid, global placement with stitching, ``repair_design``, ``repair_timing`` and detailed placement. Placement was legal and every supply reached the grid, but timing missed by far:

::

    worst slack max -9.122
    tns max -5697.918
    Startpoint: spi_cs_n (input port clocked by spi_sclk)
    Endpoint: u_core.u_clock_reset.u_spi_select_sync.stage1_reg
    Startpoint: u_core.g_slice[1].u_slice.remaining[4]_reg
    Endpoint: u_core.g_slice[4].u_slice.remaining[45]_reg          -7.750   slack (VIOLATED)

We grouped the 1,468 failing core_clk endpoints by the units at their ends, and added the worst bounded paths of the other groups:

.. list-table::
   :header-rows: 1

   * - From, to
     - Worst (ns)
     - Endpoints
     - Cause
   * - slice to slice
     - -7.75
     - 512
     - extraction loop crossed the die twice in one cycle, with a ripple priority chain
   * - MBIST expect to MBIST fail flags
     - -7.06
     - 26
     - mismatch came back combinationally from every compare site
   * - must-repair forced count to result store
     - -5.47
     - 160
     - line fill computed index and value through long logic
   * - lane entry to lane node count
     - -4.79
     - 238
     - node counter rippled behind the 16-frame compare and the decision
   * - accumulator select to new-fail register
     - -3.11
     - 32
     - one select flop with about 130 loads
   * - spare count to list length and slices
     - -2.80
     - 372
     - bound R'·C + C'·R computed in the cycle that uses it, wide fanout
   * - fail_data pads to core scan inputs
     - -3.50
     - not counted
     - scan chains 1 to 7 started on core flops, so a fail bus pad drove a core_clk SCD pin

Fixes, all at the cause: the extraction now keeps each slice's lowest remaining fail in registers and takes one fail per two cycles; the compare sites register their mismatch; the line fill, the bound and the spare counts are registered; the lane registers its coverage and budget flags and adds a pending node one cycle later; the accumulator select is one-hot in two copies; the SDC bounds ``spi_cs_n`` into the core synchronizer on top of its SPI input delay; and every scan chain now starts with fail_clk flops. The central channel was also widened from 150 to 230 um, because the first placement overflowed at its mouths. The run that followed is place-2.
