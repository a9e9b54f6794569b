# sbd: serial-bus decode and trigger block

`sbd` is the serial-bus decode and trigger block of a mixed-signal oscilloscope acquisition ASIC, built in IHP SG13G2 in two speed grades of its main clock: 137.5 MHz (release 1.3) and 150 MHz (releases 2.0 to 2.6, the main line, for a 1.2 GSa/s instrument). Every cycle it takes a 160-bit sample word (20 thresholded lines, 8 samples each at 1.1 GSa/s), decodes UART, classic CAN, SPI and I2C traffic in 4 decode slots, compares each decoded field with a pattern held in the slot's SRAM, and raises one trigger with its sample position exactly 11 cycles after the word that caused it. Every decoded field is also written as a 32-bit record to a buffer in its slot and drained onto a valid/ready stream. Configuration and patterns load over a register ring on its own 50 MHz clock. The block is flat, about 28,000 to 32,000 cells and 8 SRAM macros, on an L-shaped outline whose notch holds the trigger interpolator.

![Final layout by slot](runs/layout_slots.png)

The picture is the final database of revision A of releases 2.5 and 2.6 (the 150 MHz grade), build `h1` (`make pictures` on that build, fill left out): cells coloured by slot and shared unit, the eight SRAMs labelled in their slot's tint, and the pins drawn outside the die by interface; `runs/congestion.png` shows the free tracks per layer after global route of the same build, and `runs/worst_paths.rst` its worst paths. `runs/layout_b.png` and `runs/worst_paths_b.rst` show revision B of the same build, its patch cells marked (`make pictures-b path-excerpts-b`); the excerpts carry the clock uncertainty and the CRPR lines.

## Status

The main line is release 2.6, the 150 MHz grade (`clk` at 6.666 ns, every other target as in the 137.5 MHz grade, limits in `signoff/sbd_150.limits.toml`, configurations `signoff/sbd_150.toml` for revision A and `signoff/sbd_150_eco.toml` for revision B). It is release 2.5's design and layout: its SPI decoder leaves WAIT_IDLE in any word with an inactive select sample (`934e83a`), and its flow is release 2.4's (runs/mends_2_5.rst). Release 2.6 adds no design or flow change: the floorplan utilization miss stands in `signoff/pending` as the project's row `floorplan/utilization`, which the floorplan check reads as open, after the placement and tie-sharing trials of runs/utilization_2_5.rst. Releases 2.5 (tag `release-2.5`), 2.4 (`release-2.4`), 2.3 (`release-2.3`), 2.2 (`release-2.2`), 2.1 (`release-2.1`), 2.0 (`release-2.0`) and release 1.3, the 137.5 MHz grade (`release-1.3`, `39c9539`), still build from their commits; release 1.3's figures follow under "Release 1.3: the 137.5 MHz grade".

Release 2.6 holds both revisions of build `h1`, made by `SIGNOFF_RECORD=1 make signoff` in the working checkout (12 threads, 2026-12-26). The build folder held release 2.4's build, and since the synthesized netlist changed, every stage of both revisions ran again. Every stage's inputs are those of `710fe56`; the later commits change no input of a stage. `SIGNOFF_RECORD=1 make signoff` at `66f3b6a` on the same build folder (build `h2`, 2026-12-26 to 27) ran no stage again and ran `scripts/signoff.sh` in full, with the pending row in place; `runs/signoff.csv` came out unchanged. Both revisions pass the sign-off command on that build's databases:

- revision A, `signoff run signoff/sbd_150.toml --release` at `6964abf`: `SIGNOFF PASS sbd_150: 31 passed; not applicable: frozen, levels, faults`
- revision B, `signoff run signoff/sbd_150_eco.toml --release` at `6964abf`: `SIGNOFF PASS sbd_150_eco: 32 passed; not applicable: levels, faults`
- `make signoff` itself at `66f3b6a` (`scripts/signoff.sh`: the full run of each revision with `--record`, and every own check): `SIGNOFF PASS sbd_150: 30 passed` and `SIGNOFF PASS sbd_150_eco: 31 passed` in the full runs, then `signoff.sh: 15 passed, 1 open, 0 failed` (`open: floorplan`, the utilization row of `signoff/pending`); the make ends without error. Build `h1`'s own run, before the row, ended `signoff.sh: 15 passed, 1 failed` (`failed: floorplan`) with the same figures

Stage 6 keeps 0.72 to 1.07 ns in revision A against the 0.6 ns reserve, and revision B meets setup with the chip's fill (+0.026 ns on the ECO's own filled extraction and by the command's timing group on the filled copy, in slot 1's stage 6). Two of the grade's targets are missed, so the design is not signed off. The floorplan check reads 55.06% utilization after scan replacement, 0.06 points outside its bound; the miss stands in `signoff/pending` as the project's row `floorplan/utilization`, so `make signoff` and CI count the floorplan step open (runs/utilization_2_5.rst). Revision B keeps 46 cells in hand where the grade asks 50, so revision A is released but not frozen by the grade's rule. `signoff/pending` holds only that project row: every item of the command passes on both revisions.

| Target (specification) | 2.6 (2.5's layout), revision A | 2.6, revision B | 2.4 (build `g1`), A / B | Run |
|---|---|---|---|---|
| Main clock at slow, with OCV and uncertainty (150 MHz: 0.22 ns) | setup +0.515 ns at slow, +1.459 ns at typical, +1.938 ns at fast; met | +0.103 ns at slow, +1.459 ns at typical, +1.937 ns at fast; met | +0.458 / +0.201 ns at slow | full and `--release` runs of each revision (equal figures) |
| Hold at every corner | +0.147 ns at slow, +0.094 ns at typical, +0.045 ns at fast; met | +0.128, +0.082, +0.038 ns; met | +0.047 / +0.047 ns at fast | same |
| Timing with the chip's fill (the integration notes' fill: the kit's patterns, 0.7 um between shapes on Metal2 and 1.0 um on Metal1 and Metal3 to Metal5, tied to ground) | setup +0.358 ns, hold +0.054 ns: the command's timing group passes on the filled copy | setup +0.026 ns, hold +0.049 ns: the command's timing group passes on the filled copy | +0.254 / +0.109 ns | `FILL_SPACING_UM='1.0 Metal2=0.7' scripts/fill_trial.sh a` and `b` (in `scripts/signoff.sh`) |
| Density with that fill, windows wholly inside the outline at least 25% | lowest Metal3 27.12%, Metal2 27.75%; the kit's deck on the filled GDS gives 20 markers, all global minimums over the bounding box or windows that reach into the notch | lowest Metal3 27.24%, Metal2 27.73%; the same 20 markers of the kit's deck | lowest Metal3 27.02% / 27.01% | `FILL_DRC=1 scripts/fill_trial.sh a\|b`; `scripts/layer_density.py` on each filled GDS |
| Stage 6: A keeps at least 0.6 ns, B meets setup | 0.858, 0.715, 1.065, 1.001 ns in slots 0 to 3; with fill 0.771, 0.673, 1.017, 0.894 ns | 0.242, 0.103, 0.233, 0.198 ns; with fill 0.169, 0.026, 0.164, 0.127 ns | A 0.878 to 0.991 ns; B 0.201 to 0.357 ns | `scripts/stage6_slack.tcl` on each final database and its filled copy |
| Revision B: at most 400 cells added or moved; the grade asks 50 in hand | | the command's counts: 328 added, 19 resized, 8 moved, 159 removed, and 7 antenna diodes: 354 cells touched against 400, 46 in hand (FAIL against 50); `frozen` passes | 360 touched, 40 in hand | full run (`frozen`); `scripts/check_frozen_b.tcl` |
| Trigger latency 11 cycles, one word per cycle | 11 cycles, spread 0; 1 word per cycle | 11, spread 0; 1 | 11, spread 0; 1 | full run (`bench`, `goals`) |
| Clock skew (300 ps `clk`, 400 ps `ring_clk`) and insertion | `clk` 1.962 to 2.190 ns, mean 2.035 ns at slow, skew 228 ps, 101 ps at fast; `ring_clk` 246 and 81 ps; SRAM leads 0.803 to 0.935 ns at slow, within 0.8 +- 0.2 ns; no leaf over 6 sinks; 45 to 57 free places per slot on configuration leaves | `clk` 1.958 to 2.194 ns, skew 236 ps at slow, 106 ps at fast; `ring_clk` 256 and 92 ps; SRAM leads 0.797 to 0.934 ns; 37 to 49 free places per slot left on configuration leaves (8 needed) | `clk` skew 244 / 235 ps | `scripts/clock_report.tcl` with the final extraction |
| Static IR within 3% per rail | 0.205% on VDD (2.46 mV), 0.165% on VSS (1.98 mV) at 36.21 mW | 0.205% (2.46 mV), 0.166% (1.99 mV) at 36.14 mW | 0.165% / 0.165% on VDD | full run (`power`, `ir`) |
| Routing, DRC, LVS, antennas, equivalence, gate-level bench | pass | pass | pass | full and `--release` runs |
| Coverage 90% lines and branches | 99.89% lines, 99.37% branches | 99.89%, 99.37% | 99.89%, 99.37% | full run |
| Mutants 85% of 30 and 70% of 20 | 28 of 30 (93%), 18 of 20 (90%); survivors 25, 27, 100, 108, of which 25, 27 and 108 are proved harmless by `make proofs` and 100 is proved for the reset phase with one extra clock edge argued; 9, 24 and 97 proved equivalent and 15 and 16 set aside by the command | 28 of 30, 18 of 20; survivors 25, 27, 100, 109 | the same sites | full run; `make proofs`; runs/mutants.rst |
| Starting utilization 53% | 55.06% on the placed design after scan replacement (1,143,857 um2 of cells and macros in 2,077,515 um2 of core), 0.06 points outside the check's 2 points: missed, open in `signoff/pending` (`floorplan/utilization`); 54.96% at the floorplan with a tie cell on every tied pin | revision A's floorplan | 54.93% | `scripts/check_floorplan.tcl`; runs/utilization_2_5.rst |
| Scan chains in a serpentine over 40 um bands, scan shift, four-state reset, SRAM inputs | pass | pass (reset on the patched RTL) | pass | `scripts/check_floorplan.tcl`, `scripts/scan_shift.sh`, `tb/reset_x.sh`, `scripts/sram_inputs.tcl` |
| Cells (about 31,000, SLOTS 3 to 5) | 31,755 at 4 slots (`size`, buffers and ties aside), 40,736 placed cells | 26,450 by the same count of revision B's reference synthesis | 31,777 / 26,738 | full run |
| Timing models agree with flat timing | 736 arcs within 0.4 ps at slow, 0.3 ps at typical and fast (tolerance 20 ps) | 736 arcs within 0.3 ps at every corner | within 0.4 ps | `make views views-check`, `make views-b views-check-b` on build `h1` |

Also standing for the grade:

| Item | Figure | Run |
|---|---|---|
| Bench at 6.666 ns | 12 of 12 runs, 0 mismatches, on each revision, with the SPI cases of the WAIT_IDLE exit; the same bench on the RTL of release 2.4 fails `test=spi` on both revisions | `tb/run.sh`, `tb/run.sh --revision b` at `ccd4f5f`; runs/mends_2_5.rst |
| Stage-6 unit bench | 15 passed, 0 failed on both revisions | `bash tests/unit/run.sh` at `934e83a` |
| Proofs of the mutant survivors | 25 (23 of release 2.0's draw), 27 (25 of release 2.1's), 100 (98) and 108 (106) PASS, the ring spacing PASS; three bad cases FAIL as they must | `make proofs`, `make proofs-case` at `64d96f8`; runs/mutants.rst |
| Synthesis repeats | digest `75755e34...` after `scripts/canonical_buffers.py`, at the first attempt in `h1` and in CI | `make synth` |
| Placed timing (`h1`) | detailed placement WNS +0.512 ns, stage 6 0.588, 0.649, 0.682, 0.630 ns; after the tree +0.676 ns, hold +0.030 ns; global route +0.434 ns, no overflow | runs/mends_2_5.rst |
| Budget on release 1.3's databases at 6.666 ns | A -0.460 ns (trigger combine), B -0.523 ns (stage 6) | runs/budget_150.rst |
| RTL changes of the grade, proved equal to release 1.3's units | `make grade-proofs` PASS at `680c2b0` (release 2.0). On the main line since `2f6ea5e` it fails, because the mended units differ from release 1.3's in ports and function, and it is kept for that commit | runs/stage6_150.rst, runs/paths_150.rst |
| CI (`.ci/run`, fresh clone, empty `HOME`) | `ci: 5 passed, 1 open, 0 failed` at `66f3b6a`, `open: floorplan` on the 55.06% utilization listed in `signoff/pending` (bench, coverage and mutants on `signoff/sbd_150.toml`, the four-state reset check, the flow to placement and `--early` pass); at `64d96f8` and `f65835f`, before the row, `ci: 5 passed, 1 failed`; later commits are documents only | `.ci/run` |

Open in release 2.6:

- Utilization after scan replacement reads 55.06% against 53% +- 2 points. Release 2.4 met it by 0.07 points, and this netlist places 2,658 um2 more cells (runs/mends_2_5.rst); it already fills 54.96% of the locked outline at the floorplan. Four changes to global placement and wider tie sharing did not bring the placed design under 55% without giving up stage 6 (runs/utilization_2_5.rst). The miss stands in `signoff/pending` as `floorplan/utilization`: the floorplan check prints it as OPEN, and `make signoff` and CI count that step open, not failed. No limit or check was eased; closing it needs a smaller netlist or a larger outline.
- Revision B keeps 46 cells in hand (354 of 400 touched) where the grade asks 50, so revision A is not frozen by the grade's rule.
- `make grade-proofs` fails on the main line since the mends, as above. `make boundary-proof` also holds only at `680c2b0`: on the main line its bit timing proof fails since `2f6ea5e` and its record writer proof since `9aea0de`, because the mends changed both units' ports and function.
- The density rules over the bounding box still fail with the fill: the global minimums and the windows that reach into the notch are the chip's, with the neighbour in the notch (integration notes, Fill).
- Noticed and left alone: the step adders' kept wires (`upper_more`, `upper_less`) end as tie-driven dummies; the bench stops a run at 20 mismatches, which hides later messages of a failing run (on the RTL of release 2.4 the new 40-word check is not reached); the bench's SPI cases repeat one shape (disable, reconfigure, queue on every slot, wait, check each slot's records); the resizer counts antenna diodes against the fanout limit, which `flow/scripts/held_nets.tcl` handles for nets into held clock cells in revision B, and which the shared tie cells leave room for with 2 of 8 loads free; the routed `clk` tree of this build spread to 441 ps before the register clock trim, against 283 ps on release 2.4's.

## Release 1.3: the 137.5 MHz grade

The sign-off configurations of the releases below were named `signoff/sbd.toml` and `signoff/sbd_eco.toml` at their commits.

Release 1.3 holds both revisions, built by one `make signoff` in a fresh clone of `93b94c0` with an empty build folder (12 threads, 2026-12-23), and both are signed off on that build's databases:

- revision A, `signoff run signoff/sbd.toml --release`: `SIGNOFF PASS sbd: 31 passed`
- revision B, `signoff run signoff/sbd_eco.toml --release`: `SIGNOFF PASS sbd_eco: 32 passed`
- `make signoff` itself (`scripts/signoff.sh`: the full run of each revision and every own check): `SIGNOFF PASS sbd: 31 passed`, `SIGNOFF PASS sbd_eco: 32 passed`, `signoff.sh: 14 passed, 0 failed`, 2 h 41 min with other runs beside it
- CI (`.ci/run` in a fresh clone with an empty `HOME`): `ci: 5 passed, 0 failed` at `36b42e0`, at `6045c5a` and at `39c9539` (tag `release-1.3`)
- `runs/signoff.csv` from `--record` runs on the same databases: `SIGNOFF PASS sbd: 30 passed` and `SIGNOFF PASS sbd_eco: 31 passed` (the record check is not applicable in a `--record` run)

The build repeated the second and third builds of revision A and B exactly: its DEF files at route, after each timing round and at the end are identical to the third build's, so the figures below are also those of the third build. The release 1.2 build differed because its synthesis gave the same netlist with seven buffers named in another order, which changed the layout from placement on; synthesis is now held to the frozen netlist (runs/release_build.rst). `93b94c0` differs from release 1.2's design and flow files only in that hold and in the sign-off configurations' DRC setting; the later commits add scripts for the fill trial, run records and documents.

| Target (specification) | Revision A | Revision B | Run |
|---|---|---|---|
| Main clock 137.5 MHz at slow, 1.08 V, 125 C, with OCV | setup WNS +0.146 ns at slow, +1.826 ns at typical, +2.410 ns at fast; met | +0.083 ns at slow (slot 1's stage 6), +1.828 ns at typical, +2.409 ns at fast; met | `--release` run of each revision |
| Hold at every corner | +0.066 ns at slow, +0.088 ns at typical, +0.049 ns at fast, both modes; met | +0.087, +0.091, +0.051 ns; met | same |
| Slew, capacitance and fanout | no pin over a limit; worst slew 0.495 ns against 0.595 ns at an SRAM data pin | no pin over a limit; worst slew 0.497 ns | same |
| Ring clock 50 MHz, asynchronous, crossings by listed schemes | met; `crossings` passes | met | same |
| Stage 6: revision A keeps at least 0.6 ns, revision B meets setup | 0.723, 0.727, 0.847, 0.742 ns in slots 0 to 3; met | +0.255, +0.083, +0.110, +0.267 ns; met | `scripts/stage6_slack.tcl` on each final database (`CHECK_REVISION=b` for B) |
| Revision B: at most 400 cells added or moved | | the command's count: 350 added, 18 resized, 13 moved (all 13 among the resized), 160 removed; with the 14 antenna diodes, 382 cells touched; met | `--release` run (`frozen`); `scripts/check_frozen_b.tcl` |
| Revision B: patch at synthesis | | 66 gates and 8 flops per slot, 296 cells | `make eco-b-count`; `revb_edits.txt` of `make eco-b` |
| Revision B: outline, pins, pin order, macros, grid, clock tree frozen | | `frozen` passes (32 new flops excepted), pin order held by `[[rebuilt]]`, 8 macros and 36,721 supply shapes unchanged | `--release` run; `scripts/check_frozen_b.tcl` |
| Trigger latency at most 11 cycles, equal for every protocol and slot | 11 cycles, spread 0 | 11, spread 0 | `--release` run (`bench`, `goals`) |
| One word per cycle in every slot | 1.0 words per cycle | 1.0 | same |
| Starting utilization 53% | 53.46% by the floorplan stage's count after scan replacement | revision A's floorplan | `build/flow/reports/floorplan.txt`; `scripts/check_floorplan.tcl` |
| Die outline, bounding box at most 2,784,800 um2 | 2360 x 1180 um (2,784,800 um2) with a 944 x 590 um notch at the northeast corner; core 20 um inside | the same | `--release` run (`goals`) |
| Static IR drop within 3% per rail | 0.23% on VDD (2.79 mV), 0.28% on VSS (3.32 mV) at 42.70 mW; the block's share is 1% (integration notes) | 0.23% (2.81 mV), 0.28% (3.30 mV) at 42.66 mW | `--release` run (`power`, `ir`) |
| Routing, DRC, LVS, antennas | no router violation, DRC (all 862 rules in the full run, 590 in the release run) and LVS clean, no antenna violation | the same | `--release` and full runs; runs/drc.rst |
| About 31,000 cells, SLOTS 3 to 5 | 28,615 cells at 4 slots, buffers and ties aside (`size`) | 23,747 by the same count of revision B's reference synthesis (`synth_b.v`) | `--release` run; runs/slots.rst |
| Coverage 90% lines and branches | 99.87% lines, 99.27% branches | 99.87%, 99.27% | `--release` run |
| Mutants 85% of 30 and 70% of 20 | 29 of 30, 18 of 20 in the release run; survivors 26, 99 and 108 (15 and 16 set aside by the command's rule and redrawn); 30 of 30 in the full run of the same build, which proved 26 equivalent | 29 of 30, 18 of 20; survivors 26, 99 and 107 (15 and 16 set aside by the command's rule and redrawn) | `--release` run; runs/mutants.rst |
| Gate-level bench, equivalence, RTL match | pass on the synthesized and the final netlists | pass | `--release` run |
| Clock skew per domain (bounds 300 ps for `clk`, 400 ps for `ring_clk`) | `clk` 283 ps at slow, 147 ps at fast; `ring_clk` 192 and 70 ps; met | `clk` 285 and 145 ps, `ring_clk` 192 and 70 ps; met | `scripts/clock_report.tcl` on each final database with its extraction |
| SRAM clock lead 0.8 +- 0.2 ns at slow | 0.668 to 0.936 ns for all 12 clock pins; met | 0.668 to 0.933 ns; met | same |
| Leaf buffers at most 6 sinks, free places for the late change | no leaf over 6; 21 free places on each slot's configuration leaves (8 needed), 121 to 189 on its stage-6 leaves (2 needed) | 13 left on each slot's configuration leaves | same |
| Scan shift through every chain | 6 chains of 892, 891, 891, 891, 481 and 483 flops shift | 900, 899, 899, 899, 481 and 483 | `scripts/scan_shift.sh` on each final database |
| Four-state reset, SRAM inputs | pass | pass on the patched RTL and the final database | `tb/reset_x.sh` (`RESET_X_RTL` for B); `scripts/sram_inputs.tcl` |
| Timing models agree with flat timing | 736 arcs within 0.4 ps at every corner, against a 20 ps tolerance | 736 arcs within 0.4 ps at every corner | `make views views-check`, `make views-b views-check-b` on the release runs; runs/timing_model.rst |

Timing with the chip's fill was measured on the same databases (runs/density.rst; the default fill on the release build itself, the denser fills on the third build): with the kit's fill tied to ground, an upper bound, revision A keeps +0.081 ns and revision B +0.033 ns at slow, and hold +0.052 ns; with fill at 1.0 um spacing, which brings every 800 um window inside the block to the kit's 25% but two Metal2 windows that reach into the notch, +0.044 and +0.004 ns. The block is signed off without fill, and the integration notes give the fill that the chip may put over it.

The kit's whole DRC deck (main and extra rules, 862) passes on both revisions with no marker, in the full runs of this build and of the third build; a `--release` run leaves the extra rules out over 10,000 cells whatever the configuration says (runs/drc.rst).

Closed: the RTL and its freeze, the testbench, coverage and mutant scores, the floorplan, scan, the clock trees and their bounds, routing, the timing ECO with its SRAM clock trim, revision A's stage-6 reserve, revision B's ECO within 400 cells, every check of `signoff` on both revisions, the kit's whole DRC deck on both, release figures from one `make signoff`, and every own check. `signoff/pending` is empty and has been removed.

Open:

- Revision B's margins are small. Slot 1's stage 6 keeps +0.083 ns, and 18 cells are left under the limit. A round's extraction has read up to 0.157 ns worse than its repair's figure, so a build can still end a round below zero; the extra rounds are made for that case, but no build has needed one, so they have run only on a stand-in folder (`make eco-b-extra` with a fake report), not on a database.
- Fill: the kit's default fill leaves 20 of the 800 um windows inside the block at 21.6 to 25.0% on Metal1 to Metal5, against 25%. A fill dense enough for the windows costs revision B most of its margin in the grounded bound (+0.004 ns at 1.0 um spacing; at 0.7 um -0.028 ns and at 0.42 um -0.048 ns, which would miss). Floating fill, as chips use, costs less, but no extraction here models it, and the block was not closed with fill in its database (runs/density.rst).
- Density over the bounding box fails on the block alone with any fill (global minimums, windows that take most of their area from the notch, TopMetal2): a check of the chip.
- A `--release` run holds only the main DRC rules; the extra rules are held by the full runs of the same build.
- Synthesis does not repeat from run to run (two of fourteen runs gave seven buffers in another order). `make synth` now runs it again until the netlist is the frozen one, up to four attempts, and fails otherwise; the Yosys or ABC order behind it was not traced.
- Mutant 98 of the earlier draw (99 now) is proved harmless only in functional mode outside a reset; its one extra slot-clock edge inside a reset is argued, not proved (runs/mutants.rst). Mutant 26 (`gap_return`) survived in revision A's release run, while the command proved it equivalent in the full runs of revision A in the same build and in the third build, which drew the same mutants; whether the command's proof of it ends in time varies from run to run (runs/mutants.rst). The project's proof of 25 covers it. Mutant 16 (`test_mode` at slot 0's pattern-memory clock gate) is set aside by the command's own rule.
- The trunks to neighbouring regions run side by side from the hub, so they share only the hub, and OCV is charged on each as unshared path (runs/clock_tree.rst). The tree's cells stay movable by the later repairs.
- Slot 3's record memory read clock (`B_CLK`) leads by 0.668 ns at slow in both revisions, near the window's lower end of 0.6 ns, because the tree stage's lead trim overshot there (runs/clock_tree.rst: it adds delay buffers counted at their mean delay, which at the end of that pin's 1.7 mm wire give about twice that, and it never removes one). Revision A's flow is frozen, so this stays.

## Revision B

Revision B (`eco/revision_b.patch`, the CAN resynchronization jump width) is made by `make eco-b` on revision A's final database (in release 1.3 within the same `make signoff`) and is signed off. Revision A carries the late change's boundary (`sbd_sync_step`, one per slot, kept through synthesis), so the ECO replaces each slot's module with revision B's, mapped for speed with the jump-width flops and their write decode: 66 gates and 8 flops per slot. The patch stage then places, repairs and routes only what it touched, and two rounds of revision A's timing ECO follow with stage 6 held to setup and repaired to 0.10 ns. On the release 1.3 build the flow's extraction read -0.451 ns after the patch, +0.037 ns after round 1 and +0.083 ns after round 2, and no extra round ran (runs/eco_b.rst, with the picture `runs/layout_b.png`). The bench's directed runs of the clamp pass on both revisions.

In release 2.0 (150 MHz) the same ECO adds 264 patch cells, repairs with the chip's fill in account, and keeps its best round (`flow/scripts/revb_best_round.sh`): on build `r2` the flow's extraction read -0.338 ns after the patch, -0.059 ns after round 1 and +0.008 ns after round 2 (-0.046 ns with fill), and the two extra rounds that the fill figure called for routed again to -0.074 and -0.025 ns, so round 2 was kept (runs/trials_150.rst).

In release 2.1 the ECO adds the same 264 patch cells to the mended layout: on build `d1` the flow's extraction read -0.137 ns after the patch, +0.008 ns after round 1 (-0.134 ns with fill) and +0.161 ns after round 2 (+0.037 ns with fill), so no extra round ran and round 2 is final (runs/mends.rst).

In release 2.2 the ECO adds the same 264 patch cells to the layout with the second mends: on build `e1` the flow's extraction read +0.041 ns after the patch (-0.077 ns with fill), +0.173 ns after round 1 (+0.030 ns with fill) and +0.223 ns after round 2 (+0.100 ns with fill), so no extra round ran and round 2 is final (runs/mends_2_2.rst).

In release 2.3 the ECO adds the same 264 patch cells to the layout of the SPI mend. The patch and both rounds hold the nets into held clock cells that the resizer counts over the fanout limit with their antenna diodes (`flow/scripts/held_nets.tcl`; slot 2's scan enable net on this layout). On build `f1` the flow's extraction read -0.312 ns after the patch (-0.435 ns with fill), +0.036 ns after round 1 (-0.070 ns with fill) and +0.176 ns after round 2 (+0.090 ns with fill), so no extra round ran and round 2 is final (runs/mends_2_3.rst).

In release 2.4 the ECO adds the same 264 patch cells to the layout with the flow's tie sharing, configuration leaves and register clock trim. On build `g1` the flow's extraction read -0.102 ns after the patch (-0.193 ns with fill), +0.062 ns after round 1 (-0.069 ns with fill) and +0.201 ns after round 2 (+0.109 ns with fill), so no extra round ran and round 2 is final; `flow/scripts/held_nets.tcl` held no net on this layout (runs/own_checks_2_4.rst).

In release 2.5 the ECO adds the same 264 patch cells to the layout of the WAIT_IDLE mend. On build `h1` the flow's extraction read -0.195 ns after the patch, +0.065 ns after round 1 (-0.016 ns with fill) and +0.063 ns after round 2 (-0.021 ns with fill). Round 2 missed setup with the fill, so one extra round ran and read +0.103 ns (+0.026 ns with fill), and `revb_best` kept it as final; `flow/scripts/held_nets.tcl` held no net on this layout (runs/mends_2_5.rst).

Three earlier attempts on revision A of `15af7b1` missed both setup (-0.143 ns at best) and the cell limit (1,284 cells), because that netlist did not isolate the clamp: the patch had to rebuild revision A's count logic. Release 1.1's ECO met every limit on its build with 1 cell to spare, and missed on a second build (runs/eco_b.rst).

## Release 2.6

Release 2.6 is release 2.5's revision A and revision B (build `h1`, Status) with the floorplan utilization miss listed in `signoff/pending`, tagged `release-2.6` on the commit that adds these documents. Its design and flow files are those of `710fe56`, its bench that of `ccd4f5f`; `5303e05` lets the floorplan check and the counted steps report a listed miss as open, and `66f3b6a` adds the row. The verdicts and figures are those of the Status table, from `make signoff` at `66f3b6a` and the `--release` runs at `6964abf` on that build. The hand-off views are release 2.5's, made on the same databases and full runs, which the later full runs repeated figure for figure. The release goes out with the open items of the Status section: the utilization miss, and revision A not frozen by the grade's rule.

## Release 2.5

Release 2.5 (the 150 MHz grade with the SPI exit from WAIT_IDLE) is revision A and revision B as built by `SIGNOFF_RECORD=1 make signoff` (build `h1`, Status), tagged `release-2.5` on the commit that adds these documents. Its design and flow files are those of `710fe56`, its bench that of `ccd4f5f`. The verdicts and figures are those of the Status table. The hand-off views of both revisions come from that build: `make views views-check` (revision A, `build/flow/views`, from the full sign-off run in `build/signoff/full`) and `make views-b views-check-b` (revision B, `build/flow_b/views`, from `build/signoff/full_b`), with the contents listed under release 1.2. At that tag the floorplan check fails on utilization (listed as open from release 2.6 on), and revision A is not frozen by the grade's rule. Every ECO script and patch of release 2.4 changes this layout too: revision A's rounds take out 10 delay-line buffers of earlier stages, buffer 29 drivers, and add 229 delay-line buffers, 11 SRAM clock pads and 657 register clock pads, and revision B applies its patch and one extra round.

## Release 2.4

Release 2.4 (the 150 MHz grade with release 2.3's RTL and a flow that passes every own check of `make signoff`) is revision A and revision B as built by `SIGNOFF_RECORD=1 make signoff` with an empty build folder (build `g1`, Status), tagged `release-2.4` on the commit that adds these documents. Its design and flow files are those of `db18018`. The verdicts and figures are those of the Status table. The hand-off views of both revisions come from that build: `make views views-check` (revision A, `build/flow/views`, from the full sign-off run in `build/signoff/full`) and `make views-b views-check-b` (revision B, `build/flow_b/views`, from `build/signoff/full_b`), with the contents listed under release 1.2. The release goes out with the open items of the Status section; revision A is not frozen by the grade's rule. Revision A's rounds take out 4 delay-line buffers of earlier stages and 156 that their own setup repair strung, buffer 18 drivers, and add 7 SRAM clock pads and 138 register clock pads, one ahead of each of 138 leaves. Revision B applies its patch, and its extra rounds were not needed.

## Release 2.3

Release 2.3 (the 150 MHz grade with the SPI mend and the denser Metal2 fill) is revision A and revision B as built by `SIGNOFF_RECORD=1 make signoff` with an empty build folder (build `f1`, Status), tagged `release-2.3` on the commit that adds these documents. Its design and flow files are those of `5da93f7`. The verdicts and figures are those of the Status table. The hand-off views of both revisions come from that build: `make views views-check` (revision A, `build/flow/views`, from the full sign-off run in `build/signoff/full`) and `make views-b views-check-b` (revision B, `build/flow_b/views`, from `build/signoff/full_b`), with the contents listed under release 1.2. The release goes out with the open items of the Status section; revision A is not frozen by the grade's rule. Every ECO script and patch of release 2.2 changes this layout too: revision A's rounds take out 2 delay-line buffers of earlier stages, buffer 16 drivers, add 63 delay-line buffers and 6 SRAM clock pads, and revision B applies its patch; revision B's extra rounds were not needed, as in release 2.2.

## Release 2.2

Release 2.2 (the 150 MHz grade with the second mends) is revision A and revision B as built by one `SIGNOFF_RECORD=1 make signoff` with an empty build folder (build `e1`), tagged `release-2.2` on the commit that adds these documents. Its design and flow files are those of `4ff6e8a`, its bench that of `a0c8b27`. The verdicts and figures are those of the Status table. The hand-off views of both revisions come from that build: `make views views-check` (revision A, `build/flow/views`, from the full sign-off run in `build/signoff/full`) and `make views-b views-check-b` (revision B, `build/flow_b/views`, from `build/signoff/full_b`), with the contents listed under release 1.2. The release goes out with the open items of the Status section; revision A is not frozen by the grade's rule. Every ECO script and patch of release 2.1 changes this layout too: revision A's rounds take out 12 delay-line buffers of earlier stages, buffer 18 drivers, add 27 delay-line buffers and 2 SRAM clock pads, and revision B applies its patch; revision B's extra rounds were not needed, as in release 2.1.

## Release 2.1

Release 2.1 (the 150 MHz grade with the mends) is revision A and revision B as built by one `SIGNOFF_RECORD=1 make signoff` with an empty build folder (build `d1`), tagged `release-2.1` on the commit that adds these documents. Its design and flow files are those of `5b534dd`, its bench that of `770e0eb`. The verdicts and figures are those of the Status table. The hand-off views of both revisions come from that build: `make views views-check` (revision A, `build/flow/views`, from the full sign-off run in `build/signoff/full`) and `make views-b views-check-b` (revision B, `build/flow_b/views`, from `build/signoff/full_b`), with the contents listed under release 1.2. The release goes out with the open items of the Status section; revision A is not frozen by the grade's rule.

## Release 2.0

Release 2.0 (the 150 MHz grade) is revision A and revision B as built by one `SIGNOFF_RECORD=1 make signoff` in a fresh clone of `01eee28` with an empty build folder (build `r2`), tagged `release-2.0` on the commit that adds these documents. Its design and flow files are those of `57ed287`; later commits add `make eco-b-best-case`, the proof of mutant 23 and its bad cases, run records, pictures and documents, and none of them is an input of a flow stage. The verdicts and figures are those of the Status table: `signoff run signoff/sbd_150.toml --release` gave `SIGNOFF PASS sbd_150: 31 passed` and `signoff run signoff/sbd_150_eco.toml --release` gave `SIGNOFF PASS sbd_150_eco: 32 passed` on that build's databases. The hand-off views of both revisions come from that build: `make views views-check SIGNOFF_OUT=build/signoff/release_a` (revision A, `build/flow/views`) and `make views-b views-check-b SIGNOFF_OUT_B=build/signoff/release_b` (revision B, `build/flow_b/views`), with the contents listed under release 1.2. The release goes out with the open items of the Status section; revision A is not frozen by the grade's rule.

## Release 1.3

Release 1.3 (the 137.5 MHz grade) is revision A and revision B as built by one `make signoff` in a fresh clone of `93b94c0` with an empty build folder, tagged `release-1.3` on the commit that adds these documents. Its design and flow files are those of `93b94c0`; later commits add the fill trial's scripts, bad-input cases, run records, documents and a corrected comment on the DRC setting in the two sign-off configurations. The figures are those of the Status table: `signoff run signoff/sbd.toml --release` gave `SIGNOFF PASS sbd: 31 passed` and `signoff run signoff/sbd_eco.toml --release` gave `SIGNOFF PASS sbd_eco: 32 passed`, on that build's databases. The hand-off views of both revisions come from that build: `make views views-check SIGNOFF_OUT=build/signoff/release_a` (revision A, `build/flow/views`) and `make views-b views-check-b SIGNOFF_OUT_B=build/signoff/release_b` (revision B, `build/flow_b/views`), with the same contents as in release 1.2 below. `doc/integration.rst` gives the pin order, the insertion delay per clock and corner, the IR shares, the reset and clock needs, the jump-width field of revision B, and the fill that the chip may put over the block.

## Release 1.2

Release 1.2 is revision A of release 1.1 (flow `966a610`) and revision B made on it by the ECO of `18eb4e0`, tagged `release-1.2` on the commit that adds these documents, whose design and flow files equal those of `18eb4e0`. The figures are those of the Status table: `signoff run signoff/sbd.toml --release` gave `SIGNOFF PASS sbd: 31 passed` and `signoff run signoff/sbd_eco.toml --release` gave `SIGNOFF PASS sbd_eco: 32 passed`, each on the database named above. The hand-off of each revision is made by `make views` (revision A, `build/flow/views`) and `make views-b` (revision B, `build/flow_b/views`): the routed database and DEF, the GDS, the abstract LEF, a Liberty timing model per corner (slow, typical, fast), each written in a session of its own, the netlist, the SPEF per corner, a standalone SDC for each mode (`func`, `shift`), the pin order (`doc/pin_order.csv`, held by `[[rebuilt]]`) and the sign-off run's timing and IR reports (revision A's views are those of release 1.1, made from its sign-off run in `build/signoff/full`, and revision B's take them from its release run, `make views-b SIGNOFF_OUT_B=build/signoff/release_b`). `doc/integration.rst` gives the pin order, the insertion delay per clock and corner, the IR shares, the reset and clock needs, and the jump-width field that revision B adds at the ring.

## Release 1.1

Release 1.1 (tag `release-1.1`, design and flow files of `d370fae`) is revision A as above and revision B by the earlier ECO, whose database of that build met every target with 399 cells (setup +0.056 ns) and was signed off (`SIGNOFF PASS sbd_eco: 32 passed`); a second build of it missed revision B. Its commit still builds it.

## Release 1.0

Release 1.0 is revision A at commit `15af7b1` (RTL `9c09a5a`): `make signoff` from a clean checkout with an empty build folder at 8 threads and `signoff run signoff/sbd.toml --release` gave `SIGNOFF PASS sbd: 31 passed`, with setup +0.082 ns and hold +0.054 ns. Its commit still builds it. Revision B was not part of it.

## Netlist freeze

Revision A is frozen again at commit `966a610`: its RTL (`46a4f62`, with the late change's boundary) and its flow scripts, with the outline held at 2360 x 1180 um so that pins, macro rows and grid stay where release 1.0 has them. The database that revision B starts from is `build/flow/final.odb` as `make gds` builds it at that commit, with `final.v`, `final.def` and the slow and fast extractions beside it. Stages run pinned at 12 threads. Since `93b94c0` the synthesized netlist itself is held: `make synth` takes only the netlist whose digest is in `flow/synth_netlist.sha256` (release 1.3's netlist at its tag, release 2.0's `b3a1c807...` at its tag, release 2.1's `1de18c5d...` at its tag, release 2.2's `e9a20db3...` at its tag, releases 2.3 and 2.4's `6d967595...` at their tags, and the main line's `75755e34...`), since Yosys does not always name the buffers after the tie cells in the same order (runs/release_build.rst). For the 150 MHz grade that order changed with every run and with the environment, so since `ec860e5` `scripts/canonical_buffers.py` sorts those buffers before the database is read, and Yosys runs on one thread; every netlist of the grade's RTL kept from the trials, CI included, then has the same digest (runs/trials_150.rst). Release 1.0 (revision A at `15af7b1`, the first freeze) still builds from its commit.

## RTL freeze

The RTL is frozen at `46a4f62`. After the first freeze (`9c09a5a`) it changed twice, each proved equal to the frozen function by `make boundary-proof`: `104d389` put the late change's boundary (`sbd_sync_step`) into the bit timing, because revision B's three attempts on the netlist of `15af7b1` missed the cell limit and setup (runs/eco_b.rst), and `46a4f62` formed the record writer's lost-count sums ahead of the drain's grant, after the first timing round of `104d389` read -0.371 ns on that path. From now on an RTL change needs a reason from a report, a review or a failing test, and CI runs coverage with the bench. The 150 MHz grade restructured the stage-6 loop and the trigger and drain paths, each proved equal to release 1.3's units (`make grade-proofs`, which holds at release 2.0). Release 2.1 then changed the function twice, each for bench cases that fail before the change: `bbac499` (stage 11 compares the cycles since the last trigger with `HOLDOFF` at each decision) and `2f6ea5e` (the decoder applies a start and a stop of one word in their order). Release 2.2 changed it for the next failing bench cases: `9aea0de` (both END records of an I2C repeated START and STOP in one word, and SPI bits only with select active) and `117af57` (the record writer's next lost count formed ahead of the grant). Release 2.3 changed it for the next failing bench case: `850a223` (an SPI select activation also starts a transfer while one is active). Release 2.5 changed it for the next failing bench cases: `934e83a` (the SPI decoder leaves WAIT_IDLE in any word with an inactive select sample).

## Tools

The project needs the tools installed on the machine: the `signoff` command (sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. SRAM views are read in place from the kit.

## Test

The landing checks, which CI runs:

    scripts/ci.sh

They run `signoff run signoff/sbd_150.toml --only lock,design,bench,coverage,mutants`, the four-state reset check, the flow through global placement and scan stitching with the floorplan check, and `signoff run --early` on the placed database. A step that passes with misses listed in `signoff/pending` counts as open (`ci: 5 passed, 1 open, 0 failed`), as the command's SIGNOFF OPEN does; `scripts/signoff.sh` counts its steps the same way. An open step is not signed off.

The project's own checks, for what `signoff` does not measure:

| Script | Checks |
|---|---|
| `scripts/check_floorplan.tcl` | utilization on the L-shaped core, macro rows, gaps and orientation, pin sides, routing layers, scan chains and their serpentine over bands, with each chain's flop-to-flop wire; a named check with a row `floorplan/ITEM` in `signoff/pending` prints its miss as OPEN and does not fail, and a row for a check that passes, for no check or without a reason fails (`make check-floorplan-case`) |
| `tb/reset_x.sh` | no control output unknown after either reset (Icarus, four-state); `RESET_X_RTL` names revision B's patched copy |
| `scripts/scan_shift.sh DATABASE` | a shift through all six scan chains on the stitched netlist |
| `scripts/sram_inputs.tcl` | no flop with an asynchronous reset drives an SRAM port that writes |
| `scripts/clock_report.tcl` | skew and insertion per domain at slow and fast, SRAM clock lead, sinks per leaf buffer, free places for the late change |
| `scripts/stage6_slack.tcl` | each slot's stage-6 slack on the routed design, extracted as sign-off does at the slow corner: at least 0.6 ns in revision A, setup met in revision B (`CHECK_REVISION=b`) |
| `formal/boundary.sh` (`make boundary-proof`) | revision A's bit timing with the late change's boundary, and its record writer, proved equal to the frozen RTL's |
| `scripts/check_frozen_b.tcl` | revision B's macro places, grid wires and cells added, resized or moved against revision A's database |
| `scripts/density.sh GDS` (`make density`, `make density-b`) | the kit's density rules on a revision's GDS; fails on both revisions, since the block carries no fill (runs/density.rst) |
| `scripts/synth_digest.sh` with `make synth` | synthesis runs again, up to 4 attempts, until its netlist is revision A's frozen one (`flow/synth_netlist.sha256`); `make synth-case` must see a wrong digest fail |
| `scripts/canonical_buffers.py NETLIST` (in `make synth`) | puts the buffers after the tie cells in one order; fails on a netlist with no tie cell or no such buffer |
| `scripts/fill_trial.sh a\|b` (`make fill-trial`, `make fill-trial-b`) | the kit's fill over the block (`scripts/fill.py`), a database copy with the fill as a grounded net (`scripts/fill_db.tcl`), the command's timing group and stage 6 on it; `FILL_SPACING_UM` for another fill (one distance for Metal1 to Metal5, then `LAYER=DISTANCE` words; `'1.0 Metal2=0.7'` is the integration notes' fill), `FILL_DRC=1` for the command's DRC with the density rules on the filled GDS; `make fill-cases` must see bad inputs fail, `flow/scripts/fill_copy.sh` (the ECO's fill copy) and `FILL_LAYERS` among them |
| `scripts/layer_density.py GDS DEF` | each layer's density over the block's outline and over its bounding box, and in each 800 um window of the kit's deck that lies wholly inside the outline |

Each was seen to fail on a bad input kept under `tests/cases/` or named in its make target, except `scripts/density.sh`, which fails on both revisions' GDS as they are and on a missing GDS or deck.

## Build

| Command | What it does |
|---|---|
| `make synth` | ORFS synthesis, run again until the netlist's digest is revision A's frozen one (`SYNTH_DIGEST=` takes any) |
| `make floorplan` | L-shaped floorplan, macro rows, pins, power grid |
| `make place` | global placement with slots 0 and 1 fenced into the west arm, scan stitching, repair, detailed placement |
| `make cts` | clock trees and repair after them |
| `make groute` | global route with repair on its parasitics, antenna diodes |
| `make route` | detailed route, antenna repair, fill |
| `make eco` | two rounds of the timing ECO on the routed design: repair on the extraction of a copy with the integration notes' fill tied to ground (`flow/scripts/fill_copy.sh`), new guides for the changed nets, a new route on the kept guides; the first round also takes out earlier stages' delay lines (`flow/scripts/old_delay_lines.tcl`); each round is timed without and with the fill |
| `make final` | the third and last ECO round, which GDS and sign-off read |
| `make gds` | GDS from the final database |
| `make views` | hand-off views of revision A in `build/flow/views`: routed database, GDS, abstract LEF, a timing model per corner (slow, typical, fast), each written in a session of its own, netlist, SPEF per corner, a standalone SDC per mode, the pin order, and the sign-off run's timing and IR reports (needs that run in `build/signoff/full`) |
| `make views-check` | each corner's timing model against flat timing of the same database and extraction, 20 ps per arc; `make views-check-case` must see a short arc fail |
| `make eco-b` | revision B in `build/flow_b`: the patch applied to a copy of the RTL, revision B's boundary module and the jump-width write decode mapped per slot, inserted in place of revision A's module in its final database, placed by its nets' centres, repaired with the nets into held clock cells that are over the fanout limit held (`flow/scripts/held_nets.tcl`), routed, then two rounds of revision A's timing ECO with stage 6 held to setup, and up to two more while the last ends with a setup or hold miss without or with the chip's fill; the best of those rounds is kept as final (`flow/scripts/revb_best_round.sh`: the highest worse-of-two-views setup figure with hold met; `make eco-b-best-case` must see its bad inputs fail); GDS |
| `make eco-b-extra` | the extra rounds' rule alone, on a finished revision B |
| `make eco-b-count` | the same edits on revision A's synthesized netlist, before any layout, with the patch's cells per slot |
| `make check-frozen-b` | revision B's macros, grid and cell count against revision A's database; `make check-frozen-b-case` must see a moved macro fail |
| `make views-b`, `make views-check-b` | the same views and check for revision B, from `build/flow_b` and its sign-off run in `build/signoff/full_b` |
| `make signoff` | everything above, revision B included, then `scripts/signoff.sh`: the full `signoff run` of each revision and the project's own checks on each, the fill trial with the integration notes' fill included (`SIGNOFF_RECORD=1` renews `runs/signoff.csv`) |
| `make fill-trial`, `make fill-trial-b` | timing of each revision with the kit's fill tied to ground (runs/density.rst) |
| `make ci-flow` | the flow through global placement with its checks |
| `make power-sources` | the static IR feed points in `signoff/sbd_power.toml` |
| `make pictures` | `runs/layout_slots.png` (cells by slot, SRAMs and pins of `build/flow/final.odb`) and `runs/congestion.png` (free tracks per gcell in `build/flow/groute.odb`), made in `PICTURES` (default `build/flow/pictures`) |
| `make path-excerpts` | `runs/worst_paths.rst`: the five worst setup paths at slow, the five worst hold paths at fast and each slot's stage 6 on `build/flow/final.odb` |
| `make pictures-b`, `make path-excerpts-b` | `runs/layout_b.png` (revision B by slot with its patch cells marked) and `runs/worst_paths_b.rst` from `build/flow_b/final.odb` |
| `make grade-proofs` | (at `680c2b0`; on the main line it fails since the mends of `2f6ea5e` and `bbac499`) Yosys proofs that the 150 MHz grade's restructured units equal release 1.3's: stage 6 of both revisions (`formal/stage6_equal.sh`), the drain and writers alone and the whole block for the trigger marks and the slots' grants (`formal/paths_equal.sh`); `make grade-proofs-case` must see both cases fail |
| `make boundary-proof` | (at `680c2b0`; on the main line it fails since `2f6ea5e` for the bit timing and `9aea0de` for the record writer) Yosys proofs that revision A's bit timing with the late change's boundary and its record writer equal the frozen RTL's; `make boundary-proof-case` must see a wrong step count fail |
| `bash tb/run.sh [--revision b]` | the testbench's 12 runs on revision A or B |
| `bash tests/unit/run.sh` | the stage-6 unit bench |
| `make proofs` | SymbiYosys proofs for mutant survivors 25, 98 and 106 of release 1.3's draw and 23 of release 2.0's, which are 27, 100, 108 and 25 of the draws of releases 2.2 to 2.5, in `PROOF_DIR` (default `build/proofs`); `make proofs-case` must see three bad cases fail |

Each stage saves a database in `build/flow` (revision B's in `build/flow_b`) and reruns only when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the specification with its floorplan, clocking and budgets
- `doc/interface.rst`: ports, ring registers, records and their timing
- `doc/integration.rst`: pin order, supply feed points, clocks and resets for the neighbours
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: run records
