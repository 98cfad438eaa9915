#!/usr/bin/env python3
"""Sign-off configuration of the 900 MHz top.

The release 1.1 top's configuration with the grade's limits, sources,
constraints and layout, the 900 MHz partition in all eight slots, its power
from that partition's sign-off report, and the crossing records counted at
the grade's core period.
"""
import argparse
import json
import sys

PARTITION_RUN = "build/signoff/channel_group_900/report.json"


def fail(message):
    print(f"grade900_top_config: {message}", file=sys.stderr)
    sys.exit(1)


def replace(text, old, new):
    if text.count(old) != 1:
        fail(f"expected one {old!r} in the release 1.1 configuration, found {text.count(old)}")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", default="signoff/propagation_emulator_eco1.toml")
    parser.add_argument("--partition-report", default=PARTITION_RUN)
    parser.add_argument("--design", default="designs/propagation_emulator_900.json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.partition_report) as stream:
        report = json.load(stream)
    if report.get("name") != "channel_group_900":
        fail(f"{args.partition_report} is the run of {report.get('name')}, not channel_group_900")
    if report.get("verdict") not in ("PASS", "OPEN"):
        fail(f"the partition's run says {report.get('verdict')}")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        fail("the partition's run has no power_mw")

    with open(args.base) as stream:
        text = stream.read()
    text = text[text.index("include = "):]
    text = replace(text, 'include = "signoff/propagation_emulator.limits.toml"',
                   'include = "signoff/propagation_emulator_900.limits.toml"')
    text = replace(text, 'name = "propagation_emulator_eco1"', 'name = "propagation_emulator_900"')
    text = replace(text, 'design = "designs/propagation_emulator_eco1.json"',
                   'design = "designs/propagation_emulator_900.json"')
    for kind in ("synth/synth.v", "final/final.def", "final/final.gds"):
        text = replace(text, f'"build/propagation_emulator_eco1/{kind}"', f'"build/propagation_emulator_900/{kind}"')

    # Footprint of release 1.0, and the grade's goals
    frozen_start = text.index("# The ports, pin shapes, pin order and outline of release 1.0 stay")
    goals_end = text.index("# Faults of the new logic")
    frozen = """# The grade keeps the release 1.0 top's ports, pin shapes, pin order and
# outline, and so its die and floorplan.
[frozen]
start = "build/propagation_emulator/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "logic, placement and clock_tree are left out because the grade is synthesized from its own sources and placed and clocked again; equiv compares its netlist with its RTL and rtl the final netlist"

# Power at TT on the workload, no higher than release 1.0's 197.4 mW, for
# which the chip's supply and drop were planned
[[goal]]
figure = "power_mw"
max = 197.4

"""
    text = text[:frozen_start] + frozen + text[goals_end:]
    text = text.replace("build/propagation_emulator_eco1/source", "build/speed_900/source")
    text = replace(text, "# Faults of the new logic, each planted in the patched copy of the sources\n",
                   "# Faults of the release 1.1 logic and of the register port's part in the\n"
                   "# configuration slave's early decode, each planted in the grade's copy of\n"
                   "# the sources. A request raised with the capture of its access, one cycle\n"
                   "# early, meets the previous access's decode, so writes land in the wrong\n"
                   "# register.\n"
                   "[[fault]]\n"
                   'name = "sg_request_with_capture"\n'
                   'build = "patch -s -p1 -d build/speed_900/source < tests/faults/sg_request_with_capture.patch"\n'
                   'fails = "bench"\n\n')

    # The testbench's reset sweep stepped by the core period
    with open(args.design) as stream:
        bench_files = json.load(stream)["bench"]["files"]
    sweep_files = [name.replace("tb/propagation_emulator_tb.sv", "tb/reset_sweep_tb.sv") for name in bench_files]
    if sweep_files == bench_files:
        fail(f"{args.design} names no testbench to replace")
    text = replace(text, '[[mode]]\nname = "func"',
                   "# The testbench's reset sweep stepped by the core period: the testbench\n"
                   "# steps it by 1.25 ns, which at 1.111 ns skips core cycles 17 and 26 of a\n"
                   "# register transfer\n"
                   "[[extra_bench]]\n"
                   'top = "reset_sweep_tb"\n'
                   f"files = [{', '.join(json.dumps(name) for name in sweep_files)}]\n"
                   'plusargs = ["+test=reset_sweep"]\n\n'
                   '[[mode]]\nname = "func"')

    # Constraints, partition views and power
    for mode in ("func", "shift"):
        text = replace(text, f'sdc = ["constraints/propagation_emulator.{mode}.sdc"]',
                       f'sdc = ["constraints/speed_900/propagation_emulator.{mode}.sdc"]')
    text = replace(text, 'lef = "build/channel_group/views/channel_group.lef"',
                   'lef = "build/channel_group_900/views/channel_group.lef"')
    text = replace(text, 'gds = "build/channel_group/final/final.gds"',
                   'gds = "build/channel_group_900/final/final.gds"')
    text = replace(text, 'lib = { slow = "build/channel_group/views/channel_group_slow.lib", '
                   'fast = "build/channel_group/views/channel_group_fast.lib", '
                   'typical = "build/channel_group/views/channel_group_typical.lib" }',
                   'lib = { slow = "build/channel_group_900/views/channel_group_slow.lib", '
                   'fast = "build/channel_group_900/views/channel_group_fast.lib", '
                   'typical = "build/channel_group_900/views/channel_group_typical.lib" }\n'
                   f'report = "{args.partition_report}"')
    text = replace(text, "[power]\n",
                   "[power]\n"
                   f"# each partition's power from its own sign-off run ({power:.4f} mW)\n"
                   f"macro_mw.channel_group = {power:.4f}\n")

    # Shift-mode budgets of the west and east ports, as in the functional mode
    for port, old, new in (("lane_*", "input_ns = [0.0, 0.500]", "input_ns = [0.0, 0.444]"),
                           ("epoch_strobe", "input_ns = [0.0, 0.680]", "input_ns = [0.0, 0.604]"),
                           ("band_*", "output_ns = [0.0, 0.625]", "output_ns = [0.0, 0.556]")):
        text = replace(text, f'name = "{port}"\nmodes = ["shift"]\n{old}', f'name = "{port}"\nmodes = ["shift"]\n{new}')

    # Reset crossings counted at 1.111 ns: the 40 ns minimum reset spans 36
    # core cycles
    text = replace(text, "the 40 ns minimum core reset spans 32 clk_core cycles, so even when the capture resolves "
                   "one cycle late the core logic and the group reset pipeline see at least 31 cycles",
                   "the 40 ns minimum core reset spans 36 clk_core cycles, so even when the capture resolves "
                   "one cycle late the core logic and the group reset pipeline see at least 35 cycles")
    text = replace(text, "On clk_core it spans 32 cycles, so the core half of the handshake sees at least 31 cycles "
                   "of reset plus three release cycles (about 42 ns)",
                   "On clk_core it spans 36 cycles, so the core half of the handshake sees at least 35 cycles "
                   "of reset plus three release cycles (about 42 ns)")

    header = ("# Propagation emulator top level, 900 MHz speed grade (release 1.3)\n"
              "# Generated by scripts/grade900_top_config.py from the release 1.1\n"
              "# configuration and the 900 MHz partition's sign-off report; make\n"
              "# grade900-config writes it again.\n")
    with open(args.out, "w") as stream:
        stream.write(header + text)


if __name__ == "__main__":
    main()
