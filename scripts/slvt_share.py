#!/usr/bin/env python3
"""Share of SLVT cells among the placed standard cells of each level and of the whole design."""

import argparse
import glob
import re
import sys


def lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
    return classes


def read_def(path):
    """The design's name and {master: placed instances}."""
    text = open(path).read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M).group(1)
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END COMPONENTS", text, re.M | re.S)
    masters = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-" and ("PLACED" in words or "FIXED" in words):
            masters[words[2]] = masters.get(words[2], 0) + 1
    return design, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="LEF file or pattern of the cells")
    parser.add_argument("--def", dest="defs", action="append", required=True,
                        help="final DEF of a level, the top's first")
    parser.add_argument("--limit", type=float, default=28.0, help="largest share in percent")
    args = parser.parse_args()

    classes = lef_classes([p for pattern in args.lef for p in sorted(glob.glob(pattern))])
    levels = {}
    order = []
    for path in args.defs:
        try:
            design, masters = read_def(path)
        except (OSError, AttributeError) as error:
            print(f"slvt_share: FAIL {path} can't be read ({error})")
            return 1
        order.append(design)
        levels[design] = masters

    # Logic cells and ties count; fill, decap, taps and blocks do not.
    def count(masters):
        cells = slvt = 0
        for master, number in masters.items():
            if classes.get(master, "").startswith("CORE") and classes[master] not in ("CORE SPACER", "CORE WELLTAP"):
                cells += number
                slvt += number if master.endswith("_SL") else 0
        return cells, slvt

    rows = [(design, 1) + count(levels[design]) for design in order]
    top = order[0]
    whole_cells, whole_slvt = count(levels[top])
    for design in order[1:]:
        copies = levels[top].get(design, 0)
        cells, slvt = count(levels[design])
        whole_cells += copies * cells
        whole_slvt += copies * slvt
        if copies == 0:
            print(f"slvt_share: FAIL {top} holds no instance of {design}")
            return 1
    if len(order) > 1:
        rows.append(("whole design", 0, whole_cells, whole_slvt))

    failed = 0
    print(f"slvt_share: {'level':24} {'cells':>9} {'SLVT':>8} {'share':>7}")
    for name, _, cells, slvt in rows:
        share = 100.0 * slvt / cells if cells else 0.0
        verdict = "ok" if cells and share <= args.limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"slvt_share: {name:24} {cells:9d} {slvt:8d} {share:6.2f}% {verdict}")
    print(f"slvt_share: {len(rows) - failed} passed, {failed} failed (limit {args.limit:g}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
