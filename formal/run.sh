#!/usr/bin/env bash
# Proofs of the mutant survivors
set -u
cd "$(dirname "$0")/.."

out=${PROOF_DIR:-build/proofs}

# Proof, mutant patch (- for none) and the result it must give
proofs=(
    "record_writer formal/mutants/106.patch PASS"
    "frame_decoder formal/mutants/25.patch PASS"
    "frame_decoder_allow formal/mutants/23.patch PASS"
    "ring_spacing - PASS"
    "match_reset formal/mutants/98.patch PASS"
)

# The bad cases: an observable mutation that the record writer's proof must reject, one that the frame decoder's
# proof with FREE_ALLOW must reject, and mutant 25 there, since that proof holds gap_return equal
if [ "${1:-}" = "--case" ]; then
    proofs=(
        "record_writer tests/cases/mutant_observable.patch FAIL"
        "frame_decoder_allow tests/cases/mutant_allow_timed.patch FAIL"
        "frame_decoder_allow formal/mutants/25.patch FAIL"
    )
fi

for tool in sby yosys yosys-smtbmc yosys-abc yices-smt2 patch; do
    command -v $tool > /dev/null || { echo "run.sh: $tool is not on PATH"; exit 1; }
done

mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failed=0

for entry in "${proofs[@]}"; do
    read -r name patch expect <<< "$entry"
    tag=$( [ "$patch" = - ] && echo original || basename "$patch" .patch)
    stage=$out/$name-$tag
    rm -rf "$stage"
    mkdir -p "$stage/rtl" "$stage/mutant" "$stage/patched/rtl"

    # Stage the original RTL and the proof files
    cp rtl/*.v "$stage/rtl/"
    cp formal/macros.v formal/proof_top.v formal/clock_gate_model.v formal/*.sby formal/*.sv "$stage/"

    # Apply the mutation to a copy and rename its module
    if [ "$patch" != - ]; then
        file=$(sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' "$patch" | head -n 1)
        if [ -z "$file" ] || [ ! -f "$file" ]; then
            echo "FAIL $name $tag: the patch names no RTL file"
            echo "$name $tag FAIL no file" >> "$summary"
            failed=1
            continue
        fi
        module=$(basename "$file" .v)
        cp "$file" "$stage/patched/rtl/"
        if ! patch -s -p1 -d "$stage/patched" < "$patch"; then
            echo "FAIL $name $tag: $patch does not apply to $file"
            echo "$name $tag FAIL patch" >> "$summary"
            failed=1
            continue
        fi
        sed "s/^module $module\b/module ${module}_mutant/" "$stage/patched/$file" > "$stage/mutant/${module}_mutant.v"
    fi

    # Prove
    echo "proof $name, mutation $patch"
    start=$(date +%s)
    (cd "$stage" && sby -f $name.sby > sby.log 2>&1)
    seconds=$(( $(date +%s) - start ))
    status=$(awk '{print $1; exit}' "$stage/$name/status" 2>/dev/null)
    status=${status:-ERROR}
    grep -E 'summary: (engine|successful|counterexample|  failed)|DONE' "$stage/sby.log" | sed 's/^SBY [0-9:]* \[[^]]*\] /    /'
    echo "$name $tag $status ${seconds}s" >> "$summary"

    # Only the expected status counts: ERROR, UNKNOWN or a time-out is never a pass
    if [ "$status" = "$expect" ]; then
        echo "ok $name $tag: $status after $seconds s"
    else
        echo "FAIL $name $tag: $status after $seconds s, expected $expect"
        failed=1
    fi
done

echo "summary in $summary"
exit $failed
