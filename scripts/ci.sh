#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
source scripts/steps.sh

# Check the tools first
step tools bash -c 'for tool in yosys openroad verilator iverilog signoff make python3; do command -v $tool >/dev/null || { echo "missing $tool"; exit 1; }; done'

# Run the function checks on the RTL, coverage included since the RTL freeze
step function signoff run signoff/sbd_150.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# Check that no control output is unknown after reset
step reset-x bash tb/reset_x.sh

# Run the flow through global placement and scan stitching, with its set-up, macro and supply checks
step flow make ci-flow NUM_CORES="$jobs"

# Hold the placed design and the settings to the floorplan and scan targets
step floorplan make check-floorplan NUM_CORES="$jobs"

# Judge constraints on the placed database
step early signoff run signoff/sbd_150.toml -j "$jobs" --early build/flow/scan.odb --out build/signoff/ci-early

finish ci
