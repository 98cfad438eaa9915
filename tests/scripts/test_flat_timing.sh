#!/usr/bin/env bash
# The flat timing check passes two copies of a small block under a top. It
# fails a copy whose block clocks its flops late through a delay cell, which
# only the flat view shows as a hold miss on the path from the top, and one
# in which a block's clock pin is tied off.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
# TIMER is the timer's command line, with its option to exit after the script
timer=${TIMER:-sta -no_init -exit}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

fixture=$root/tests/cases/flat_timing_two_blocks.v
sed 's/BUFx4_ASAP7_75t_L clock_buffer (.A(clk_core)/HB4xp67_ASAP7_75t_L clock_buffer (.A(clk_core)/' \
    "$fixture" > "$work/late_block.v"
sed 's/u_group1 (.clk_core(clk_core)/u_group1 (.clk_core(1'"'"'b0)/' "$fixture" > "$work/stopped_block.v"

passed=0
failed=0

# expect NAME STATUS LINE NETLIST CORNER: the check's exit status and a line of its output
expect() {
    local name=$1 status=$2 line=$3 got
    env CORNER=$5 MODE=func TOP=flat_top PARTITION=flat_block TOP_NETLIST=$4 PARTITION_NETLIST=$4 \
        TOP_SPEF= PARTITION_SPEF= TOP_TREE=built SDC="$root/tests/cases/flat_timing_two_blocks.sdc" \
        REPORT="$work/$name.rpt" $timer "$root/scripts/flat_timing.tcl" > "$work/$name.log" 2>&1
    got=$?
    if [ "$got" -eq "$status" ] && grep -q "^flat_timing: $line" "$work/$name.log"; then
        passed=$((passed + 1))
        echo "ok $name"
    else
        failed=$((failed + 1))
        echo "not ok $name: exit $got, wanted $status and '$line'"
        grep "^flat_timing\|rror" "$work/$name.log"
    fi
}

expect good_slow 0 "func  SS hold  wns  *[0-9.]* ps .* ok" "$fixture" SS
expect good_fast 0 "func  FF hold  wns  *[0-9.]* ps .* ok" "$fixture" FF
expect late_block 1 "func  FF hold  wns  *-[0-9.]* ps .* FAIL" "$work/late_block.v" FF
expect stopped_block 1 "func  FF 5 registers, 2 without a clock" "$work/stopped_block.v" FF

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
