#!/usr/bin/env python3
"""The changed nets' wiring from the scratch routing, put into the change's DEF."""

import argparse
import sys


def net_entries(path):
    """NETS entries by name, each as its lines, and the section's span."""
    lines = open(path).read().split("\n")
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        sys.exit(f"splice: {path} has no NETS section")
    entries, order, current = {}, [], None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            if current is not None:
                sys.exit(f"splice: {path}: entry {current} does not end before the next")
            current = line.split()[1]
            entries[current] = [line]
            order.append(current)
        elif current is None:
            sys.exit(f"splice: {path}: unparsed line in NETS: {line}")
        else:
            entries[current].append(line)
        if current is not None and line.rstrip().endswith(";"):
            current = None
    if current is not None:
        sys.exit(f"splice: {path}: entry {current} runs past END NETS")
    return lines, start, end, entries, order


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    if start is None:
        return []
    end = next(i for i, line in enumerate(lines) if line.startswith(f"END {name}"))
    return lines[start:end + 1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--change", required=True, help="DEF with the new connections, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch routing")
    parser.add_argument("--nets", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    lines, start, end, entries, order = net_entries(args.change)
    routed_lines, _, _, routed, _ = net_entries(args.routed)
    if section(lines, "VIAS") != section(routed_lines, "VIAS"):
        sys.exit("splice: the scratch routing defines vias that the change's DEF lacks")
    for name in names:
        if name not in entries or name not in routed:
            sys.exit(f"splice: net {name} is missing from one of the DEFs")
        if entries[name][0].split("+ USE")[0] != routed[name][0].split("+ USE")[0]:
            sys.exit(f"splice: net {name} has other pins in the scratch routing")
        if not any("ROUTED" in line for line in routed[name]):
            sys.exit(f"splice: net {name} has no wiring in the scratch routing")
        entries[name] = routed[name]

    body = [line for name in order for line in entries[name]]
    with open(args.out, "w") as out:
        out.write("\n".join(lines[:start + 1] + body + lines[end:]))
    print(f"splice: wiring of {len(names)} nets taken from {args.routed}")


if __name__ == "__main__":
    main()
