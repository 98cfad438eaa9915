#!/usr/bin/env bash
# Netlist difference on two small netlists, and on a netlist it can't read
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# expect NAME STATUS LINE BEFORE AFTER
expect() {
    local name=$1 status=$2 line=$3 got
    python3 "$root/scripts/netlist_diff.py" --top tiny --before "$4" --after "$5" > "$work/$name.log" 2>&1
    got=$?
    if [ "$got" -eq "$status" ] && grep -qF -- "$line" "$work/$name.log"; then
        passed=$((passed + 1))
        echo "ok $name"
    else
        failed=$((failed + 1))
        echo "not ok $name: exit $got, wanted $status and '$line'"
        cat "$work/$name.log"
    fi
}

before=$cases/netlist_diff_before.v
after=$cases/netlist_diff_after.v
sed "s/^  wire n2;\$/  wire n2;\n  bogus n3;/" "$after" > "$work/broken.v"
sed 's/^module tiny(/module other(/' "$after" > "$work/other_top.v"

expect cells 0 "cells 2 before, 4 after (+2)" "$before" "$after"
expect added 0 "  u_a.f\$_DFF_P_ DFFHQNx2_ASAP7_75t_L" "$before" "$after"
expect counts 0 "registers added 1, removed 0, of another cell 0" "$before" "$after"
expect ports 0 "  after: output flag [1]" "$before" "$after"
expect removed 0 "registers added 0, removed 1, of another cell 0" "$after" "$before"
expect unread 1 "line not understood: bogus n3;" "$before" "$work/broken.v"
expect no_top 1 "has no cells in module tiny" "$before" "$work/other_top.v"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
