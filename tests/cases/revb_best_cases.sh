#!/usr/bin/env bash
# Bad inputs for flow/scripts/revb_best_round.sh, each of which must fail, and one good case that must keep the
# best round: candidates are made of placeholder files in a scratch folder, no database is read.
set -u
cd "$(dirname "$0")/../.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# One candidate: placeholder files and a report with the round's figures (setup, fill setup; hold 0.04 and 0.05)
candidate() {
    local folder=$1 name=$2 setup=$3 fsetup=$4
    mkdir -p "$folder/reports"
    for file in $name.odb $name.def $name.v ${name}_slow.spef ${name}_fast.spef; do echo "$name" > "$folder/$file"; done
    printf 'final_extracted_wns_ns %s\nfinal_extracted_hold_wns_ns 0.04\nfinal_filled_wns_ns %s\nfinal_filled_hold_wns_ns 0.05\n' \
        "$setup" "$fsetup" > "$folder/reports/$name.txt"
}
three() {
    rm -rf "$1"
    candidate "$1" extra1 0.008 -0.046
    candidate "$1" extra2 -0.074 -0.157
    candidate "$1" final -0.025 -0.081
}

failed=0
expect() {
    local want=$1 label=$2
    shift 2
    if "$@" > "$scratch/log" 2>&1; then got=pass; else got=fail; fi
    if [ "$got" = "$want" ]; then
        echo "revb_best_cases: $label: $got, as it must"
    else
        echo "revb_best_cases: $label: $got where it must $want"; cat "$scratch/log"; failed=1
    fi
}

three "$scratch/good"
expect pass "three rounds" flow/scripts/revb_best_round.sh "$scratch/good"
if [ "$(cat "$scratch/good/final.odb")" != extra1 ] || [ "$(cat "$scratch/good/extra3.odb")" != final ]; then
    echo "revb_best_cases: three rounds: the best round was not moved to final"; failed=1
fi

three "$scratch/unparsed"
echo "final_filled_wns_ns n/a" >> "$scratch/unparsed/reports/extra2.txt"
expect fail "unparsed figure" flow/scripts/revb_best_round.sh "$scratch/unparsed"

three "$scratch/missing"
rm "$scratch/missing/extra1_fast.spef"
expect fail "missing extraction" flow/scripts/revb_best_round.sh "$scratch/missing"

three "$scratch/nofinal"
rm "$scratch/nofinal/final.odb"
expect fail "no final database" flow/scripts/revb_best_round.sh "$scratch/nofinal"

expect fail "no folder" flow/scripts/revb_best_round.sh "$scratch/none"

if [ $failed = 0 ]; then echo "revb_best_cases: PASS"; else echo "revb_best_cases: FAIL"; exit 1; fi
