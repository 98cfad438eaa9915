#!/usr/bin/env bash
# The spare-field report passes the two-module layout and fails each of its faulty variants.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
cells="$platform/lef/asap7sc7p5t_28_*_1x_220121a.lef"
regfile="$platform/lef/fakeregfile_128x64.lef"
good="$here/two_modules.def"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

# variant NAME SED-ARGUMENTS...: the good layout edited into $work/NAME.def
variant() {
    local name=$1
    shift
    sed "$@" "$good" > "$work/$name.def"
    if cmp -s "$good" "$work/$name.def"; then
        echo "variant $name leaves the layout as it is" >&2
        exit 1
    fi
}

# expect NAME STATUS PATTERN [OPTION...]: the report on $work/NAME.def exits
# with STATUS and prints a line matching PATTERN
expect() {
    local name=$1 status=$2 pattern=$3 got=0
    shift 3
    local def="$work/$name.def"
    [ -f "$def" ] || def="$good"
    python3 "$root/scripts/spare_field.py" --def "$def" --lef "$cells" --lef "$regfile" "$@" \
        > "$work/$name.log" 2>&1 || got=$?
    if [ "$got" -eq "$status" ] && grep -q -- "$pattern" "$work/$name.log" \
        && tail -1 "$work/$name.log" | grep -q "^spare_field: $([ "$status" -eq 0 ] && echo PASS || echo FAIL)"; then
        passed=$((passed + 1))
        echo "ok $name"
    else
        failed=$((failed + 1))
        echo "not ok $name: exit $got, wanted $status and a line matching '$pattern'"
        sed 's/^/    /' "$work/$name.log"
    fi
}

# Good layout
expect good 0 "^spare_field: PASS$"
for row in "modules  *2$" "nand2 cells  *4$" "dff cells  *4$" "tie cells  *2$" \
    "spare share  *26 of 37 logic cells, 70.27%$" \
    "worst distance (reach 20 um)  *14.82 um, clkbuf at (25.19, 19.04) to module 000$" \
    "used spare gates  *0$"; do
    if grep -q "^$row" "$work/good.log"; then
        passed=$((passed + 1))
        echo "ok good row ${row%%  *}"
    else
        failed=$((failed + 1))
        echo "not ok good row: no line matching '$row'"
    fi
done
expect level_name 0 "^level  *channel_group$" --level channel_group

# Metal change: nand2_0 of module 000 drives data_out from n_q1 and data_in
variant used_gate -e 's/ ( spare_000_nand2_0 A ) ( spare_000_nand2_0 B )//' \
    -e 's/( u_far A ) + USE SIGNAL/( u_far A ) ( spare_000_nand2_0 A ) + USE SIGNAL/' \
    -e 's/( u_and B ) + USE SIGNAL/( u_and B ) ( spare_000_nand2_0 B ) + USE SIGNAL/' \
    -e 's/( u_and Y ) ( PIN data_out )/( spare_000_nand2_0 Y ) ( PIN data_out )/'
expect used_gate 0 "^used: spare_000_nand2_0 (NAND2xp5_ASAP7_75t_L): A=n_q1 B=data_in Y=data_out$"

variant used_flop -e 's/ ( spare_001_dff_1 D )//' -e 's/( u_inv A ) + USE SIGNAL/( u_inv A ) ( spare_001_dff_1 D ) + USE SIGNAL/'
expect used_flop 0 "^used: spare_001_dff_1 (SDFHx1_ASAP7_75t_L): CLK=clk_leaf_1 D=n_q0 QN=spare_001_q1 SE=scan_en_b SI=spare_001_q0$"

# Members
variant missing_member -e '/^    - spare_001_buf_0 /d' -e 's/ ( spare_001_buf_0 A )//' \
    -e 's/^COMPONENTS 41 ;/COMPONENTS 40 ;/'
expect missing_member 1 "^failure: module 001: lacks spare_001_buf_0 (BUFx2_ASAP7_75t_L)$"

variant wrong_master -e 's/spare_000_nor2_1 NOR2xp33_ASAP7_75t_L/spare_000_nor2_1 NOR2x1_ASAP7_75t_L/'
expect wrong_master 1 "^failure: module 000: spare_000_nor2_1 is NOR2x1_ASAP7_75t_L, wanted NOR2xp33_ASAP7_75t_L$"

variant extra_member -e 's/^COMPONENTS 41 ;/COMPONENTS 42 ;/' \
    -e '/^END COMPONENTS/i\    - spare_001_nand3_0 NAND3xp33_ASAP7_75t_L + PLACED ( 43300 25920 ) N ;'
expect extra_member 1 "^failure: module 001: spare_001_nand3_0 (NAND3xp33_ASAP7_75t_L) is not a member$"

variant misnamed -e 's/spare_001_inv_1/spare_01_inv_1/g'
expect misnamed 1 "^failure: spare_01_inv_1 is named like a spare cell but not spare_NNN_<member>$"

# Ties
variant wrong_tie -e 's/( spare_000_xor2_0 B )/( swapped B )/' \
    -e 's/( spare_001_xor2_0 B )/( spare_000_xor2_0 B )/' -e 's/( swapped B )/( spare_001_xor2_0 B )/'
expect wrong_tie 1 "^failure: module 000: spare_000_xor2_0 input B is on spare_001_lo, not on the module's tie net spare_000_lo$"

variant open_input -e 's/ ( spare_000_inv_1 A )//'
expect open_input 1 "^failure: module 000: spare_000_inv_1 input A is open$"

variant output_on_tie -e 's/( spare_000_inv_0 Y ) //' \
    -e 's/( spare_000_dff_1 D ) +/( spare_000_dff_1 D ) ( spare_000_inv_0 Y ) +/'
expect output_on_tie 1 "^failure: module 000: spare_000_inv_0 output is on the tie net spare_000_lo$"

variant tie_open -e 's/( spare_001_tie_0 L ) //'
expect tie_open 1 "^failure: module 001: spare_001_tie_0 output L drives no net$"

variant flop_data -e 's/ ( spare_001_dff_1 D )//' -e 's/( spare_000_dff_1 D ) +/( spare_000_dff_1 D ) ( spare_001_dff_1 D ) +/'
expect flop_data 1 "^failure: module 001: spare_001_dff_1 D is on spare_000_lo, not on the module's tie net spare_001_lo$"

# Clock, scan enable and chain
variant clock_off_tree -e 's/ ( spare_001_dff_1 CLK )//' \
    -e 's/( u_and B ) + USE SIGNAL/( u_and B ) ( spare_001_dff_1 CLK ) + USE SIGNAL/'
expect clock_off_tree 1 "^failure: module 001: spare_001_dff_1 CLK is on data_in, which is not a clock net$"

variant enable_inverted -e 's/ ( spare_001_dff_0 SE )//' \
    -e 's/( se_inv_1 A ) + USE SIGNAL/( se_inv_1 A ) ( spare_001_dff_0 SE ) + USE SIGNAL/'
expect enable_inverted 1 "^failure: module 001: spare_001_dff_0 SE is on scan_en_n, which is not the scan-enable net$"

# A net that reaches another flop's SE pin is taken as scan enable, whatever its source
variant enable_shared -e 's/ ( r_0 SE ) / /' -e 's/ ( spare_001_dff_0 SE )//' \
    -e 's/( se_inv_1 A ) + USE SIGNAL/( se_inv_1 A ) ( spare_001_dff_0 SE ) ( r_0 SE ) + USE SIGNAL/'
expect enable_shared 0 "^spare_field: PASS$"

variant chain_to_port -e 's/( r_1 QN ) ( PIN scan_out )/( r_1 QN )/' \
    -e 's/( spare_001_dff_1 QN ) ( chain_hold A )/( spare_001_dff_1 QN ) ( PIN scan_out )/'
expect chain_to_port 0 "^spare_field: PASS$"

variant chain_tied -e 's/ ( spare_001_dff_0 SI )//' \
    -e 's/( spare_001_dff_1 D ) + USE SIGNAL/( spare_001_dff_1 D ) ( spare_001_dff_0 SI ) + USE SIGNAL/'
expect chain_tied 1 "^failure: module 001: spare_001_dff_0 SI is on spare_001_lo, which no scan chain drives$"

variant chain_open -e 's/( spare_001_dff_1 QN ) //'
expect chain_open 1 "^failure: module 001: spare_001_dff_1 QN is open$"

# Reach
variant far_cell -e 's/- u_far INVx1_ASAP7_75t_L + PLACED ( 56000 32130 ) N/- u_far INVx1_ASAP7_75t_L + PLACED ( 70000 10800 ) N/'
expect far_cell 1 "^failure: 1 logic cell lies farther than 20 um from every module, the worst u_far at (70.08, 10.94) 31.21 um from module 001$"
variant far_cell_turned -e 's/- u_far INVx1_ASAP7_75t_L + PLACED ( 56000 32130 ) N/- u_far INVx1_ASAP7_75t_L + PLACED ( 70000 10800 ) E/'
expect far_cell_turned 1 "^failure: 1 logic cell lies farther than 20 um from every module, the worst u_far at (70.14, 10.88) "
expect tight_reach 1 "^failure: .* lie farther than 10 um from every module, the worst clkbuf " --reach 10

# The grid search against an exhaustive one, with cells on the bins' edges
if python3 - "$root/scripts" > "$work/grid.log" 2>&1 <<'EOF'; then
import math
import random
import sys

sys.path.insert(0, sys.argv[1])
from spare_field import nearest_spares

random.seed(7)
spares = [(random.uniform(0, 400), random.uniform(0, 200), f"{number:03d}") for number in range(60)]
logic = [(random.choice([random.uniform(0, 400), 20.0 * random.randint(0, 20)]),
          random.choice([random.uniform(0, 200), 20.0 * random.randint(0, 10) - 0.001]), f"cell_{number}")
         for number in range(3000)]
for distance, name, x, y, module in nearest_spares(logic, spares, 20.0):
    exact = min(math.hypot(spare_x - x, spare_y - y) for spare_x, spare_y, _ in spares)
    if abs(distance - exact) > 1e-9:
        sys.exit(f"{name} at ({x}, {y}): grid {distance}, exhaustive {exact}")
EOF
    passed=$((passed + 1))
    echo "ok grid_search"
else
    failed=$((failed + 1))
    echo "not ok grid_search"
    sed 's/^/    /' "$work/grid.log"
fi

variant no_module -e 's/spare_/keep_/g'
expect no_module 1 "^failure: no module: "

# Layout and views that can't be read
sed '/^    - spare_000_lo /q' "$good" > "$work/truncated_nets.def"
expect truncated_nets 1 "^failure: the NETS section ends before END NETS$"

variant count_mismatch -e 's/^COMPONENTS 41 ;/COMPONENTS 40 ;/'
expect count_mismatch 1 "^failure: the COMPONENTS section declares 40 entries and holds 41$"

variant unplaced -e 's/- u_inv INVx1_ASAP7_75t_L + PLACED ( 30000 20250 ) FS ;/- u_inv INVx1_ASAP7_75t_L + UNPLACED ;/'
expect unplaced 1 "^failure: u_inv (INVx1_ASAP7_75t_L) is not placed$"

variant garbled_component -e 's/- u_inv INVx1_ASAP7_75t_L + PLACED ( 30000 20250 ) FS ;/- u_inv INVx1_ASAP7_75t_L + PLACED ( 30000 ) FS ;/'
expect garbled_component 1 "^failure: line [0-9]* can't be parsed: - u_inv INVx1_ASAP7_75t_L + PLACED ( 30000 ) FS ;$"

variant garbled_net -e 's/    - n_d1 ( u_inv Y ) ( r_1 D ) + USE SIGNAL ;/    - n_d1 ( u_inv Y ) ( r_1 + USE SIGNAL ;/'
expect garbled_net 1 "^failure: line [0-9]* can't be parsed: ( u_inv Y ) ( r_1 + USE SIGNAL ;$"

cp "$good" "$work/missing_lef.def"
python3 "$root/scripts/spare_field.py" --def "$work/missing_lef.def" --lef "$cells" > "$work/missing_lef.log" 2>&1 \
    && status=0 || status=$?
if [ "$status" -eq 1 ] && grep -q "^failure: fakeregfile_128x64 (of u_regfile) is in no LEF$" "$work/missing_lef.log"; then
    passed=$((passed + 1))
    echo "ok missing_lef"
else
    failed=$((failed + 1))
    echo "not ok missing_lef: exit $status"
    sed 's/^/    /' "$work/missing_lef.log"
fi

expect missing_def 1 "^failure: the layout can't be read" --def "$work/none.def"

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "spare field tests: FAIL"
    exit 1
fi
echo "spare field tests: PASS"
