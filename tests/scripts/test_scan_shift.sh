#!/usr/bin/env bash
# The scan shift check passes a small netlist whose chains shift and fails
# copies in which a chain is cut or a flop does not shift.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
fixture=$root/tests/cases/scan_three_chains.v
liberty=()
for group in SEQ INVBUF SIMPLE AO OA; do
    liberty+=(--liberty "${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lib/NLDM/asap7sc7p5t_${group}_*VT_TT_nldm_*.lib*")
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

# expect NAME STATUS LINE EDIT: the check's exit status and a line of its
# output on the fixture changed by the sed script EDIT
expect() {
    local name=$1 status=$2 line=$3 edit=$4 got
    mkdir -p "$work/$name"
    sed -e "$edit" "$fixture" > "$work/$name/fixture.v"
    python3 "$root/scripts/scan_shift.py" --top scan_fixture --netlist "$work/$name/fixture.v" \
        "${liberty[@]}" --work "$work/$name" > "$work/$name.log" 2>&1
    got=$?
    if [ "$got" -eq "$status" ] && grep -q "^scan_shift: $line" "$work/$name.log"; then
        passed=$((passed + 1))
        echo "ok $name"
    else
        failed=$((failed + 1))
        echo "not ok $name: exit $got, wanted $status and '$line'"
        cat "$work/$name.log"
    fi
}

expect good 0 "3 passed, 0 failed" ""
expect lengths 0 "scan_fixture scan_in\[1\] to scan_out\[1\]: 3 flops, 3 inversions" ""
expect shift_off 1 "chain 1 length 3 inverted: 1 known before the length, 0 unknown and [1-9]" \
    "/ f3 /s/\.SE(scan_en)/.SE(low)/"
expect gate_closed 1 "chain 1 length 3 inverted: 0 known before the length, [1-9]" \
    "/ gate /s/\.SE(scan_en)/.SE(low)/"
expect cut 1 "FAIL scan_block scan_in\[0\]: after 1 flops, q0 leads to nothing" \
    "/ f1 /s/\.SI(si1)/.SI(d)/"
expect crossed 1 "FAIL scan_in\[1\] comes out at scan_out\[2\]" \
    "s/assign scan_out\[1\] = s1/assign scan_out[2] = s1/; s/assign scan_out\[2\] = t1/assign scan_out[1] = t1/"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
