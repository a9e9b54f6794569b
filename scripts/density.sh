#!/usr/bin/env bash
# Layer density of a GDS
# Run as: scripts/density.sh GDS [OUTPUT_FOLDER]
set -u

gds=${1:-}
out=${2:-build/checks/density}
deck=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
if [ ! -s "$gds" ]; then
    echo "density: FAIL, no GDS '$gds'"
    exit 1
fi
if [ ! -f "$deck" ]; then
    echo "density: FAIL, no density deck at '$deck'"
    exit 1
fi

# Run only the kit's density rules
rm -rf "$out"
mkdir -p "$out"
echo "density: running the kit's density rules on $gds"
python3 "$deck" --path="$gds" --topcell=sbd --density_only --density_thr="${DENSITY_THREADS:-4}" \
    --run_dir="$out" > "$out/run.log" 2>&1
status=$?

# Report each layer, then the rules that fail
report=$(ls "$out"/*_density.log 2>/dev/null | head -1)
if [ -z "$report" ] || ! grep -q "Density %" "$report"; then
    echo "density: FAIL, the deck wrote no density report (status $status, $out/run.log)"
    exit 1
fi
grep "Density %" "$report" | sed 's/^.* : /density: /'
violated=$(sed -n 's/.*Violated rules are : //p' "$out/run.log" | head -1)
if [ -n "$violated" ] || [ "$status" -ne 0 ]; then
    echo "density: FAIL, rules missed: ${violated:-none named, deck status $status}"
    exit 1
fi
echo "density: PASS"
