#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    echo "== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# Check the tools first
step tools bash -c 'for tool in yosys openroad verilator iverilog signoff make python3; do command -v $tool >/dev/null || { echo "missing $tool"; exit 1; }; done'

# Run the function checks on the RTL
step function signoff run signoff/sbd.toml -j "$jobs" --only lock,design,bench,mutants --out build/signoff/ci-function

# Check that no control output is unknown after reset
step reset-x bash tb/reset_x.sh

# Run the flow through global placement and scan stitching, with the floorplan check
step flow make ci-flow NUM_CORES="$jobs"

# Judge constraints on the placed database
step early signoff run signoff/sbd.toml -j "$jobs" --early build/flow/scan.odb --out build/signoff/ci-early

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
