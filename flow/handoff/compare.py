#!/usr/bin/env python3
"""Comparison of a level's timing models with its routed layout."""

import argparse
import re
import sys

# Check, title, and whether it is a late figure
KINDS = (
    ("setup", "input setup", True),
    ("hold", "input hold", False),
    ("output_late", "clock to output, late", True),
    ("output_early", "clock to output, early", False),
    ("reset", "reset pin to output", True),
)


def commands(text):
    """The SDC's commands, each joined onto one line."""
    joined = []
    pending = ""
    for line in text.splitlines():
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        joined.append(re.sub(r"\s+", " ", pending + line).strip())
        pending = ""
    if pending:
        joined.append(pending.strip())
    return joined


def derive_sdc(arguments):
    """One SDC for both sides, from the hand-off SDC. A model has no inner pins
    and holds its clock latency in its arcs, so the port budgets count from the
    ideal clock edge, and the exceptions that name inner pins or cells or that
    ignore the latency between clocks are left out. With one SDC, the
    difference of the two sides' slacks is the model's error."""
    with open(arguments.sdc) as stream:
        text = stream.read()
    kept = []
    for command in commands(text):
        if not command or command.startswith("#"):
            continue
        if command.startswith(("current_design", "set_driving_cell")):
            continue
        exception = re.match(r"set_(max_delay|min_delay|false_path|multicycle_path)\b", command)
        if exception and re.search(r"get_(pins|cells)\b", command):
            continue
        if exception and "-ignore_clock_latency" in command and "get_clocks" in command:
            continue
        kept.append(re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", command))
    with open(arguments.out, "w") as stream:
        stream.write(f"# Constraints of the model comparison, made from {arguments.sdc}\n")
        stream.write("\n".join(kept) + "\n")


def wrapper(arguments):
    """A module with the level's ports that holds one instance of its model."""
    ports = []
    with open(arguments.netlist) as stream:
        inside = False
        for line in stream:
            if re.match(rf"\s*module\s+{re.escape(arguments.level)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;", line)
            if match:
                ports.append(match.groups())
            elif ports and re.match(r"\s*(wire|[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\()", line):
                break
    if not ports:
        sys.exit(f"compare: no ports of {arguments.level} in {arguments.netlist}")
    names = [name for _, _, name in ports]
    lines = [f"module {arguments.level}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  {arguments.level} u_model ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def load(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            port, kind, other, slack = line.rstrip("\n").split("\t")
            figures[(port, kind, other)] = float(slack)
    return figures


def report(arguments):
    pairs = arguments.tables
    if len(pairs) != 2 * len(arguments.corner):
        sys.exit("compare: give a routed and a model table for each corner")
    lines = [
        f"Models of {arguments.level} against its routed layout",
        "",
        "Difference is the model's slack less the routed layout's, in ps, for each",
        "port, check and clock (a reset row names the reset pin). Tolerance either way:",
        f"{arguments.late_tolerance:g} ps on late figures, {arguments.early_tolerance:g} ps on early ones.",
        "",
        f"{'corner':<7}{'check':<24}{'figures':>8}{'max diff':>10}  worst",
    ]
    failures = []
    worst = {True: 0.0, False: 0.0}
    for index, corner in enumerate(arguments.corner):
        routed = load(pairs[2 * index])
        model = load(pairs[2 * index + 1])
        for key in sorted(set(routed) ^ set(model)):
            where = "routed netlist" if key in routed else "model"
            failures.append(f"{corner}: {' '.join(key)} only in the {where}")
        for kind, title, late in KINDS:
            tolerance = arguments.late_tolerance if late else arguments.early_tolerance
            keys = [key for key in routed if key[1] == kind and key in model]
            if not keys:
                lines.append(f"{corner:<7}{title:<24}{0:>8}{'':>10}  none")
                continue
            key = max(keys, key=lambda key: abs(model[key] - routed[key]))
            difference = model[key] - routed[key]
            worst[late] = max(worst[late], abs(difference))
            lines.append(f"{corner:<7}{title:<24}{len(keys):>8}{difference:>+10.2f}  {key[0]} ({key[2]}):"
                         f" routed {routed[key]:.2f}, model {model[key]:.2f}")
            for key in keys:
                if abs(model[key] - routed[key]) > tolerance:
                    failures.append(f"{corner}: {' '.join(key)} differs by {model[key] - routed[key]:+.2f} ps")
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures[:40]]
    if len(failures) > 40:
        lines.append(f"FAIL and {len(failures) - 40} more")
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"compare: {arguments.level} {verdict}, largest difference {worst[True]:.2f} ps late"
                 f" (tolerance {arguments.late_tolerance:g}), {worst[False]:.2f} ps early"
                 f" (tolerance {arguments.early_tolerance:g}), {len(failures)} figures out")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[6:]))
    if failures:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands_parser = parser.add_subparsers(dest="command", required=True)
    sdc = commands_parser.add_parser("sdc")
    sdc.add_argument("--sdc", required=True)
    sdc.add_argument("--out", required=True)
    shell = commands_parser.add_parser("wrapper")
    shell.add_argument("--netlist", required=True)
    shell.add_argument("--level", required=True)
    shell.add_argument("--out", required=True)
    table = commands_parser.add_parser("report")
    table.add_argument("--level", required=True)
    table.add_argument("--late-tolerance", type=float, required=True)
    table.add_argument("--early-tolerance", type=float, required=True)
    table.add_argument("--corner", action="append", required=True)
    table.add_argument("--out", required=True)
    table.add_argument("tables", nargs="+")
    arguments = parser.parse_args()
    {"sdc": derive_sdc, "wrapper": wrapper, "report": report}[arguments.command](arguments)


if __name__ == "__main__":
    main()
