#!/bin/bash
# ----------------------------------------------------------------------------
# run_faults.sh    The ECO check on broken copies of the ECO
# ----------------------------------------------------------------------------

set -uo pipefail

out_dir=$OUT_DIR
start=$START
eco=$ECO
here=$(dirname "$0")
lane_db=${LANE_DB:-build/meq_lane/6_final.odb}

rm -rf "$out_dir"
mkdir -p "$out_dir"

# ============================================================================
# One case
# ============================================================================

# A case passes when the check ends with the expected exit code and fails on exactly the expected checks.
misses=0
run_case() {
    local name=$1 checked_start=$2 checked_eco=$3 expected_status=$4 expected_checks=$5
    shift 5
    local dir=$out_dir/$name status failed
    mkdir -p "$dir"
    env "$@" START=$checked_start ECO=$checked_eco CELLS_CSV=$dir/eco_cells.csv SUMMARY=$dir/eco_check.txt \
        $PNR_RUN -log "$dir/check_eco.log" flow/check_eco.tcl > /dev/null 2>&1
    status=$?
    failed=$(grep -E '^(FAIL|ERROR) ' "$dir/eco_check.txt" 2>/dev/null | awk '{print $2}' | sort -u | paste -sd' ')
    if [ "$status" = "$expected_status" ] && [ "$failed" = "$expected_checks" ]; then
        verdict=as_expected
    else
        verdict=WRONG
        misses=$((misses + 1))
    fi
    printf '%-14s exit %-2s failed: %-28s wanted exit %s, %-20s %s\n' \
        "$name" "$status" "${failed:-none}" "$expected_status" "${expected_checks:-none}" "$verdict"
    grep -E '^(FAIL|ERROR) ' "$dir/eco_check.txt" 2>/dev/null | cut -c1-200 | sed 's/^/    /'
}

make_copy() {
    local fault=$1 source=${2:-$eco} case=${3:-$1}
    mkdir -p "$out_dir/$case"
    FAULT=$fault SOURCE=$source COPY=$out_dir/$case/6_final.odb \
        $PNR_RUN -log "$out_dir/$case/make_fault.log" "$here/make_fault.tcl" > /dev/null 2>&1 \
        || { echo "fault $case: no copy made, see $out_dir/$case/make_fault.log"; exit 1; }
    grep '^fault:' "$out_dir/$case/make_fault.log" | sed 's/^/    /'
}

# ============================================================================
# Cases
# ============================================================================

run_case unchanged "$start" "$eco" 0 ""

make_copy clock_buffer
run_case clock_buffer "$start" "$out_dir/clock_buffer/6_final.odb" 1 "clock_tree_meq_slice"

make_copy partition
run_case partition "$start" "$out_dir/partition/6_final.odb" 1 "macros_meq_slice"

make_copy pin
run_case pin "$start" "$out_dir/pin/6_final.odb" 1 "pins_meq_slice"

make_copy resize
run_case resize "$start" "$out_dir/resize/6_final.odb" 1 "cells_meq_slice"

# A partition database of the ECO's own is compared cell by cell.
make_copy clock_buffer "$lane_db" lane_clock
run_case lane_clock "$start" "$eco" 1 "clock_tree_meq_lane" PART_ECO_meq_lane="$out_dir/lane_clock/6_final.odb"

run_case stale_start "$start" "$eco" 1 "start_is_base" BASE="$eco"

run_case missing "$start" "$out_dir/missing/6_final.odb" 2 "input"

mkdir -p "$out_dir/truncated"
head -c 1000000 "$eco" > "$out_dir/truncated/6_final.odb"
run_case truncated "$start" "$out_dir/truncated/6_final.odb" 2 "input"

# The copies are large and serve no later step.
rm -f "$out_dir"/*/6_final.odb

if [ "$misses" -gt 0 ]; then
    echo "check-eco-faults: $misses cases did not fail as expected"
    exit 1
fi
echo "check-eco-faults: every case failed as expected"
