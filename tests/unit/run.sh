#!/usr/bin/env bash
# Stage 4 to 6 unit test, both revisions
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/loop/unit
mkdir -p "$out"
passed=0
failed=0

# Count one step
check() {
    local name=$1
    shift
    if "$@"; then
        passed=$((passed + 1))
        echo "unit: $name: pass"
    else
        failed=$((failed + 1))
        echo "unit: $name: FAIL"
    fi
}

# Patch a copy of the sources to revision B
echo "unit: applying eco/revision_b.patch to a copy of rtl and tests"
rm -rf "$out/revision_b"
mkdir -p "$out/revision_b"
cp -r rtl tests "$out/revision_b/"
check "revision B patch" patch -s -d "$out/revision_b" -p1 -i "$PWD/eco/revision_b.patch"

for revision in A B; do
    root=.
    if [ "$revision" = B ]; then
        root=$out/revision_b
    fi
    sources="$root/rtl/sbd_edge_filter.v $root/rtl/sbd_sync_step.v $root/rtl/sbd_bit_timing.v $root/rtl/sbd_frame_decoder.v"

    echo "unit: revision $revision: reading with Verilator, Yosys and slang"
    for file in $sources; do
        check "revision $revision lint $(basename "$file")" verilator --lint-only -Wall -y "$root/rtl" "$file"
    done
    check "revision $revision read_verilog" yosys -q -p "read_verilog $sources $root/tests/unit/loop_stage.v; hierarchy -check -top loop_stage"
    check "revision $revision read_slang" yosys -q -p "read_slang $sources $root/tests/unit/loop_stage.v; hierarchy -check -top loop_stage"

    echo "unit: revision $revision: simulating"
    iverilog -g2005 -o "$out/tb_loop_$revision.vvp" "$root/tests/unit/tb_loop.v" "$root/tests/unit/loop_stage.v" $sources
    vvp -n "$out/tb_loop_$revision.vvp" | tee "$out/tb_loop_$revision.log"
    check "revision $revision bench" grep -q "^PASS" "$out/tb_loop_$revision.log"
done

echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
