#!/usr/bin/env bash
# Testbench runs on Verilator
set -u
cd "$(dirname "$0")/.."

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
out=build/tb/verilator
period_ns=6.666
revision=a
case_file=

runs=()
while [ $# -gt 0 ]; do
    case $1 in
        --revision) revision=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --case) case_file=$2; shift 2 ;;
        +*) runs+=("$1"); shift ;;
        *) echo "usage: tb/run.sh [--revision a|b] [--out DIR] [--case FILE] [\"+test=NAME ...\" ...]"; exit 2 ;;
    esac
done

# A case file holds bad runs, one a line, each of which must fail
if [ -n "$case_file" ]; then
    if [ ! -s "$case_file" ]; then
        echo "run.sh: no case $case_file"
        exit 1
    fi
    mapfile -t runs < <(grep -v '^#' "$case_file" | grep -v '^ *$')
    if [ ${#runs[@]} -eq 0 ]; then
        echo "run.sh: no runs in $case_file"
        exit 1
    fi
    echo "run.sh: bad runs from $case_file, each must end in BENCH FAIL"
fi

# Take the runs from design.json, as signoff does, unless some are named
if [ ${#runs[@]} -eq 0 ]; then
    mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi
if [ ${#runs[@]} -eq 0 ]; then
    echo "run.sh: no runs named and none in design.json"
    exit 1
fi

if [ ! -f rtl/files.f ]; then
    echo "run.sh: rtl/files.f is missing"
    exit 1
fi

# Revision B is revision A with the ECO patch, built in a copy
files=$(cat rtl/files.f)
if [ "$revision" = b ]; then
    copy=$(mktemp -d)
    trap 'rm -rf "$copy"' EXIT
    cp -r rtl tests "$copy/"
    if ! (cd "$copy" && patch -p1 -s < "$OLDPWD/eco/revision_b.patch"); then
        echo "run.sh: eco/revision_b.patch does not apply"
        exit 1
    fi
    files=$(sed "s|^rtl/|$copy/rtl/|" rtl/files.f)
    out=${out}_b
    echo "run.sh: revision B from eco/revision_b.patch"
fi

# Build the bench as signoff does
echo "run.sh: building with Verilator"
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -j 4 -DFUNCTIONAL \
    --top-module sbd_tb -Mdir "$out/obj" -o sbd_tb \
    $files model/sbd_model.sv tb/sbd_tb.sv \
    -v "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    -v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    -v "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    -v "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    -v "$cells/sg13g2_stdcell.v" \
    -v "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1
if [ ! -x "$out/obj/sbd_tb" ]; then
    grep "%Error" "$out/build.log" | head -20
    echo "run.sh: build failed, see $out/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
fi

# Run each entry from the project root
passed=0
failed=0
judged=0
start=$SECONDS
for run in "${runs[@]}"; do
    args="$run"
    [ "$revision" = b ] && args="$args +revision=b"
    name=$(echo "$args" | tr -d '+' | tr ' ' ',')
    log="$out/$name.log"
    run_start=$SECONDS
    timeout 120 "$out/obj/sbd_tb" $args +period_ns=$period_ns > "$log" 2>&1
    code=$?
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
        passed=$((passed + 1))
        echo "run.sh: $name pass ($((SECONDS - run_start)) s)"
    else
        failed=$((failed + 1))
        echo "run.sh: $name FAIL ($((SECONDS - run_start)) s, exit $code), see $log"
        grep "MISMATCH\|ERROR" "$log" | head -5
        grep -q "^BENCH FAIL" "$log" && ! grep -q "^watchdog" "$log" && judged=$((judged + 1))
    fi
    grep "^FIGURE" "$log"
done
echo "run.sh: all runs took $((SECONDS - start)) s"
echo "$passed passed, $failed failed"

# Judge a case file the other way round. A crash, a time-out or the
# watchdog is no verdict of a check, so it does not count.
if [ -n "$case_file" ]; then
    if [ $judged -eq ${#runs[@]} ]; then
        echo "run.sh: every bad run ended in BENCH FAIL, as it must"
    else
        echo "run.sh: $((${#runs[@]} - judged)) of ${#runs[@]} bad runs did not end in BENCH FAIL"
    fi
    [ $judged -eq ${#runs[@]} ]
    exit
fi
[ $failed -eq 0 ]
