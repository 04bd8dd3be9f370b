route-7 to route-9: first layouts of the synchronous soft reset
==============================================================

Three runs of ``make build/ra_chip/7_eco.odb`` in one build folder, each on a new commit of the RTL or the flow and each stopped once it had shown its fault. All three ran the flow at 8 threads; the logic cell counts are synthesis's own (``synth_cells.txt``).

route-7: one clear flop for every register
------------------------------------------

789c8d7, the first RTL with the soft reset as a synchronous clear (37,013 logic cells, 6,298 flops). Global placement ended at WNS -11.85 ns, and the resize stage's repair stopped at -1.42 ns::

    [INFO RSZ-0094] Found 4180 endpoints with setup violations.
        final |  39 |  692 |  194 |  0 |  93 | +0.2% |  -1.419 |  -41.8 |  -161.8 |  376 | u_core.u_mustrepair.read_row\[8\]_reg/D

After detailed placement WNS was -1.401 ns and TNS -168.8 ns, against -0.183 and -0.972 ns in route-6. A session on ``3_3_place`` found 340 of the 420 violating core_clk endpoints on paths from ``u_core.u_clock_reset.clear_active_reg``, worst -0.99 ns (TNS -117.6 ns). That flop drove about 6,300 registers through a buffer tree of several levels, and synthesis had merged the clear into shared enables early in each cone, so every such path carried the tree and then more logic. The run was stopped in the clock stage.

Fix (2a03b16): ``ra_clock_reset`` also gives the clear of the next cycle, and ``ra_core`` registers it into one copy for each unit, bank slice and lane. The copies had to be separate registers, since one vector register let synthesis merge them into one flop.

route-8: the copies, and global routing that did not converge
-------------------------------------------------------------

2a03b16 (38,120 logic cells, 6,319 flops). Global placement first stopped twice in scan stitching::

    Error: place.tcl, 101 synchronizer first stages not paired with their second stages after 4 passes

``pair_first_stages`` walked the chains with ``foreach`` over a copy of the list, so a second stage that it moved out of a later chain was written back there on that chain's turn, and the pair was never found. The new placement put one FIFO pointer synchronizer's stages in chains 4 and 5. With the chains read from the list on each turn (f40cb0f), the stitch paired every stage on the saved placement, and the run went on.

Detailed placement gave WNS -0.685 ns and TNS -15.8 ns, and the clock stage's repair met setup (+0.004 ns). Its report read -0.199 ns and a hold of -0.205 ns at ``A_BM[51]`` of bank 2 from ``u_accum.bank_write_mask``, with both corners loaded. Global routing then ran its 50 extra iterations, dropped the non-default rule of a clock net and started 50 more without removing the overflow, and the run was stopped there. The placement's own estimate had given 3,156 overflows (2,024 on Metal4), against 1,634 for place-2, which routed clean. The hot spots lay in and around the channels of the bank slices (x 400 to 1,600 um, y 600 to 1,200 um).

Synthesis of each unit alone, at 649e39b and at 2a03b16, put the clear's cost at about 1,700 logic cells:

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells at 649e39b
     - At 2a03b16
   * - ``ra_bank_slice`` (one of eight)
     - 1,358
     - 1,446
   * - ``ra_accum``
     - 1,159
     - 1,510
   * - ``ra_counter``
     - 1,722
     - 1,858
   * - ``ra_mustrepair``
     - 2,269
     - 2,414
   * - ``ra_search`` with four lanes
     - 11,048
     - 11,206
   * - ``ra_phase``
     - 474
     - 595

Most of it was one AND gate at each register whose value does not outlive the clear: the read registers of the slices and of ``ra_counter`` and the BIST compares, which follow their macros or inputs in every cycle, and the stage payloads and bank write mask of ``ra_accum`` and the last-written counts of ``ra_counter``, which are read only under a flag that the clear resets. e6060ad leaves those registers to ``rst_n`` alone (37,167 logic cells).

route-9: fewer clears, and gates that the repair left slow
---------------------------------------------------------

e6060ad. The placement's overflow estimate fell to 1,943 (1,258 on Metal3). The resize stage's repair stopped at -2.23 ns with 35 endpoints left, and detailed placement read -2.253 ns and TNS -67.6 ns. Every failing path ran from a slice's read register to the must-repair unit through complex gates that drove 0.1 pF wires with slow edges::

    1    0.100    1.829    1.591    4.285 v _38265_/Y (sg13g2_nand4_1)
    1    0.098    1.518    1.765    6.050 ^ _38319_/Y (sg13g2_nor4_2)
    1    0.134    1.919    2.188    8.237 v _38320_/Y (sg13g2_nand3_1)

On its ``3_2_resized`` database, the ECO stage's rule (a ``sg13g2_buf_4`` after each gate on a failing path whose output edge is over 0.5 ns) placed 12 buffers and raised WNS to -1.36 ns, and a second ``repair_timing`` then met timing (+0.003 ns, TNS 0). The run was stopped in the clock stage, and the resize stage now does both steps (0b0966f), with the flow pinned at 14 threads for release 1.2.

Not run: routing of any of the three, and no sign-off figure comes from them.
