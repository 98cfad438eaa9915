#!/usr/bin/env bash
# The power breakdown sorts a small netlist by unit and class, and fails a
# cell without a power row, an unparsed activity line and a pin without a
# view.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
lef=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lef

cat > "$work/netlist.v" <<'NETLIST'
module channel_group (clk_core, in_valid, scan_en, out_valid);
 input clk_core;
 input in_valid;
 input scan_en;
 output out_valid;

 wire gated;
 wire leaf;
 wire d;
 wire q;
 ICGx1_ASAP7_75t_R \u_config.u_gate.u_cell  (.CLK(clk_core), .ENA(in_valid), .SE(scan_en), .GCLK(gated));
 BUFx4_ASAP7_75t_L clkbuf_leaf_0_gated (.A(gated), .Y(leaf));
 INVx1_ASAP7_75t_L _1_ (.A(q), .Y(d));
 SDFHx1_ASAP7_75t_L \u_output.valid$_DFF_P_  (.CLK(leaf), .D(d), .SE(scan_en), .SI(in_valid), .QN(q));
 BUFx2_ASAP7_75t_L hold1 (.A(q), .Y(out_valid));
endmodule
NETLIST

cat > "$work/good.tsv" <<'TABLE'
instance	cell	internal_w	switching_w	leakage_w	total_w
u_config.u_gate.u_cell	ICGx1_ASAP7_75t_R	1e-6	1e-6	0	2e-6
clkbuf_leaf_0_gated	BUFx4_ASAP7_75t_L	2e-6	3e-6	0	5e-6
_1_	INVx1_ASAP7_75t_L	1e-6	1e-6	0	2e-6
u_output.valid$_DFF_P_	SDFHx1_ASAP7_75t_L	4e-6	1e-6	0	5e-6
hold1	BUFx2_ASAP7_75t_L	1e-6	1e-6	0	2e-6
TABLE
grep -v "^hold1" "$work/good.tsv" > "$work/missing.tsv"

cat > "$work/good.tcl" <<'ACTIVITY'
set "::so::activity(clk_core)" {1.6e+09 0.5}
set "::so::activity(u_config.u_gate.u_cell.ENA)" {1e+06 0.25}
set "::so::activity(u_output.valid\$_DFF_P_.QN)" {1e+08 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
}
ACTIVITY
sed '2i this line is not an activity' "$work/good.tcl" > "$work/unparsed.tcl"
sed 's/SDFHx1_ASAP7_75t_L \\u_output/SDFHx1_ASAP7_75t_L \\u_output/; s/\.SI(in_valid)/.XI(in_valid)/' "$work/netlist.v" > "$work/badpin.v"

passed=0
failed=0

# expect NAME STATUS PATTERN NETLIST TABLE ACTIVITY
expect() {
    local name=$1 status=$2 pattern=$3 got
    python3 "$root/scripts/power_breakdown.py" --netlist "$work/$4" --lef "$lef/asap7sc7p5t_28_L_1x_220121a.lef" \
        --lef "$lef/asap7sc7p5t_28_R_1x_220121a.lef" --instances "$work/$5" --activity "$work/$6" > "$work/$name.log" 2>&1
    got=$?
    if [ "$got" -eq "$status" ] && grep -q -- "$pattern" "$work/$name.log"; then
        passed=$((passed + 1))
        echo "ok $name"
    else
        failed=$((failed + 1))
        echo "not ok $name: exit $got, wanted $status and '$pattern'"
        cat "$work/$name.log"
    fi
}

expect good 0 "Flops behind a clock gate: 1 of 1 (100.0%)" netlist.v good.tsv good.tcl
expect classes 0 "- hold cells" netlist.v good.tsv good.tcl
expect units 0 "- group output" netlist.v good.tsv good.tcl
expect missing_row 1 "have no power row, such as hold1" netlist.v missing.tsv good.tcl
expect unparsed 1 "unparsed activity line: this line is not an activity" netlist.v good.tsv unparsed.tcl
expect bad_pin 1 "pin XI of SDFHx1_ASAP7_75t_L has no direction" badpin.v good.tsv good.tcl

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
