Runs
====

One row per run that decided something. Timing is at the slow corner (1.08 V, 125 C) in mode func, with 5% derate and 0.25 ns setup uncertainty. The place runs have ideal clocks and placement parasitics, and their overflow is the global-route estimate after detailed placement. route-1, route-2 and route-2b have the built tree and global-route parasitics, and their overflow is the global route's. route-5 is route-4 after the ECO stage. signoff-1 to signoff-9 give the sign-off command's figures on route-1's, route-3's, route-4's, route-5's and route-6's routed layouts (signoff-3 and signoff-4 both on route-4, signoff-6 to signoff-9 on route-6), with extracted parasitics; their logic cell count is the command's own count of the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Logic cells (synthesis)
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - place-1
     - detailed placement
     - 32,321
     - -7.750 (core_clk), -9.122 (spi_cs_n bound)
     - -5,698
     - -0.421
     - 4,362
     - not run
     - 618,689
     - 54.6%
   * - place-2
     - detailed placement
     - 35,519
     - -0.241
     - -2.33
     - -0.384
     - 1,634
     - not run
     - 701,425
     - 55.5%
   * - route-1
     - detailed routing and GDS (global-route figures)
     - 35,519
     - -0.147
     - -0.33
     - -0.451
     - 0
     - 0 router markers, 47 antenna nets; kit DRC not run
     - 786,172
     - 57.8%

   * - signoff-1
     - sign-off command on route-1's final database and GDS
     - 35,598
     - -1.531 (extracted)
     - -64.59
     - -0.331 (func, slow); -3.045 in shift
     - 0
     - density only (Metal2 29.05%, 14 windows); 47 antenna nets; LVS clean
     - 786,172
     - 57.8%
   * - route-2
     - detailed routing stopped at 652 markers (global-route figures)
     - 35,598
     - -0.632
     - -3.2
     - -1.161
     - 0
     - not run
     - 800,276 (4_cts: 786,141)
     - 58.2%
   * - route-2b
     - detailed routing stopped at 315 markers (global-route figures)
     - 35,598
     - -0.270
     - -0.905
     - -0.573
     - 0
     - not run
     - 802,954
     - 58.2%
   * - route-3
     - GDS through the routed repair stage (global-route figures)
     - 35,598
     - -0.718 (-0.754 extracted in signoff-2; the repair stage's -1.853 came from a second extraction in one session)
     - -4.0
     - -1.169
     - 0
     - 0 router markers, 0 antenna nets; kit DRC not run yet
     - 804,828
     - 58.3%
   * - signoff-2
     - sign-off command on route-3's final database and GDS, every check
     - 35,598
     - -0.754 (extracted, 33 endpoints)
     - -5.156
     - -0.0008 (func, fast); -0.134 in shift
     - 0
     - density met; 49,265 markers, nearly all minimum metal area (patches dropped by the repair stage's extraction); 0 antenna nets; LVS clean
     - 804,828
     - 58.3%
   * - route-4
     - rebuilt from synthesis to GDS (final stage's own extraction)
     - 35,583
     - -0.602
     - -9.555
     - +0.015
     - 0
     - 0 router markers, 0 antenna nets
     - 805,223
     - 58.3%
   * - signoff-3
     - sign-off command on route-4, in two parts (DRC apart)
     - 35,555
     - -0.602 (extracted, 26 endpoints)
     - -9.554
     - +0.005 (every mode and corner)
     - 0
     - routing clean, 0 antenna nets, LVS clean; kit DRC not finished
     - 805,223
     - 58.3%
   * - signoff-4
     - make signoff on route-4, one run with every check
     - 35,555
     - -0.602 (extracted, 26 endpoints)
     - -9.554
     - +0.005 (every mode and corner)
     - 0
     - kit DRC and density clean outside black boxes, routing clean, 0 antenna nets, LVS clean
     - 805,223
     - 58.3%
   * - route-5
     - ECO stage on route-4, two rounds (flow's own extraction)
     - 35,583
     - +0.066
     - 0
     - +0.036
     - 0
     - 0 router markers, 0 antenna nets
     - 806,223
     - 58.3%
   * - signoff-5
     - make signoff on route-5, one run with every check
     - 35,555
     - +0.066 (extracted)
     - 0
     - +0.010 (every mode and corner)
     - 0
     - kit DRC and density clean outside black boxes, routing clean, 0 antenna nets, LVS clean; no slew or capacitance pin over
     - 806,223
     - 58.3%

   * - ir-eco-1
     - IR ECO on route-5 (``8_ir_eco``), sign-off command's logic, layout, timing and DRC groups
     - 35,555
     - +0.066 (extracted)
     - 0
     - +0.010 (every mode and corner)
     - not reported (incremental global route)
     - kit DRC and density clean outside black boxes, routing clean, 0 antenna nets; drop VDD 1.75 mV, VSS 1.71 mV (signoff-5: 1.86 and 2.20 mV)
     - 806,223
     - 58.3%
   * - route-6
     - make gds from an empty build folder, ECO at three corners (flow's own extraction)
     - 35,583
     - +0.074
     - 0
     - +0.032
     - 0
     - 0 router markers, 0 antenna nets
     - 806,151
     - 58.3%
   * - signoff-6
     - sign-off command on route-6, SIGNOFF PASS
     - 35,555
     - +0.074 (extracted)
     - 0
     - +0.010 (every mode and corner)
     - 0
     - kit DRC and density clean outside black boxes, routing clean, 0 antenna nets, LVS clean; no slew or capacitance pin over; drop VDD 0.188%, VSS 0.214% at 71.36 mW
     - 806,151
     - 58.3%
   * - signoff-7
     - ``make signoff RELEASE=--release`` on route-6 at b0dcc78: SIGNOFF FAIL on the record only (heaviest-region figures of the old bench); 29 passed
     - 35,555
     - +0.074 (extracted)
     - 0
     - +0.010 (every mode and corner)
     - 0
     - kit DRC clean outside black boxes (extra rules not run at a release), LVS clean, no slew or capacitance pin over; drop VDD 0.188%, VSS 0.214% at 71.31 mW
     - 806,151
     - 58.3%
   * - ir-eco-2
     - IR ECO on route-6 (``8_ir_eco``) in the IR branch of signoff-7, ``ra_chip_ir.toml`` with the release bars: SIGNOFF FAIL on the record only (no row yet); 30 passed
     - 35,555
     - +0.076 (extracted)
     - 0
     - +0.010 (every mode and corner)
     - 0
     - as signoff-7; 0 cells changed, 174 nets rerouted; drop VDD 2.21 mV (0.185%), VSS 2.10 mV (0.175%)
     - 806,151
     - 58.3%
   * - signoff-9
     - ``make signoff RECORD=--record`` on route-6 at 2f2c10f (IR branch with the scripts of 4ce66ab): SIGNOFF PASS for ``ra_chip``, 29 passed, and every own check
     - 35,555
     - +0.074 (extracted)
     - 0
     - +0.010 (every mode and corner)
     - 0
     - kit DRC with the extra rules and density clean outside black boxes, LVS clean, no slew or capacitance pin over; drop VDD 0.188%, VSS 0.214% at 71.35 mW
     - 806,151
     - 58.3%
   * - ir-eco-3
     - IR ECO on route-6 with the banks' power in its map (``8_ir_eco``, VSS strap only), in the IR branch of signoff-9, ``ra_chip_ir.toml --record``: SIGNOFF PASS, 30 passed
     - 35,555
     - +0.076 (extracted)
     - 0
     - +0.010 (every mode and corner)
     - 0
     - as signoff-9; 0 cells changed, 129 nets rerouted; drop VDD 2.26 mV (0.188%), VSS 2.10 mV (0.175%)
     - 806,151
     - 58.3%
   * - release-1
     - the command with ``--release`` on both configurations against signoff-9's record (75c1b8e, 67d7dc6): SIGNOFF PASS for ``ra_chip`` (30 passed) and ``ra_chip_ir`` (31 passed); release 1.0
     - 35,555
     - +0.074 / +0.076 (extracted)
     - 0
     - +0.010 (every mode and corner)
     - 0
     - as signoff-9 and ir-eco-3 (kit's extra DRC rules not run at a release); record 21 of 21 each
     - 806,151
     - 58.3%
   * - release-2
     - ``make signoff THREADS=6 RELEASE=--release`` at 0d8682f from an empty build folder: every stage equal to route-6, DEF and netlist byte for byte release 1.0's; both configurations SIGNOFF PASS with the release bars, 7 and 4 own checks passing (``runs/release-2.rst``)
     - 35,555
     - +0.074 (flow and extracted)
     - 0
     - +0.010 (extracted, ``res_valid`` at fast)
     - 0
     - 0 (591 rules and density); SIGNOFF PASS for ``ra_chip`` and ``ra_chip_ir`` with the release bars, record 21 of 21 each
     - 806,151
     - 58.3%
   * - eco-1v1-1
     - the 1.1 patch and 1,665 spare cells on release 1.0's layout, the stage's own figures; second run fails shift hold at fast by 1 ps (``runs/eco-1v1-1.rst``)
     - 276 patch cells added
     - +0.072
     - 0
     - +0.018 (shift, fast)
     - not run
     - not run
     - not measured
     - not measured
   * - eco-1v1-2
     - ``make eco-1v1`` at c0b6c5c from release-2's start, in a build folder that holds only that start: the patch as in eco-1v1-1 with new cells 2 um clear of the core_clk trunk's wires; fails shift hold at fast, 0.0189 to 0.0184 ns, from coupling of new wires to the trunk (``runs/eco-1v1-2.rst``)
     - 276 patch cells added
     - +0.075
     - 0
     - +0.018 (shift, fast)
     - not run
     - not run
     - not measured
     - not measured
   * - eco-1v1-3
     - ``make eco-1v1`` at dbd4c1a: eco-1v1-2 with one delay cell ahead of the start endpoint that the trunk's coupling had moved; the stage's own judgement passes in every mode and corner; 2,032 cells added, none removed or moved, 1,277 nets rerouted and 797 new (``runs/eco-1v1-3.rst``, ``eco-1v1-patch.png``)
     - 276 patch cells added
     - +0.075
     - 0
     - +0.028 (func, fast; shift +0.033)
     - not run
     - not run
     - 832,623
     - 59.0%
   * - signoff-10
     - ``make signoff RECORD=--record THREADS=7`` at 07f5095 on eco-1v1-3's ``9_eco_1v1``: SIGNOFF FAIL, 28 passed; goals fail on the drop (2.267 mV against 2.26), mutants stop on the build time-out; record written (``runs/signoff-10.rst``)
     - 35,900
     - +0.075 (extracted)
     - 0
     - +0.009 (``res_valid`` at fast; registers +0.028)
     - 0
     - 0 (kit's extra rules and density); LVS 26 of 26
     - 832,623
     - 59.0%
   * - ir-1v1-1
     - ``make ir-1v1 THREADS=8`` at d86e413 on eco-1v1-3's ``9_eco_1v1``: one VDD strap with 3 via stacks at the peak that the patch raised over the goal; own map 2.262 to 2.216 mV on VDD; 44 nets rerouted, no cell changed; the stage's judgement passes in every mode and corner (``runs/ir-1v1-1.rst``)
     - no change
     - +0.075
     - 0
     - +0.028 (func, fast; shift +0.033)
     - not run
     - 0 routing markers
     - 832,623
     - 59.0%
   * - signoff-11
     - ``make signoff RECORD=--record THREADS=7`` at d86e413 on ir-1v1-1's ``10_ir_1v1``: SIGNOFF PASS, 30 passed, goals 7 of 7 (drop 2.221 mV, 2,018 cells added, 2,146 nets rerouted), 7 of 7 own checks; record written (``runs/signoff-11.rst``)
     - 35,900
     - +0.075 (extracted)
     - 0
     - +0.009 (``res_valid`` at fast; shift +0.033)
     - 0
     - 0 (kit's extra rules and density); LVS 26 of 26
     - 832,623
     - 59.0%
   * - route-7
     - detailed placement of 789c8d7, the first synchronous soft reset; stopped in the clock stage (one clear flop on 340 of 420 failing endpoints)
     - 37,013
     - -1.401
     - -168.8
     - -0.368
     - 830,070
     - not run
     - 724,142
     - 56.1%
   * - route-8
     - global routing of 2a03b16 (a clear copy in each unit), stopped: no convergence in 50 extra iterations and 50 more; the clock stage's report read -0.199 ns
     - 38,120
     - -0.685 (placement)
     - -15.8 (placement)
     - -0.462 (placement)
     - 3,156 (placement estimate)
     - not run
     - 731,303
     - 56.3%
   * - route-9
     - detailed placement of e6060ad (the clear left off registers that reload every cycle); stopped in the clock stage after buffering the slow gates on its resized database met timing there
     - 37,167
     - -2.253
     - -67.6
     - -0.446
     - 1,943 (placement estimate)
     - not run
     - not kept
     - 56.1%
   * - route-10
     - ``8_hold`` of bca77ee: the flow at 14 threads, three ECO rounds, a hold round at fast, two sizing rounds at slow and a shift-mode input round (flow's own extraction)
     - 37,167
     - +0.012
     - 0
     - +0.019 (fast alone, func); shift +0.009
     - 0
     - 0 router markers, 0 antenna nets
     - 830,402
     - 59.0%
   * - signoff-12
     - ``make signoff RECORD=--record THREADS=14`` at bca77ee on route-10's ``8_hold``: 27 checks passed, DRC not finished at the session's end, no verdict; own clock report failed (insertion 3.903 ns, skew 1.073 ns)
     - 37,167
     - +0.012 (extracted)
     - 0
     - +0.036 (func, fast); shift +0.009
     - 0
     - LVS 26 of 26, routing clean, no antenna net; DRC not finished; drop VDD 2.35 mV, VSS 2.40 mV
     - 830,402
     - 59.0%
   * - route-11
     - ``8_hold`` of 7cda414 from an empty build folder: the chains through the channels, the first ECO round's tap balance, three ECO rounds, a hold round at fast, two sizing rounds at slow and a shift round with register hold repair (flow's own extraction)
     - 37,177
     - +0.074 before the shift round
     - 0
     - +0.022 (fast alone, func); shift +0.100
     - 0
     - 0 router markers, 0 antenna nets
     - 830,046
     - 58.9%
   * - signoff-13
     - ``make signoff RECORD=--record THREADS=14`` at c1bba26 on route-11's first ``8_hold``, stopped after every check but DRC: slack failed on shift hold (-0.149 ns at slow), 26 checks passed; own clock report passed (3.455 ns, 0.408 ns)
     - 37,246 (as signoff-14)
     - +0.074 (extracted)
     - 0
     - +0.036 (func, fast); shift -0.149
     - 0
     - LVS 26 of 26, routing clean, no antenna net; DRC stopped; drop VDD 2.32 mV, VSS 2.04 mV
     - 828,773
     - 58.9%
   * - signoff-14
     - ``make signoff RECORD=--record THREADS=14`` at 7cda414 on route-11's ``8_hold``: SIGNOFF PASS, 29 checks passed; own checks passed, clock insertion 3.455 ns and skew 0.408 ns
     - 37,246
     - +0.072 (extracted)
     - 0
     - +0.036 (func, fast); shift +0.100
     - 0
     - DRC clean with the kit's extra rules, LVS 26 of 26, routing clean, no antenna net; drop VDD 2.32 mV, VSS 2.04 mV at 71.96 mW
     - 830,046
     - 58.9%
   * - signoff-15
     - ``make signoff-frozen RECORD=--record THREADS=7`` at e300e72 on route-11's ``8_hold`` with the locked planned size of 31,000 cells: SIGNOFF PASS, 29 checks passed, size 37,167 logic cells against 46,500; own checks passed
     - 37,246
     - +0.072 (extracted)
     - 0
     - +0.036 (func, fast); shift +0.100
     - 0
     - as signoff-14; drop VDD 2.32 mV, VSS 2.04 mV at 71.96 mW
     - 830,046
     - 58.9%
   * - ir-1v2-1
     - ``9_ir_eco`` from ``8_hold``: three VDD straps with 14 via stacks at the peaks over 2.24 mV, 190 nets cleared from their way, 4 antenna diodes on one rerouted net (own drop maps)
     - 37,246 (as signoff-15)
     - not timed by the stage
     - not timed
     - not timed
     - 0
     - 0 router markers, 0 antenna nets; drop VDD 2.320 to 2.092 mV, VSS 2.041 mV
     - 830,046 and 4 diodes
     - 58.9%
   * - signoff-16
     - ``make signoff-ir RECORD=--record THREADS=8`` on ``9_ir_eco``: SIGNOFF PASS, 30 checks passed, frozen 8 of 8 against ``8_hold``, goals 8 of 8; own checks 6 of 6, clock insertion 3.455 ns, skew 0.400 ns
     - 37,246
     - +0.045 (extracted)
     - 0
     - +0.036 (func, fast); shift +0.099
     - 0
     - DRC clean with the kit's extra rules, LVS 26 of 26, routing clean, no antenna net; drop VDD 2.10 mV, VSS 2.04 mV
     - not read
     - 58.9%
   * - signoff-17
     - ``make signoff THREADS=8`` in a clean clone at 002eaec from an empty build folder, in one go (4 h 1 min): every database, DEF and netlist from synthesis to ``9_ir_eco`` equal to those of route-11 and ir-1v2-1; SIGNOFF PASS for ``ra_chip_1v2`` (29 passed) and ``ra_chip_1v2_ir`` (30 passed), record 21 of 21 each; own checks 7 of 7 and 6 of 6
     - 37,246
     - +0.072 on ``8_hold``, +0.045 on ``9_ir_eco`` (extracted)
     - 0
     - +0.036 (func, fast); shift +0.100 and +0.099
     - 0
     - DRC clean with the kit's extra rules, LVS 26 of 26, routing clean, no antenna net; drop VDD 2.32 and 2.10 mV, VSS 2.04 mV
     - 830,046 (``8_hold``)
     - 58.9%

Records: ``place-1.rst``, ``place-2.rst``, ``route-1.rst``, ``signoff-1.rst``, ``route-2.rst`` (route-2 and route-2b), ``route-3.rst``, ``signoff-2.rst``, ``route-4.rst``, ``signoff-3.rst``, ``signoff-4.rst``, ``route-5.rst``, ``signoff-5.rst``, ``ir-virus.rst`` (virus-window, search-window and virus-banks), ``ir-eco-1.rst``, ``route-6.rst``, ``signoff-6.rst``, ``signoff-7.rst``, ``ir-eco-2.rst``, ``views-2.rst`` (hand-off views of ir-eco-2) ``signoff-8.rst`` (the record run at 1fcd8a6, not finished), ``signoff-9.rst`` (the record run of both configurations), ``ir-eco-3.rst``, ``views-3.rst`` (hand-off views of ir-eco-3) ``release-1.rst`` (the release bars on both configurations), ``release-2.rst`` (the release as one target from an empty build folder) ``eco-1v1-1.rst``, ``eco-1v1-2.rst`` and ``eco-1v1-3.rst`` (the 1.1 ECO stage), ``views-4.rst`` (hand-off views of eco-1v1-3), ``signoff-10.rst`` (the record run of release 1.1), ``ir-1v1-1.rst`` (the IR ECO of release 1.1), ``views-5.rst`` (hand-off views of ir-1v1-1), ``signoff-11.rst`` (the record run of release 1.1 after its IR ECO, SIGNOFF PASS), ``route-7.rst`` (route-7 to route-9, the first layouts of release 1.2), ``route-10.rst`` (release 1.2's layout), ``views-6.rst`` (hand-off views of route-10), ``signoff-12.rst`` (release 1.2's sign-off run, not finished), ``route-11.rst`` (release 1.2's layout with the chains through the channels), ``signoff-13.rst`` (its first ``8_hold``, stopped), ``views-7.rst`` (hand-off views of route-11), ``signoff-14.rst`` (release 1.2's sign-off run), ``signoff-15.rst`` (its frozen design with the planned size of 31,000 cells), ``ir-1v2-1.rst`` (release 1.2's IR ECO), ``views-8.rst`` (hand-off views of ir-1v2-1), ``signoff-16.rst`` (the IR ECO's sign-off run), ``signoff-17.rst`` (release 1.2 by one ``make signoff`` from a clean checkout). ``bench-1.rst`` records the testbench runs on the frozen RTL, which change no layout figure. ``bench-capture.rst`` records the bench's capture-rate check, which changes no layout figure either. ``bench-softreset.rst`` records the soft-reset sweeps of ``test=softreset`` failing on the RTL of release 1.1. The layout pictures are ``placed.png`` (place-2), ``cts.png`` (route-1, after the clock tree), ``final.png`` (route-1, routed), ``final-route-3.png`` (route-3, routed), ``final-route-4.png`` (route-4, routed), ``final-route-5.png`` (route-5, after the ECO) ``final-route-6.png`` (route-6) and ``eco-1v1-patch.png`` (the patched area of eco-1v1-3) ``final-route-10.png`` (route-10's ``8_hold``) and ``final-route-11.png`` (route-11's ``8_hold``). The drop maps of virus-window are ``ir-virus-vdd-before.png`` and ``ir-virus-vss-before.png``, and those after the IR ECO ``ir-virus-vdd-after.png`` and ``ir-virus-vss-after.png`` (ir-eco-1). On route-6 the maps before the IR ECO are ``ir-route6-vdd-before.png`` and ``ir-route6-vss-before.png`` (signoff-9), and after it ``ir-route6-vdd-after.png`` and ``ir-route6-vss-after.png`` (ir-eco-3; the maps of ir-eco-2 were replaced). Release 1.1's maps after its IR ECO are ``ir-1v1-vdd-after.png`` and ``ir-1v1-vss-after.png`` (signoff-11), on the same scale. Release 1.2's maps before its IR ECO are ``ir-1v2-vdd-before.png`` and ``ir-1v2-vss-before.png`` (signoff-15 on ``8_hold``), and after it ``ir-1v2-vdd-after.png`` and ``ir-1v2-vss-after.png`` (signoff-16 on ``9_ir_eco``), on the same scale.

Hold in the place rows is before any clock tree or hold repair. Hold in route-1 is the worst over both corners in the flow's session, with the result pads left out, and is not a sign-off figure.

Power and IR runs
-----------------

The sign-off command's power and IR checks alone, on route-5's layout, with the power counted over each workload's window (``ir-virus.rst``). Drop is static, at the run's own power.

.. list-table::
   :header-rows: 1

   * - Run
     - Workload and window
     - Power (mW)
     - Worst drop VDD
     - Worst drop VSS
   * - virus-window
     - ``test=virus``, 7,017 to 169,945 ns
     - 54.80
     - 1.87 mV, 0.156%
     - 2.20 mV, 0.183%
   * - search-window
     - ``test=search``, 1,204,344 to 1,224,763 ns (SEARCH of the longest region)
     - 65.22
     - 2.26 mV, 0.189%
     - 2.40 mV, 0.200%
   * - virus-banks
     - as virus-window, with 2.07 mW added to each bank for the CLEAR writes that the command leaves out (estimate)
     - 71.36
     - 2.26 mV, 0.188%
     - 2.56 mV, 0.214%
   * - power-search-ir
     - ``test=search``, 1,204,511 to 1,224,929 ns, on route-6's ``8_ir_eco`` (``signoff run signoff/ra_chip_search.toml -D stage=8_ir_eco --only power``, for the integration note)
     - 65.23
     - not run
     - not run
