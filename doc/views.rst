Ondatra-RA hand-off views
=========================

The hand-off views describe the finished ``ra_chip`` to the tools that place, time and check it at the next level. ``make views`` writes them into ``build/views/`` from the database of the final stage, which ``VIEWS_STAGE`` names. The default is ``9_ir_eco``, release 1.2's hand-off: the IR ECO of the frozen design ``8_hold`` (run ir-1v2-1 on route-11's layout), whose views were written and checked in run views-8. Release 1.1's views came from ``10_ir_1v1`` at commit 649e39b (run views-5), and release 1.0's from its own tree, commit 0d8682f (run views-3). Nothing under ``build/views/`` is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/views/``
     - Corner or mode
     - Written by
   * - GDS with seal ring and fill
     - ``ra_chip.gds``
     - all
     - copy of the stage's own GDS, checked
   * - Abstract
     - ``ra_chip.lef``
     - all
     - ``write_abstract_lef -bloat_occupied_layers``
   * - Netlist without physical cells
     - ``ra_chip.v``
     - all
     - ``write_verilog -remove_cells``
   * - Netlist with physical cells and supplies
     - ``ra_chip_physical.v``
     - all
     - ``write_verilog -include_pwr_gnd``
   * - Parasitics
     - ``ra_chip_slow.spef``, ``ra_chip_typ.spef``, ``ra_chip_fast.spef``
     - slow, typ, fast
     - OpenRCX with the kit's rules, one extraction
   * - Timing model
     - ``ra_chip_slow.lib``, ``ra_chip_typ.lib``, ``ra_chip_fast.lib``
     - slow, typ, fast, mode func
     - ``write_timing_model``, one session a corner
   * - Constraints
     - ``ra_chip_func.sdc``, ``ra_chip_mbist.sdc``, ``ra_chip_shift.sdc``
     - func, mbist, shift
     - ``write_sdc`` after ``set_propagated_clock``

``make views`` builds them all and every file is a target of its own (``make build/views/ra_chip_fast.lib``). A view whose file is missing or empty fails its target. ``make views-bad`` damages one view at a time and passes only when that view's check fails. The views name the stage's files in their recipes and not as prerequisites, so ``make views`` never starts a flow stage. A stamp with the content hash of the stage's database and GDS and of the view scripts (``build/views/stamps/input.sha``) decides when they are written again.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells and pads
     - SRAMs
     - Capacitance factor
   * - slow
     - ``slow_1p08V_125C``, pads ``slow_1p08V_3p0V_125C``
     - ``slow_1p08V_125C``
     - 1.12
   * - typ
     - ``typ_1p20V_25C``, pads ``typ_1p2V_3p3V_25C``
     - ``typ_1p20V_25C``
     - 1.0
   * - fast
     - ``fast_1p32V_m40C``, pads ``fast_1p32V_3p6V_m40C``
     - ``fast_1p32V_m55C``
     - 0.88

The kit characterizes its SRAMs at -55 C for the fast corner, so that corner mixes -40 C cells with -55 C SRAMs, as sign-off does. The capacitance factors are the ones that sign-off applies. Times are in ns and capacitances in pF in every view, as in the kit's Liberty. The SDC files carry no ``set_units``.

Timing models
-------------

Each model is written in mode func in an openroad session that loads its corner alone. With the slow and fast corners in one session, the fast model took the slow corner's clock to output (``res_data[0]`` at 10 pF: 9.026 ns against 4.301 ns in a session of its own, probe of run views-1), which would hide hold misses at the next level.

The models' SDC (``build/views/ra_chip_model.sdc``) is derived at run time from the written func SDC. It drops the driving cell of the three clock ports, because ``write_timing_model`` keeps an input's driving cell and the design that uses the model adds its own. With the driving cell kept, the slow model's core_clk insertion read 3.460 ns instead of 3.159 ns, and every clock-to-output arc was 0.30 ns later. It also drops the forwarded ``res_clk`` and the 22 commands that name it. Defined on its output port, that clock gave the port arcs from itself with negative delays, which sta drops on reading. Without it the port gets its arc from core_clk.

A model counts its arcs from the clock ports, with the clock tree's insertion inside them, and carries that insertion again as clock tree paths on the clock pins. The design that instantiates it must propagate its clocks. With ideal clocks sta takes the insertion out of every output arc (6.87 ns instead of 10.03 ns at slow).

What a model leaves out:

- derating, so the 5% late and early derates must come from the SDC of the next level
- the exceptions, such as the multicycle from the result registers to ``res_data`` and the bounds on ``rst_n``, ``bist_done`` and ``bist_fail``, which stay in the mode SDCs
- a separate early clock to output. Each clocked output has one value, the late one, so hold at a receiver of ``res_data[0]`` reads 0.051 ns of extra margin at slow (run views-1)
- the edge at the data inputs. The setup and hold margins are scalars, taken with the mission SDC's ``sg13g2_buf_4`` driving each data input

Model check
~~~~~~~~~~~

Each corner's session measures a few port arcs on the layout after writing the model, without derating, input delays or loads other than the 10 pF board load, since the model leaves those out. A fresh sta session then reads the model into a wrapper netlist, propagates the clocks and measures the same arcs (``scripts/check_timing_model.tcl``). Every figure must agree within 0.002 ns, and sta must read the model without a warning. After all three corners, every clock to output must fall strictly from slow to typical to fast.

.. list-table:: Run views-8 on ``9_ir_eco``, layout figures in ns
   :header-rows: 1

   * - Arc
     - slow
     - typ
     - fast
   * - core_clk to ``res_data[0]`` rising, 10 pF
     - 10.355
     - 6.360
     - 4.423
   * - core_clk to ``res_valid`` rising, 10 pF
     - 10.487
     - 6.439
     - 4.483
   * - core_clk to ``res_clk`` rising, 10 pF
     - 8.087
     - 4.965
     - 3.497
   * - ``fail_data[0]`` rising, setup to fail_clk
     - 3.193
     - 1.998
     - 1.365
   * - ``fail_data[0]`` rising, hold to fail_clk
     - -3.056
     - -1.917
     - -1.312

The model equalled the layout in every figure of the check, falls and ``fail_valid`` included, to within 0.0001 ns (run views-8 on ``9_ir_eco``, whose slow ``res_data[0]`` and ``res_clk`` edges come 10.1 ps later than on ``8_hold``; run views-7 on ``8_hold``; run views-6 did the same on route-10's layout, and runs views-4 and views-5 on release 1.1's).

Other views
-----------

The GDS is the stage's own GDS, copied. Its check (``scripts/check_gds_view.py``) needs ``ra_chip`` as the only top cell, a seal ring whose boundary (EdgeSeal.boundary) is the die, and fill on Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2.

The abstract holds the die outline, all 73 ports (69 signal ports on the bond pads' Metal5 squares and the four supplies) and, on every layer that the chip uses, one obstruction from 70 um to 2,650 um in both directions. Nothing is routed over a finished chip, and the file stays at 12 kB. Note that the obstruction also covers the signal pins' own Metal5 squares. Its check counts the pins against the ports and the size against the die.

The physical netlist holds every instance with its supply connections. The netlist without physical cells leaves out ``sg13g2_fill_*``, ``sg13g2_decap_*``, ``sg13g2_antennanp``, ``bondpad_*``, ``sg13g2_Corner`` and ``sg13g2_Filler*``. The kit has no tap cell, and the layout has no decap cell. Both netlists are checked instance for instance, by master, against the database.

The SPEF files come from one extraction with the kit's OpenRCX rules, written at each corner with its capacitance factor, as the ECO stage writes them. The mode SDC files are the mode's constraints as loaded on the layout, with every clock propagated and every object name resolved.

Wall time
---------

``make views THREADS=2``, with every view written, took about 2 min on ``9_ir_eco`` beside a sign-off run (run views-8), 1 min 56 s on ``8_hold`` beside a sign-off run (run views-7), 1 min 45 s on route-10's (run views-6), and 3 min 28 s beside a sign-off run and a flow run (run views-5), 2 min 9 s on ``9_eco_1v1`` (run views-4), and 2 min 16 s on ``8_ir_eco`` (run views-3). Run views-1 took 3 min 22 s from an empty ``build/views/`` on route-5's ``7_eco``, and the machine's other load moves these figures by a quarter.

.. list-table:: Runs views-4 and views-3
   :header-rows: 1

   * - View
     - Seconds, views-4
     - Seconds, views-3
   * - GDS
     - 4
     - 3
   * - Abstract
     - 7
     - 8
   * - Netlists
     - 7
     - 7
   * - Parasitics
     - 33
     - 31
   * - SDC func and the models' SDC
     - 2
     - 2
   * - SDC mbist, shift
     - 2, 2
     - 2, 1
   * - Timing model slow, typ, fast
     - 25, 24, 23
     - 26, 27, 27
