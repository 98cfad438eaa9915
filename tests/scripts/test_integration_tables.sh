#!/usr/bin/env bash
# Integration tables from a small DEF and made-up sign-off results
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
in=$work/in
mkdir -p "$in"

# Made-up results of a level "tiny" and its partition "part"
cp "$cases/integration_pins.def" "$in/tiny.def"
touch -d '2001-01-01' "$in/tiny.def"
digest=$(sha256sum "$in/tiny.def" | cut -d' ' -f1)

notes() {
    for name in drc lvs rtl equiv crossings slack corners constrained; do
        printf '"%s": {"notes": [%s]}, ' "$name" "$([ "$name" = drc ] && echo '"the deck ran on 3 of the die'"'"'s 9 windows"')"
    done
}

skew() {
    echo "{\"name\": \"port_skew/func/$1/$2\", \"text\": \"$3 ns (at most $4), u_pin.q/CLK at $5, mean $6; 0 of $7 port registers over\"}"
}

cat > "$in/top.json" <<EOF
{"name": "tiny", "verdict": "PASS",
 "inputs": {"tiny.def": "$digest", "part.gds": "0123"},
 "figures": {"power_mw": 10.0, "macro_power_mw": 8.0, "workload_ns": 2000.0},
 "checks": {$(notes)
  "clocks": {"items": [$(skew SS clk 0.02 0.0625 0.18 0.2 40), $(skew TT clk 0.015 0.0625 0.135 0.15 40),
                       $(skew FF clk 0.01 0.0625 0.11 0.12 40)]},
  "power": {"items": [{"name": "total", "text": "10.0 mW on the run test=workload, mode func, corner TT"}],
            "figures": {"power_mw": {"value": 10.0, "recorded": true}},
            "notes": ["activity comes from a run without cell delays"]},
  "ir": {"items": [{"name": "drop/VDD", "text": "0.5 % (at most 2), 3.5 mV at u_a (1, 1)"},
                   {"name": "drop/VSS", "text": "0.25 % (at most 2), 1.75 mV at u_b (2, 2)"}],
         "notes": ["static, with ideal supplies: VDD at the 2 points of power.sources; VSS at the 1 points of power.sources"]}}}
EOF

cat > "$in/part.json" <<EOF
{"name": "part", "verdict": "PASS",
 "inputs": {"part.gds": "0123"},
 "figures": {"power_mw": 1.0, "macro_power_mw": 0.5},
 "checks": {$(notes)
  "power": {"items": [], "figures": {"power_mw": {"value": 1.0, "recorded": true}}},
  "ir": {"items": [{"name": "drop/VDD", "text": "0.4 % (at most 0.9), 2.8 mV at u_c (1, 1)"},
                   {"name": "drop/VSS", "text": "0.3 % (at most 0.9), 2.1 mV at u_d (2, 2)"}]}}}
EOF

printf 'name,figure,value\ntiny,power_mw,10\npart,power_mw,1.0\n' > "$in/signoff.csv"
sed 's/^tiny,power_mw,10$/tiny,power_mw,11/' "$in/signoff.csv" > "$in/other.csv"
printf 'Tiny sign-off\n=============\n\nMade up.\n' > "$in/run.rst"

cat > "$in/tree.rpt" <<'EOF'
scene  partition pins, late ps      late tree, late ps       early tree, late ps      port registers from mean ps
slow   100.0 to 101.0               200.0 to 210.0           150.0 to 160.0           -30.0 to -20.0, mean -25.0
fast   60.0 to 61.0                 120.0 to 125.0           90.0 to 95.0             -15.0 to -10.0, mean -12.5
worst clock pin slew 40.0 ps at u_pin.q/CLK
EOF

cat > "$in/scan.log" <<'EOF'
scan_shift: tiny scan_in[0] to scan_out[0]: 11 flops, 11 inversions
scan_shift: chain 0 length 11 inverted: 0 known before the length, 0 unknown and 0 wrong of 20 bits
scan_shift: chain 1 length 10 upright: 0 known before the length, 0 unknown and 0 wrong of 21 bits
scan_shift: 2 passed, 0 failed
EOF

power='[power]
sources.VDD = [["M9", 10.0, 20.0], ["M9", 10.0, 28.0]]
sources.VSS = [["M9", 14.0, 24.0]]'
printf '# Bumps: 2 x 1 at 40.0 um, 1 VDD and 1 VSS, 16.0 um pads\n%s\n' "$power" > "$in/bumps.toml"
printf 'design = "tiny"\n%s\n' "$power" > "$in/config.toml"
printf 'design = "tiny"\n%s\n' "${power/14.0/18.0}" > "$in/moved.toml"
extra='[power]
sources.VDD = [["M9", 10.0, 20.0], ["M9", 10.0, 28.0]]
sources.VSS = [["M9", 14.0, 24.0], ["M9", 14.0, 32.0]]'
printf '# Bumps: 2 x 1 at 40.0 um, 1 VDD and 1 VSS, 16.0 um pads\n%s\n' "$extra" > "$in/extra_bumps.toml"
printf 'design = "tiny"\n%s\n' "$extra" > "$in/extra.toml"

sed 's/+ PLACED ( 42 5000 ) N ;/;/' "$in/tiny.def" > "$in/unplaced.def"
cp "$in/tree.rpt" "$in/old.rpt"
touch -d '2000-01-01' "$in/old.rpt"
sed 's/"tiny.def": "[0-9a-f]*"/"tiny.def": "0000"/' "$in/top.json" > "$in/unsigned.json"

passed=0
failed=0

# expect NAME STATUS LINE ARGUMENTS...: the exit status and a line of the
# output, or of a table with its cells joined by " | "
expect() {
    local name=$1 status=$2 line=$3 got
    shift 3
    mkdir -p "$work/$name"
    python3 "$root/scripts/integration_tables.py" --out "$work/$name" "$@" > "$work/$name/output.log" 2>&1
    got=$?
    for table in "$work/$name"/*.rst; do
        [ -e "$table" ] || continue
        awk '/^   \* - /{if (row != "") print row; row = substr($0, 8); next}
             /^     -/{row = row " | " substr($0, 8); next}
             {if (row != "") print row; row = ""; print}
             END{if (row != "") print row}' "$table" >> "$work/$name/output.log"
    done
    if [ "$got" -eq "$status" ] && grep -qF -- "$line" "$work/$name/output.log"; then
        passed=$((passed + 1))
        echo "ok $name"
    else
        failed=$((failed + 1))
        echo "not ok $name: exit $got, wanted $status and '$line'"
        cat "$work/$name/output.log"
    fi
}

full=(--run-record "$in/run.rst" --def "$in/tiny.def" --top-report "$in/top.json"
      --partition-report "$in/part.json" --clock-report "$in/tree.rpt" --scan-log "$in/scan.log"
      --bumps "$in/bumps.toml" --config "$in/config.toml" --run-table "$in/signoff.csv")

expect pins_header 0 ".. Generated by scripts/integration_tables.py from $in/tiny.def" --only pins --def "$in/tiny.def"
expect pins_west 0 '``din[3:2]`` | input | west | M4 | 2 | 80.00 | 81.00' --only pins --def "$in/tiny.def"
expect pins_east 0 '``dout[1:0]`` | output | east | M4 | 2 | 50.00 | 51.00' --only pins --def "$in/tiny.def"
expect pins_north 0 '``rst_n`` | input | north | M5 | 1 | 20.00 | 20.00' --only pins --def "$in/tiny.def"
expect pins_supply 0 '``VDD`` | M9 | 2 | 1.6 x 100 | straps across the die | 10.000 | 8' --only pins --def "$in/tiny.def"
expect no_pins 1 "FAIL $cases/integration_no_pins.def has no pins" --only pins --def "$cases/integration_no_pins.def"
expect unplaced 1 "FAIL pin din[0] is not placed" --only pins --def "$in/unplaced.def"
expect no_record 1 "FAIL --run-record names the run" --def "$in/tiny.def"

expect clocks 0 '``clk`` | SS | 200.0 | 180.0 | 20.0 | 62.5 | 40' "${full[@]}"
expect branches 0 'FF | 60.0 to 61.0 | 90.0 to 95.0 | 120.0 to 125.0 | -15.0 to -10.0 (mean -12.5)' "${full[@]}"
expect power 0 'both levels |  |  | 0.90% | 0.55% | 3.0%' "${full[@]}"
expect bumps 0 '``VDD`` | 1 | 2 | 10.0 to 10.0 | 20.0 to 28.0' "${full[@]}"
expect scan 0 '0 | 11 | inverted' "${full[@]}"
expect notes 0 "\`\`tiny\`\` | drc | the deck ran on 3 of the die's 9 windows" "${full[@]}"
expect unsigned 1 "is not the DEF that $in/unsigned.json signed off" "${full[@]}" --top-report "$in/unsigned.json"
expect other_table 1 "the sign-off run in build/ is not the recorded one" "${full[@]}" --run-table "$in/other.csv"
expect stale_clocks 1 "FAIL $in/old.rpt is older than $in/tiny.def" "${full[@]}" --clock-report "$in/old.rpt"
expect moved_bumps 1 "differ from those of $in/moved.toml" "${full[@]}" --config "$in/moved.toml"
expect extra_bumps 1 "fed VSS at 1 points, and $in/extra.toml lists others" "${full[@]}" --bumps "$in/extra_bumps.toml" --config "$in/extra.toml"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
