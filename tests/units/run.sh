#!/usr/bin/env bash
# Build and run the unit testbenches of the channel arithmetic in Verilator.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD_DIR:-$root/build/units}
jobs=${UNIT_JOBS:-4}
seed=${UNIT_SEED:-1}
mkdir -p "$build"

passed=0
failed=0

# The checked-in sine table must be what its generator writes
if python3 "$root/scripts/gen_sine_table.py" --check; then
  passed=$((passed + 1))
else
  echo "FAIL sine table generation"
  failed=$((failed + 1))
fi

run_unit() {
  local top=$1
  shift
  local sources=("$root/tests/units/$top.sv")
  for module in "$@"; do
    sources+=("$root/rtl/$module.sv")
  done
  if ! verilator --binary --timing -j "$jobs" --x-assign unique --x-initial unique \
      --top-module "$top" -Mdir "$build/$top" "${sources[@]}" > "$build/$top.build.log" 2>&1; then
    echo "FAIL $top (build, see $build/$top.build.log)"
    failed=$((failed + 1))
    return
  fi
  # Registers start from random values, which the datapath must flush
  if "$build/$top/V$top" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$build/$top.log" 2>&1; then
    echo "PASS $(grep "^$top:" "$build/$top.log")"
    passed=$((passed + 1))
  else
    echo "FAIL $top (see $build/$top.log)"
    head -n 12 "$build/$top.log"
    failed=$((failed + 1))
  fi
}

run_unit sine_table_tb sine_table
run_unit farrow_interpolator_tb farrow_interpolator
run_unit allpass_section_tb allpass_section
run_unit carrier_rotator_tb carrier_rotator sine_table

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
