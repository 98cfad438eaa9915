#!/usr/bin/env bash
# The hold buffer count and the hold breakdown on a three-flop scan chain,
# and their refusal of a layout without scan flops, a missing SPEF, a SPEF
# that covers one net and a missing layout.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
# PNR is the router command line, with its option to exit after the script
router=${PNR:?PNR must name the router command line, as make sets it}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
cases=$root/tests/cases
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for name in three_flops without_scan_flops; do
    if ! NETLIST=$cases/hold_chain_$name.v OUT=$work/$name $router "$cases/hold_chain_layout.tcl" \
        > "$work/layout_$name.log" 2>&1; then
        tail -20 "$work/layout_$name.log"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

passed=0
failed=0

# expect NAME STATUS SCRIPT LINE... with the inputs in the environment: the
# script's exit status and lines of its output, as patterns
expect() {
    local name=$1 status=$2 script=$3 got line missing=""
    shift 3
    $router "$root/scripts/$script.tcl" > "$work/$name.log" 2>&1
    got=$?
    for line in "$@"; do
        grep -q -- "$line" "$work/$name.log" || missing="$missing '$line'"
    done
    if [ "$got" -eq "$status" ] && [ -z "$missing" ]; then
        passed=$((passed + 1))
        echo "ok $name"
    else
        failed=$((failed + 1))
        echo "not ok $name: exit $got, wanted $status; missing$missing"
        grep "^hold_\|rror" "$work/$name.log"
    fi
}

# in_report NAME PATTERN: a line of the breakdown's table of hops
in_report() {
    if grep -q -- "$2" "$work/$1.rpt"; then
        passed=$((passed + 1))
        echo "ok $1 table"
    else
        failed=$((failed + 1))
        echo "not ok $1 table: no line '$2'"
        cat "$work/$1.rpt"
    fi
}

ROUTED=$work/three_flops.odb REPORT=$work/classes.rpt expect classes 0 hold_buffers \
    "^hold_buffers: scan hop  *4 " "^hold_buffers: register data  *1 " "^hold_buffers: output port  *1 " \
    "^hold_buffers: other  *1 " "^hold_buffers: mixed  *1 " "^hold_buffers: macro input  *0 " \
    "^hold_buffers: total hold\*  *8$"
in_report classes "other + register data"

export SDC=$cases/hold_chain.sdc
ROUTED=$work/three_flops.odb SPEF=$work/three_flops.spef REPORT=$work/breakdown.rpt expect breakdown 0 hold_breakdown \
    "^hold_breakdown: hold_chain shift FF, 2 of 2 scan hops in 1 chain$" \
    "^hold_breakdown: hops  *1  *1  *2$" \
    "^hold_breakdown:   hold buffers per hop  *2.0  *1.0  *1.5$" \
    "^hold_breakdown: uncertainty  *10.0  *10.0  *10.0$" \
    "^hold_breakdown:   of it from the derates  *0.[0-9]  *[1-9][0-9.]* " \
    "^hold_breakdown: hops that need hold buffers  *0  *1  *1$"
in_report breakdown "^scan_in  *1 same .*  2  .*  f1  f2  clock_leaf_a$"
in_report breakdown "^scan_in  *2 two .*  1  .*  f2  f3  clock_buffer$"

ROUTED=$work/without_scan_flops.odb SPEF=$work/without_scan_flops.spef REPORT=$work/no_scan.rpt \
    expect no_scan_flops 1 hold_breakdown "hold_breakdown: hold_chain has no scan flops"
ROUTED=$work/three_flops.odb SPEF=$work/none.spef REPORT=$work/no_spef.rpt \
    expect missing_spef 1 hold_breakdown "hold_breakdown: SPEF $work/none.spef can't be read"
sed '/^\*END/q' "$work/three_flops.spef" > "$work/one_net.spef"
ROUTED=$work/three_flops.odb SPEF=$work/one_net.spef REPORT=$work/one_net.rpt \
    expect spef_of_one_net 1 hold_breakdown "hold_breakdown: [0-9]* drivers of hold_chain have no parasitics"
ROUTED=$work/none.odb REPORT=$work/no_layout.rpt expect missing_layout 1 hold_buffers \
    "hold_buffers: database $work/none.odb can't be read"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
