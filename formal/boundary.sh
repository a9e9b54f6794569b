#!/usr/bin/env bash
# Revision A's bit timing against the frozen RTL
set -u
cd "$(dirname "$0")/.."

# The bit timing as frozen before the late change's boundary, and the result the proof must give
frozen=9c09a5a
expect=PASS
case_patch=
if [ "${1:-}" = "--case" ]; then
    case_patch=tests/cases/boundary_wrong_count.patch
    expect=FAIL
fi

out=${PROOF_DIR:-build/proofs}/boundary${case_patch:+-case}
rm -rf "$out"
mkdir -p "$out/rtl"
for tool in yosys git patch; do
    command -v $tool > /dev/null || { echo "boundary: $tool is not on PATH"; exit 1; }
done
git show "$frozen:rtl/sbd_bit_timing.v" > "$out/frozen_bit_timing.v" || { echo "boundary: no $frozen in the history"; exit 1; }
cp rtl/sbd_bit_timing.v rtl/sbd_sync_step.v "$out/rtl/"
if [ -n "$case_patch" ]; then
    patch -s -d "$out" -p1 < "$case_patch" || { echo "boundary: $case_patch does not apply"; exit 1; }
    echo "boundary: applied $case_patch"
fi

# Match every register and output by name
# The step adder's block sums and the step count differ without a falling edge, where revision A's new step
# count is held at 0 and the adder's result is not selected, so they are left unmatched.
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
} > "$out/unmatched.txt"
cat > "$out/equiv.ys" <<YOSYS
read_verilog $out/frozen_bit_timing.v
rename sbd_bit_timing frozen
read_verilog $out/rtl/sbd_sync_step.v $out/rtl/sbd_bit_timing.v
rename sbd_bit_timing boundary
proc
opt_clean
flatten boundary
hierarchy -check
async2sync
equiv_make -blacklist $out/unmatched.txt frozen boundary equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YOSYS

echo "boundary: proving rtl/sbd_bit_timing.v with sbd_sync_step equal to $frozen"
if yosys -q -l "$out/equiv.log" "$out/equiv.ys" > /dev/null 2>&1; then result=PASS; else result=FAIL; fi
grep -E 'Of those cells' "$out/equiv.log" | sed 's/^ */boundary: /'
grep -q 'Of those cells' "$out/equiv.log" || { echo "boundary: FAIL, the proof did not run"; exit 1; }
echo "boundary: $result, expected $expect"
[ "$result" = "$expect" ]
