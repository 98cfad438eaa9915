#!/usr/bin/env bash
# The view comparison passes the partition's views against themselves and
# fails copies with arcs moved against the top, broken files and lost arcs.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
views=${VIEWS:-$root/build/channel_group/views}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for corner in slow fast typical; do
    [ -f "$views/channel_group_$corner.lib" ] || { echo "not ok: no $corner view in $views"; exit 1; }
done

# plant NAME CORNER PIN TIMING TABLE DELTA [early|late] [first]: a copy of the
# views with DELTA added to the tables of one timing group
cat > "$work/plant.py" << 'EOF'
import re
import sys

source, target, pin, timing, table, delta = sys.argv[1:7]
options = sys.argv[7:]
delta = float(delta)
lines = open(source).read().split("\n")
in_pin = in_timing = in_table = done = False
changed = 0
kind = ""
early = False

def shift(match):
    global done, changed
    if done:
        return match.group()
    changed += 1
    done = "first" in options
    return f"{float(match.group()) + delta:.8g}"

for number, line in enumerate(lines):
    if line.startswith("    pin(") or line.startswith("    }"):
        in_pin = line.startswith(f'    pin("{pin}")')
        in_timing = in_table = False
    elif in_pin and line.strip() == "timing() {":
        in_timing, kind, early = True, "", False
    elif in_timing and "timing_type :" in line:
        kind = line.split(":")[1].strip(" ;")
    elif in_timing and "sdf_cond" in line:
        early = True
    elif in_timing and line.lstrip().startswith(table + "("):
        side = "early" if early else "late"
        in_table = kind == timing and (side in options or not {"early", "late"} & set(options))
    elif in_table and line.strip() == "}":
        in_table = False
    elif in_table:
        quoted = re.search(r'"[^"]*"', line)
        body = re.sub(r"-?[\d.]+(e-?\d+)?", shift, quoted.group())
        lines[number] = line[:quoted.start()] + body + line[quoted.end():]

if not changed:
    sys.exit(f"plant: nothing changed for {pin} {timing} {table}")
open(target, "w").write("\n".join(lines))
EOF

# copy NAME [FROM]: a copy of the views to plant a fault in
copy() {
    mkdir -p "$work/$1"
    cp "${2:-$views}"/channel_group_{slow,fast,typical}.lib "$work/$1/"
}

plant() {
    local name=$1 corner=$2
    shift 2
    copy "$name"
    python3 "$work/plant.py" "$views/channel_group_$corner.lib" "$work/$name/channel_group_$corner.lib" "$@" || exit 1
}

passed=0
failed=0

# expect NAME STATUS LINE [AFTER [BEFORE]]: the comparison's exit status and a line of its output
expect() {
    local name=$1 status=$2 line=$3 after=${4:-$work/$1} before=${5:-$views} got
    python3 "$root/scripts/compare_views.py" --before "$before" --after "$after" \
        --corners slow fast typical --limit-ps 2.0 --report "$work/$name.tsv" > "$work/$name.log" 2>&1
    got=$?
    if [ "$got" -eq "$status" ] && grep -Eq -- "$line" "$work/$name.log"; then
        passed=$((passed + 1))
        echo "ok $name"
    else
        failed=$((failed + 1))
        echo "not ok $name: exit $got, wanted $status and '$line'"
        cat "$work/$name.log"
    fi
}

expect own_views 0 "^compare_views: [0-9]+ arcs, no move against the top, 0 over the limit of 2.0 ps$" "$views"

# Moves against the top
plant hold_grows fast in_epoch hold_rising rise_constraint 5
python3 "$work/plant.py" "$work/hold_grows/channel_group_fast.lib" "$work/hold_grows/channel_group_fast.lib" \
    in_epoch hold_rising fall_constraint 5 || exit 1
expect hold_grows 1 "worst move against the top 5.00 ps at in_epoch \(hold_rising (rise|fall)_constraint, fast\), 2 over the limit"
plant setup_grows slow cfg_req setup_rising fall_constraint 2.5 first
expect setup_grows 1 "worst move against the top 2.50 ps at cfg_req \(setup_rising fall_constraint, slow\), 1 over"
plant min_delay_shrinks fast cfg_ack rising_edge cell_rise -3 early first
expect min_delay_shrinks 1 "worst move against the top 3.00 ps at cfg_ack \(rising_edge min cell_rise, fast\), 1 over"
plant max_delay_grows slow out_valid rising_edge cell_fall 4 late
expect max_delay_grows 1 "at out_valid \(rising_edge max cell_fall, slow\), 1 over"
plant clock_tree_shrinks typical clk_core max_clock_tree_path cell_rise -3 first
expect clock_tree_shrinks 1 "at clk_core \(max_clock_tree_path cell_rise, typical\), 1 over"
copy clock_load
sed -i '/pin("clk_core")/,/capacitance :/s/capacitance : .*;/capacitance : 2.4112;/' "$work/clock_load/channel_group_slow.lib"
expect clock_load 1 "clk_core capacitance grows 1.0000 fF \(slow\), over the limit"

# A latency on the clock pin counts both ways, like the clock tree paths
for step in 150 146; do
    copy latency_$step
    sed -i "/pin(\"clk_core\")/a\\      clock_latency_rise : $step;" "$work/latency_$step/channel_group_typical.lib"
done
expect latency_shrinks 1 "at clk_core \(clock_latency_rise, typical\), 1 over" "$work/latency_146" "$work/latency_150"
expect latency_added 2 "ERROR pin clk_core has no clock_latency_rise arc before \(typical\)" "$work/latency_150"

# Moves within the limit or towards the top
plant setup_within slow cfg_req setup_rising rise_constraint 1.5 first
expect setup_within 0 "worst move against the top 1.50 ps at cfg_req \(setup_rising rise_constraint, slow\), 0 over"
plant setup_at_limit slow cfg_req setup_rising rise_constraint 2 first
expect setup_at_limit 0 "^cfg_req +setup_rising rise_constraint +slow +[0-9.]+ +[0-9.]+ +2.00 ps$"
plant min_delay_grows fast cfg_ack rising_edge cell_rise 3 early
expect min_delay_grows 0 "no move against the top, 0 over"
plant hold_shrinks fast in_epoch hold_rising rise_constraint -5
expect hold_shrinks 0 "no move against the top, 0 over"

# A table with another index is looked up at the index before. The last
# index and column move out along the line through their neighbours, so the
# lookup at the old index finds the old values.
copy index_moved
python3 - "$work/index_moved/channel_group_fast.lib" << 'EOF' || exit 1
import re
import sys

def extend(text):
    values = [float(value) for value in text.split(",")]
    values[-1] = 2 * values[-1] - values[-2]
    return ",".join(f"{value:.8g}" for value in values)

text = open(sys.argv[1]).read()
pin = text[text.index('    pin("in_epoch")'):]
template = re.search(r"hold_rising;\s*rise_constraint\((\w+)\)", pin).group(1)
start = text.index(f"lu_table_template({template})")
end = text.index("}", start)
text = text[:start] + re.sub(r'(index_2\(")([^"]*)', lambda index: index.group(1) + extend(index.group(2)), text[start:end]) + text[end:]
text = re.sub(rf"_constraint\({template}\) \{{[^}}]*\}}", lambda table: re.sub(r'"([^"]*)"', lambda row: f'"{extend(row.group(1))}"', table.group()), text)
open(sys.argv[1], "w").write(text)
EOF
expect index_moved 0 "note [0-9]+ tables have another index after and were looked up at the index before, first"
expect index_moved_no_move 0 "no move against the top, 0 over" "$work/index_moved"

# The same views written in ns
mkdir -p "$work/in_ns"
for corner in slow fast typical; do
    python3 - "$views/channel_group_$corner.lib" "$work/in_ns/channel_group_$corner.lib" << 'EOF' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
scale = lambda match: f"{float(match.group()) / 1000:.8g}"
text = text.replace('time_unit : "1ps"', 'time_unit : "1ns"')
header, cell = text.split('cell ("channel_group")')

def template(match):
    body = match.group()
    for number, variable in re.findall(r"variable_(\d) : (\w+);", body):
        if "transition" in variable:
            body = re.sub(rf'(index_{number}\(")([^"]*)', lambda index: index.group(1) + re.sub(r"[\d.]+", scale, index.group(2)), body)
    return body

header = re.sub(r"lu_table_template\(\w+\) \{[^}]*\}", template, header)
cell = re.sub(r'(values\(|^ )"[^"]*"', lambda values: re.sub(r"[\d.]+", scale, values.group()), cell, flags=re.M)
open(sys.argv[2], "w").write(header + 'cell ("channel_group")' + cell)
EOF
done
expect in_ns 0 "no move against the top, 0 over" "$work/in_ns"
copy hold_in_ns "$work/in_ns"
python3 "$work/plant.py" "$work/in_ns/channel_group_fast.lib" "$work/hold_in_ns/channel_group_fast.lib" \
    in_valid hold_rising rise_constraint 0.003 first || exit 1
expect hold_in_ns 1 "worst move against the top 3.00 ps at in_valid \(hold_rising rise_constraint, fast\)"

# One clock-to-output group stands for both the early and the late arc
copy one_group
python3 - "$work/one_group/channel_group_fast.lib" << 'EOF' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
start = text.index('    pin("cfg_ack") {')
early = re.compile(r"\n      timing\(\) \{\n[^{]*sdf_cond.*?\n      \}", re.S)
open(sys.argv[1], "w").write(text[:start] + early.sub("", text[start:], count=1))
EOF
expect one_group 0 "no move against the top, 0 over"

# Files that can't be compared
copy early_late_swapped
python3 - "$work/early_late_swapped/channel_group_slow.lib" << 'EOF' || exit 1
import sys

# Move the sdf_cond of out_valid from its early group to its late one
text = open(sys.argv[1]).read()
start = text.index('    pin("out_valid") {')
condition = '        sdf_cond : "1\'b1";\n'
pin = text[start:].replace(condition, "", 1)
late = pin.index("timing_type : rising_edge;\n", pin.index("timing_type : rising_edge;") + 1)
late = pin.index("\n", late) + 1
open(sys.argv[1], "w").write(text[:start] + pin[:late] + condition + pin[late:])
EOF
expect early_late_swapped 2 "ERROR .*channel_group_slow.lib: pin out_valid rising_edge cell_(rise|fall) is later with an sdf_cond than without"
copy truncated
head -c 200000 "$views/channel_group_fast.lib" > "$work/truncated/channel_group_fast.lib"
expect truncated 2 "ERROR .*channel_group_fast.lib: ends inside a group"
copy garbled
sed -i '0,/ values("/s/ values("\([0-9.]*\),/ values("\1,x,/' "$work/garbled/channel_group_slow.lib"
expect garbled 2 "ERROR .*channel_group_slow.lib:[0-9]+: values .* are not all numbers"
copy short_row
sed -i '0,/^ "[0-9.]*,/s/^ "[0-9.]*,/ "/' "$work/short_row/channel_group_typical.lib"
expect short_row 2 "ERROR .*channel_group_typical.lib:[0-9]+: .* values don't fill a"
copy no_unit
sed -i '/time_unit/d' "$work/no_unit/channel_group_slow.lib"
expect no_unit 2 "ERROR .*channel_group_slow.lib: library has no time_unit"
copy lost_arcs
python3 - "$work/lost_arcs/channel_group_fast.lib" << 'EOF' || exit 1
import re
import sys

# Keep the pin of in_valid and drop its timing groups
text = open(sys.argv[1]).read()
start = text.index('    pin("in_valid") {')
end = text.index("\n    }\n", start)
pin = re.sub(r"\n      timing\(\) \{.*\n      \}", "", text[start:end], flags=re.S)
open(sys.argv[1], "w").write(text[:start] + pin + text[end:])
EOF
expect lost_arcs 2 "ERROR pin in_valid has no hold_rising to clk_core arc after \(fast\)"
copy lost_pin
sed -i 's/pin("out_valid")/pin("out_ready")/' "$work/lost_pin/channel_group_slow.lib"
expect lost_pin 2 "ERROR pin out_valid is missing from .*channel_group_slow.lib"
copy lost_corner
rm "$work/lost_corner/channel_group_typical.lib"
expect lost_corner 2 "ERROR --after has 0 views for corner typical"
expect no_verdict 2 "^compare_views: [0-9]+ problems?, no verdict$" "$work/truncated"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
