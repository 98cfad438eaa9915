#!/usr/bin/env bash
# The derivative's floorplan check passes its placed database and fails
# spoiled copies of it on the checks that cover each fault, and on no other.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
# PNR is the router command line, with its option to exit after the script.
# The placed database is the router's own, which no other tool reads.
if [ -z "${PNR:-}" ]; then
    echo "not ok inputs: PNR is not set"
    echo "0 passed, 1 failed"
    exit 1
fi
router=$PNR
placed=${PLACED:-$root/build/propagation_emulator_16/place/3_detail.odb}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export PARTITION_LEF=${PARTITION_LEF:-$root/build/channel_group_lp1/views/channel_group.lef}
export FIXTURE_DIR=$(mktemp -d)
trap 'rm -rf "$FIXTURE_DIR"' EXIT

for input in "$placed" "$PARTITION_LEF"; do
    if [ ! -f "$input" ]; then
        echo "not ok inputs: $input is missing"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
cp "$placed" "$FIXTURE_DIR/good.odb"
if ! $router "$root/tests/cases/derivative_floorplan_faults.tcl" > "$FIXTURE_DIR/fixture.log" 2>&1; then
    tail -20 "$FIXTURE_DIR/fixture.log"
    echo "not ok fixture: the spoiled copies were not written"
    echo "0 passed, 1 failed"
    exit 1
fi

passed=0
failed=0

# expect FILE FAILING TEXT: the checks that must fail, none for a clean
# layout, and text that the output must hold
expect() {
    local file=$1 failing=$2 line=$3 name got status
    name=${file%.*}
    [ "${file##*.}" = def ] && name=${name}_def
    PLACED="$FIXTURE_DIR/$file" $router "$root/scripts/check_derivative_floorplan.tcl" > "$FIXTURE_DIR/$name.log" 2>&1
    status=$?
    got=$(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' "$FIXTURE_DIR/$name.log" | sort | tr '\n' ' ' | sed 's/ $//')
    failing=$(echo "$failing" | tr ' ' '\n' | sort | tr '\n' ' ' | sed 's/^ *//;s/ $//')
    if [ "$status" -eq "$([ -n "$failing" ] && echo 1 || echo 0)" ] && [ "$got" = "$failing" ] \
        && grep -qF -- "$line" "$FIXTURE_DIR/$name.log"; then
        passed=$((passed + 1))
        echo "ok $name"
    else
        failed=$((failed + 1))
        echo "not ok $name: exit $status, failing '$got', wanted '$failing' and '$line'"
        grep '^PASS\|^FAIL\|rror' "$FIXTURE_DIR/$name.log"
    fi
}

expect good.odb "" "12 passed, 0 failed"
expect good.def "" "12 passed, 0 failed"
expect moved_partition.odb slots "FAIL slots: u_group3 at (167.616, 99.840), its slot at (167.616, 100.224)"
expect wide_channel.odb "slots channels" "FAIL channels: u_group0 to u_group1 12.822 um; u_group2 to u_group3 12.822 um"
expect mirrored.odb orientation "FAIL orientation: u_group2 is MX"
expect unfixed.odb orientation "FAIL orientation: u_group1 is PLACED, not fixed"
expect missing_partition.odb partitions "FAIL partitions: unexpected partition u_group4; u_group3 missing"
expect cell_in_channel.odb vertical_channels " at (160.000, 40.230)"
expect hub_cell_outside.odb hub " at (5.000, 40.230)"
expect row_in_channel.odb vertical_channels "FAIL vertical_channels: row fault_row crosses the channel at (157.482, 100.224)"
expect no_blockage.odb vertical_channels "FAIL vertical_channels: no hard placement blockage over the channel at (304.938, 100.224)"
expect band_pin_south.odb pin_sides "FAIL pin_sides: band_valid[0] on the south edge"
expect lane_pin_row.odb pin_sides "FAIL pin_sides: lane_valid[0] on the west edge at y 150.012, not on the west edge beside the row of u_group0"
expect signal_layer.odb layers "FAIL layers: routing layers reach level 8"
expect taller_die.odb outline "FAIL outline: die height 170.640 um, not the fixed 170.370"
expect over_area.odb "outline area" "FAIL area: area 62162 um2, over 62000"
expect low_aspect.odb "outline aspect area" "FAIL aspect: aspect 1.698, outside 1.8 to 2.2"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
