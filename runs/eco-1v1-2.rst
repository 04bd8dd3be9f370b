eco-1v1-2: the 1.1 ECO with new cells clear of the clock trunk
==============================================================

``make eco-1v1 build/ra_chip/1_synth.v THREADS=6`` at c0b6c5c, with the flow at its pinned 8 threads, in a build folder that held only release 1.0's build in ``build/start_1v0`` (release-2's folder, which ``make start-1v0`` accepted without rebuilding anything: ``7_eco.def``, ``8_ir_eco.def`` and ``8_ir_eco.v`` matched ``signoff/start_1v0.sha``). The stage took 40 min, the join 25 of them. A first start at 9d007f7 stopped at the join, since the start's scan chain report was read from this build folder's reports rather than from the start's; c0b6c5c copies it with the start database.

What changed against eco-1v1-1: new cells keep 2 um from the wires of the core_clk tree above its leaves on Metal1 to Metal3 (3,165 wire boxes kept clear), and spare groups take a place within 100 um of their tile.

The join gave the same patch as eco-1v1-1: 276 cells, 22 capture gates, 36 buffers on long scan hops, chains of 787 and 788 flops, 6 new nets split for fanout with 54 buffers, 111 spare groups of 1,665 cells (20,744 um2, 261.7 nW at typical), no new cell moved by the legalizer, 2,733 fillers removed, 908 nets with changed pins of which 112 lost their wires, no antenna net left. No delay cell was needed on the new paths, whose worst slacks were 1.897 ns setup and 0.137 ns hold at fast.

The stage's judgement (its own extraction, every mode and corner in one session a mode):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS start, result (ns)
     - Hold start, result (ns)
   * - func, slow
     - 0.076, 0.075
     - 0.105, 0.108
   * - func, fast
     - 4.795, 4.800
     - 0.025, 0.028
   * - shift, slow
     - 11.214, 11.206
     - 0.122, 0.125
   * - shift, typical
     - 15.994, 15.990
     - 0.074, 0.072
   * - shift, fast
     - 18.186, 18.191
     - 0.019, 0.018

mbist equals func. TNS stayed 0 and no electrical miss appeared in any mode. The stage failed on shift at fast: its rule keeps each hold figure at the start's or at the margin of 0.03 ns.

Cause
-----

The worst shift path at fast is the same in both, ``u_core.u_capture.slots[209]_reg/Q`` to ``popped[21]_reg/D``, 0.0189 ns at the start and 0.0184 ns after. Read side by side in full clock reports from the stage's extraction, the two paths differ only in the core_clk trunk: the load of ``clock_trunk_431792`` rose from 310.2 to 314.5 fF and that of ``clock_trunk_531791`` (net ``core_clk_in``) from 502.3 to 510.7 fF, which made the launch branch (through the fail clock multiplexer) 2.2 ps later and the capture branch (through a clock chain and tap) 2.7 ps later. The wires of both nets are unchanged in the DEF. The SPEF of ``core_clk_in`` shows new coupling to a patch net (``u_core.u_bist_log._200_``, 2.2 fF), to a reset buffer net that took new reset pins and was rerouted (``net27083``, 2.8 fF) and to ``mismatch_seen[0]`` (0.5 fF). The keep-out holds new cells away from the trunk, not the router's new wires.

Next
----

The hold stage now also repairs a start endpoint whose hold slack falls under both the start's worst of its mode and the margin, with the delay cells that it puts ahead of new endpoints. ``popped[21]_reg/D`` has 4.24 ns of setup slack at slow in func and 35.9 ns in shift, so a delay cell there costs nothing that the stage judges.
