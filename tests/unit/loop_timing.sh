#!/usr/bin/env bash
# Stage-6 timing and cells of one slot's loop, both revisions
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/loop/timing
pdk=${PDK_ROOT:-/opt/pdk}
flow=${FLOW_HOME:-/opt/orfs/flow}
lib=$pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p "$out"

# Patch a copy of the sources to revision B
echo "loop_timing: applying eco/revision_b.patch to a copy of rtl and tests"
rm -rf "$out/revision_b"
mkdir -p "$out/revision_b"
cp -r rtl tests "$out/revision_b/"
patch -s -d "$out/revision_b" -p1 -i "$PWD/eco/revision_b.patch"

# Map as the flow does: Kogge-Stone adders, the area script, sizing and buffering
printf 'set_driving_cell sg13g2_buf_4\nset_load 6.0\n' > "$out/abc.constr"

for revision in A B; do
    root=.
    if [ "$revision" = B ]; then
        root=$out/revision_b
    fi
    run=$out/revision_$revision
    mkdir -p "$run"

    echo "loop_timing: revision $revision: synthesizing"
    yosys -q -l "$run/synth.log" -p "
        read_verilog $root/rtl/sbd_edge_filter.v $root/rtl/sbd_sync_step.v $root/rtl/sbd_bit_timing.v $root/rtl/sbd_frame_decoder.v $root/tests/unit/loop_stage.v
        synth -top loop_stage -flatten -extra-map $flow/platforms/common/lcu_kogge_stone.v
        opt -purge
        dfflibmap -liberty $lib -dont_use sg13g2_dfrbp_2
        opt
        abc -script $flow/scripts/abc_area.script -liberty $lib -constr $out/abc.constr -D 6666 -dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1 -dont_use sg13g2_dfrbp_2
        opt_clean
        tee -q -o $run/cells.txt stat -liberty $lib
        write_verilog -noattr $run/loop_stage.v
    "

    # Count the cells, leaving out the buffers and inverters that ABC added
    awk -v revision="$revision" '/sg13g2_/ { total += $1; if ($NF ~ /sg13g2_(buf|inv)_/) buffers += $1; if ($NF ~ /sg13g2_df/) flops += $1 }
        END { printf "loop_timing: revision %s: %d cells, %d flops, %d buffers and inverters, %d without them\n", revision, total, flops, buffers, total - buffers }' "$run/cells.txt"

    echo "loop_timing: revision $revision: static timing at the slow corner"
    NETLIST=$run/loop_stage.v LIBERTY=$lib sta -no_splash -exit tests/unit/loop_timing.tcl > "$run/timing.txt"
    sed -n '/^worst endpoints/,/^Startpoint/p' "$run/timing.txt" | grep -v "^Startpoint"
    grep "^worst slack" "$run/timing.txt" | sed "s/^/loop_timing: revision $revision: /"
done
