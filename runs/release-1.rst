release-1: the release bars on route-6 and its IR ECO
=====================================================

The sign-off command with the release bars on both configurations, each against the record that signoff-9 wrote into ``runs/signoff.csv``, on the databases and GDS files of signoff-9 and ir-eco-3 (route-6's ``7_eco`` and ``8_ir_eco``), in the working clone beside the lock, 7 threads each, side by side:

- ``signoff run signoff/ra_chip.toml -j 7 --release --out build/signoff/release_frozen`` at 75c1b8e (``ra_chip``'s record committed), from 01:16 to 03:20 (2 h 4 min).
- ``signoff run signoff/ra_chip_ir.toml -j 7 --release --out build/signoff/release_ir`` at 67d7dc6 (``ra_chip_ir``'s record committed), from 01:33 to 03:29 (1 h 56 min).

They ran by hand, not as ``make signoff RELEASE=--release``, so that they could start while signoff-9's own checks still read ``build/signoff/full`` and ``build/signoff/ir_full``, which that target would have emptied. The own checks were not run again: they passed in signoff-9 on the same databases, and the commits between change only records, documents and the IR configuration's comment. The layout was not rebuilt between the runs.

Frozen design
-------------

``SIGNOFF PASS ra_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults``. The record check passed 21 of 21 figures against signoff-9's. The figures equal signoff-9's; what a release does differently:

- DRC ran 591 rules and density, 0 markers counted; the kit's extra rules are left out at a release of over 10,000 cells (signoff-9 ran them on the same GDS: 863 rules, 0 markers).
- Mutants count the main bench only: 26 of 30 over all modules (86.7%, at least 85) and 19 of 20 in control logic (95%). Survivors 17, 20, 21 and 30, and 101 in control logic.

IR ECO
------

``SIGNOFF PASS ra_chip_ir: 31 passed; not applicable: rebuilt, levels, faults``. The record check passed 21 of 21 figures against ir-eco-3's, and the frozen check 9 of 9 against ``7_eco``. Goals 8 of 8: drop 2.259 mV (at most 2.56), no cell added, removed, resized or moved, 129 nets rerouted (at most 180). Drop VDD 0.188% (2.26 mV), VSS 0.175% (2.10 mV) at 71.356 mW; setup +0.076 ns at slow, hold +0.010 ns at fast. As for the frozen design, the kit's extra DRC rules were left out (ir-eco-3 ran them on the same GDS, 0 markers) and the mutant score is the main bench's, 26 of 30 and 19 of 20.

Release 1.0
-----------

Release 1.0 is route-6's ``ra_chip`` with the IR ECO of ir-eco-3 (``8_ir_eco``), whose GDS and views (``make views``, run views-3) are the hand-off.
