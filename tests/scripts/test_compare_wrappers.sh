#!/usr/bin/env bash
# The wrapper comparison passes the gated release 1.2 wrappers and fails a
# write clock gate that never opens, a memory gate opened by writes alone,
# wrappers without the scan enable port and a missing wrapper.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

# expect NAME STATUS LINE AFTER: the check's exit status and a line of its
# output against the release 1.2 folder AFTER
expect() {
    local name=$1 status=$2 line=$3 after=$4 got
    python3 "$root/scripts/compare_wrappers.py" --before "$root/rtl" --after "$after" \
        --models "$root/sim" --bench "$root/tests/wrappers/compare_wrappers_tb.sv" --work "$work/$name/build" \
        > "$work/$name.log" 2>&1
    got=$?
    if [ "$got" -eq "$status" ] && grep -q "^compare_wrappers: $line" "$work/$name.log"; then
        passed=$((passed + 1))
        echo "ok $name"
    else
        failed=$((failed + 1))
        echo "not ok $name: exit $got, wanted $status and '$line'"
        cat "$work/$name.log"
    fi
}

# fault NAME FILE FROM TO: a copy of the release 1.2 RTL with one line changed
fault() {
    local name=$1 file=$2 from=$3 to=$4
    cp -r "$work/good" "$work/$name"
    sed -i "s/$from/$to/" "$work/$name/rtl/$file"
    if cmp -s "$work/good/rtl/$file" "$work/$name/rtl/$file"; then
        echo "not ok $name: '$from' not found in $file"
        failed=$((failed + 1))
    fi
}

# Release 1.2 from the recovery patch
mkdir -p "$work/good"
cp -r "$root/rtl" "$work/good/"
patch -s -p1 -d "$work/good" < "$root/recovery/macro_clock_gates.patch" || failed=$((failed + 1))

fault write_gate_closed dual_port_ram.sv "\.enable      (write_enable)," ".enable      (1'b0),"
fault record_gate_on_write single_port_ram.sv "\.enable      (enable)," ".enable      (write),"

expect good 0 "dual_port_ram 400000 cycles, single_port_ram 400000 cycles, 0 differences" "$work/good/rtl"
expect write_gate_closed 1 "dual_port_ram differs at cycle" "$work/write_gate_closed/rtl"
expect record_gate_on_write 1 "single_port_ram differs at cycle" "$work/record_gate_on_write/rtl"
expect no_scan_port 1 "FAIL scan held simulation exit" "$root/rtl"
expect missing 1 "FAIL missing $work/none/clock_gate.sv" "$work/none"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
