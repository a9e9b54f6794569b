#!/usr/bin/env bash
# Copy of a routed database with the chip's fill in it, tied to ground, for the timing ECO's extraction
# Run as: FILL_SPACING_UM='d [LAYER=d ...]' flow/scripts/fill_copy.sh IN.odb IN.def PREFIX
# The fill is the fill trial's (scripts/fill.py, scripts/fill_db.tcl): the kit's patterns over the block's own
# outline, d um between metal fill shapes. The database's GDS is streamed from its DEF, and the six metal layers
# are filled by six processes side by side; Activ and GatPoly lie below every wire and are not filled here.
# Writes PREFIX.gds, PREFIX_rects.txt, PREFIX_ground.odb and PREFIX.md5 (the md5 of IN.odb that the copy is of).
set -u
cd "$(dirname "$0")/../.."

if [ $# != 3 ]; then
    echo "fill_copy: FAIL, usage: fill_copy.sh IN.odb IN.def PREFIX"
    exit 1
fi
database=$1 def=$2 prefix=$3
for file in "$database" "$def"; do
    if [ ! -s "$file" ]; then
        echo "fill_copy: FAIL, no $file"
        exit 1
    fi
done
if [ -z "${FILL_SPACING_UM:-}" ]; then
    echo "fill_copy: FAIL, FILL_SPACING_UM is not set"
    exit 1
fi
platform=$FLOW_HOME/platforms/ihp-sg13g2
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
sram_names="RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"
folder=$(dirname "$prefix")
rm -f "$prefix.md5" "$prefix.gds" "${prefix}_rects.txt" "${prefix}_ground.odb"

# Stream the GDS as the flow's GDS stage does
lefs=()
gds=("$platform/gds/sg13g2_stdcell.gds")
for sram in $sram_names; do
    lefs+=("$srams/lef/$sram.lef")
    gds+=("$srams/gds/$sram.gds")
done
if ! python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/sg13g2.lyt" \
        --output "$prefix.lyt" --reference-dir "$folder" --map-files "$platform/sg13g2.map" \
        --lef-files "$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef" "${lefs[@]}" \
        > "${prefix}_gds.log" 2>&1; then
    echo "fill_copy: FAIL, klayout technology (${prefix}_gds.log)"
    exit 1
fi
if ! GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
        klayout -zz -rd design_name=sbd -rd in_def="$def" -rd seal_file= -rd layer_map= \
        -rd in_files="${gds[*]}" -rd out_file="$prefix.gds" -rd tech_file="$prefix.lyt" \
        -r "$FLOW_HOME/util/def2stream.py" >> "${prefix}_gds.log" 2>&1 || [ ! -s "$prefix.gds" ]; then
    echo "fill_copy: FAIL, GDS of $def (${prefix}_gds.log)"
    exit 1
fi

# Fill each metal layer in a process of its own
pids=()
layers=(Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1)
for layer in "${layers[@]}"; do
    FILL_LAYERS=$layer "${PYTHON_EXE:-python3}" -u scripts/fill.py "$prefix.gds" "$def" - \
        "${prefix}_rects_$layer.txt" > "${prefix}_fill_$layer.log" 2>&1 &
    pids+=($!)
done
failed=0
for index in "${!pids[@]}"; do
    if ! wait "${pids[$index]}"; then
        echo "fill_copy: FAIL, scripts/fill.py on ${layers[$index]} (${prefix}_fill_${layers[$index]}.log)"
        failed=1
    fi
done
[ "$failed" = 0 ] || exit 1
for layer in "${layers[@]}"; do
    if ! grep -q "^$layer " "${prefix}_rects_$layer.txt"; then
        echo "fill_copy: FAIL, no $layer fill in ${prefix}_rects_$layer.txt"
        exit 1
    fi
    grep -h "^$layer:" "${prefix}_fill_$layer.log" | sed 's/^/fill_copy: /'
done
cat "${prefix}_rects_"*.txt > "${prefix}_rects.txt"
rm -f "${prefix}_rects_"*.txt

# Put the fill in a copy of the database as wires of a grounded net
if ! FILL_DB_IN=$database FILL_RECTS=${prefix}_rects.txt FILL_DB_OUT=${prefix}_ground.odb FILL_AS=ground \
        openroad -no_init -exit scripts/fill_db.tcl > "${prefix}_db.log" 2>&1 \
        || ! grep -q "^fill_db: wrote" "${prefix}_db.log"; then
    echo "fill_copy: FAIL, scripts/fill_db.tcl (${prefix}_db.log)"
    exit 1
fi
md5sum < "$database" | cut -d' ' -f1 > "$prefix.md5"
echo "fill_copy: wrote ${prefix}_ground.odb"
