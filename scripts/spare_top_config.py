#!/usr/bin/env python3
"""Sign-off configurations of the spare top and of the grade's delivered top.

Both are the 900 MHz top's configuration with the spare partition in all
eight slots and that partition's power from its own sign-off report, and
both keep the release 1.3 top's footprint. The delivered top (metal_eco)
takes the sources with the ID patch of release 1.4's metal change and
release 1.6's mend of the register port, is laid out again with the spare
top's scripts, and plants faults that leave the ID bit at its old value and
the acknowledge unmasked.
"""
import argparse
import json
import sys

import reset_ack_config

PARTITION_RUN = "build/signoff/channel_group_900_spare/report.json"


def fail(message):
    print(f"spare_top_config: {message}", file=sys.stderr)
    sys.exit(1)


def replace(text, old, new):
    if text.count(old) != 1:
        fail(f"expected one {old!r} in the 900 MHz top's configuration, found {text.count(old)}")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", default="signoff/propagation_emulator_900.toml")
    parser.add_argument("--partition-report", default=PARTITION_RUN)
    parser.add_argument("--variant", choices=["spare", "metal_eco"], required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.partition_report) as stream:
        report = json.load(stream)
    if report.get("name") != "channel_group_900_spare":
        fail(f"{args.partition_report} is the run of {report.get('name')}, not channel_group_900_spare")
    if report.get("verdict") not in ("PASS", "OPEN"):
        fail(f"the partition's run says {report.get('verdict')}")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        fail("the partition's run has no power_mw")

    with open(args.base) as stream:
        text = stream.read()
    text = text[text.index("include = "):]
    name = f"propagation_emulator_900_{args.variant}"
    text = replace(text, 'name = "propagation_emulator_900"', f'name = "{name}"')
    text = replace(text, 'def = "build/propagation_emulator_900/final/final.def"', f'def = "build/{name}/final/final.def"')
    text = replace(text, 'gds = "build/propagation_emulator_900/final/final.gds"', f'gds = "build/{name}/final/final.gds"')

    # Spare partition in every slot
    for kind in ("views/channel_group.lef", "final/final.gds", "views/channel_group_slow.lib",
                 "views/channel_group_fast.lib", "views/channel_group_typical.lib"):
        text = replace(text, f'"build/channel_group_900/{kind}"', f'"build/channel_group_900_spare/{kind}"')
    text = replace(text, 'report = "build/signoff/channel_group_900/report.json"', f'report = "{args.partition_report}"')
    power_start = text.index("# each partition's power from its own sign-off run")
    power_end = text.index("sources.VDD = [")
    text = (text[:power_start] + f"# each partition's power from its own sign-off run ({power:.4f} mW)\n"
            f"macro_mw.channel_group = {power:.4f}\n" + text[power_end:])

    if args.variant == "spare":
        synth = "build/propagation_emulator_900_spare/synth/synth.v"
        frozen = """# The spare base keeps the release 1.3 top's ports, pin shapes, pin order
# and outline, and so its die and floorplan.
[frozen]
start = "build/propagation_emulator_900/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "logic, placement and clock_tree are left out because the spare base is placed and clocked again with its spare modules; equiv compares its netlist with the grade's sources and rtl the final netlist"

"""
        header = "# Propagation emulator top level, spare base of the 900 MHz grade (release 1.4)\n"
        text = replace(text, 'design = "designs/propagation_emulator_900.json"',
                       'design = "designs/propagation_emulator_900_spare.json"')
    else:
        synth = "build/propagation_emulator_900_metal_eco/synth/synth.v"
        frozen = """# The delivered top keeps the spare top's ports, pin shapes, pin order and
# outline, and so the release 1.3 top's.
[frozen]
start = "build/propagation_emulator_900_spare/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "logic, placement and clock_tree are left out because the top is placed, clocked and routed again with the mended register port and its spare modules; equiv compares its netlist with the grade's sources with the ID patch and the mend, and rtl the final netlist"

"""
        header = ("# Propagation emulator top level, the 900 MHz grade's delivered top: the\n"
                  "# sources of release 1.4's metal change with release 1.6's mend of the\n"
                  "# register port, laid out again with the spare top's scripts\n")
        text = replace(text, 'design = "designs/propagation_emulator_900.json"',
                       'design = "designs/propagation_emulator_900_metal_eco.json"')
        text = text.replace("build/speed_900/source", "build/metal_eco/source")
        text = replace(text, "[[fault]]\nname = \"sg_request_with_capture\"",
                       "# The ID's bit 0 left at its old value in the sources\n"
                       "[[fault]]\n"
                       'name = "eco_id_bit_old"\n'
                       'build = "patch -s -p1 -d build/metal_eco/source < tests/faults/eco_id_bit_old.patch"\n'
                       'fails = "bench"\n\n'
                       "[[fault]]\nname = \"sg_request_with_capture\"")
    frozen_start = text.index("# The grade keeps the release 1.0 top's ports")
    frozen_end = text.index("# Power at TT on the workload")
    text = text[:frozen_start] + frozen + text[frozen_end:]
    if args.variant == "metal_eco":
        text = reset_ack_config.mend(text, "build/metal_eco/source", fail)
    text = replace(text, 'synth = "build/propagation_emulator_900/synth/synth.v"', f'synth = "{synth}"')

    header += ("# Generated by scripts/spare_top_config.py from the 900 MHz top's\n"
               "# configuration and the spare partition's sign-off report; make\n"
               "# spare-configs writes it again.\n")
    with open(args.out, "w") as stream:
        stream.write(header + text)


if __name__ == "__main__":
    main()
