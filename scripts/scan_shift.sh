#!/usr/bin/env bash
# Scan shift simulation
set -u
cd "$(dirname "$0")/.."

database=${1:-}
case_file=${2:-}

fail() {
    echo "scan_shift: FAIL, $*"
    exit 1
}

# Check the inputs and tools
[ -n "$database" ] || fail "usage: scripts/scan_shift.sh DATABASE [CASE.tcl]"
[ -s "$database" ] || fail "no database $database"
[ -z "$case_file" ] || [ -s "$case_file" ] || fail "no case $case_file"
for tool in openroad iverilog vvp; do
    command -v $tool > /dev/null || fail "missing $tool"
done
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
[ -d "$cells" ] && [ -d "$sram" ] || fail "no kit models under $PDK_ROOT"

out=build/checks/scan_shift/$(basename "$database" .odb)
if [ -n "$case_file" ]; then
    name=$(basename "$case_file" .tcl)
    out=${out}_${name#scan_shift_}
fi
rm -rf "$out"
mkdir -p "$out"

# Write the netlist and count each chain's flops
echo "scan_shift: netlist from $database"
SCAN_DB=$database SCAN_CASE=$case_file SCAN_OUT=$out \
    openroad -no_init -threads 4 -exit scripts/scan_shift_netlist.tcl > "$out/netlist.log" 2>&1
grep "^scan_shift:" "$out/netlist.log"
[ -s "$out/sbd.v" ] && [ -s "$out/chains.txt" ] || fail "no netlist, see $out/netlist.log"

# Put the delayed flop models in
sed -E 's/^( +)sg13g2_(sdfrbpq_[12]) /\1scan_shift_\2 /' "$out/sbd.v" > "$out/sbd_shift.v"
others=$(grep -oE '^ +sg13g2_s?df[a-z0-9_]+' "$out/sbd_shift.v" | sort -u | tr -d ' ' | tr '\n' ' ')
[ -z "$others" ] || fail "flops without a delayed model: $others"
echo "scan_shift: $(grep -cE '^ +scan_shift_sdfrbpq' "$out/sbd_shift.v") flops take the delayed model"

# Compile with the kit's models
echo "scan_shift: compiling"
iverilog -g2012 -DFUNCTIONAL -o "$out/shift.vvp" -s scan_shift_tb tb/scan_shift_tb.v tb/scan_shift_cells.v \
    "$out/sbd_shift.v" \
    -l "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    -l "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    -l "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    -l "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    -l "$cells/sg13g2_stdcell.v" \
    -l "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1
[ -s "$out/shift.vvp" ] || { grep -v "sorry: ifnone" "$out/build.log" | head -10; fail "no build"; }

# Shift every chain
lengths=$(awk '{ printf "+length%d=%d ", $2, $4 }' "$out/chains.txt")
echo "scan_shift: simulating with $lengths"
timeout 900 vvp -n "$out/shift.vvp" $lengths | tee "$out/sim.log"
grep -q "^SCAN SHIFT PASS$" "$out/sim.log" || fail "see $out/sim.log"
echo "scan_shift: PASS"
