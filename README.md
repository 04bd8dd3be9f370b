# Ondatra-RA

Ondatra-RA is the redundancy-analysis chip of a memory tester's fail-processing board, one part per test site. It captures the fail stream of a 512 x 512 repair region at the bus's full rate into a bitmap of eight SRAM banks, counts the new fails of every row and column, marks the lines that must be repaired, and searches for a repair with up to eight spare rows and eight spare columns on four branch-and-bound lanes. The result goes out as a record on an 8-bit result bus and into registers behind an SPI port. The chip is one flat block, `ra_chip`, in IHP SG13G2 with 85 pads, 12 SRAM macros and about 35,500 logic cells, at a 120 MHz core clock.

![Routed layout (run route-6)](runs/final-route-6.png)

`ra_chip` is signed off by the sign-off command on route-6, the chip rebuilt from an empty build folder (`runs/route-6.rst`): **`SIGNOFF PASS`** for `ra_chip` and for its IR ECO `ra_chip_ir` in signoff-9, `make signoff RECORD=--record` at 2f2c10f (the IR branch with the scripts of 4ce66ab), with the locked limits unchanged, an empty `signoff/pending`, and every own check passing (`runs/signoff-9.rst`, `runs/ir-eco-3.rst`). **Release 1.0**: both configurations printed `SIGNOFF PASS` with the release bars against that record (`signoff run ... --release`, run release-1 at 75c1b8e and 67d7dc6, `runs/release-1.rst`); the hand-off is the IR ECO's database and GDS (`8_ir_eco`) with its views (run views-3). Release 1.0's tree is commit 0d8682f, which builds the same layout byte for byte from an empty build folder (run release-2).

**Release 1.1 is signed off and not yet released.** It adds the memory BIST's failure log, registers `BISTLOG` and `BISTCNT` (interface specification, sections Registers and Memory BIST), as a netlist patch on release 1.0's layout with spare cells, and no 1.0 cell moved (design plan, section Release 1.1 ECO). `make eco-1v1` builds the patched layout `9_eco_1v1` (run eco-1v1-3), and `make ir-1v1` adds a VDD strap where the patch raised the drop over release 1.0's and writes the hand-off `10_ir_1v1` (run ir-1v1-1, design plan, section IR ECO of release 1.1); both pass their own judgement in every mode and corner, and the views are written and checked from `10_ir_1v1` (views-5). The record run signoff-11 (`make signoff RECORD=--record THREADS=7` at d86e413) printed **`SIGNOFF PASS ra_chip_1v1: 30 passed`**, with every goal met (drop 2.221 mV against 2.26 mV, 2,018 cells added, 2,146 nets rerouted, none removed or moved), an empty `signoff/pending`, and its six own checks passing (`runs/signoff-11.rst`). The release run of 1.1 has not been made (see Open).

## Release 1.1 against release 1.0

From release-2's `ra_chip_ir` run on release 1.0's `8_ir_eco` and signoff-11 on release 1.1's `10_ir_1v1`, with the own clock report of each (`make release-table TABLE_FORMAT=--markdown`; TNS is the sum of the negative setup slacks in the command's timing facts):

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Setup WNS func, slow (ns) | +0.076 | +0.075 |
| Setup TNS func, slow (ns) | 0.000 | 0.000 |
| Hold func, slow (ns) | +0.105 | +0.108 |
| Setup WNS func, fast (ns) | +4.795 | +4.799 |
| Setup TNS func, fast (ns) | 0.000 | 0.000 |
| Hold func, fast (ns) | +0.010 | +0.009 |
| Setup WNS mbist, slow (ns) | +0.076 | +0.075 |
| Setup TNS mbist, slow (ns) | 0.000 | 0.000 |
| Hold mbist, slow (ns) | +0.105 | +0.108 |
| Setup WNS mbist, fast (ns) | +4.795 | +4.799 |
| Setup TNS mbist, fast (ns) | 0.000 | 0.000 |
| Hold mbist, fast (ns) | +0.010 | +0.009 |
| Setup WNS shift, slow (ns) | +11.214 | +11.206 |
| Setup TNS shift, slow (ns) | 0.000 | 0.000 |
| Hold shift, slow (ns) | +0.122 | +0.125 |
| Setup WNS shift, fast (ns) | +18.186 | +18.191 |
| Setup TNS shift, fast (ns) | 0.000 | 0.000 |
| Hold shift, fast (ns) | +0.019 | +0.033 |
| Clock insertion, latest register, slow (ns) | 3.467 | 3.474 |
| Clock skew, registers, slow (ns) | 0.574 | 0.575 |
| Cells added, removed, moved (against 1.0) | start | 2,018, 0, 0 |
| Nets rerouted (against 1.0) | start | 2,146 |
| Spare cells | none | 1,665 in 111 groups, 20,744 um2, 261.7 nW |
| Placed cells | 48,370 | 50,402 |
| Utilization (%) | 58.3 | 59.0 |
| Drop VDD (mV) | 2.26 | 2.22 |
| Drop VSS (mV) | 2.10 | 2.11 |
| DRC violations | 0 | 0 |
| LVS | PASS | PASS |
| Power on the virus (mW) | 71.36 | 71.65 |
| Verdict | PASS | PASS |

Hold at fast in func and mbist is `res_valid`'s output hold against `res_clk`; the ECO stage judges register paths only and did not see its 1 ps loss. The patched area: `runs/eco-1v1-patch.png`; the drop maps after the IR ECO, on release 1.0's scale: `runs/ir-1v1-vdd-after.png`, `runs/ir-1v1-vss-after.png`.

## Targets and results

The table is release 1.0's. The figures come from route-6, the chip rebuilt from an empty build folder, and from signoff-9, the sign-off command on it with the bench of bench-1 and the record written (`runs/route-6.rst` and `runs/signoff-9.rst`), unless the run column names another. signoff-6 and signoff-7 gave the same layout figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.25 ns uncertainty | 8.333 ns met | WNS +0.074 ns extracted, TNS 0 in func and mbist; +3.088 ns at typical, +4.796 ns at fast | signoff-9 |
| Hold, every corner | met | met in func, mbist and shift (worst +0.010 ns, `res_valid` output hold at fast; registers +0.032 ns) | signoff-9 |
| Slew, capacitance, fanout | the kit's limits | no pin over in any mode at any corner | signoff-9 |
| Capture rate | 49.5 words/us at least | 50.0 words/us | signoff-9 (bench) |
| Logic cells | about 31,000 | 35,555 in synthesis by the command's count, 69 more than the netlist's 35,486 standard cells, which is the number of signal pad cells. The layout's 48,370 are 35,476 of those (10 removed by the flow), 1,427 clock tree cells, 797 hold buffers (181 on the scan inputs, 25 on the result bus), 8,994 repair buffers, 62 ECO buffers, 709 antenna diodes, 896 tie cells and 9 scan lockup latches (`make cell-split` on `8_ir_eco`) | signoff-9, release-1 |
| Starting utilization | 53% | 55.5% after placement, 58.3% in the final layout | route-6 |
| Die | at most 7,398,400 um2 | 2,720 x 2,720 um, 7,398,400 um2 | signoff-9 |
| Clock insertion and skew | 3.5 ns, 0.6 ns | 3.459 ns and 0.566 ns with the command's slow parasitics; macro leads 0.051 to 0.273 ns. After the IR ECO 3.467 ns and 0.574 ns | `make clock-report` in signoff-9 and ir-eco-3 |
| Global-route overflow | none | 0 | route-6 |
| Power | | 71.35 mW on the power virus over its window, with 2.07 mW a bank added for the CLEAR writes (an estimate); search phase 65.22 mW over its window | signoff-9 and its power-search |
| Static IR drop at 1.25 times the larger power | 2% (1.6% at 1.0 times) | VDD 0.188% (2.26 mV), VSS 0.214% (2.56 mV) at 1.0 times the virus; 0.235% and 0.267% at 1.25 times by linear scaling. After the IR ECO: VDD 0.188% (2.26 mV), VSS 0.175% (2.10 mV) | signoff-9; ir-eco-3 |
| DRC, LVS, antennas | clean | the kit's DRC with its extra rules and density rules clean outside black boxes (919 markers inside them, where a bond pad meets its I/O cell, not counted by the command), LVS 26 of 26, no antenna net, no routing-check marker; the same on the IR ECO's GDS | signoff-9; ir-eco-3 |
| Coverage | | 98.85% of lines, 97.88% of branches | signoff-9 |

## Closed and open

Closed:

- Setup, hold, slew and load at every corner in every mode, after the ECO stage buffers the last misses on the finished database at the slow, typical and fast corners (route-6).
- DRC with the kit's extra rules, LVS, antennas, the grid, power and static IR drop on the power virus, counted over its sustained window (signoff-9).
- Own checks: `make reset-x`, `make scan-shift`, `make clock-report`, `make check-floorplan`, power-search and `make power-window-check`, all passing in signoff-9, and scan shift, clock report and floorplan on the IR ECO's database.
- The bench's macro fault runs, an extra bench whose fault sites are bound into the kit's macro models, count in the command's mutant score: 28 of 30 (93.3%) with them, 26 of 30 (86.7%) by the main bench alone, which is what binds at a release (signoff-9).
- The IR ECO (`make ir-eco`, run ir-eco-3 on route-6): its drop map now counts the banks' addition as the command does, and so finds only the VSS peak in the central channel, where it adds a TopMetal1 strap with five via stacks; 129 signal nets rerouted and no changed cell. The worst drop went from 2.56 to 2.10 mV on VSS and stayed at 2.26 mV on VDD, against 19.2 mV, and `signoff/ra_chip_ir.toml` printed `SIGNOFF PASS`. The frozen grid already met the limit by a wide margin.
- The hand-off views from the IR ECO's database (`make views`, run views-3) and the integration note.
- The drop maps of both rails before and after the IR ECO on one scale (`runs/ir-route6-*-before.png`, `-after.png`).
- Release 1.0: `SIGNOFF PASS` with the release bars for `ra_chip` and `ra_chip_ir` (release-1).
- The release as one target: `make signoff THREADS=6 RELEASE=--release` at 0d8682f from an empty build folder rebuilt release 1.0 byte for byte (synthesis, `7_eco.def`, `8_ir_eco.def`, `8_ir_eco.v`) with every stage figure of route-6, and both configurations printed `SIGNOFF PASS` with the release bars (`ra_chip` 30 passed, `ra_chip_ir` 31 passed, record 21 of 21 each), with the 7 and 4 own checks passing (run release-2). Make's own console output of that run was not kept; each check's log was read.
- Release 1.1 so far: the failure log in the interface specification, the model (`march` in `model/ra_model.py`) and the RTL (`rtl/ra_bist_log.sv`), the bench's checks of both registers after a passing MBIST, after `rst_n` and at a second run's start, and the macro fault runs' exact `BISTLOG` and `BISTCNT` from a March C- walk over each planted fault, with two new fault runs (`fault=row_order`, `fault=pair`). `make eco-1v1` runs on release 1.0's layout with no start cell moved (run eco-1v1-1, open below).
- Release 1.1's layout: `make eco-1v1` from release 1.0's start in a build folder that holds nothing else (runs eco-1v1-2 and eco-1v1-3). New cells keep 2 um from the core_clk trunk's wires, and a start endpoint whose hold the new wires' coupling moves under the start's worst gets a delay cell, as one did in shift (design plan, section Release 1.1 ECO). The stage keeps every setup, hold and electrical figure of the start or its margin in every mode at every corner. Spares: 111 groups, 1,665 cells, 20,744 um2, 262 nW at typical. The floorplan and scan check now reads the routed database too: 8 chains of 787 and 788 flops and 111 spare flops outside them with every input tied (`make check-floorplan-1v1-bad` sees both faults of a damaged copy). `make release-table` sets release 1.0 against 1.1 from their sign-off runs.

- Release 1.1's drop goal: signoff-10 read 2.267 mV on VDD against release 1.0's 2.26 mV. `make ir-1v1` puts a strap at a rail's worst point when it is over the goal less 0.02 mV; one VDD strap with 3 via stacks and 44 rerouted nets brought the drop to 2.221 mV (ir-1v1-1, signoff-11).
- The bench's build time: Verilator inlined every test and task into one 25 MB C++ function, whose optimized build took 25 to 70 minutes in each of the command's bench, coverage and mutant checks, and CI did not finish in 3 hours. Each test is now a process of its own; the build takes under 3 minutes, the runs print the same lines, and a run of `.ci/run` in a clean clone took 41 min 32 s at 27fdf80 and 43 min 1 s at c0e0e3e, all 8 checks passing (`doc/verification.rst`). `patience = 2` is gone, and signoff-11's mutant check passed with the default time-outs: 30 of 30 with the extra bench, 86.7% by the main bench alone, 95% in control logic (survivor 101).

Open:

- A soft reset placed against a record breaks the interface specification in the RTL of release 1.1 and therefore in its layout: `result_valid` is set after a soft reset that meets a record's end, a record that came out whole can be missing from `RESULT`, `SEARCH` and `LINES`, and a cut record can clear `res_data` and `res_valid` at a falling `res_clk` edge. `test=softreset` fails on all three and stands in `signoff/pending` (run bench-softreset).
- `res_valid`'s output hold at fast fell from 0.010 to 0.009 ns in release 1.1; the ECO stage's judgement does not read output hold at the pins.
- No release run of release 1.1: `make signoff RELEASE=--release` from a clean checkout builds release 1.0 (about 4 h to `8_ir_eco` with its power check, release-2), the ECO (50 min), the power check and IR ECO of 1.1 (40 min) and the sign-off with its own checks (2 h 3 min in signoff-11), about 7.5 h in all, which is longer than the working time left after signoff-11. The README will name release 1.1's commit and run once that run has printed `SIGNOFF PASS`; until then the interface specification lists 1.1 as not released.
- `keep_clear_of` in `flow/ra_chip/eco_1v1.tcl` walks a net's wire with the same decoder loop as `flow/ra_chip/ir_eco.tcl` (the duplicate finder's one pair in release 1.1's ECO). They are not merged yet, since a change of `eco_1v1.tcl` reruns the ECO stage, the IR ECO and the sign-off.
- The command counts the banks' CLEAR writes at a third, so the virus power carries an added 2.07 mW a bank from the Liberty's write energy, an estimate.
- The locked limits state `cells = 62000` as twice the planned size, while `signoff` reads `cells` as the planned size and allows 1.5 times it. The limit is kept as locked.
- Weaknesses of the bench, the views and the integration figures are listed in `doc/verification.rst`, "Ondatra-RA hand-off views" and "Ondatra-RA chip integration".

## Hand-off views

`make views` writes the views into `build/views/` from release 1.1's layout (`10_ir_1v1`, `VIEWS_STAGE` names another stage; release 1.0's views come from `make -C build/start_1v0 views`), and `make views-bad` shows each view's check failing on a damaged copy. None is committed. The design note "Ondatra-RA hand-off views" gives how each is written and checked, and "Ondatra-RA chip integration" what the board and the next level need.

| View | File in `build/views/` | Corner or mode | Target |
|---|---|---|---|
| GDS with seal ring and fill | `ra_chip.gds` | all | `make build/views/ra_chip.gds` |
| LEF abstract | `ra_chip.lef` | all | `make build/views/ra_chip.lef` |
| Netlist without physical cells | `ra_chip.v` | all | `make build/views/ra_chip.v` |
| Netlist with physical cells and supplies | `ra_chip_physical.v` | all | `make build/views/ra_chip_physical.v` |
| Parasitics | `ra_chip_slow.spef`, `ra_chip_typ.spef`, `ra_chip_fast.spef` | slow, typical, fast | `make build/views/ra_chip_slow.spef` and so on |
| Timing models, one session a corner | `ra_chip_slow.lib`, `ra_chip_typ.lib`, `ra_chip_fast.lib` | slow, typical, fast, mode func | `make build/views/ra_chip_slow.lib` and so on |
| Constraints | `ra_chip_func.sdc`, `ra_chip_mbist.sdc`, `ra_chip_shift.sdc` | func, mbist, shift | `make build/views/ra_chip_func.sdc` and so on |

Release 1.1's views were written and checked from `10_ir_1v1` of run ir-1v1-1 (run views-5; from `9_eco_1v1` in views-4), with 7 of 7 bad cases failing as they should. Release 1.0's views were last written and checked from route-6's IR ECO database (run views-3), in the tree of that release.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ra_chip` |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the case generator |
| `tests/` | unit benches, the LANES run, generated and hand-written cases |
| `constraints/` | SDC for the modes func, mbist and shift |
| `flow/` | the Tcl flow library and the block's scripts, run by `make` |
| `scripts/` | the floorplan and scan check and the check runner |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | interface, plan, constraints, verification and design review |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the `signoff` command, which is the sign-off of record: only `SIGNOFF PASS` signs the design off. It also needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit under `$PDK_ROOT` and OpenROAD-flow-scripts' platform files under `$FLOW_HOME`, plus Python 3 with pytest. `.ci/run` installs the packages that are not part of the image.

## Test command

```
make ci
```

This runs the model tests, the check that the committed cases equal the model's, the unit benches, every bench run on the RTL from three random starts and from all ones (`make starts`), `signoff run signoff/ra_chip_1v2.toml --only lock,design,bench,coverage,mutants`, the flow through global placement (which fails on an unconstrained endpoint, an SDC object that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check on the placed design and on a damaged copy, and `signoff run --early` on the placed database. The last line counts the checks that passed and failed.

Other targets: `make place`, `make cts`, `make grt`, `make route`, `make repair`, `make final` and `make eco` run the flow to each stage (`make repair` repairs timing and antennas on the routed database with extracted parasitics, and `make eco` buffers the last setup and electrical misses on the finished database in two rounds, each measured on extracted parasitics), and `make gds` streams the ECO's database with seal ring and fill. `make signoff` builds release 1.2 from a clean checkout to `7_eco` and its GDS and runs the sign-off command on `signoff/ra_chip_1v2.toml` with the own checks below. RECORD=--record and RELEASE=--release pass to the command. `make lanes` runs the search cases at LANES 4 and 8, `make starts` runs every bench run on the RTL from random starts and from all ones, the macro fault runs among them, and `make cases` regenerates the case files.

The flow's OpenROAD stages run at 14 threads whatever THREADS says: `FLOW_THREADS` in the Makefile is pinned at the count that builds release 1.2's layout, and it enters the floorplan stage's stamp, so that a changed pin rebuilds the layout. THREADS sets only the jobs of the sign-off command, the simulations and the kit's decks.

The IR ECO stays a separate stage, which release 1.2 does not use: `make ir-eco IR_POWER=FILE` adds TopMetal1 straps and via stacks where the power virus's static drop peaks and writes `8_ir_eco`, and `make ir-drop-bad` shows the drop measurement refusing a power file of another design or one with no instance (design plan, section IR ECO on the power virus).

The scripts of release 1.1's ECO stay in the tree outside the build and CI: `flow/ra_chip/eco_1v1.tcl` and `eco_1v1_map.txt`, `signoff/ra_chip_1v1.toml` and `signoff/start_1v0.sha`, `scripts/def_changes.py` and `scripts/release_table.py`, and their bad cases under `tests/cases/`. They run at commit 649e39b, where `make signoff` builds release 1.0's layout from its own commit (0d8682f), patches it into `9_eco_1v1`, adds the IR ECO's strap into `10_ir_1v1` and signs that off. Release 1.0 is built and signed off in its own tree, commit 0d8682f.

The chip is one flat level, so the sign-off command's timing is already flat timing, and no separate flat timing script exists.

## RTL freeze

Release 1.0's RTL froze at commit `e4ccd56`. Coverage at that freeze was 98.9% of lines and 97.7% of branches, and `make ci` checks coverage on every landing. An RTL change needs a reason from a report, a review, a failing test or a specification change, written in its commit message. Release 1.1 changed the RTL for the failure log (`3f0179c`, a specification change). Release 1.2 changes it for design review D1, the soft reset against a record (789c8d7, 2a03b16 and e6060ad, each with its run in the message).

## Notes

- Own checks outside the sign-off command, run by `make signoff`: `make reset-x` (four-state Icarus run of the synthesized netlist, no control output unknown after reset), `make scan-shift` (0011 and random patterns through all eight chains with the macro enables low), `make clock-report` (core_clk insertion and skew at slow with the command's parasitics, macros counted apart), `make check-floorplan` (utilization, keep-outs, pin sides, macro orientation, chains, spare flops and routing layers), power-search and `make power-window-check`. Each was seen to fail on a damaged input (`make check-floorplan-bad`, `make scan-shift-bad`, `make clock-report-bad`, `make power-window-bad`, and a damaged netlist for reset-x).
- Power is counted over each workload's sustained phase, whose bounds the bench prints as FIGURE lines: the virus from its first fail word to its last CLEAR, and the search phase over the SEARCH of its longest region. The command weighs a bank write as if the bank's enable and write enable were independent, and so counts a third of the CLEAR writes. The main configuration adds the difference, 2.07 mW a bank from the Liberty's write energy, and signs off on the virus; `signoff/ra_chip_search.toml`, which differs only in its power workload, gives the search figure (`runs/ir-virus.rst`).
- `make pin-table` prints the integration note's pin tables from a sign-off run's timing facts (`PIN_RUN`, default the sign-off run of `make signoff`), and `make cell-split` splits the layout's cells against synthesis (`SPLIT_STAGE`, default `7_eco`). `make handoff-figures-bad` shows both, and the release table of 649e39b, failing on damaged inputs.
- `make drop-maps` draws the drop maps of both rails of a run on a fixed scale, with the pads, macros and worst point, and lists the worst instances with the straps around them (`runs/ir-route6-*-before.png` and `-after.png` on route-6, `runs/ir-1v1-*-after.png` on release 1.1).
- Signal ports are drawn on Metal5 of the bond pad's metal stack, because the specification's routing limit of Metal5 counts ports. The bond pad itself covers every metal from Metal2 to TopMetal2.
- The ECO stage buffers the last setup and electrical misses by rule and measures on extracted parasitics. The resizer's own buffering on the routed database judged changed nets on placement estimates and did not serve (`runs/route-5.rst`).
- Extraction drops the router's patches from the database in memory, so no stage saves a database after extracting in the same session.
