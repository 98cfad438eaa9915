#!/usr/bin/env bash
# The model comparison passes a small block's own model and fails the same
# model with one arc changed by hand (tests/cases/handoff_block_model_changed.lib).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
# PNR writes the model and times the block, TIMER times the model, each with
# its option to exit after the script
router=${PNR:?the router command line}
timer=${TIMER:-sta -no_init -exit}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

env ROOT="$root" OUT="$work/model.lib" $router "$cases/handoff_block_model.tcl" > "$work/model.log" 2>&1 \
    || { tail -5 "$work/model.log"; exit 1; }

python3 "$root/flow/handoff/compare.py" wrapper --netlist "$cases/handoff_block.v" --level handoff_block --out "$work/wrapper.v"
python3 "$root/flow/handoff/compare.py" sdc --sdc "$cases/handoff_block.sdc" --out "$work/compare.sdc"

# side NAME SIDE [MODEL]: the figures of one side, the routed one in the
# router and the model in the timer
side() {
    local tool=$timer
    [ "$2" = routed ] && tool=$router
    env SIDE=$2 LEVEL=handoff_block CORNER=SS SDC="$work/compare.sdc" SCRIPTS="$root/constraints" \
        FIGURES="$work/$1.tsv" LAYOUT="$cases/handoff_block.v" SPEF= LEF= LIBERTY= MODEL="${3:-}" WRAPPER="$work/wrapper.v" \
        $tool "$root/flow/handoff/compare.tcl" > "$work/$1.log" 2>&1 || { tail -5 "$work/$1.log"; return 1; }
}

passed=0
failed=0

# expect NAME STATUS LINE MODEL_TABLE: the comparison's exit status and a line of its report
expect() {
    local name=$1 status=$2 line=$3 got
    python3 "$root/flow/handoff/compare.py" report --level handoff_block --late-tolerance 10 --early-tolerance 2 --corner SS \
        --out "$work/$name.rpt" "$work/routed.tsv" "$4" > "$work/$name.log" 2>&1
    got=$?
    if [ "$got" -eq "$status" ] && grep -q -- "$line" "$work/$name.rpt"; then
        passed=$((passed + 1))
        echo "ok $name"
    else
        failed=$((failed + 1))
        echo "not ok $name: exit $got, wanted $status and '$line'"
        cat "$work/$name.rpt"
    fi
}

side routed routed || exit 1
side model model "$work/model.lib" || exit 1
side changed model "$cases/handoff_block_model_changed.lib" || exit 1

expect own_model 0 "compare: handoff_block PASS" "$work/model.tsv"
expect changed_arc 1 "FAIL SS: q output_late clk_core differs by" "$work/changed.tsv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
