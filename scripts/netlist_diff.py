#!/usr/bin/env python3
"""Difference of two synthesized netlists of one level: ports, registers and cells."""

import argparse
import collections
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
REGISTER = re.compile(r"^(DFF|SDF|DFFASR|DHL|DLL)")


def read(path, top):
    """Ports as {name: (direction, width)} and cells as {instance: master}."""
    ports = {}
    cells = {}
    in_top = False
    header = False
    statement = ""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("module "):
                in_top = line.split()[1].split("(")[0] == top
                header = ");" not in line
                continue
            if header:
                header = ");" not in line
                continue
            if not in_top or line.lstrip().startswith(("/*", "//")):
                continue
            if line.startswith("endmodule"):
                in_top = False
                continue
            declared = DECLARATION.match(line)
            if declared:
                direction, _, msb, lsb, names = declared.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                if direction != "wire":
                    for name in names.split(","):
                        ports[name.strip()] = (direction, width)
                continue
            if statement or INSTANCE.match(line) or line.lstrip().startswith("assign"):
                statement += line
                if ";" not in line:
                    continue
                instance = INSTANCE.match(statement)
                if instance:
                    cells[instance.group(2).lstrip("\\")] = instance.group(1)
                statement = ""
                continue
            if line.strip():
                sys.exit(f"netlist_diff: {path}:{number}: line not understood: {line.strip()[:80]}")
    if not cells:
        sys.exit(f"netlist_diff: {path} has no cells in module {top}")
    return ports, cells


def family(master):
    return re.sub(r"x\d+[fp]?\d*_ASAP7_75t_\w+$", "", master)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()
    before_ports, before = read(args.before, args.top)
    after_ports, after = read(args.after, args.top)

    registers_before = {name: master for name, master in before.items() if REGISTER.match(master)}
    registers_after = {name: master for name, master in after.items() if REGISTER.match(master)}
    added = sorted(set(registers_after) - set(registers_before))
    removed = sorted(set(registers_before) - set(registers_after))
    changed = sorted(name for name in set(registers_before) & set(registers_after)
                     if registers_before[name] != registers_after[name])

    print(f"cells {len(before)} before, {len(after)} after ({len(after) - len(before):+d})")
    print(f"registers {len(registers_before)} before, {len(registers_after)} after")
    print(f"registers added {len(added)}, removed {len(removed)}, of another cell {len(changed)}")
    port_changes = sorted(set(before_ports.items()) ^ set(after_ports.items()))
    print(f"ports changed {len(port_changes)}")
    same = sum(before[name] == after.get(name) for name in before)
    print(f"instances of the same name and cell {same} of {len(before)}")
    for title, names in (("registers added", added), ("registers removed", removed)):
        print(f"{title}:")
        for name in names:
            print(f"  {name} {registers_after.get(name) or registers_before.get(name)}")
    print("registers of another cell:")
    for name in changed:
        print(f"  {name} {registers_before[name]} -> {registers_after[name]}")
    print("ports changed:")
    for name, (direction, width) in port_changes:
        side = "after" if after_ports.get(name) == (direction, width) else "before"
        print(f"  {side}: {direction} {name} [{width}]")
    print("cells by family (before, after, difference), where they differ:")
    counts_before = collections.Counter(family(master) for master in before.values())
    counts_after = collections.Counter(family(master) for master in after.values())
    for name in sorted(set(counts_before) | set(counts_after)):
        if counts_before[name] != counts_after[name]:
            print(f"  {name:<12} {counts_before[name]:6d} {counts_after[name]:6d} {counts_after[name] - counts_before[name]:+6d}")


if __name__ == "__main__":
    main()
