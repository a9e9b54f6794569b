#!/usr/bin/env bash
# Trigger and drain paths of the whole block at the slow corner
set -euo pipefail
cd "$(dirname "$0")/../.."

# Take the RTL of the working tree, or of a commit named by --at
at=
if [ "${1:-}" = "--at" ]; then
    at=$2
fi
name=${at:-work}
out=build/paths/$name
pdk=${PDK_ROOT:-/opt/pdk}
flow=${FLOW_HOME:-/opt/orfs/flow}
lib=$pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
srams="$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
rm -rf "$out"
mkdir -p "$out/rtl"

# Copy the sources
if [ -n "$at" ]; then
    echo "paths_timing: RTL of $at"
    for file in $(cat rtl/files.f); do
        git show "$at:$file" > "$out/$file"
    done
else
    echo "paths_timing: RTL of the working tree"
    cp $(cat rtl/files.f) "$out/rtl/"
fi

# Map as the flow does, flat, with the area script at the grade's period
printf 'set_driving_cell sg13g2_buf_4\nset_load 6.0\n' > "$out/abc.constr"
echo "paths_timing: synthesizing sbd"
yosys -q -l "$out/synth.log" -p "
    read_liberty -lib $lib $srams
    read_verilog $(sed "s|^rtl/|$out/rtl/|" rtl/files.f | tr '\n' ' ')
    synth -top sbd -flatten -extra-map $flow/platforms/common/lcu_kogge_stone.v
    opt -purge
    dfflibmap -liberty $lib -dont_use sg13g2_dfrbp_2
    opt
    abc -script $flow/scripts/abc_area.script -liberty $lib -constr $out/abc.constr -D 6666 -dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1 -dont_use sg13g2_dfrbp_2
    opt_clean
    tee -q -o $out/cells.txt stat -liberty $lib
    write_verilog -noattr $out/sbd.v
"
awk '/sg13g2_/ { total += $1; if ($NF ~ /sg13g2_df/) flops += $1 } END { printf "paths_timing: %d cells, %d flops\n", total, flops }' "$out/cells.txt"

# Time the two classes and the record stream's input
echo "paths_timing: static timing at the slow corner, 6.666 ns"
NETLIST=$out/sbd.v LIBERTY="$lib $srams" sta -no_splash -exit tests/unit/paths_timing.tcl > "$out/timing.txt"
grep -A5 "^class" "$out/timing.txt" | sed "s/^/paths_timing: /"
