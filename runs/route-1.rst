route-1: clock tree and global routing
======================================

The place-2 database taken through the new clock tree stage (``make cts``) and global routing (``make grt``), with eight threads. The RTL, floorplan and placement are those of place-2.

Clock tree
----------

The first tree builder run built nothing below the trunk::

    [WARNING CTS-0105] Net "core_clk_in" already has clock buffer clock_trunk_532766. Skipping...

The builder skips a net that a cell of its own buffer list drives, and the trunk used ``sg13g2_buf_16``, which was in that list. The trunk's cell now stays out of it. With a buffer every 100 um the core tree was 15 or 16 buffers deep, and every 200 um gives 10 or 11.

The lane clock gates and the macros first hung where the builder put them. The gated registers were then 1.0 ns late and the macros 0.7 to 1.3 ns early. The stage now moves each gate's clock pin to the tree net whose arrival is earlier by the latency of its branch, and each macro clock pin to the net whose arrival is 0.2 ns before the mean register arrival.

From the clock-tree database, ``make clock-report`` at slow without derates:

::

    registers 5703, mean insertion 3.355 ns
    latest  3.698 ns at u_core.u_accum.bank_write_mask[43]_reg/CLK
    earliest 2.777 ns at u_core.u_search.g_lane[2].u_lane.frame_column_address[65]_reg/CLK
    FAIL insertion: 3.698 ns (limit 3.5)
    FAIL skew: 0.921 ns (limit 0.6)

.. list-table::
   :header-rows: 1

   * - Figure
     - Gates and macros as built
     - Gates and macros moved
   * - Mean insertion (ns)
     - 3.24
     - 3.36
   * - Latest register (ns)
     - 4.46
     - 3.70
   * - Skew among registers (ns)
     - 1.29
     - 0.92
   * - Macro lead (ns)
     - 0.74 to 1.31
     - -0.05 to 0.29

The pad and trunk take 1.5 ns to the root, and the tree 1.9 ns, against 1.6 and 1.5 in the budget. The gated lanes now lead by up to 0.6 ns, because the wire from a far net to the gate costs less than the stage assumed, and the ungated tree alone spreads over 0.54 ns. Both limits stay unmet and are listed as pending.

Hold and the result bus
-----------------------

With both corners loaded, the result pads showed a hold miss of 7.26 ns. The report had the slow corner's pad delay (5.96 ns) in the fast corner's ``res_clk`` latency. The flow now leaves those ports out of hold repair in two-corner sessions and gives them delay cells in a session with the fast corner alone. Five or six ``sg13g2_dlygate4sd3_1`` a pad gave 0.08 to 0.29 ns of hold.

The SDC had for a while measured port budgets from the mean register arrival. Sign-off times pad ports at their pins, so it went back to plain ``-clock`` delays, and hold repair after the tree then delayed the fail bus inputs by the insertion (457 hold buffers against 358).

After the tree and repair, at slow with placement parasitics::

    worst slack max -0.422
    tns max -9.344
    worst slack min -0.047

The worst path is the core reset release into 5,000 registers, a chain of ``sg13g2_buf_1`` with 1.5 ns edges. A repair transition limit of 0.75 ns was added before global routing to make that tree stronger.

Global routing
--------------

With the placement's reserve (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) the central channel overflowed, and the router pushed nets over the banks and through the pad cells, where capacity is zero. The estimate after place-2 had 1,634 overflow, 1,380 of it in such cells. Region adjustments in the channel could not help, because they only add to the layer's reserve, and the router underflowed. With 0.45, 0.35, 0.1 and 0.1 from global routing on, the overflow was zero.

The first global-route stage stalled twice. In antenna repair, the check on the unbuffered 6,235-pin ``scan_enable`` net ran for 26 minutes in one thread. In repair_design on global-route parasitics, the reduction of that net ran for over ten minutes. The mission SDC holds ``scan_en`` at 0, so no repair had buffered it. It is now released for one repair_design on placement parasitics before global routing, and hold is repaired there too.

The stage that passed released the test nets for repair_design (2,706 buffers in 1,406 nets, 1,409 slew violations at the 0.75 ns repair limit), repaired hold on placement parasitics (98 buffers), and then routed::

    Total          3321628        665267           20.03%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:05:15
    [INFO GRT-0015] Inserted 4 diodes.
    worst slack max -0.147
    tns max -0.332
    worst slack min -0.451

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After global routing
   * - WNS, slow (ns)
     - -0.422 (reset release)
     - -0.147 (slice 3 extraction)
   * - TNS (ns)
     - -9.34
     - -0.33
   * - Reset release slack (ns)
     - -0.422
     - +1.648
   * - Standard cells
     - 43,910
     - 47,205
   * - Utilization
     - 56.6%
     - 57.8%
   * - Overflow
     - not routed
     - 0

Hold after global routing (-0.451 ns over both corners) was not repaired on global-route parasitics and is left to an ECO on the routed database.

Detailed routing and GDS
------------------------

Fill cells (8, 4, 2 and 1 sites, 93,441 instances) went in before detailed routing. The router took 37 minutes on eight threads::

    iteration   0: 25525    1: 9916    2: 9335    3: 342    4: 40
    iteration   5: 30       8: 26      9: 11     11: 6     12: 0
    [INFO ANT-0002] Found 47 net violations.
    [INFO ANT-0001] Found 50 pin violations.

Metal2 held 8,025 of the 9,335 markers after iteration 2, so the router's first passes fight the lower Metal2 reserve that cleared the global-route overflow. The final stage then reported, on the flow's own estimate and not on extracted parasitics::

    worst slack max 0.187
    tns max 0.000
    worst slack min 0.033

``make gds`` streamed, sealed and filled the routed database in 50 s. Its utilization figure (81.7%) counts the filler cells, so the logic figure remains the 57.8% after global routing.

Not run yet
-----------

The 47 antenna nets after detailed routing are not repaired. The sign-off command, the kit's DRC, LVS and density, the IR analysis and the clock report on the routed database have not run. The routed database exists only on this machine, and ``make signoff`` will rebuild it.
