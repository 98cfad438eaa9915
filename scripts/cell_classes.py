#!/usr/bin/env python3
"""Logic cells of final DEFs by class, as the power breakdown counts them."""

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from power_breakdown import classify  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|clock_|cts_)")
ORDER = ["clock buffers", "clock gates", "flops", "combinational logic", "hold cells", "repeaters", "spare cells"]


def count(path):
    classes, inside = {}, False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master = match.groups()
            name = name.replace("\\", "")
            if master == "channel_group":
                continue
            if name.startswith("spare_"):
                kind = "spare cells"
            else:
                kind = classify(name, master, set(), {name} if CLOCK_NAME.match(name) else set())
            if kind:
                classes[kind] = classes.get(kind, 0) + 1
    if not inside:
        sys.exit(f"cell_classes: no COMPONENTS in {path}")
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", action="append", required=True, help="LABEL=final DEF")
    args = parser.parse_args()
    tables = []
    for item in args.defs:
        label, path = item.split("=", 1)
        tables.append((label, count(path)))
    print(f"{'class':22s}" + "".join(f"{label:>14s}" for label, _ in tables))
    for kind in ORDER + sorted({k for _, t in tables for k in t} - set(ORDER)):
        if any(kind in t for _, t in tables):
            print(f"{kind:22s}" + "".join(f"{t.get(kind, 0):>14,d}" for _, t in tables))
    print(f"{'total':22s}" + "".join(f"{sum(t.values()):>14,d}" for _, t in tables))


if __name__ == "__main__":
    main()
