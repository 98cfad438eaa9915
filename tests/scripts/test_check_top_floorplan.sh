#!/usr/bin/env bash
# The top floorplan check passes a database that meets its targets and fails
# each of a set of faulty ones on the check that covers the fault.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
# PNR is the router command line, with its option to exit after the script
router=${PNR:-openroad -exit}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export FIXTURE_DIR=$(mktemp -d)
trap 'rm -rf "$FIXTURE_DIR"' EXIT

if ! $router "$root/tests/cases/top_floorplan_faults.tcl" > "$FIXTURE_DIR/fixture.log" 2>&1; then
    cat "$FIXTURE_DIR/fixture.log"
    echo "0 passed, 1 failed"
    exit 1
fi

passed=0
failed=0

# expect NAME STATUS LINE, with the check's exit status and a line of its output
expect() {
    local name=$1 status=$2 line=$3 got
    PLACED="$FIXTURE_DIR/$name.odb" $router "$root/scripts/check_top_floorplan.tcl" > "$FIXTURE_DIR/$name.log" 2>&1
    got=$?
    if [ "$got" -eq "$status" ] && grep -q "^$line" "$FIXTURE_DIR/$name.log"; then
        passed=$((passed + 1))
        echo "ok $name"
    else
        failed=$((failed + 1))
        echo "not ok $name: exit $got, wanted $status and '$line'"
        grep '^PASS\|^FAIL\|rror' "$FIXTURE_DIR/$name.log"
    fi
}

expect good 0 "9 passed, 0 failed"
expect wide_channel 1 "FAIL channels: u_group1 to u_group2 14.134 um"
expect mirrored 1 "FAIL orientation: u_group5 is MX"
expect swapped_slots 1 "FAIL slots:"
expect cell_in_channel 1 "FAIL vertical_channels: u_hub_buffer"
expect pin_side 1 "FAIL pin_sides: band_sample\[0\] on the south edge"
expect signal_layer 1 "FAIL layers: routing layers reach level 8"
expect wide_die 1 "FAIL outline: die width 472.500 um"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
