# sbd: serial-bus decode and trigger block

`sbd` is the serial-bus decode and trigger block of a mixed-signal oscilloscope acquisition ASIC, built in IHP SG13G2 for a 137.5 MHz main clock. Every cycle it takes a 160-bit sample word (20 thresholded lines, 8 samples each at 1.1 GSa/s), decodes UART, classic CAN, SPI and I2C traffic in 4 decode slots, compares each decoded field with a pattern held in the slot's SRAM, and raises one trigger with its sample position exactly 11 cycles after the word that caused it. Every decoded field is also written as a 32-bit record to a buffer in its slot and drained onto a valid/ready stream. Configuration and patterns load over a register ring on its own 50 MHz clock. The block is flat, about 28,000 cells and 8 SRAM macros, on an L-shaped outline whose notch holds the trigger interpolator.

![Placed layout](runs/place.png)

The picture is the placed design (detailed placement, before the clock tree): the SRAM rows in purple, standard cells in green, the notch at the northeast corner.

## Status

The RTL, the reference model and the testbench are complete, and the flow runs from synthesis through placement on the designed floorplan. Clock tree, routing, GDS and a full sign-off run are in progress. **The block is not signed off.** The figures below come from the runs named in each row.

| Target (specification) | Measured | Run |
|---|---|---|
| Main clock 137.5 MHz at slow, 1.08 V, 125 C, with OCV | placed WNS +0.125 ns, TNS 0 (ideal clocks) | `make place`, RTL at `781b7d4` |
| Ring clock 50 MHz, asynchronous | met at placement | same |
| Hold at fast | not yet judged on a built tree | |
| Stage-6 slack kept for revision B (at least 0.6 ns or the clamp's delay) | 0.18 to 0.33 ns after detailed placement, **missed** | same; being restructured, see runs/stage6.rst |
| Trigger latency at most 11 cycles, equal for every protocol and slot | 11 cycles, spread 0 | `signoff run --only bench`, workload run |
| One word per cycle in every slot | 1.0 words per cycle | same |
| Starting utilization 53% | 53.11% of the L-shaped core | `make floorplan` |
| Static IR drop within 3% per rail | not yet run | |
| About 31,000 cells, SLOTS 3 to 5 | 28,234 cells at 4 slots | runs/slots.rst |
| Coverage 90% lines and branches | 99.9% lines, 98.5% branches | `signoff run --only coverage` |
| Mutants 85% and 70% caught | 26 of 30, 16 of 20 | `signoff run --only mutants` |

## Tools

The project needs the tools installed on the machine: the `signoff` command (sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. SRAM views are read in place from the kit.

## Test

The landing checks, which CI runs:

    scripts/ci.sh

They run `signoff run signoff/sbd.toml --only lock,design,bench,mutants`, the four-state reset check, the flow through global placement and scan stitching with the floorplan check, and `signoff run --early` on the placed database.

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
