#!/usr/bin/env bash
# Keep revision B's best timing ECO round as final
# Run as: flow/scripts/revb_best_round.sh BUILD_B
# The extra rounds (Makefile, revb_extra_rounds) each route every net again, and a round can end worse than its
# input without or with the chip's fill. The candidates are the last round (final.*) and the inputs of the extra
# rounds (extra1.*, extra2.*, each the output of the round before it, and any extraN.* that an earlier run of this
# script moved aside). Each is judged by its own extraction in
# reports/NAME.txt: hold must be met without and with the fill, and the candidate whose worse setup figure of the
# two views is highest is kept; on a tie the later round is kept. A kept earlier round is moved to final.*, and the
# last round's files are moved to the next free extraN.* name, so nothing is deleted.
# Writes BUILD_B/reports/best.txt; ends with status 1 when a report or figure is missing.
set -u

if [ $# != 1 ] || [ ! -d "$1" ]; then
    echo "revb_best_round: FAIL, usage: revb_best_round.sh BUILD_B"
    exit 1
fi
build=$1
report=$build/reports/best.txt
files="NAME.odb NAME.def NAME.v NAME_slow.spef NAME_fast.spef NAME_fill_slow.spef NAME_fill_fast.spef
  NAME_fill_spef.md5 reports/NAME.txt reports/NAME_drc.rpt reports/NAME_antennas.rpt reports/NAME_violators.txt"
required="NAME.odb NAME.def NAME.v NAME_slow.spef NAME_fast.spef reports/NAME.txt"

# The figures of one candidate: the report of the round that wrote NAME.odb names them final_*
figure() {
    sed -n "s/^final_$2 //p" "$build/reports/$1.txt" | tail -1
}

rm -f "$report"
best= best_score= candidates=()
names=$(cd "$build" && ls | sed -n 's/^\(extra[0-9]*\)\.odb$/\1/p' | sort -V)
for name in $names final; do
    [ -e "$build/$name.odb" ] || continue
    for file in $required; do
        path=$build/${file//NAME/$name}
        if [ ! -s "$path" ]; then
            echo "revb_best_round: FAIL, no $path"
            exit 1
        fi
    done
    setup=$(figure $name extracted_wns_ns) hold=$(figure $name extracted_hold_wns_ns)
    fsetup=$(figure $name filled_wns_ns) fhold=$(figure $name filled_hold_wns_ns)
    for value in "$setup" "$hold" "$fsetup" "$fhold"; do
        if ! [[ $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
            echo "revb_best_round: FAIL, figures of $name unparsed in $build/reports/$name.txt"
            exit 1
        fi
    done
    score=$(awk -v a="$setup" -v b="$fsetup" 'BEGIN { print (a < b ? a : b) }')
    held=$(awk -v a="$hold" -v b="$fhold" 'BEGIN { print (a >= 0 && b >= 0) ? 1 : 0 }')
    line="$name: setup $setup ns, hold $hold ns, with fill $fsetup and $fhold ns"
    candidates+=("$line")
    echo "revb_best_round: $line"
    if [ "$held" = 1 ] && { [ -z "$best" ] || awk -v a="$score" -v b="$best_score" 'BEGIN { exit !(a >= b) }'; }; then
        best=$name best_score=$score
    fi
done
if [ ${#candidates[@]} = 0 ] || [ ! -e "$build/final.odb" ]; then
    echo "revb_best_round: FAIL, no final.odb in $build"
    exit 1
fi
if [ -z "$best" ]; then
    # No candidate meets hold: keep the last round, as before this step
    best=final
fi

if [ "$best" != final ]; then
    spare=1
    while [ -e "$build/extra$spare.odb" ]; do spare=$((spare + 1)); done
    for file in $files; do
        from=$build/${file//NAME/final} to=$build/${file//NAME/extra$spare}
        [ -e "$from" ] && { mv "$from" "$to" || exit 1; }
    done
    for file in $files; do
        from=$build/${file//NAME/$best} to=$build/${file//NAME/final}
        [ -e "$from" ] || continue
        mv "$from" "$to" || exit 1
        touch "$to"
    done
    kept="$best (moved to final; the last round moved to extra$spare)"
else
    kept="final (the last round)"
fi
{
    printf '%s\n' "${candidates[@]}"
    echo "kept $kept, the worse setup figure of its two views $best_score ns"
} > "$report"
echo "revb_best_round: kept $kept"
