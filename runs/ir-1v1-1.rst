ir-1v1-1: IR ECO on release 1.1's patched layout
=================================================

``make ir-1v1 THREADS=8`` at d86e413's flow, in the build folder of eco-1v1-3 (``9_eco_1v1`` unchanged since that run), 30 min 35 s with the GDS.

Input
-----

The command's power check on ``9_eco_1v1`` (``signoff run signoff/ra_chip_1v1.toml -D stage=9_eco_1v1 -j 4 --only power``, 550 s for the check): 71.652 mW on the virus window, and an instance power file equal byte for byte to signoff-10's, which measured the same database. The own map of that layout read 2.262 mV on VDD at 1547.5, 1685.9 um (a filler beside ``ANTENNA_619``, where signoff-10 read 2.267 mV) and 2.110 mV on VSS; release 1.0's goal is 2.26 mV. On VDD, 37 terminals lay over 2.2 mV: 31 in the 100 um square round the worst point and the rest near 1431.8, 1216.7 um (2.216 mV), clear of it.

Edits
-----

``ir_eco.tcl`` with ``IR_GOAL_MV=2.26``, so that a rail over 2.24 mV gets a strap whether or not its worst point stands clear of its map:

::

    VDD: hot spot 2.262 mV at 1547.5 1685.9 (99th percentile 1.963 mV); TopMetal1 strap at x 1545.88 to 1555.88, y 1670.13 to 1694.34, 3 via stacks
    VSS: no hot spot above 1.2 times the 99th percentile or 2.240 mV (the goal 2.260 mV less 0.020 mV)
    signal nets within 0.3 um of a new stack: 44
    antenna nets after routing: 0
    nets whose pins or cells changed: 0

The ratio rule alone would have placed no strap (2.262 mV is under 1.2 times 1.963 mV, 2.356 mV), so the strap comes from the goal rule; VSS, at 2.110 mV, stayed under the limit of 2.240 mV and got none. Detailed routing ended with 0 violations.

Result
------

- Own drop map of ``10_ir_1v1``: VDD 2.216 mV (0.185%) at 1431.8, 1216.7 um, the second peak of the map before; VSS 2.110 mV, unchanged.
- Cells against release 1.0's ``8_ir_eco`` (``def_changes.py``): 2,032 added, 0 removed, 0 moved, 0 resized, as ``9_eco_1v1``; nets rerouted 1,349 against 1,277 for ``9_eco_1v1`` by the script's count (the command counts differently: 2,073 for ``9_eco_1v1`` in signoff-10).
- The ECO stage's judgement, every mode at every corner against the start, passed:

::

                    setup WNS (ns)    setup TNS (ns)     hold WNS (ns) new paths new paths
    mode   corner    start   result    start   result    start   result     setup      hold
    func   slow     0.076    0.075    0.000    0.000    0.105    0.108     1.897     0.338
    func   typ      3.225    3.236    0.000    0.000    0.057    0.059     4.629     0.232
    func   fast     4.795    4.799    0.000    0.000    0.025    0.028     5.853     0.137
    mbist  slow     0.076    0.075    0.000    0.000    0.105    0.108     1.897     0.338
    mbist  typ      3.225    3.236    0.000    0.000    0.057    0.059     4.629     0.232
    mbist  fast     4.795    4.799    0.000    0.000    0.025    0.028     5.853     0.137
    shift  slow    11.214   11.206    0.000    0.000    0.122    0.125    19.296     0.338
    shift  typ     15.994   15.990    0.000    0.000    0.074    0.072    21.213     0.232
    shift  fast    18.186   18.191    0.000    0.000    0.019    0.033    22.169     0.137
    PASS every mode and corner

Against ``9_eco_1v1`` only func and mbist at typical and fast moved, by 1 or 2 ps. The judgement reads register paths and the stage's own extraction; the command's figures on this database are signoff-11's.
