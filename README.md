# sbd: serial-bus decode and trigger block

`sbd` is the serial-bus decode and trigger block of a mixed-signal oscilloscope acquisition ASIC, built in IHP SG13G2 for a 137.5 MHz main clock. Every cycle it takes a 160-bit sample word (20 thresholded lines, 8 samples each at 1.1 GSa/s), decodes UART, classic CAN, SPI and I2C traffic in 4 decode slots, compares each decoded field with a pattern held in the slot's SRAM, and raises one trigger with its sample position exactly 11 cycles after the word that caused it. Every decoded field is also written as a 32-bit record to a buffer in its slot and drained onto a valid/ready stream. Configuration and patterns load over a register ring on its own 50 MHz clock. The block is flat, about 28,000 cells and 8 SRAM macros, on an L-shaped outline whose notch holds the trigger interpolator.

![Final layout by slot](runs/layout_slots.png)

The picture is the final database of revision A, flow `15af7b1` (`make pictures`, fill left out): cells coloured by slot and shared unit, the eight SRAMs labelled in their slot's tint, and the pins drawn outside the die by interface. `runs/congestion.png` shows the free tracks per layer after global route.

## Status

Revision A's netlist is frozen again at `966a610` (RTL `46a4f62`, with the late change's boundary; see Netlist freeze in the specification). `make gds` from an empty build folder at 12 threads rebuilt it to GDS on the held outline of 2360 x 1180 um: the flow's extraction gives setup +0.146 ns at slow (TNS 0) and hold +0.049 ns at fast, +0.066 ns at slow, with no slew or capacitance miss (runs table). Its sign-off run, its own checks and revision B's ECO on it had not ended when this was written, so revision A at `966a610` is **not yet signed off**, and release 1.1 is not made. The table below still gives release 1.0, revision A at `15af7b1`.

Revision A is signed off. `make signoff` from a clean checkout with an empty build folder rebuilt every stage at the pinned 8 threads, from synthesis through placement, the clock trees, routing and three rounds of the timing ECO to GDS, and the full `signoff run` on that database gave `SIGNOFF PASS sbd: 29 passed` in both modes at the slow, typical and fast corners (`lock` not applicable in the clone, which has no lock folder beside it). Every own check passes on the same database. The figures below come from that run at commit `15af7b1` (`SIGNOFF_RECORD=1 make signoff`, recorded in `runs/signoff.csv`), unless a row names another run. Revision B, the late change, starts from this database (see Netlist freeze).

| Target (specification) | Measured | Run |
|---|---|---|
| Main clock 137.5 MHz at slow, 1.08 V, 125 C, with OCV | setup WNS +0.082 ns at slow, +1.794 ns at typical, +2.398 ns at fast; met | full sign-off run |
| Hold at every corner | WNS +0.054 ns at slow, +0.082 ns at typical, +0.054 ns at fast, in both modes; met | same |
| Slew, capacitance and fanout | no pin over a limit; worst slew 0.506 ns against 0.595 ns at an SRAM address pin | same |
| Ring clock 50 MHz, asynchronous, crossings by listed schemes | met; `crossings` passes | same |
| Stage-6 slack kept for revision B (at least 0.6 ns) | 0.734, 0.734, 0.827, 0.807 ns in slots 0 to 3; met | `scripts/stage6_slack.tcl` on `build/flow/final.odb` (in `make signoff`) |
| Trigger latency at most 11 cycles, equal for every protocol and slot | 11 cycles, spread 0 | full sign-off run (`bench`, `goals`) |
| One word per cycle in every slot | 1.0 words per cycle | same |
| Starting utilization 53% | 53.11% by the floorplan stage's count after scan replacement; 54.27% counting every placed instance of `scan.odb`, 59.18% on the final design | `build/flow/reports/floorplan.txt`; `scripts/check_floorplan.tcl` |
| Die outline, bounding box at most 2,784,800 um2 | 2360 x 1180 um (2,784,800 um2) with a 944 x 590 um notch at the northeast corner; core 20 um inside, 2,077,515 um2 | full sign-off run (`goals`) |
| Static IR drop within 3% per rail | 0.22% on VDD (2.69 mV) and 0.28% on VSS (3.36 mV) at 43.36 mW, fed at the TopMetal1 straps' crossings with the chip's TopMetal2 stripes; the block's share is 1% (integration notes) | full sign-off run (`power`, `ir`) |
| Routing, DRC, LVS, antennas | no router violation, DRC and LVS clean, no antenna violation | full sign-off run |
| About 31,000 cells, SLOTS 3 to 5 | 27,628 cells at 4 slots after synthesis without ABC's buffers (35,025 with them) | `make synth`; runs/slots.rst |
| Coverage 90% lines and branches | 99.87% lines, 99.02% branches | full sign-off run |
| Mutants 85% of 30 and 70% of 20 | 29 of 30, 18 of 20; survivors 25, 98 and 106 argued by proofs (`make proofs`, runs/mutants.rst) | full sign-off run |
| Gate-level bench, equivalence, RTL match | pass on the synthesized and the final netlists | full sign-off run |
| Clock skew per domain (bounds 300 ps for `clk`, 400 ps for `ring_clk`, specification, Clock trees and scan) | `clk` 276 ps at slow, 146 ps at fast; `ring_clk` 81 and 36 ps; met | `scripts/clock_report.tcl` on `build/flow/final.odb` with its extraction; runs/clock_tree.rst |
| SRAM clock lead 0.8 +- 0.2 ns at slow | 0.721 to 0.940 ns for all 12 clock pins; met | same |
| Leaf buffers at most 6 sinks, free places for the late change | no leaf over 6; each slot keeps 21 free places on its configuration leaves (8 needed) and 75 to 208 on its stage-6 leaves (2 needed) | same |
| Scan shift through every chain | 6 chains of 892, 891, 891, 891, 481 and 483 flops shift | `scripts/scan_shift.sh build/flow/final.odb` |
| Timing models agree with flat timing | within 0.4 ps at every corner, against a 20 ps tolerance | `make views views-check` on the same database; runs/timing_model.rst |

Closed: the RTL and its freeze, the testbench, coverage and mutant scores, the floorplan, scan, the clock trees and their bounds, routing, the timing ECO with its SRAM clock trim, the 0.6 ns of stage-6 slack kept for revision B, every check of `signoff`, and every own check. `signoff/pending` lists only revision B's misses.

Open:

- Mutant 98 is proved harmless only in functional mode outside a reset; its one extra slot-clock edge inside a reset is argued, not proved (runs/mutants.rst).
- The trunks to neighbouring regions run side by side from the hub, so they share only the hub, and OCV is charged on each as unshared path (runs/clock_tree.rst). The tree's cells stay movable by the later repairs.
- Static IR rose from 0.14% to 0.28% with the new tree, and power from 40.73 to 43.36 mW; the worst VDD drop sits at the `clk` trunk's first buffer next to the west pin.
- Revision B is not signed off: it misses setup by 0.143 ns and the 400-cell limit with 1,284 cells after three attempts (see Revision B).
- `make signoff` builds and signs off revision B after revision A; its run in a clean checkout carried the build folder over, so no stage was rebuilt from an empty one for revision B.

## Revision B

Revision B (`eco/revision_b.patch`, the CAN resynchronization jump width) is made by `make eco-b` on revision A's final database of `15af7b1` and is **not signed off**. Its function is proved: the cut is proved register by register with Yosys, and the sign-off run of `signoff/sbd_eco.toml` passes every check but slack, with the pin order held to revision A's committed file by `[[rebuilt]]` (added after the run and passed alone by `--only rebuilt`): `signoff run signoff/sbd_eco.toml --record -j 8` on `build/flow_b/final.odb` of `525f489` gave `SIGNOFF OPEN sbd_eco (not signed off): 29 passed; open: slack`, recorded in `runs/signoff.csv`. The bench's directed runs of the clamp pass on both revisions. The figures below come from `make eco-b` at commit `525f489` (patch, then two rounds of revision A's timing ECO) and the runs named in each row.

| Target | Revision B | Run |
|---|---|---|
| Setup at slow, stage 6 with the clamp (at least 0 ns; revision A keeps 0.6 ns for it) | -0.143 ns, TNS -1.26 ns, 34 stage-6 endpoints of 9,522 (19 in slot 1, 7 in slots 2 and 3 each, 1 in slot 0); stage 6 -0.002, -0.143, -0.075 and -0.066 ns in slots 0 to 3: **missed** | `make eco-b` extraction; `scripts/stage6_slack.tcl` with `CHECK_REVISION=b` |
| At most 400 cells added or moved | 1,284 (1,133 added, 151 resized, 0 moved; 513 removed): **missed** | `make check-frozen-b` |
| Hold, slew, capacitance | hold +0.053 ns at fast, +0.064 ns at slow, no pin over a limit | `make eco-b` extraction; sign-off run |
| Frozen outline, pins, pin order, macros, grid, clock tree | `[frozen]` passes with the 32 new flops excepted; macros and grid unchanged; clock report passes (`clk` skew 258 / 141 ps at slow / fast, `ring_clk` 86 / 39 ps, SRAM leads 0.724 to 0.972 ns, 13 free places left per configuration gate) | sign-off run; `make check-frozen-b`; `scripts/clock_report.tcl` |
| Scan shift with the new flops | 6 chains of 900, 899, 899, 899, 481 and 483 flops shift | `scripts/scan_shift.sh build/flow_b/final.odb` |
| Timing models agree with flat timing | within 0.4 ps at every corner, against a 20 ps tolerance | `make views-b views-check-b` on the same database; runs/timing_model.rst |
| Four-state reset, SRAM inputs | pass on the patched RTL and on the final database | `tb/reset_x.sh` with `RESET_X_RTL`; `scripts/sram_inputs.tcl` |

Three attempts missed setup (runs/eco_b.rst). The first mapped the planned cut and ran one timing round (-0.574 ns, 1,748 cells). The second compared the shift with the jump width from the registers instead of the late shift size (-1.123 ns after its patch, 1,423 patch gates), because the cut then had to rebuild more of revision A's count logic. The third keeps the first cut, places the patch by the centres of its nets, removes the delay lines of the patch's own repair and runs two rounds with stage 6 held to setup alone (-0.871, -0.260, -0.143 ns); a third round read -0.179 ns, and repairs that reroute only their own nets -0.166 and -0.176 ns. The cause is revision A's netlist: synthesis used the equality of revision A's stepped and direct counts, so the kept nets `step_count` and `stepped` do not isolate the clamp, the patch drives 33 stage-6 register inputs itself, after revision A's shift-size logic, and the patch alone is 860 gates and 32 flops against the 400-cell limit.

## Release 1.0

Release 1.0 is revision A at commit `15af7b1`, with the figures of the Status table: `signoff run signoff/sbd.toml --release` on the database that `make signoff` rebuilt from a clean checkout gave `SIGNOFF PASS sbd: 31 passed`. Revision B is not part of it, since it is not signed off (see Revision B and `signoff/pending`). `signoff run signoff/sbd_eco.toml --release -j 10` on revision B's database of `525f489` gave `SIGNOFF FAIL sbd_eco (not signed off): 30 passed; failed: slack` (setup -0.143 ns); in a release run a listed miss fails. Revision B's database was made by `make eco-b` in the main checkout at `525f489`, on revision A's database from the clean checkout. `make signoff` in the clean checkout at `f520d63`, with its build folder carried over, rebuilt nothing (every stage's signature held) and ran both sign-offs and every own check: `SIGNOFF PASS sbd: 30 passed` for revision A, `SIGNOFF OPEN sbd_eco (not signed off): 30 passed; open: slack` for revision B, and 12 own checks passed with revision B's stage 6 and cell count failing. That script then counted the OPEN verdict as a passed step, so it now passes a sign-off step only on SIGNOFF PASS.

The hand-off of each revision is made by `make views` (revision A, `build/flow/views`) and `make views-b` (revision B, `build/flow_b/views`): the routed database and DEF, the GDS, the abstract LEF, a Liberty timing model per corner (slow, typical, fast), the netlist, the SPEF per corner, a standalone SDC for each mode (`func`, `shift`), the pin order (`doc/pin_order.csv`, held by `[[rebuilt]]`) and the sign-off run's timing and IR reports. `doc/integration.rst` gives the pin order, the insertion delay per clock and corner, the IR shares, the reset and clock needs, and the jump-width field that revision B adds at the ring.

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

Each was seen to fail on a bad input kept under `tests/cases/`.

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
| `make eco-b` | revision B in `build/flow_b`: the patch applied to a copy of the RTL, revision B's boundary module and the jump-width write decode mapped per slot, inserted in place of revision A's module in its final database, placed by its nets' centres, routed, then two rounds of revision A's timing ECO with stage 6 held to setup; GDS |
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
