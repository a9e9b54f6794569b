#!/usr/bin/env bash
# Four-state reset check on Icarus
set -u
cd "$(dirname "$0")/.."

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
out=build/tb/reset_x
mkdir -p "$out"
passed=0
failed=0

# Compile and run one copy of the design; prints its verdict line
simulate() {
    local name=$1
    shift
    iverilog -g2005 -DFUNCTIONAL -o "$out/$name.vvp" -s reset_x_tb tb/reset_x_tb.v "$@" \
        -l "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
        -l "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        -l "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
        -l "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        -l "$cells/sg13g2_stdcell.v" \
        -l "$cells/sg13g2_udp.v" > "$out/$name.build.log" 2>&1
    if [ ! -f "$out/$name.vvp" ]; then
        grep -v "sorry: ifnone" "$out/$name.build.log" | head -10
        echo "reset_x: FAIL (no build)"
        return
    fi
    timeout 600 vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
    grep "^reset_x:" "$out/$name.log" | tail -1
}

# The design as it is, or the copy named by RESET_X_RTL (revision B's patched copy)
rtl=${RESET_X_RTL:-rtl}
echo "reset_x: design from $rtl/files.f"
rm -f "$out/design.vvp"
verdict=$(simulate design $(sed "s|^rtl/|$rtl/|" "$rtl/files.f"))
grep "^reset_x:" "$out/design.log" 2>/dev/null | sed 's/^reset_x:/  design:/'
if [ "$verdict" = "reset_x: PASS" ]; then
    passed=$((passed + 1))
    echo "reset_x: design pass"
else
    failed=$((failed + 1))
    echo "reset_x: design FAIL, see $out/design.log"
fi

# A copy with the trigger flops' reset removed must be caught
echo "reset_x: copy without the trigger combine reset"
broken=$(mktemp -d)
cp "$rtl"/*.v "$broken/"
sed -i -e 's/ or negedge rst_n//' -e 's/if (!rst_n)/if (1'"'"'b0)/' "$broken/sbd_trigger_combine.v"
if cmp -s "$rtl/sbd_trigger_combine.v" "$broken/sbd_trigger_combine.v"; then
    failed=$((failed + 1))
    echo "reset_x: could not remove the reset in the copy"
else
    rm -f "$out/broken.vvp"
    verdict=$(simulate broken $(sed "s|^rtl/|$broken/|" "$rtl/files.f"))
    grep "^reset_x:" "$out/broken.log" 2>/dev/null | sed 's/^reset_x:/  broken copy:/'
    if [ "$verdict" = "reset_x: FAIL" ] && grep -q "unknown output" "$out/broken.log"; then
        passed=$((passed + 1))
        echo "reset_x: broken copy caught"
    else
        failed=$((failed + 1))
        echo "reset_x: broken copy not caught, see $out/broken.log"
    fi
fi
rm -rf "$broken"

echo "reset_x: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
