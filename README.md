# sbd: serial-bus decode and trigger block

`sbd` is the serial-bus decode and trigger block of a mixed-signal oscilloscope acquisition ASIC, built in IHP SG13G2 for a 137.5 MHz main clock. Every cycle it takes a 160-bit sample word (20 thresholded lines, 8 samples each at 1.1 GSa/s), decodes UART, classic CAN, SPI and I2C traffic in 4 decode slots, compares each decoded field with a pattern held in the slot's SRAM, and raises one trigger with its sample position exactly 11 cycles after the word that caused it. Every decoded field is also written as a 32-bit record to a buffer in its slot and drained onto a valid/ready stream. Configuration and patterns load over a register ring on its own 50 MHz clock. The block is flat, about 28,000 cells and 8 SRAM macros, on an L-shaped outline whose notch holds the trigger interpolator.

![Final layout by slot](runs/layout_slots.png)

The picture is the final database of revision A, flow `966a610` (`make pictures`, fill left out): cells coloured by slot and shared unit, the eight SRAMs labelled in their slot's tint, and the pins drawn outside the die by interface. `runs/layout_b.png` shows revision B with its patch cells marked, and `runs/congestion.png` the free tracks per layer after global route.

## Status

Release 1.2 holds both revisions, and both are signed off: revision A as built for release 1.1 (flow `966a610`, RTL `46a4f62`, the same database), and revision B made again on that database by the ECO of `18eb4e0`. The ECO now places its new flops on free sites by their clock leaves, joins their reset and scan enable where those trees have room, repairs stage 6 to 0.10 ns, and runs up to two more timing rounds if the last one ends with a miss. Revision B's closure then held on all three builds of revision A that exist: the one whose figures are below, a second build of the same commit, on which the earlier ECO had failed, and a third made by `make signoff` from an empty build folder (runs/eco_b.rst, Closure on both builds).

Revision A was rebuilt by `make gds` from an empty build folder at the pinned 12 threads on 2026-12-22 (runs/stage_times.rst). Its sign-off run ran at `038c0f7` (`--record`) and again on the files of `42471a0` (`--release`); no flow or RTL file of revision A changed after `966a610`. Revision B was made by `make eco-b` at `18eb4e0` on that database, and its sign-off runs ran at `18eb4e0` (`--record`) and on the files of `42471a0` (`--release`), followed by every own check of `scripts/signoff.sh` run one by one. The results:

- revision A, `signoff run signoff/sbd.toml --record`: `SIGNOFF PASS sbd: 30 passed`; `--release`: `SIGNOFF PASS sbd: 31 passed`
- revision B, `signoff run signoff/sbd_eco.toml --record`: `SIGNOFF PASS sbd_eco: 31 passed`; `--release`: `SIGNOFF PASS sbd_eco: 32 passed`
- own checks: 6 of 6 pass on revision A and 6 of 6 on revision B

| Target (specification) | Revision A | Revision B | Run |
|---|---|---|---|
| Main clock 137.5 MHz at slow, 1.08 V, 125 C, with OCV | setup WNS +0.120 ns at slow, +1.830 ns at typical, +2.405 ns at fast; met | +0.033 ns at slow (slot 1's stage 6), +1.830 ns at typical, +2.406 ns at fast; met | full sign-off run of each revision |
| Hold at every corner | +0.092 ns at slow, +0.099 ns at typical, +0.049 ns at fast, both modes; met | +0.106, +0.094, +0.060 ns; met | same |
| Slew, capacitance and fanout | no pin over a limit; worst slew 0.496 ns against 0.595 ns at an SRAM data pin | no pin over a limit; worst slew 0.496 ns | same |
| Ring clock 50 MHz, asynchronous, crossings by listed schemes | met; `crossings` passes | met | same |
| Stage 6: revision A keeps at least 0.6 ns, revision B meets setup | 0.772, 0.754, 0.879, 0.743 ns in slots 0 to 3; met | +0.217, +0.032, +0.226, +0.108 ns; met | `scripts/stage6_slack.tcl` on each final database (`CHECK_REVISION=b` for B) |
| Revision B: at most 400 cells added or moved | | 354 added, 21 resized, 0 moved: 375; met (160 removed) | `scripts/check_frozen_b.tcl` |
| Revision B: patch at synthesis | | 66 gates and 8 flops per slot, 296 cells | `make eco-b-count`; `revb_edits.txt` of `make eco-b` |
| Revision B: outline, pins, pin order, macros, grid, clock tree frozen | | `frozen` passes (32 new flops excepted), pin order held by `[[rebuilt]]`, 8 macros and 36,721 supply shapes unchanged | full sign-off run; `scripts/check_frozen_b.tcl` |
| Trigger latency at most 11 cycles, equal for every protocol and slot | 11 cycles, spread 0 | 11, spread 0 | full sign-off run (`bench`, `goals`) |
| One word per cycle in every slot | 1.0 words per cycle | 1.0 | same |
| Starting utilization 53% | 53.46% by the floorplan stage's count after scan replacement; 54.63% counting every placed instance of `scan.odb` | revision A's floorplan | `build/flow/reports/floorplan.txt`; `scripts/check_floorplan.tcl` |
| Die outline, bounding box at most 2,784,800 um2 | 2360 x 1180 um (2,784,800 um2) with a 944 x 590 um notch at the northeast corner; core 20 um inside, 2,077,515 um2 | the same | full sign-off run (`goals`) |
| Static IR drop within 3% per rail | 0.23% on VDD (2.77 mV), 0.28% on VSS (3.34 mV) at 42.70 mW; the block's share is 1% (integration notes) | 0.23% (2.82 mV), 0.28% (3.34 mV) at 42.65 mW | full sign-off run (`power`, `ir`) |
| Routing, DRC, LVS, antennas | no router violation, DRC and LVS clean, no antenna violation | the same | full sign-off run |
| About 31,000 cells, SLOTS 3 to 5 | 28,615 cells at 4 slots, buffers and ties aside (`size`) | 23,747 by the same count of revision B's reference synthesis (`synth_b.v`) | full sign-off run; runs/slots.rst |
| Coverage 90% lines and branches | 99.87% lines, 99.27% branches | 99.87%, 99.27% | full sign-off run |
| Mutants 85% of 30 and 70% of 20 | 30 of 30, 18 of 20; survivors 99 and 108 | 29 of 30, 18 of 20; survivors 26, 99 and 107 (15 and 16 set aside by the command's rule and redrawn) | full sign-off run; runs/mutants.rst |
| Gate-level bench, equivalence, RTL match | pass on the synthesized and the final netlists | pass | full sign-off run |
| Clock skew per domain (bounds 300 ps for `clk`, 400 ps for `ring_clk`) | `clk` 283 ps at slow, 149 ps at fast; `ring_clk` 193 and 71 ps; met | `clk` 274 and 143 ps, `ring_clk` 191 and 70 ps; met | `scripts/clock_report.tcl` on each final database with its extraction |
| SRAM clock lead 0.8 +- 0.2 ns at slow | 0.663 to 0.934 ns for all 12 clock pins; met | 0.664 to 0.937 ns; met | same |
| Leaf buffers at most 6 sinks, free places for the late change | no leaf over 6; 21 free places on each slot's configuration leaves (8 needed), 121 to 189 on its stage-6 leaves (2 needed) | 13 left on each slot's configuration leaves | same |
| Scan shift through every chain | 6 chains of 892, 891, 891, 891, 481 and 483 flops shift | 900, 899, 899, 899, 481 and 483 | `scripts/scan_shift.sh` on each final database |
| Four-state reset, SRAM inputs | pass | pass on the patched RTL and the final database | `tb/reset_x.sh` (`RESET_X_RTL` for B); `scripts/sram_inputs.tcl` |
| Timing models agree with flat timing | 736 arcs within 0.4 ps at every corner, against a 20 ps tolerance | 736 arcs within 0.3 ps at every corner | `make views views-check`, `make views-b views-check-b`; runs/timing_model.rst |

A second build of revision A (`make signoff` in a fresh clone of `b39deab` with an empty build folder, same machine, same 12 threads) took a different detailed route and ended at +0.146 ns setup, with `SIGNOFF PASS sbd: 30 passed` and every own check of revision A. The earlier ECO missed revision B on it (setup -0.020 ns, 406 cells, a 79.2 um legalization move). `make eco-b` of `18eb4e0` on that same database gives setup +0.083 ns, stage 6 +0.255, +0.083, +0.110 and +0.267 ns, 382 cells (364 added, 18 resized), 19.1 um at worst, and `signoff run signoff/sbd_eco.toml` there gives `SIGNOFF PASS sbd_eco: 31 passed`, with stage 6, the frozen check, scan shift, SRAM inputs, the clock report and the reset check all passing. A third build, `make signoff` in a fresh clone of `db6a990` with an empty build folder, rebuilt both revisions in 2 h 16 min and ended with `SIGNOFF PASS sbd: 30 passed`, `SIGNOFF PASS sbd_eco: 31 passed` and `signoff.sh: 14 passed, 0 failed`; its revisions repeated the second build's (A +0.146 ns, B +0.083 ns and 382 cells).

Against release 1.0 (revision A at `15af7b1`), setup (+0.120 against +0.082 ns), stage 6 (0.743 against 0.734 ns at worst), power (42.70 against 43.36 mW) and the mutant and coverage scores are better. Four figures are worse, all within their bounds. Hold at fast is +0.049 ns against +0.054 ns, because the timing rounds repair hold to a margin of 0.05 ns and stop there. `clk` skew is 283 ps against 276 ps. `ring_clk` skew is 193 ps against 81 ps: the clock arrival of each `ring_clk` register at slow (read in an ad hoc openroad session on `build/flow/final.odb` with its slow extraction, not committed) puts slot 3's ring segment earliest at 2.19 ns and slot 2's segment, the global segment and the ring reset synchronizer latest at 2.35 to 2.39 ns, so the tree builder balanced the ring's branches across the L less closely in this build than in release 1.0's. Slot 3's record memory read clock leads by 0.663 ns against 0.721 ns before, because the tree stage's lead trim overshot on it (below).

Closed: the RTL and its freeze, the testbench, coverage and mutant scores, the floorplan, scan, the clock trees and their bounds, routing, the timing ECO with its SRAM clock trim, revision A's stage-6 reserve, revision B's ECO within 400 cells with setup met on both builds of revision A, every check of `signoff` on both revisions, and every own check. `signoff/pending` is empty and has been removed.

Open:

- Revision B's margins are small. Slot 1's stage 6 keeps +0.032 ns on the release build, and 25 cells are left under the limit (18 on the second build). A round's extraction has read up to 0.157 ns worse than its repair's figure, so a build can still end a round below zero; the extra rounds are made for that case, but no build has needed one, so they have run only on a stand-in folder (`make eco-b-extra` with a fake report), not on a database.
- Mutant 98 of the earlier draw (99 now) is proved harmless only in functional mode outside a reset; its one extra slot-clock edge inside a reset is argued, not proved (runs/mutants.rst). In revision B's draw, survivor 26 is covered by the project's proof of 25, and mutant 16 (`test_mode` at slot 0's pattern-memory clock gate, argued from the kit's model in release 1.1) is now set aside by the command's own rule.
- The trunks to neighbouring regions run side by side from the hub, so they share only the hub, and OCV is charged on each as unshared path (runs/clock_tree.rst). The tree's cells stay movable by the later repairs.
- Slot 3's record memory read clock (`B_CLK`) leads by 0.663 ns at slow in revision A and 0.664 ns in revision B, near the window's lower end of 0.6 ns. The tree stage's log of the release build (`build/flow/logs/cts.log`) shows the cause: its lead trim read the pin 324 ps early, added two `sg13g2_buf_4` delay buffers at the pin, counted at their measured mean of 0.143 ns each, and the next round read it 203 ps late. The buffers sit at the end of the pin's 1.7 mm wire from its `sg13g2_buf_8`, where the slow edge gives each about twice its mean delay, and the trim only adds delay, so it could not take one back. Revision A's flow is frozen, so this stays; a trim that measures a buffer where it puts it, or removes one when the pin ends late, would fix it.
- The detailed route does not repeat exactly at a fixed thread count. The same commit at 12 threads gave +0.146 ns final setup on an earlier session's machine and +0.120 ns here, and the second build on this machine matched this one through global route but read -0.325 ns instead of -0.350 ns on the route's extraction (runs/stage_times.rst).
- DRC in both release runs passed with two notes of the command: the kit's extra rules were not run, because the design has over 10,000 cells, and density was not checked. No own check stands in for the extra rules. For density, `make density` and `make density-b` run the kit's density rules and fail on both revisions: the block carries no fill, so Activ reads 25.8% (minimum 35%), Metal1 to Metal5 12.9 to 20.9% (minimum 35%) and TopMetal1 4.3% (minimum 25%). Fill is left to chip finishing, and the timing is signed off without it (runs/density.rst, integration notes).
- The release databases were made by separate commands (`make gds`, then `make eco-b`), as described above. `make signoff` as one command from an empty build folder passed on the third build, whose databases are not the release's.

## Revision B

Revision B (`eco/revision_b.patch`, the CAN resynchronization jump width) is made by `make eco-b` on revision A's final database of `966a610` and is signed off. Revision A carries the late change's boundary (`sbd_sync_step`, one per slot, kept through synthesis), so the ECO replaces each slot's module with revision B's, mapped for speed with the jump-width flops and their write decode: 66 gates and 8 flops per slot. The patch stage then places, repairs and routes only what it touched, and two rounds of revision A's timing ECO follow with stage 6 held to setup and repaired to 0.10 ns. The flow's extraction read -0.383 ns after the patch, -0.050 ns after round 1 and +0.032 ns after round 2 (runs/eco_b.rst, with the picture `runs/layout_b.png`). The bench's directed runs of the clamp pass on both revisions.

Three earlier attempts on revision A of `15af7b1` missed both setup (-0.143 ns at best) and the cell limit (1,284 cells), because that netlist did not isolate the clamp: the patch had to rebuild revision A's count logic. Release 1.1's ECO met every limit on its build with 1 cell to spare, and missed on a second build (runs/eco_b.rst).

## Release 1.2

Release 1.2 is revision A of release 1.1 (flow `966a610`) and revision B made on it by the ECO of `18eb4e0`, tagged `release-1.2` on the commit that adds these documents, whose design and flow files equal those of `18eb4e0`. The figures are those of the Status table: `signoff run signoff/sbd.toml --release` gave `SIGNOFF PASS sbd: 31 passed` and `signoff run signoff/sbd_eco.toml --release` gave `SIGNOFF PASS sbd_eco: 32 passed`, each on the database named above. The hand-off of each revision is made by `make views` (revision A, `build/flow/views`) and `make views-b` (revision B, `build/flow_b/views`): the routed database and DEF, the GDS, the abstract LEF, a Liberty timing model per corner (slow, typical, fast), each written in a session of its own, the netlist, the SPEF per corner, a standalone SDC for each mode (`func`, `shift`), the pin order (`doc/pin_order.csv`, held by `[[rebuilt]]`) and the sign-off run's timing and IR reports (revision A's views are those of release 1.1, made from its sign-off run in `build/signoff/full`, and revision B's take them from its release run, `make views-b SIGNOFF_OUT_B=build/signoff/release_b`). `doc/integration.rst` gives the pin order, the insertion delay per clock and corner, the IR shares, the reset and clock needs, and the jump-width field that revision B adds at the ring.

## Release 1.1

Release 1.1 (tag `release-1.1`, design and flow files of `d370fae`) is revision A as above and revision B by the earlier ECO, whose database of that build met every target with 399 cells (setup +0.056 ns) and was signed off (`SIGNOFF PASS sbd_eco: 32 passed`); a second build of it missed revision B. Its commit still builds it.

## Release 1.0

Release 1.0 is revision A at commit `15af7b1` (RTL `9c09a5a`): `make signoff` from a clean checkout with an empty build folder at 8 threads and `signoff run signoff/sbd.toml --release` gave `SIGNOFF PASS sbd: 31 passed`, with setup +0.082 ns and hold +0.054 ns. Its commit still builds it. Revision B was not part of it.

## Netlist freeze

Revision A is frozen again at commit `966a610`: its RTL (`46a4f62`, with the late change's boundary) and its flow scripts, with the outline held at 2360 x 1180 um so that pins, macro rows and grid stay where release 1.0 has them. The database that revision B starts from is `build/flow/final.odb` as `make gds` builds it at that commit, with `final.v`, `final.def` and the slow and fast extractions beside it. Stages run pinned at 12 threads. Release 1.0 (revision A at `15af7b1`, the first freeze) still builds from its commit.

## RTL freeze

The RTL is frozen at `46a4f62`. After the first freeze (`9c09a5a`) it changed twice, each proved equal to the frozen function by `make boundary-proof`: `104d389` put the late change's boundary (`sbd_sync_step`) into the bit timing, because revision B's three attempts on the netlist of `15af7b1` missed the cell limit and setup (runs/eco_b.rst), and `46a4f62` formed the record writer's lost-count sums ahead of the drain's grant, after the first timing round of `104d389` read -0.371 ns on that path. From now on an RTL change needs a reason from a report, a review or a failing test, and CI runs coverage with the bench.

## Tools

The project needs the tools installed on the machine: the `signoff` command (sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. SRAM views are read in place from the kit.

## Test

The landing checks, which CI runs:

    scripts/ci.sh

They run `signoff run signoff/sbd.toml --only lock,design,bench,coverage,mutants`, the four-state reset check, the flow through global placement and scan stitching with the floorplan check, and `signoff run --early` on the placed database.

The project's own checks, for what `signoff` does not measure:

| Script | Checks |
|---|---|
| `scripts/check_floorplan.tcl` | utilization on the L-shaped core, macro rows, gaps and orientation, pin sides, routing layers, scan chains |
| `tb/reset_x.sh` | no control output unknown after either reset (Icarus, four-state); `RESET_X_RTL` names revision B's patched copy |
| `scripts/scan_shift.sh DATABASE` | a shift through all six scan chains on the stitched netlist |
| `scripts/sram_inputs.tcl` | no flop with an asynchronous reset drives an SRAM port that writes |
| `scripts/clock_report.tcl` | skew and insertion per domain at slow and fast, SRAM clock lead, sinks per leaf buffer, free places for the late change |
| `scripts/stage6_slack.tcl` | each slot's stage-6 slack on the routed design, extracted as sign-off does at the slow corner: at least 0.6 ns in revision A, setup met in revision B (`CHECK_REVISION=b`) |
| `formal/boundary.sh` (`make boundary-proof`) | revision A's bit timing with the late change's boundary, and its record writer, proved equal to the frozen RTL's |
| `scripts/check_frozen_b.tcl` | revision B's macro places, grid wires and cells added, resized or moved against revision A's database |
| `scripts/density.sh GDS` (`make density`, `make density-b`) | the kit's density rules on a revision's GDS; fails on both revisions, since the block carries no fill (runs/density.rst) |

Each was seen to fail on a bad input kept under `tests/cases/`, except `scripts/density.sh`, which fails on both revisions' GDS as they are and on a missing GDS or deck.

## Build

| Command | What it does |
|---|---|
| `make synth` | ORFS synthesis |
| `make floorplan` | L-shaped floorplan, macro rows, pins, power grid |
| `make place` | global placement with slots 0 and 1 fenced into the west arm, scan stitching, repair, detailed placement |
| `make cts` | clock trees and repair after them |
| `make groute` | global route with repair on its parasitics, antenna diodes |
| `make route` | detailed route, antenna repair, fill |
| `make eco` | two rounds of the timing ECO on the routed design: repair on extraction, new guides for the changed nets, a new route on the kept guides |
| `make final` | the third and last ECO round, which GDS and sign-off read |
| `make gds` | GDS from the final database |
| `make views` | hand-off views of revision A in `build/flow/views`: routed database, GDS, abstract LEF, a timing model per corner (slow, typical, fast), each written in a session of its own, netlist, SPEF per corner, a standalone SDC per mode, the pin order, and the sign-off run's timing and IR reports (needs that run in `build/signoff/full`) |
| `make views-check` | each corner's timing model against flat timing of the same database and extraction, 20 ps per arc; `make views-check-case` must see a short arc fail |
| `make eco-b` | revision B in `build/flow_b`: the patch applied to a copy of the RTL, revision B's boundary module and the jump-width write decode mapped per slot, inserted in place of revision A's module in its final database, placed by its nets' centres, routed, then two rounds of revision A's timing ECO with stage 6 held to setup, and up to two more while the last ends with a setup or hold miss; GDS |
| `make eco-b-extra` | the extra rounds' rule alone, on a finished revision B |
| `make eco-b-count` | the same edits on revision A's synthesized netlist, before any layout, with the patch's cells per slot |
| `make check-frozen-b` | revision B's macros, grid and cell count against revision A's database; `make check-frozen-b-case` must see a moved macro fail |
| `make views-b`, `make views-check-b` | the same views and check for revision B, from `build/flow_b` and its sign-off run in `build/signoff/full_b` |
| `make signoff` | everything above, revision B included, then `scripts/signoff.sh`: the full `signoff run` of each revision and the project's own checks on each (`SIGNOFF_RECORD=1` renews `runs/signoff.csv`) |
| `make ci-flow` | the flow through global placement with its checks |
| `make power-sources` | the static IR feed points in `signoff/sbd_power.toml` |
| `make pictures` | `runs/layout_slots.png` (cells by slot, SRAMs and pins of `build/flow/final.odb`) and `runs/congestion.png` (free tracks per gcell in `build/flow/groute.odb`), made in `PICTURES` (default `build/flow/pictures`) |
| `make path-excerpts` | `runs/worst_paths.rst`: the five worst setup paths at slow, the five worst hold paths at fast and each slot's stage 6 on `build/flow/final.odb` |
| `make pictures-b`, `make path-excerpts-b` | `runs/layout_b.png` (revision B by slot with its patch cells marked) and `runs/worst_paths_b.rst` from `build/flow_b/final.odb` |
| `make boundary-proof` | Yosys proofs that revision A's bit timing with the late change's boundary and its record writer equal the frozen RTL's; `make boundary-proof-case` must see a wrong step count fail |
| `bash tb/run.sh [--revision b]` | the testbench's 12 runs on revision A or B |
| `bash tests/unit/run.sh` | the stage-6 unit bench |
| `make proofs` | SymbiYosys proofs for mutant survivors 25, 98 and 106 in `PROOF_DIR` (default `build/proofs`); `make proofs-case` must see an observable mutation fail |

Each stage saves a database in `build/flow` (revision B's in `build/flow_b`) and reruns only when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the specification with its floorplan, clocking and budgets
- `doc/interface.rst`: ports, ring registers, records and their timing
- `doc/integration.rst`: pin order, supply feed points, clocks and resets for the neighbours
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: run records
