# Ondatra-RA

Ondatra-RA is the redundancy-analysis chip of a memory tester's fail-processing board, one part per test site. It captures the fail stream of a 512 x 512 repair region at the bus's full rate into a bitmap of eight SRAM banks, counts the new fails of every row and column, marks the lines that must be repaired, and searches for a repair with up to eight spare rows and eight spare columns on four branch-and-bound lanes. The result goes out as a record on an 8-bit result bus and into registers behind an SPI port. The chip is one flat block, `ra_chip`, in IHP SG13G2 with 85 pads, 12 SRAM macros and about 37,200 logic cells, at a 120 MHz core clock.

![Routed layout of release 1.2 (run route-11)](runs/final-route-11.png)

**Release 1.2 is signed off with the locked limits: one `make signoff THREADS=8` from a clean checkout at 002eaec (run signoff-17) built the layout from synthesis to the IR ECO in one go, printed `SIGNOFF PASS ra_chip_1v2: 29 passed` on the frozen design `8_hold` and `SIGNOFF PASS ra_chip_1v2_ir: 30 passed` on its IR ECO `9_ir_eco`, the hand-off, and passed its own checks, 7 of 7 and 6 of 6.** Every database, DEF and netlist of that run equals those of route-11 and ir-1v2-1, and every sign-off figure equals those of signoff-15 and signoff-16, which the figures below name, but for the RTL simulation's run time. Its lock check found no lock folder beside the clone and had nothing to compare (not applicable); `signoff lock` in the project's own tree prints `LOCK PASS`. signoff-16 passed frozen 8 of 8 against `8_hold` and goals 8 of 8 (drop 2.098 mV against 2.26, no cell added, removed, resized or moved, 501 rerouted nets against 570), with setup +0.045 ns at slow and a static drop of VDD 2.10 mV and VSS 2.04 mV. Its own checks after the command passed 6 of 6: clock insertion 3.455 ns and skew 0.400 ns, scan shift through all eight chains, search power and both power windows on `9_ir_eco`, and the drop maps. The frozen design is route-11's `8_hold` at commit 7cda414, signed off by `make signoff-frozen RECORD=--record THREADS=7`, and the figures below are that run's. Setup +0.072 ns at slow and hold +0.036 ns at fast in func and mbist, shift hold +0.100 ns, electrical 28 of 28, LVS 26 of 26 and DRC with the kit's extra rules clean. The own checks that run after the command passed as well: clock insertion 3.455 ns and skew 0.408 ns against 3.5 and 0.6 ns, scan shift through all eight chains, the four-state reset run, the floorplan and scan check, and both power windows (runs/signoff-15.rst). The IR ECO adds three TopMetal1 straps with 14 via stacks at the VDD drop's peaks, which takes the worst VDD drop from 2.32 to 2.09 mV by the own map (run ir-1v2-1). No release run of 1.2 has been made.

Release 1.2 is a new layout of the current RTL. Its soft reset acts at one rising edge of `res_clk` as a synchronous clear, so a record that the tester has received whole stays in `RESULT`, `SEARCH` and `LINES`, a cut record leaves them, and the result bus changes only after rising `res_clk` edges (interface specification, section Resets; design review D1). That change reaches every core register, so 1.2 is built from the RTL by the whole flow (runs route-7 to route-11) rather than patched onto release 1.1's layout, and it has no spare cells. `make signoff` builds it from a clean checkout to `8_hold`, signs that off as the frozen design (`make signoff-frozen`), then builds its IR ECO `9_ir_eco` and signs that off (`make signoff-ir`). The flow to `8_hold` ends with an ECO of three rounds whose first also sets the clock taps' delay cells on extracted wires, a hold round at the fast corner alone, two gate-sizing rounds at the slow corner alone and a shift-mode hold round (design plan, section ECO on the finished database).

Earlier releases:

- Release 1.0: signed off with the release bars in run release-1, and rebuilt byte for byte from an empty build folder by its own tree, commit 0d8682f (run release-2).
- Release 1.1 added the memory BIST's failure log, `BISTLOG` and `BISTCNT`, as a netlist patch with spare cells on release 1.0's layout. It printed `SIGNOFF PASS` in signoff-11 at d86e413 and was never released, since its layout has the soft-reset fault of design review D1. Its ECO scripts stay in the tree and run at commit 649e39b (see Test command).

## Targets and results

The table is release 1.2's frozen design, from route-11 and its sign-off run signoff-15 with that run's own checks (`runs/route-11.rst`, `runs/signoff-15.rst`). The IR ECO's drop is in the IR row, and its setup slack in the core clock row, from signoff-16.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.25 ns uncertainty | 8.333 ns met | WNS +0.072 ns extracted, TNS 0 in func and mbist; +3.173 ns at typical, +3.999 ns at fast. After the IR ECO +0.045 ns at slow, the same path | signoff-15; signoff-16 (slack) |
| Hold, every corner | met | func and mbist +0.036 ns at fast (a column-count macro's `A_DIN[60]`), shift +0.100 ns at fast | signoff-15 |
| Slew, capacitance, fanout | the kit's limits | no pin over in any mode at any corner (electrical 28 of 28) | signoff-15 |
| Capture rate | 49.5 words/us at least | 50.00 words/us, counted from the words that reached the map | bench-capture; bench of signoff-15 |
| Logic cells | about 31,000 | 37,177 standard cells in synthesis; 50,605 cells in the layout | route-11, `make cell-split` |
| Starting utilization | 53% | 54.7% at the start, 58.9% in the final layout | route-11, own floorplan check |
| Die | at most 7,398,400 um2 | 2,720 x 2,720 um, 7,398,400 um2 | signoff-15 (design) |
| Clock insertion and skew | 3.5 ns, 0.6 ns | 3.455 ns and 0.408 ns with the command's slow parasitics | `make clock-report` after signoff-15 |
| Global-route overflow | none | 0 | route-11 |
| Power | | virus 71.96 mW over its window, with 2.07 mW a bank added for the CLEAR writes (estimate); search phase 66.23 mW over its window (power-search after signoff-15) | signoff-15 |
| Static IR drop at 1.25 times the larger power | 2% (1.6% at 1.0 times) | VDD 2.32 mV (0.19%), VSS 2.04 mV (0.17%) at 1.0 times the virus on `8_hold`; after the IR ECO, VDD 2.10 mV (0.17%) and VSS 2.04 mV | signoff-15 (ir); signoff-16 (ir) |
| DRC, LVS, antennas | clean | DRC clean with the kit's extra rules (919 Pad.fR markers inside the pad cells, black boxes, not counted), LVS 26 of 26, no antenna net, no routing-check marker | signoff-15 |
| Coverage | | 98.5% of lines and 97.4% of branches by the main bench | signoff-15 |
| Mutants | | 86.7% by the main bench, 95% in control logic; survivor 100 | signoff-15 |

## Closed and open

Closed:

- Design review D1, the soft reset against a record: the soft reset acts at one rising `res_clk` edge as a synchronous clear, held 4 cycles and registered by each unit for itself, and `ra_regs` takes a record at the edge where the tester samples its last byte (design plan, section Resets inside the core). `test=softreset` steps a soft reset by quarter core cycles across a record's last bytes and across both `res_clk` phases: on this RTL 20 whole and 12 cut records, each with the registers the specification asks for; on release 1.1's RTL it fails on all three faults (run bench-softreset). Every path that the soft reset drives is an ordinary core_clk path, timed in every mode at every corner, and no timed path runs through an asynchronous clear (timing constraints, section Result bus).
- The capture-rate figure comes from the words that reached the map: a counted region of 120 timed words, each adding one fail-list entry, read back from `RESULT` with `DROPS` at 0. It is 50.00 words/us, and copies of the capture RTL that take 49.0 and 49.5 words/us fail the run (run bench-capture).
- The interface specification states the SPI address width, unlisted and unaligned addresses, `LINES` past the line count, the result registers across a soft reset, `fail_clk`'s rate and continuity, `BIST` after a stopped run, a soft reset during MBIST, `res_clk` during a soft reset, CAPTURE after `bist_mode` falls, the fail bus latency and a `DROPS` clear that meets a drop.
- Scan stitching: a synchronizer's second stage moved into a later chain was written back there, and the stitch stopped (f40cb0f).
- Release 1.2's layout from the RTL (route-11): global routing without overflow, 0 router markers, the ECO with the clock taps set on extracted wires, and the hold, sizing and shift rounds.
- Clock insertion and skew of release 1.2: 3.455 ns and 0.408 ns with the sign-off command's slow parasitics, against 3.5 and 0.6 ns (`make clock-report` beside signoff-14, and after signoff-15). The clock chains follow the channels between the macros, and the first ECO round sets each tap's delay cells from the extracted wires (design plan, sections Clock tree and ECO on the finished database).
- Release 1.2's hand-off views from `9_ir_eco`, every view checked and 7 of 7 bad cases failing (run views-8).
- The integration note "Ondatra-RA chip integration" gives the hand-off's figures, `9_ir_eco`'s, from signoff-16 and its own checks (`make pin-table` for the pins), and the pad order and scan chains of `8_hold`'s placement, which the IR ECO keeps.
- The locked limits state the requirements' planned size, `cells = 31000`; the command counts 37,167 logic cells against its bar of 46,500 (signoff-15). `signoff/pending` is empty.
- Release 1.2's IR ECO (`make ir-eco`, run ir-1v2-1): three TopMetal1 straps with 14 via stacks at the three VDD peaks over the configuration's drop goal of 2.26 mV less 0.02 mV, 190 signal nets rerouted from the stacks' way, and the one antenna net that this left mended with 4 diodes. The own map reads VDD 2.320 to 2.092 mV and VSS 2.041 mV, unchanged. The drop maps before the ECO are `runs/ir-1v2-vdd-before.png` and `runs/ir-1v2-vss-before.png`, and after it `runs/ir-1v2-vdd-after.png` and `runs/ir-1v2-vss-after.png` (drawn by hand from signoff-16's voltage files). Its configuration `signoff/ra_chip_1v2_ir.toml` shares the locked limits, starts its `[frozen]` table at `8_hold` and has its own goals.
- One `make signoff` from a clean checkout, from synthesis to the sign-off of the IR ECO, in 4 h 1 min at `THREADS=8` (run signoff-17).
- Releases 1.0 and 1.1 as described above, with their records in `runs/`.

Open:

- Release 1.2 has no spare cells. Release 1.1's spare plan (`flow/ra_chip/eco_1v1.tcl`) runs only as a patch on release 1.0's layout.
- The IR ECO's rerouting took 27 ps from the worst setup path at slow (+0.072 to +0.045 ns in signoff-16).
- The IR ECO adds 4 antenna diodes in place of 17 filler cells, on a net that its own rerouting broke, so it is not a metal-only change: the configuration keeps everything but the base layers. The jumper repair, which comes first, found nothing to do on that net.
- No strap is added on VSS, and no clock buffer is respread. All three VDD peaks sit under clock buffers, and the clock insertion is 45 ps under its limit.
- No release run of release 1.2 (`make signoff RELEASE=--release`).
- The duplicate finder pairs the routing tail of `flow/ra_chip/eco_corner.tcl` with that of `eco.tcl`, and `upsize_slow_buffers` with `buffer_slow_gates` (their path walk). Merging them changes the stamps of the ECO and the last rounds, so it waits for the next layout run. Each register under the soft clear also states its reset value twice, for `rst_n` and for `soft_clear`. The recipes of `signoff-frozen` and `signoff-ir` share the shape of their check lists, one per configuration.
- The clock insertion is 45 ps under its limit. It is set by the wires to the latest tap, which the tap balance cannot shorten.
- The setup slack of release 1.2 rests on two gate-sizing rounds at the slow corner, whose gains on the routed wires differ from the resizer's predictions: the first lost 10 ps, the second gained 29 ps (run route-11).
- The command counts the banks' CLEAR writes at a third, so the virus power carries an added 2.07 mW a bank from the Liberty's write energy, an estimate.
- Weaknesses of the bench, the views and the integration figures are listed in `doc/verification.rst`, "Ondatra-RA hand-off views" and "Ondatra-RA chip integration".

## Hand-off views

`make views` writes the views into `build/views/` from the hand-off database (the IR ECO's `9_ir_eco`; `VIEWS_STAGE` names another stage), and `make views-bad` shows each view's check failing on a damaged copy. None is committed. The design note "Ondatra-RA hand-off views" gives how each is written and checked, and "Ondatra-RA chip integration" what the board and the next level need.

| View | File in `build/views/` | Corner or mode | Target |
|---|---|---|---|
| GDS with seal ring and fill | `ra_chip.gds` | all | `make build/views/ra_chip.gds` |
| LEF abstract | `ra_chip.lef` | all | `make build/views/ra_chip.lef` |
| Netlist without physical cells | `ra_chip.v` | all | `make build/views/ra_chip.v` |
| Netlist with physical cells and supplies | `ra_chip_physical.v` | all | `make build/views/ra_chip_physical.v` |
| Parasitics | `ra_chip_slow.spef`, `ra_chip_typ.spef`, `ra_chip_fast.spef` | slow, typical, fast | `make build/views/ra_chip_slow.spef` and so on |
| Timing models, one session a corner | `ra_chip_slow.lib`, `ra_chip_typ.lib`, `ra_chip_fast.lib` | slow, typical, fast, mode func | `make build/views/ra_chip_slow.lib` and so on |
| Constraints | `ra_chip_func.sdc`, `ra_chip_mbist.sdc`, `ra_chip_shift.sdc` | func, mbist, shift | `make build/views/ra_chip_func.sdc` and so on |

Release 1.2's views were written and checked from `9_ir_eco` of run ir-1v2-1 (run views-8), and before that from `8_hold` of route-11 (run views-7). Release 1.1's came from `10_ir_1v1` at commit 649e39b (run views-5), and release 1.0's from its own tree (run views-3).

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

Other targets: `make place`, `make cts`, `make grt`, `make route`, `make repair`, `make final` and `make eco` run the flow to each stage (`make repair` repairs timing and antennas on the routed database with extracted parasitics, `make eco` buffers the last setup and electrical misses on the finished database in three rounds, each measured on extracted parasitics, the first also setting the clock taps' delay cells, and `make hold` runs the four last rounds to `8_hold`), and `make gds` streams the ECO's database with seal ring and fill. `make signoff` builds release 1.2 from a clean checkout to `8_hold` and its GDS and runs the sign-off command on `signoff/ra_chip_1v2.toml` with the own checks below, then builds the IR ECO `9_ir_eco` and its GDS and runs the command on `signoff/ra_chip_1v2_ir.toml` with the own checks that read that database. RECORD=--record and RELEASE=--release pass to the command. `make lanes` runs the search cases at LANES 4 and 8, `make starts` runs every bench run on the RTL from random starts and from all ones, the macro fault runs among them, and `make cases` regenerates the case files.

The flow's OpenROAD stages run at 14 threads whatever THREADS says: `FLOW_THREADS` in the Makefile is pinned at the count that builds release 1.2's layout, and it enters the floorplan stage's stamp, so that a changed pin rebuilds the layout. THREADS sets only the jobs of the sign-off command, the simulations and the kit's decks.

`make ir-eco` writes release 1.2's IR ECO, `9_ir_eco`, from `8_hold`: TopMetal1 straps and via stacks where the power virus's static drop peaks, on the instance power of the frozen design's sign-off run (`IR_POWER`, by default `build/signoff/full/power/instances.tsv`), at a rail's worst point when it stands clear of its map and at each peak over the drop goal of `signoff/ra_chip_1v2_ir.toml` less 0.02 mV. `make ir-drop-bad` shows the drop measurement refusing a power file of another design or one with no instance (design plan, section IR ECO on the power virus). `make signoff-frozen` and `make signoff-ir` are the two halves of `make signoff`, and `make views` writes the hand-off views from `9_ir_eco`.

The scripts of release 1.1's ECO stay in the tree outside the build and CI: `flow/ra_chip/eco_1v1.tcl` and `eco_1v1_map.txt`, `signoff/ra_chip_1v1.toml` and `signoff/start_1v0.sha`, `scripts/def_changes.py` and `scripts/release_table.py`, and their bad cases under `tests/cases/`. They run at commit 649e39b, where `make signoff` builds release 1.0's layout from its own commit (0d8682f), patches it into `9_eco_1v1`, adds the IR ECO's strap into `10_ir_1v1` and signs that off. Release 1.0 is built and signed off in its own tree, commit 0d8682f.

The chip is one flat level, so the sign-off command's timing is already flat timing, and no separate flat timing script exists.

## RTL freeze

Release 1.0's RTL froze at commit `e4ccd56`. Coverage at that freeze was 98.9% of lines and 97.7% of branches, and `make ci` checks coverage on every landing. An RTL change needs a reason from a report, a review, a failing test or a specification change, written in its commit message. Release 1.1 changed the RTL for the failure log (`3f0179c`, a specification change). Release 1.2 changes it for design review D1, the soft reset against a record (789c8d7, 2a03b16 and e6060ad, each with its run in the message).

## Notes

- Own checks outside the sign-off command, run by `make signoff`: `make reset-x` (four-state Icarus run of the synthesized netlist, no control output unknown after reset), `make scan-shift` (0011 and random patterns through all eight chains with the macro enables low), `make clock-report` (core_clk insertion and skew at slow with the command's parasitics, macros counted apart), `make check-floorplan` (utilization, keep-outs, pin sides, macro orientation, chains, spare flops and routing layers), power-search and `make power-window-check`. Each was seen to fail on a damaged input (`make check-floorplan-bad`, `make scan-shift-bad`, `make clock-report-bad`, `make power-window-bad`, and a damaged netlist for reset-x).
- Power is counted over each workload's sustained phase, whose bounds the bench prints as FIGURE lines: the virus from its first fail word to its last CLEAR, and the search phase over the SEARCH of its longest region. The command weighs a bank write as if the bank's enable and write enable were independent, and so counts a third of the CLEAR writes. The main configuration adds the difference, 2.07 mW a bank from the Liberty's write energy, and signs off on the virus; `signoff/ra_chip_search.toml`, which differs only in its power workload, gives the search figure (`runs/ir-virus.rst`).
- `make pin-table` prints the integration note's pin tables from a sign-off run's timing facts (`PIN_RUN`, default the IR ECO's sign-off run of `make signoff`, `build/signoff/ir`, which the note uses), and `make cell-split` splits the layout's cells against synthesis (`SPLIT_STAGE`, default `8_hold`). `make handoff-figures-bad` shows both, and the release table of 649e39b, failing on damaged inputs.
- `make drop-maps` draws the drop maps of both rails of a run on a fixed scale, with the pads, macros and worst point, and lists the worst instances with the straps around them (`runs/ir-route6-*-before.png` and `-after.png` on route-6, `runs/ir-1v1-*-after.png` on release 1.1, `runs/ir-1v2-*-before.png` on release 1.2's frozen design). `make signoff-ir` draws release 1.2's maps before and after its IR ECO into `runs/`.
- Signal ports are drawn on Metal5 of the bond pad's metal stack, because the specification's routing limit of Metal5 counts ports. The bond pad itself covers every metal from Metal2 to TopMetal2.
- The ECO stage buffers the last setup and electrical misses by rule and measures on extracted parasitics. The resizer's own buffering on the routed database judged changed nets on placement estimates and did not serve (`runs/route-5.rst`).
- Extraction drops the router's patches from the database in memory, so no stage saves a database after extracting in the same session.
