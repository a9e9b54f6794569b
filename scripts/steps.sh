# Counted steps, sourced by the check scripts

passed=0
open=0
failed=0
failures=()
opens=()

# Run one step and count it
# A step that passes while it prints "  OPEN (pending KEY) ..." lines, for misses that stand in the pending list,
# counts as open: not failed, and not signed off.
step() {
    local name=$1
    shift
    echo "== $name: $*"
    local start=$SECONDS
    local log
    log=$(mktemp)
    "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    local listed
    listed=$(grep -c '^  OPEN (pending ' "$log")
    rm -f "$log"
    if [ "$status" -ne 0 ]; then
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name: FAIL ($((SECONDS - start)) s)"
    elif [ "$listed" -gt 0 ]; then
        open=$((open + 1))
        opens+=("$name")
        echo "== $name: open, $listed pending item(s) ($((SECONDS - start)) s)"
    else
        passed=$((passed + 1))
        echo "== $name: pass ($((SECONDS - start)) s)"
    fi
}

# Print the failed and open steps and the counts, and fail if any step failed
finish() {
    local script=$1
    for name in "${failures[@]}"; do
        echo "failed: $name"
    done
    for name in "${opens[@]}"; do
        echo "open: $name"
    done
    echo "$script: $passed passed, $open open, $failed failed"
    [ "$failed" -eq 0 ]
}
