#!/usr/bin/env bash
# The reset check passes the RTL and fails a copy in which the hub's framing
# flag, which holds its value until a strobe, has lost its reset.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
models=(--model sim/ICGx1_ASAP7_75t_R.sv --model sim/fakeram_256x64.sv --model sim/fakeregfile_128x64.sv)

passed=0
failed=0

# expect NAME STATUS LINE: the check's exit status and a line of its output
# on the copy of the project in work/NAME
expect() {
    local name=$1 status=$2 line=$3 got
    python3 "$root/scripts/reset_xcheck.py" --root "$work/$name" "${models[@]}" --work "$work/$name/build" \
        > "$work/$name.log" 2>&1
    got=$?
    if [ "$got" -eq "$status" ] && grep -q "^reset_xcheck: $line" "$work/$name.log"; then
        passed=$((passed + 1))
        echo "ok $name"
    else
        failed=$((failed + 1))
        echo "not ok $name: exit $got, wanted $status and '$line'"
        grep -v "known (" "$work/$name.log"
    fi
}

for name in good unreset_framing; do
    mkdir -p "$work/$name/tests"
    cp -r "$root/rtl" "$root/sim" "$root/designs" "$work/$name/"
    cp -r "$root/tests/reset_xcheck" "$work/$name/tests/"
done
sed -i '/framed <= 1.b0;/d' "$work/unreset_framing/rtl/band_combiner.sv"

expect good 0 "[0-9]* passed, 0 failed"
expect unreset_framing 1 "band_valid  *FAIL"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
