#!/usr/bin/env bash
# Revision A's changed modules against the frozen RTL
set -u
cd "$(dirname "$0")/.."

# The RTL as frozen before the late change's boundary, and the result the proofs must give
frozen=9c09a5a
expect=PASS
case_patch=
if [ "${1:-}" = "--case" ]; then
    case_patch=tests/cases/boundary_wrong_count.patch
    expect=FAIL
fi

out=${PROOF_DIR:-build/proofs}/boundary${case_patch:+-case}
rm -rf "$out"
mkdir -p "$out/rtl" "$out/frozen"
for tool in yosys git patch; do
    command -v $tool > /dev/null || { echo "boundary: $tool is not on PATH"; exit 1; }
done
for file in sbd_bit_timing.v sbd_record_writer.v; do
    git show "$frozen:rtl/$file" > "$out/frozen/$file" || { echo "boundary: no $frozen in the history"; exit 1; }
done
cp rtl/sbd_bit_timing.v rtl/sbd_sync_step.v rtl/sbd_record_writer.v "$out/rtl/"
if [ -n "$case_patch" ]; then
    patch -s -d "$out" -p1 < "$case_patch" || { echo "boundary: $case_patch does not apply"; exit 1; }
    echo "boundary: applied $case_patch"
fi

# The step adder's block sums and the step count differ without a falling edge, where revision A's new step
# count is held at 0 and the adder's result is not selected, so they are left unmatched
{
    echo step_count
    echo step
    for r in 0 1; do
        for k in 0 1; do
            echo "gen_step[$r].gen_block[$k].sum_0"
            echo "gen_step[$r].gen_block[$k].sum_1"
        done
        echo "gen_step[$r].low_total"
        echo "gen_step[$r].carry"
        echo "gen_step[$r].upper_total"
    done
} > "$out/bit_timing_unmatched.txt"
: > "$out/record_writer_unmatched.txt"

# Prove one module equal to its frozen copy, every register and output matched by name
failed=0
prove() {
    local module=$1 name=$2
    shift 2
    cat > "$out/$name.ys" <<YOSYS
read_verilog -lib formal/macros.v
read_verilog rtl/sbd_sram_tp.v
read_verilog $out/frozen/$module.v
rename $module frozen
read_verilog $*
rename $module current
proc
opt_clean
flatten
hierarchy -check
async2sync
equiv_make -blacklist $out/${name}_unmatched.txt frozen current equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YOSYS
    echo "boundary: proving $module equal to $frozen"
    local result=FAIL
    yosys -q -l "$out/$name.log" "$out/$name.ys" > /dev/null 2>&1 && result=PASS
    grep -q 'Of those cells' "$out/$name.log" || { echo "boundary: FAIL, the proof of $module did not run"; failed=1; return; }
    grep -E 'Of those cells' "$out/$name.log" | sed "s/^ */boundary: $module: /"
    echo "boundary: $module $result"
    [ "$result" = PASS ] || failed=1
}
prove sbd_bit_timing bit_timing "$out/rtl/sbd_sync_step.v" "$out/rtl/sbd_bit_timing.v"
prove sbd_record_writer record_writer "$out/rtl/sbd_record_writer.v"

result=$([ $failed -eq 0 ] && echo PASS || echo FAIL)
echo "boundary: $result, expected $expect"
[ "$result" = "$expect" ]
