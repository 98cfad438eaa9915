#!/usr/bin/env bash
# The drop split check passes drops within both shares and fails a level over
# its share, a report without the figure and a missing report.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

report() {
    echo "{\"verdict\": \"PASS\", \"figures\": {$2}}" > "$work/$1.json"
}

report partition '"ir_drop_pct": 0.62'
report partition_over '"ir_drop_pct": 0.95'
report top '"ir_drop_pct": 1.70'
report top_over '"ir_drop_pct": 2.05'
report no_figure '"setup_slack_ns": 0.01'

passed=0
failed=0

# expect NAME STATUS LINE PARTITION TOP: the check's exit status and a line of its output
expect() {
    local name=$1 status=$2 line=$3 got
    python3 "$root/scripts/ir_split.py" --partition "$work/$4.json" --top "$work/$5.json" > "$work/$name.log" 2>&1
    got=$?
    if [ "$got" -eq "$status" ] && grep -q "^ir_split: $line" "$work/$name.log"; then
        passed=$((passed + 1))
        echo "ok $name"
    else
        failed=$((failed + 1))
        echo "not ok $name: exit $got, wanted $status and '$line'"
        cat "$work/$name.log"
    fi
}

expect good 0 "sum  *2.320%  *< 3.0  ok" partition top
expect partition_over 1 "partition  *0.950%  *<= 0.9  FAIL" partition_over top
expect top_over 1 "top  *2.050%  *<= 2.0  FAIL" partition top_over
expect no_figure 1 "FAIL $work/no_figure.json has no ir_drop_pct" partition no_figure
expect missing 1 "FAIL $work/none.json can't be read" none top

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
