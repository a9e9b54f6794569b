#!/usr/bin/env bash
# Sign-off run
set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
database=build/flow/final.odb
source scripts/steps.sh

# Run the sign-off command and pass only on its SIGNOFF PASS line
# The command ends with status 0 on SIGNOFF OPEN too, which is not signed off.
signoff_pass() {
    local log
    log=$(mktemp)
    "$@" | tee "$log"
    local verdict=${PIPESTATUS[0]}
    grep -q "^SIGNOFF PASS" "$log"
    local found=$?
    rm -f "$log"
    [ "$verdict" -eq 0 ] && [ "$found" -eq 0 ]
}

# Run every check of the sign-off command on the routed design
step signoff signoff_pass signoff run signoff/sbd_150.toml -j "$jobs" "${record[@]}" --out build/signoff/full

# Run the project's own checks
openroad_check() {
    CHECK_DB=$database openroad -no_init -threads 4 -exit "$1"
}
step reset-x bash tb/reset_x.sh
step scan-shift scripts/scan_shift.sh "$database"
# The floorplan check holds the placed design after scan replacement, where the utilization target applies
step floorplan env CHECK_DB=build/flow/scan.odb openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl
step sram-inputs openroad_check scripts/sram_inputs.tcl
# The clock report reads the final round's extraction at each corner
step clock-report env CHECK_SPEF=build/flow/final_CORNER.spef CHECK_DB=$database \
  openroad -no_init -threads 4 -exit scripts/clock_report.tcl
step stage6-slack openroad_check scripts/stage6_slack.tcl
# Timing with the chip's fill over the block: the kit's patterns at the integration notes' distances, tied to ground
step fill-trial env FILL_SPACING_UM='1.0 Metal2=0.7' FILL_JOBS=4 scripts/fill_trial.sh a

# Revision B: the same command on the ECO's database, with the frozen table, then the own checks on it
database_b=build/flow_b/final.odb
step signoff-b signoff_pass signoff run signoff/sbd_150_eco.toml -j "$jobs" "${record[@]}" --out build/signoff/full_b
step reset-x-b env RESET_X_RTL=build/flow_b/src/rtl bash tb/reset_x.sh
step scan-shift-b scripts/scan_shift.sh "$database_b"
step sram-inputs-b env CHECK_DB=$database_b openroad -no_init -threads 4 -exit scripts/sram_inputs.tcl
step clock-report-b env CHECK_SPEF=build/flow_b/final_CORNER.spef CHECK_DB=$database_b \
  openroad -no_init -threads 4 -exit scripts/clock_report.tcl
step stage6-slack-b env CHECK_REVISION=b CHECK_DB=$database_b openroad -no_init -threads 4 -exit scripts/stage6_slack.tcl
step frozen-b env CHECK_START=$database CHECK_DB=$database_b openroad -no_init -threads 4 -exit scripts/check_frozen_b.tcl
step fill-trial-b env FILL_SPACING_UM='1.0 Metal2=0.7' FILL_JOBS=4 scripts/fill_trial.sh b

finish signoff.sh
