# sbd: serial-bus decode and trigger block

`sbd` is the serial-bus decode and trigger block of a mixed-signal oscilloscope acquisition ASIC, built in IHP SG13G2 for a 137.5 MHz main clock. Every cycle it takes a 160-bit sample word (20 thresholded lines, 8 samples each at 1.1 GSa/s), decodes UART, classic CAN, SPI and I2C traffic in 4 decode slots, compares each decoded field with a pattern held in the slot's SRAM, and raises one trigger with its sample position exactly 11 cycles after the word that caused it. Every decoded field is also written as a 32-bit record to a buffer in its slot and drained onto a valid/ready stream. Configuration and patterns load over a register ring on its own 50 MHz clock. The block is flat, about 28,000 cells and 8 SRAM macros, on an L-shaped outline whose notch holds the trigger interpolator.

![Placed layout](runs/place.png)

The picture is the placed design of RTL `1c33492` (detailed placement, before the clock tree): the SRAM rows in purple, standard cells in green, the notch at the northeast corner.

## Status

The RTL, the reference model and the testbench are complete, and the flow runs from synthesis through placement and the clock tree on the designed floorplan. Global routing does not converge yet, so there is no routed database, GDS or full sign-off run. **The block is not signed off.** The figures below come from the runs named in each row, at the commit given.

| Target (specification) | Measured | Run |
|---|---|---|
| Main clock 137.5 MHz at slow, 1.08 V, 125 C, with OCV | WNS +0.014 ns, TNS 0 after the clock tree and repair (estimated parasitics) | `make` through `post_cts`, RTL `1c33492`, flow `c65868c` |
| Hold at fast | WNS +0.030 ns after the clock tree (estimated parasitics) | same |
| Ring clock 50 MHz, asynchronous | met after the clock tree | same |
| Stage-6 slack kept for revision B (at least 0.6 ns, or the clamp's delay if more) | 0.48, 0.03, 0.46, 0.77 ns in slots 0 to 3 after detailed placement, **missed**; the clamp's measured delay is under 0.2 ns, so 0.6 ns applies | restructured loop at `6230a7b`, runs/stage6.rst |
| Trigger latency at most 11 cycles, equal for every protocol and slot | 11 cycles, spread 0 | `signoff run --only bench` at `6230a7b` |
| One word per cycle in every slot | 1.0 words per cycle | same |
| Starting utilization 53% | 53.11% of the L-shaped core, die 2352 x 1176 um with a 940.8 x 588 um notch | `make floorplan`, RTL `1c33492` |
| Static IR drop within 3% per rail | not run (needs the routed database) | |
| About 31,000 cells, SLOTS 3 to 5 | 28,234 cells at 4 slots (21,379 at 3, 34,945 at 5) | runs/slots.rst |
| Coverage 90% lines and branches | passes | `signoff run --only coverage` at `6230a7b` |
| Mutants 85% of 30 and 70% of 20 | 24 of 30 (**missed**, listed in signoff/pending), control passes | `signoff run --only mutants` at `6230a7b` |
| Routing without overflow, DRC, LVS, antennas | **not reached**: global route leaves vertical overflow across the middle-west SRAM row | runs/first_route.rst |

Open items are listed in `signoff/pending` and in the run records under `runs/`. The revision B patch (`eco/revision_b.patch`) passes the testbench. Its own logic is about 270 cells at 4 slots, while a whole resynthesis of revision B counts 711 more cells than revision A because ABC remaps the flat netlist (runs/stage6.rst), so the ECO must patch revision A's database rather than resynthesize.

## Tools

The project needs the tools installed on the machine: the `signoff` command (sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. SRAM views are read in place from the kit.

## Test

The landing checks, which CI runs:

    scripts/ci.sh

They run `signoff run signoff/sbd.toml --only lock,design,bench,mutants`, the four-state reset check, the flow through global placement and scan stitching with the floorplan check, and `signoff run --early` on the placed database.

The project's own checks, for what `signoff` does not measure:

| Script | Checks |
|---|---|
| `scripts/check_floorplan.tcl` | utilization on the L-shaped core, macro rows, gaps and orientation, pin sides, routing layers, scan chains |
| `tb/reset_x.sh` | no control output unknown after either reset (Icarus, four-state) |
| `scripts/scan_shift.sh DATABASE` | a shift through all six scan chains on the stitched netlist |
| `scripts/sram_inputs.tcl` | no flop with an asynchronous reset drives an SRAM port that writes |
| `scripts/clock_report.tcl` | skew and insertion per domain, SRAM clock lead, sinks per leaf buffer |

Each was seen to fail on a bad input kept under `tests/cases/`.

## Build

| Command | What it does |
|---|---|
| `make synth` | ORFS synthesis |
| `make floorplan` | L-shaped floorplan, macro rows, pins, power grid |
| `make place` | scan replacement, global placement, scan stitching, repair, detailed placement |
| `make ci-flow` | the flow through global placement with its checks |
| `bash tb/run.sh [--revision b]` | the testbench's 12 runs on revision A or B |
| `bash tests/unit/run.sh` | the stage-6 unit bench |

## Documents

- `doc/specification.rst`: the specification with its floorplan, clocking and budgets
- `doc/interface.rst`: ports, ring registers, records and their timing
- `doc/integration.rst`: pin order, supply feed points, clocks and resets for the neighbours
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: run records
