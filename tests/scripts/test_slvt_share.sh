#!/usr/bin/env bash
# The SLVT share check passes small layouts under the limit, leaves fill and
# taps out of the count, and fails a block over the limit or a missing layout.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
lef="${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lef/asap7sc7p5t_28_*_1x_220121a.lef"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# layout FILE DESIGN MASTER:COUNT...: a DEF with that many placed copies of each master
layout() {
    local file=$1 design=$2 entry master number total=0 index=0
    shift 2
    for entry in "$@"; do
        total=$((total + ${entry#*:}))
    done
    {
        echo "VERSION 5.8 ;"
        echo "DESIGN $design ;"
        echo "UNITS DISTANCE MICRONS 1000 ;"
        echo "COMPONENTS $total ;"
        for entry in "$@"; do
            master=${entry%:*}
            for ((number = 0; number < ${entry#*:}; number++)); do
                echo "    - cell_$index $master + PLACED ( $((index * 540)) 0 ) N ;"
                index=$((index + 1))
            done
        done
        echo "END COMPONENTS"
        echo "END DESIGN"
    } > "$file"
}

layout "$work/top.def" top INVx1_ASAP7_75t_L:10 block:2
layout "$work/block.def" block INVx1_ASAP7_75t_L:8 NAND2x1_ASAP7_75t_SL:2 FILLER_ASAP7_75t_SL:50 TAPCELL_ASAP7_75t_L:4
layout "$work/over.def" block INVx1_ASAP7_75t_L:7 NAND2x1_ASAP7_75t_SL:3

passed=0
failed=0

# expect NAME STATUS LINE DEF...: the check's exit status and a line of its output
expect() {
    local name=$1 status=$2 line=$3 got
    shift 3
    python3 "$root/scripts/slvt_share.py" --lef "$lef" "${@/#/--def=}" > "$work/$name.log" 2>&1
    got=$?
    if [ "$got" -eq "$status" ] && grep -q "^slvt_share: $line" "$work/$name.log"; then
        passed=$((passed + 1))
        echo "ok $name"
    else
        failed=$((failed + 1))
        echo "not ok $name: exit $got, wanted $status and '$line'"
        cat "$work/$name.log"
    fi
}

expect good 0 "3 passed, 0 failed" "$work/top.def" "$work/block.def"
expect fill_left_out 0 "block  *10  *2  *20.00% ok" "$work/top.def" "$work/block.def"
expect whole_design 0 "whole design  *30  *4  *13.33% ok" "$work/top.def" "$work/block.def"
expect block_over 1 "block  *10  *3  *30.00% FAIL" "$work/top.def" "$work/over.def"
expect missing 1 "FAIL $work/none.def can't be read" "$work/top.def" "$work/none.def"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
