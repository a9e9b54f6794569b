#!/usr/bin/env bash
# Top-level smoke test on Icarus
set -euo pipefail
cd "$(dirname "$0")/../.."

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
out=build/rtl/smoke
mkdir -p "$out"

echo "smoke: compiling"
iverilog -g2005 -DFUNCTIONAL -o "$out/tb_smoke.vvp" -s tb_smoke \
    tests/smoke/tb_smoke.v \
    $(cat rtl/files.f) \
    -l "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    -l "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    -l "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    -l "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    -l "$cells/sg13g2_stdcell.v" \
    -l "$cells/sg13g2_udp.v" 2>&1 | grep -v "sorry: ifnone" || true
test -f "$out/tb_smoke.vvp"

echo "smoke: running"
vvp -n "$out/tb_smoke.vvp" | tee "$out/smoke.log"
grep -q "smoke: [0-9]* passed, 0 failed" "$out/smoke.log"
