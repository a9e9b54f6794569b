#!/usr/bin/env bash
# Timing of one revision with the trial fill in its database
# Run as: [FILL_SPACING_UM='d [LAYER=d ...]'] [FILL_DRC=1] scripts/fill_trial.sh a|b
# 1. scripts/fill.py fills the revision's final GDS with the kit's fill patterns over the block's own outline
#    (build/fill/REV_filled.gds, and the rectangles in build/fill/REV_rects.txt).
# 2. scripts/fill_db.tcl copies the final database with the metal fill in it as wires of a grounded net
#    (build/fill/REV_ground.odb): the extraction ignores the database's own fill shapes (dbFill), and fill tied to
#    ground bounds a floating fill's capacitance from above.
# 3. The sign-off command times the copy: its timing group, with the revision's configuration and only files.odb
#    changed (build/fill/sbd_fill_REV.toml, out build/signoff/fill_REV).
# 4. scripts/stage6_slack.tcl extracts the copy at the slow corner and gives stage 6 of each slot.
# With FILL_DRC=1, the command's DRC then runs on the filled GDS with the kit's density rules on
# (build/fill/sbd_fill_drc_REV.toml, out build/signoff/fill_drc_REV).
set -u
cd "$(dirname "$0")/.."

rev=${1:-}
case "$rev" in
    a) config=signoff/sbd_150.toml; flow=build/flow; odb_line='build/flow/final.odb'; gds_line='build/flow/sbd.gds' ;;
    b) config=signoff/sbd_150_eco.toml; flow=build/flow_b; odb_line='$build_b/final.odb'; gds_line='$build_b/sbd.gds' ;;
    *) echo "fill_trial: FAIL, give the revision, a or b"; exit 1 ;;
esac
out=build/fill
jobs=${FILL_JOBS:-4}
# FILL_SPACING_UM (scripts/fill.py) makes a denser trial, with its own file names
tag=$rev${FILL_SPACING_UM:+_s$(echo $FILL_SPACING_UM | tr ' =' '_-')}
mkdir -p "$out"
for file in "$flow/final.odb" "$flow/sbd.gds" "$flow/final.def" "$config"; do
    if [ ! -s "$file" ]; then
        echo "fill_trial: FAIL, no $file"
        exit 1
    fi
done
failed=0

# Fill the GDS
if ! "${PYTHON_EXE:-python3}" -u scripts/fill.py "$flow/sbd.gds" "$flow/final.def" "$out/${tag}_filled.gds" \
        "$out/${tag}_rects.txt" "$out/${tag}_summary.txt" > "$out/${tag}_fill.log" 2>&1; then
    echo "fill_trial: FAIL, scripts/fill.py ($out/${tag}_fill.log)"
    exit 1
fi
sed 's/^/fill_trial: /' "$out/${tag}_summary.txt"

# Put the metal fill in a copy of the database
if ! FILL_DB_IN=$flow/final.odb FILL_RECTS=$out/${tag}_rects.txt FILL_DB_OUT=$out/${tag}_ground.odb FILL_AS=ground \
        openroad -no_init -exit scripts/fill_db.tcl > "$out/${tag}_db.log" 2>&1 \
        || ! grep -q "^fill_db: wrote" "$out/${tag}_db.log"; then
    echo "fill_trial: FAIL, scripts/fill_db.tcl ($out/${tag}_db.log)"
    exit 1
fi

# Run the sign-off command on a copy of the revision's configuration with one file changed
# Run as: command_on_copy COPY SED_EXPRESSION GROUP OUT_FOLDER LOG EXPECTED_LINE...
# A copy that lacks an expected line is not run.
command_on_copy() {
    local copy=$1 expression=$2 group=$3 folder=$4 log=$5
    shift 5
    sed "$expression" "$config" > "$copy"
    local expected
    for expected in "$@"; do
        if ! grep -qxF "$expected" "$copy"; then
            echo "fill_trial: FAIL, $config gave no line '$expected' in $copy"
            exit 1
        fi
    done
    signoff run "$copy" --only "$group" -j "$jobs" --out "$folder" > "$log" 2>&1
}

# The sign-off command's timing group on the copy
command_on_copy "$out/sbd_fill_${tag}.toml" "s|^odb = \"$odb_line\"|odb = \"$out/${tag}_ground.odb\"|" \
    timing "build/signoff/fill_$tag" "$out/${tag}_timing.log" "odb = \"$out/${tag}_ground.odb\""
grep -E "^(PASS|FAIL|figures)" "$out/${tag}_timing.log" | sed 's/^/fill_trial: /'
if ! grep -q "^PASS  slack" "$out/${tag}_timing.log"; then
    echo "fill_trial: FAIL, the command's slack check did not pass on the filled copy ($out/${tag}_timing.log)"
    failed=1
fi

# Stage 6 on the copy
stage6_env=(CHECK_DB=$out/${tag}_ground.odb)
[ "$rev" = b ] && stage6_env+=(CHECK_REVISION=b)
env "${stage6_env[@]}" openroad -no_init -threads "$jobs" -exit scripts/stage6_slack.tcl > "$out/${tag}_stage6.log" 2>&1
grep "^stage6_slack: slot" "$out/${tag}_stage6.log" | sed 's/^/fill_trial: /'
if ! grep -q "^stage6_slack: PASS" "$out/${tag}_stage6.log"; then
    echo "fill_trial: FAIL, stage 6 on the filled copy ($out/${tag}_stage6.log)"
    failed=1
fi

# The command's DRC and the kit's density rules on the filled GDS
if [ "${FILL_DRC:-0}" = 1 ]; then
    command_on_copy "$out/sbd_fill_drc_${tag}.toml" \
        "s|^gds = \"$gds_line\"|gds = \"$out/${tag}_filled.gds\"|; s|^extra_rules = true|extra_rules = true\ndensity = true|" \
        drc "build/signoff/fill_drc_$tag" "$out/${tag}_drc.log" "density = true" "gds = \"$out/${tag}_filled.gds\""
    grep -E "^(PASS|FAIL)|fail |note:|^SIGNOFF" "$out/${tag}_drc.log" | sed 's/^/fill_trial: /'
    # The density rules measure over the bounding box, whose notch is empty, so this step's verdict is printed
    # for the record (runs/density.rst) and does not decide the trial; a run that gave no verdict fails it.
    if ! grep -qE "^(PASS|FAIL)  drc" "$out/${tag}_drc.log"; then
        echo "fill_trial: FAIL, the command's DRC gave no verdict on the filled GDS ($out/${tag}_drc.log)"
        failed=1
    fi
fi

if [ "$failed" != 0 ]; then
    echo "fill_trial: FAIL"
    exit 1
fi
echo "fill_trial: PASS"
