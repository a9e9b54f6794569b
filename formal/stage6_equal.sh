#!/usr/bin/env bash
# Stage-6 units against release 1.3, both revisions
set -u
cd "$(dirname "$0")/.."

# The released RTL and the result the proofs must give
release=release-1.3
expect=PASS
case_patch=
if [ "${1:-}" = "--case" ]; then
    case_patch=tests/cases/stage6_wrong_permission.patch
    expect=FAIL
fi
seq=${STAGE6_SEQ:-4}
limit=${STAGE6_LIMIT:-900}

out=${PROOF_DIR:-build/proofs}/stage6${case_patch:+-case}
rm -rf "$out"
mkdir -p "$out"
for tool in yosys git patch timeout; do
    command -v $tool > /dev/null || { echo "stage6_equal: $tool is not on PATH"; exit 1; }
done

# Lay out both copies of each revision, B by the patch on each copy
units="sbd_sync_step sbd_bit_timing sbd_frame_decoder"
for side in released current; do
    mkdir -p "$out/a/$side/rtl" "$out/a/$side/tests/unit"
    for file in $units loop_stage; do
        if [ $file = loop_stage ]; then
            path=tests/unit/loop_stage.v
        else
            path=rtl/$file.v
        fi
        if [ $side = released ]; then
            git show "$release:$path" > "$out/a/$side/$path" || { echo "stage6_equal: no $release in the history"; exit 1; }
        else
            cp "$path" "$out/a/$side/$path"
        fi
    done
    if [ $side = released ]; then
        git show "$release:rtl/sbd_slot.v" > "$out/a/$side/rtl/sbd_slot.v"
        git show "$release:tests/unit/tb_loop.v" > "$out/a/$side/tests/unit/tb_loop.v"
        git show "$release:eco/revision_b.patch" > "$out/a/$side/revision_b.patch"
    else
        cp rtl/sbd_slot.v "$out/a/$side/rtl/"
        cp tests/unit/tb_loop.v "$out/a/$side/tests/unit/"
        cp eco/revision_b.patch "$out/a/$side/revision_b.patch"
    fi
done
if [ -n "$case_patch" ]; then
    patch -s -d "$out/a/current" -p1 < "$case_patch" || { echo "stage6_equal: $case_patch does not apply"; exit 1; }
    echo "stage6_equal: applied $case_patch to the current RTL"
fi
for side in released current; do
    mkdir -p "$out/b/$side"
    cp -r "$out/a/$side/rtl" "$out/a/$side/tests" "$out/b/$side/"
    patch -s -d "$out/b/$side" -p1 -i "$PWD/$out/a/$side/revision_b.patch" || { echo "stage6_equal: the $side revision B patch does not apply"; exit 1; }
done
echo "stage6_equal: revision B patch applied to both copies"

# Rename the released modules so that both copies can be read together
for revision in a b; do
    for unit in $units; do
        sed -e "s/\\bsbd_/released_sbd_/g" "$out/$revision/released/rtl/$unit.v" > "$out/$revision/released/rtl/$unit.renamed.v"
    done
done

# The lag count-down now counts down lag less 8, a register of its own, so its nets keep their names with
# another meaning and are left unmatched
{
    echo gen_less[1].minuend
    echo gen_less[1].difference
    echo gen_less[1].zeros
    echo gen_less[1].borrow_in
    for k in 0 1 2 3 4; do
        echo "gen_less[1].gen_block[$k].less"
    done
    for k in 0 1 2 3; do
        echo "gen_less[1].gen_block[$k].gen_next.zero"
    done
} > "$out/sbd_bit_timing_unmatched.txt"
: > "$out/sbd_frame_decoder_unmatched.txt"

# Prove one unit equal to its released copy, registers and outputs matched by name
failed=0
prove() {
    local revision=$1 unit=$2
    shift 2
    local released="" current=""
    for file in "$@"; do
        released="$released $out/$revision/released/rtl/$file.renamed.v"
        current="$current $out/$revision/current/rtl/$file.v"
    done
    local name=$revision-$unit
    cat > "$out/$name.ys" <<YOSYS
read_verilog $released
read_verilog $current
hierarchy -check
rename released_$unit released
rename $unit current
proc
opt_clean
flatten
async2sync
equiv_make -blacklist $out/${unit}_unmatched.txt released current equiv
hierarchy -top equiv
equiv_simple -seq $seq
equiv_induct -seq $seq
equiv_status -assert
YOSYS
    echo "stage6_equal: revision ${revision^^}: proving $unit equal to $release (seq $seq)"
    local result=FAIL
    timeout "$limit" yosys -q -l "$out/$name.log" "$out/$name.ys" > /dev/null 2>&1 && result=PASS
    if ! grep -q 'Of those cells' "$out/$name.log"; then
        echo "stage6_equal: revision ${revision^^}: $unit FAIL, the proof did not end within ${limit} s or did not run"
        failed=1
        return
    fi
    grep -E 'Found [0-9]+ \$equiv cells|Of those cells' "$out/$name.log" | sed "s/^ */stage6_equal: revision ${revision^^}: $unit: /"
    echo "stage6_equal: revision ${revision^^}: $unit $result"
    [ "$result" = PASS ] || failed=1
}

for revision in a b; do
    prove $revision sbd_bit_timing sbd_sync_step sbd_bit_timing
    prove $revision sbd_frame_decoder sbd_frame_decoder
done

result=$([ $failed -eq 0 ] && echo PASS || echo FAIL)
echo "stage6_equal: $result, expected $expect"
[ "$result" = "$expect" ]
