#!/usr/bin/env bash
# The read-back checks of the hand-off pass a small block's views and fail
# faulty ones (tests/cases/handoff_*): a GDS streamed without the
# block's layout, an abstract of the wrong size, an SDC that names a register
# the netlist no longer has, and own checks that failed, are older than the
# layout or left no report.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
# PNR, TIMER and KLAYOUT are the command lines of the router, the timer and
# KLayout, the first two with their option to exit after the script
router=${PNR:?the router command line}
timer=${TIMER:-sta -no_init -exit}
klayout=${KLAYOUT:-klayout}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

# expect NAME STATUS LINE COMMAND...: the command's exit status and a line of its output
expect() {
    local name=$1 status=$2 line=$3 got
    shift 3
    "$@" > "$work/$name.log" 2>&1
    got=$?
    if [ "$got" -eq "$status" ] && grep -q -- "$line" "$work/$name.log"; then
        passed=$((passed + 1))
        echo "ok $name"
    else
        failed=$((failed + 1))
        echo "not ok $name: exit $got, wanted $status and '$line'"
        grep "FAIL\|rror" "$work/$name.log" | tail -5
    fi
}

# GDS
mkdir -p "$work/merged" "$work/unmerged"
$klayout -zz -rd out="$work/merged" -r "$cases/handoff_layouts.py" || exit 1
$klayout -zz -rd out="$work/unmerged" -rd unmerged=1 -r "$cases/handoff_layouts.py" || exit 1
gds_check() {
    $klayout -zz -rd gds="$1/handoff_top.gds" -rd lef="$cases/handoff_top.lef" -rd level=handoff_top \
        -rd block=handoff_block -rd block_lef="$cases/handoff_block.lef" -rd instances=8 -r "$root/flow/handoff/gds_check.py"
}
expect gds_merged 0 "gds_check: handoff_top PASS" gds_check "$work/merged"
expect gds_unmerged 1 "FAIL handoff_top: handoff_block is not drawn" gds_check "$work/unmerged"

# DEF and LEF
layout_check() {
    env LEVEL=handoff_block DEF="$cases/handoff_block.def" LEF="$1" BLOCKS= INSTANCES= \
        $router "$root/flow/handoff/layout_check.tcl"
}
expect layout_good 0 "layout_check: handoff_block PASS" layout_check "$cases/handoff_block.lef"
expect layout_resized 1 "FAIL the LEF's size differs from the DEF's die" layout_check "$cases/handoff_block_resized.lef"

# Liberty, netlist, SPEF and SDC
env ROOT="$root" OUT="$work/model.lib" $router "$cases/handoff_block_model.tcl" > "$work/model.log" 2>&1 \
    || { tail -5 "$work/model.log"; exit 1; }
timing_check() {
    env LEVEL=handoff_block CORNER=SS NETLIST="$cases/handoff_block.v" MODEL="$work/model.lib" BLOCKS= \
        SPEF="$cases/handoff_block.spef" SDC="$1" SCRIPTS="$root/constraints" $timer "$root/flow/handoff/timing_check.tcl"
}
expect timing_good 0 "timing_check: handoff_block handoff_block.sdc SS PASS" timing_check "$cases/handoff_block.sdc"
expect timing_stale 1 "timing_check: FAIL SDC" timing_check "$cases/handoff_block_stale.sdc"

# Summary of the own checks, on logs written here
build=$work/build
final=$work/final.odb
mkdir -p "$build/checks/scan_shift" "$build/checks/reset_xcheck" "$build/checks/flat" "$work/rerun"
touch "$final"
sleep 1
for level in channel_group propagation_emulator; do
    echo "scan_shift: 2 passed, 0 failed" > "$build/checks/scan_shift/$level.log"
    mkdir -p "$build/$level/reports"
    echo "PASS clock trunk wire on M5, M6 only" > "$build/$level/reports/clock_layers.rpt"
    for mode in func shift; do
        for corner in SS TT FF; do
            echo "PASS $mode $corner: worst 40.0 ps at clock_buffer/A" > "$build/$level/reports/clock_slew_${mode}_$corner.rpt"
            printf 'flat_timing: %s %s setup wns 10.0 ps  tns 0.0 ps  ok\nflat_timing: %s %s hold  wns 5.0 ps  tns 0.0 ps  ok\n' \
                "$mode" "$corner" "$mode" "$corner" > "$build/checks/flat/${mode}_$corner.log"
        done
    done
done
echo "reset_xcheck: 29 passed, 0 failed" > "$build/checks/reset_xcheck/reset_xcheck.log"
for check in slvt-share ir-split check-floorplan check-top-floorplan; do
    printf '%s: 3 passed, 0 failed\nexit 0\n' "$check" > "$work/rerun/$check.log"
done
own_checks() {
    python3 "$root/flow/handoff/own_checks.py" --build "$build" --logs "$work/rerun" --final "$final" --report "$work/own_checks.rpt"
}
expect own_checks_passed 0 "own checks: 27 passed, 0 failed" own_checks

# The same logs in the folders and with the prefixes of a later release
later=$work/later
mkdir -p "$later"
cp -r "$build/checks" "$later/checks"
for level in channel_group propagation_emulator; do
    cp -r "$build/$level/reports" "$later/$level"
done
for check in check-lp-floorplan check-lp-top-floorplan; do
    printf '%s: 3 passed, 0 failed\nexit 0\n' "$check" > "$work/rerun/$check.log"
done
own_checks_later() {
    python3 "$root/flow/handoff/own_checks.py" --build "$build" --checks "$later/checks" --logs "$work/rerun" --final "$final" \
        --report "$work/own_checks_later.rpt" --partition-reports "$later/channel_group" --partition-prefix check-lp- \
        --top-reports "$later/propagation_emulator" --top-prefix check-lp-top- \
        --rerun slvt-share --rerun ir-split --rerun check-lp-floorplan --rerun check-lp-top-floorplan
}
expect own_checks_later_passed 0 "own checks: 27 passed, 0 failed" own_checks_later
rm "$later/channel_group/clock_layers.rpt"
expect own_checks_later_partition_missing 1 "check-lp-clock-layers  channel_group  MISSING" own_checks_later
rm "$later/propagation_emulator/clock_slew_shift_FF.rpt"
expect own_checks_later_top_missing 1 "check-lp-top-clock-slew  shift FF  MISSING" own_checks_later
cp "$cases/handoff_flat_timing_failed.log" "$build/checks/flat/func_SS.log"
expect own_checks_failed 1 "flat-timing  func SS.*FAIL" own_checks
touch "$final"
expect own_checks_older 1 "scan-shift.*OLD" own_checks

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
