#!/usr/bin/env bash
# ==============================================================================
# check_selftest.sh  The floorplan and placement checks on bad inputs
# ==============================================================================

set -uo pipefail

run="${PNR_RUN:?PNR_RUN names the place-and-route command}"
logs=build/wcb_slice/logs/selftest
mkdir -p "$logs"
passed=0
failed=0

# A stored case must make its check fail, and the unchanged design pass.
expect() {
    local verdict=$1 script=$2 case=$3
    local name
    name=$(basename "$script" .tcl)_$(basename "${case:-clean}" .tcl)
    env CHECK_CASE="$case" $run "$script" > "$logs/$name.log" 2>&1
    local status=$?
    if { [ "$verdict" = fail ] && [ $status -ne 0 ] && grep -q "CHECK FAIL" "$logs/$name.log"; } ||
       { [ "$verdict" = pass ] && [ $status -eq 0 ] && grep -q "CHECK PASS" "$logs/$name.log"; }; then
        echo "ok    $name ($verdict)"
        passed=$((passed + 1))
    else
        echo "wrong $name: expected $verdict, exit $status"
        grep FAULT "$logs/$name.log" | head -5
        failed=$((failed + 1))
    fi
}

expect pass scripts/check_floorplan.tcl ""
expect fail scripts/check_floorplan.tcl tests/cases/floorplan_bank_outward.tcl
expect fail scripts/check_floorplan.tcl tests/cases/floorplan_layer_m7.tcl
expect pass scripts/check_placed.tcl ""
expect fail scripts/check_placed.tcl tests/cases/placed_unmatched.tcl
expect fail scripts/check_placed.tcl tests/cases/placed_open_supply.tcl

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
