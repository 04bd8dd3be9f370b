signoff-9: make signoff with --record on route-6
================================================

``make signoff THREADS=7 RECORD=--record`` started at 2f2c10f, in the working clone beside the lock, on route-6's build folder (``route-6.rst``), whose stamps left every flow stage up to ``7_eco`` as it was. It ran from 22:00 to 01:50 (3 h 50 min), exit status 0. The two branches ran side by side (``make -j 2``), each on 7 threads:

- Frozen branch (``make signoff-frozen``): ``signoff run signoff/ra_chip.toml -j 7 --record`` on ``7_eco``, then the own checks one after another.
- IR branch (``make signoff-ir-branch``): the command's power check on ``7_eco``, then ``make signoff-ir``, which started after 4ce66ab had landed and ran with its scripts: the IR ECO with the banks' power counted in its map (run ir-eco-3, ``ir-eco-3.rst``), ``signoff run signoff/ra_chip_ir.toml -j 7 --record``, and the own checks on ``8_ir_eco``.

The frozen branch's inputs did not change between 2f2c10f and 4ce66ab: that commit changed only the IR ECO's drop script, its stamp, ``scripts/power_sources.py`` and the verification plan.

Frozen design
-------------

``SIGNOFF PASS ra_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` after 3 h 15 min (11,727 s, beside the IR branch). The record wrote 19 figures to ``runs/signoff.csv`` (committed in 75c1b8e). The figures equal signoff-7's on the same database but for the bench's heaviest-region times and the power over the new window:

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
   * - slack, 60 of 60
     - setup +0.074 ns at slow in func and mbist, +3.088 ns at typical, +4.796 ns at fast, shift +11.214 ns at slow; hold +0.010 ns (``res_valid`` at fast), shift hold +0.019 ns at fast
   * - electrical, clocks
     - 28 of 28 and 27 of 27; no pin over any slew, capacitance or fanout limit
   * - power, ir
     - 71.354 mW on the virus from 7157.2 to 170,145 ns (clock 16.50 mW, macros 25.08 mW with the banks' addition, pads 7.49 mW); drop VDD 0.188% (2.26 mV), VSS 0.214% (2.56 mV)
   * - drc, lvs, antenna, routing
     - 0 markers counted with the kit's extra rules (863 rules and density; 919 Pad.fR markers inside black boxes not counted); LVS 26 of 26; no antenna net; 0 router violations, 0 open nets of 48,474
   * - bench, gatesim
     - 17 of 17, capture 50.0 words/us; 24 of 24 on the synthesized and final netlists
   * - coverage
     - lines 98.85% (1,291 of 1,306), branches 97.88% (507 of 518)
   * - mutants
     - 28 of 30 over all modules (93.3%) with the extra bench, 26 of 30 (86.7%) by the main bench alone; 19 of 20 in control logic (95%). Survivors 21 (``bist_address[0]`` inverted at the row macro), 30 (``overflow`` stuck at 0 in ``fetch_work``) and 101 in control logic (``start`` inverted for the header status). The macro fault runs catch 17 and 20
   * - equiv, rtl
     - 6,255 of 6,255 registers equal to the synthesized netlist; 6,219 of 6,227 to the RTL, 16 of 21,760 compare points resting on 20,000 random cycles (the row macro's data pins)
   * - goals
     - capture rate 50.0 words/us, die area 7,398,400 um2

Own checks of the frozen branch, 7 passed:

- power-search: 65.224 mW over the search window (1,900 s), below the virus, which stays the IR workload.
- ``make power-window-check``: both windows equal the bench's prints in this run's activity runs (virus 7157.201 to 170144.893 ns; search 1204510.969 to 1224929.269 ns).
- ``make reset-x`` 28 passed, 0 failed; ``make scan-shift`` 29 passed, 0 failed; ``make check-floorplan`` passed.
- ``make clock-report`` with this run's slow parasitics: insertion 3.459 ns (limit 3.5), skew 0.566 ns (limit 0.6), mean 3.194 ns over 5,723 registers, macro leads 0.051 to 0.273 ns.

IR branch
---------

Power check 34 min (71.354 mW), IR ECO 16 min, ``ra_chip_ir.toml`` with ``--record`` 2 h 42 min (9,710 s): ``SIGNOFF PASS ra_chip_ir: 30 passed; not applicable: rebuilt, levels, faults, record``, goals 8 of 8, with its figures in ``ir-eco-3.rst``. Own checks on ``8_ir_eco``, 4 passed: ``make scan-shift`` 29 passed, 0 failed; ``make clock-report`` with that run's slow parasitics 3.467 ns and 0.574 ns (mean 3.196 ns); ``make check-floorplan`` passed.

Drop maps of this run's frozen database: ``ir-route6-vdd-before.png`` and ``ir-route6-vss-before.png``.

GDS rule after this run
-----------------------

The seal ring, stream and fill rules followed their inputs' dates until this run. They now follow a stamp with the content hash of the DEF, the stream and fill scripts and the kit's views (``build/ra_chip/stamps/7_gds.sha`` and ``8_gds.sha``). On a copy of this run's build folder in a clone with the new rule, the first ``make build/ra_chip/7_eco.gds`` wrote the stamp and streamed the GDS again; KLayout's layout comparison found it identical to the GDS that this run signed off. A second ``make`` did nothing, nor did one after touching the scripts and the DEF; a changed fill script redid the stream and fill.
