#!/usr/bin/env bash
# Trigger and drain paths against release 1.3
set -u
cd "$(dirname "$0")/.."

# The released RTL, and the result the proofs must give
release=release-1.3
expect=PASS
case_patch=
if [ "${1:-}" = "--case" ]; then
    case_patch=tests/cases/paths_equal_wrong_bit.patch
    expect=FAIL
fi
seq=${PROOF_SEQ:-2}
limit=${PROOF_SECONDS:-1800}

out=${PROOF_DIR:-build/proofs}/paths${case_patch:+-case}
rm -rf "$out"
mkdir -p "$out/rtl" "$out/release/rtl"
for tool in yosys git patch timeout; do
    command -v $tool > /dev/null || { echo "paths_equal: $tool is not on PATH"; exit 1; }
done
for file in $(cat rtl/files.f); do
    git show "$release:$file" > "$out/release/$file" || { echo "paths_equal: no $release in the history"; exit 1; }
done
cp $(cat rtl/files.f) "$out/rtl/"

# Keep release 1.3's stage-6 units on both sides
# formal/stage6_equal.sh proves the restructured ones equal at their ports, and their new registers would need a
# deeper induction than this whole-block proof runs.
for file in sbd_bit_timing.v sbd_frame_decoder.v sbd_sync_step.v; do
    cp "$out/release/rtl/$file" "$out/rtl/$file"
done
if [ -n "$case_patch" ]; then
    patch -s -d "$out" -p1 < "$case_patch" || { echo "paths_equal: $case_patch does not apply"; exit 1; }
    echo "paths_equal: applied $case_patch"
fi

# Model the clock-gate cell as a plain AND, so that both sides share each gated clock
# The proofs step every register on each cycle whatever its clock, so the latch adds nothing to them.
cat > "$out/clock_gate_model.v" <<VERILOG
module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);
    assign GCLK = CLK & (GATE | SCE);
endmodule
VERILOG

# Prove one module, or the whole block, equal to its released copy, registers matched by name
# Both sides' SRAM boxes drive the same matched read data, but a box can keep a copy on each side, and
# the induction has no model for it. The induction leaves the boxes out, so that a difference ends as an
# unproven cell and not as an error.
failed=0
released_expose=
current_expose=
copies=
prove() {
    local top=$1 name=$2
    shift 2
    local files=$*
    local released=$(for file in $files; do echo "$out/release/rtl/$file"; done)
    local current=$(for file in $files; do echo "$out/rtl/$file"; done)
    cat > "$out/$name.ys" <<YOSYS
read_verilog -lib formal/macros.v
read_verilog $out/clock_gate_model.v
read_verilog $(echo $released)
hierarchy -top $top
proc
opt_clean
flatten
${released_expose:+expose $released_expose}
rename $top released
design -stash released
read_verilog -lib formal/macros.v
read_verilog $out/clock_gate_model.v
read_verilog $(echo $current)
hierarchy -top $top
proc
opt_clean
flatten
${current_expose:+expose $current_expose}
rename $top current
design -stash current
design -copy-from released -as released released
design -copy-from current -as current current
async2sync
equiv_make released current equiv
hierarchy -top equiv
$copies
equiv_simple -seq $seq
equiv_induct -seq $seq -ignore-unknown-cells
equiv_status -assert
YOSYS
    echo "paths_equal: proving $top equal to $release (-seq $seq)"
    local start=$SECONDS
    local result=FAIL
    timeout "$limit" yosys -q -l "$out/$name.log" "$out/$name.ys" > /dev/null 2>&1
    local code=$?
    [ $code -eq 0 ] && result=PASS
    if [ $code -eq 124 ]; then
        echo "paths_equal: $top FAIL, the proof did not end within $limit s"
        failed=1
        return
    fi
    grep -q 'Of those cells' "$out/$name.log" || { echo "paths_equal: $top FAIL, the proof did not run"; failed=1; return; }
    grep -E 'Of those cells' "$out/$name.log" | sed "s/^ */paths_equal: $top: /"
    grep -E '^ *Unproven \$equiv' "$out/$name.log" | head -5 | sed "s/^ */paths_equal: $top: /"
    echo "paths_equal: $top $result ($((SECONDS - start)) s)"
    [ "$result" = PASS ] || failed=1
}

# Check the drain alone with its grant and space shown on both sides
# The grant is now internal and space an output, so each side exposes the other's port.
released_expose=w:space
current_expose=w:grant
prove sbd_record_drain record_drain sbd_record_drain.v
released_expose=
current_expose=

# Check the writer alone
prove sbd_record_writer record_writer sbd_sram_tp.v sbd_record_writer.v

# Match each slot's copy of the last grant to the drain's register
# A copy has no name in release 1.3. Without its own equivalence the induction can start from a copy that
# differs from the drain's and reach a grant that release 1.3 never gives, at any depth, because the
# pending bits can stay low.
slots=$(sed -n 's/^ *parameter SLOTS *= *\([0-9]*\).*/\1/p' rtl/sbd.v)
copies="cd equiv"
for ((slot = 0; slot < slots; slot++)); do
    copies+=$'\n'"equiv_add \\u_record_drain.last_grant_gold \\gen_slot[$slot].u_slot.last_grant_gate"
done
copies+=$'\ncd ..'
echo "paths_equal: $slots copies of the last grant matched to u_record_drain.last_grant"

# Check the whole block for the hit marks, which cross from the match units into the combine, and for the
# grant that each slot forms beside its writer
prove sbd block $(sed 's|^rtl/||' rtl/files.f)

result=$([ $failed -eq 0 ] && echo PASS || echo FAIL)
echo "paths_equal: $result, expected $expect"
[ "$result" = "$expect" ]
