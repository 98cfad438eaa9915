#!/usr/bin/env python3
"""Spare module sites that cover every logic cell of a placed layout."""

import argparse
import heapq
import math
import re
import sys

rows_step = 2.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)(?:\s+\+.*)?\s*;")


def read_lef(paths):
    sizes, blocks = {}, set()
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS" and words[1] in ("BLOCK", "RING", "PAD"):
                blocks.add(macro)
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, blocks


UNPLACED = re.compile(r"^\s*-\s+\S+\s+\S+(\s+\+\s+REGION\s+\S+)?\s*;")


def read_def(path, sizes, blocks, rows=None, rows_only=False):
    units, die, cells, obstacles = None, None, [], []
    expected, seen, inside = None, 0, False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = [n / units for n in numbers[:4]]
        elif rows is not None and line.startswith("ROW "):
            words = line.split()
            x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
            site = 0.0
            while site <= count * step:
                rows.append(((x + site) / units, y / units + 0.135))
                site += rows_step * units
        elif line.lstrip().startswith("- PLACEMENT") and "RECT" in line:
            numbers = [float(n) / units for n in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
            obstacles.append(tuple(numbers[:4]))
        elif line.startswith("COMPONENTS"):
            expected, inside = int(line.split()[1]), True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside and line.lstrip().startswith("-"):
            match = COMPONENT.match(line)
            if not match and rows_only and UNPLACED.match(line):
                seen += 1
                continue
            if not match:
                sys.exit(f"spare_sites: unparsed component line: {line.strip()}")
            seen += 1
            name, master, _, x, y, orient = match.groups()
            if master not in sizes:
                sys.exit(f"spare_sites: no LEF size for {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom = float(x) / units, float(y) / units
            if master in blocks:
                obstacles.append((left, bottom, left + width, bottom + height))
            elif not PHYSICAL.match(master) and not rows_only:
                cells.append((left + width / 2, bottom + height / 2))
    if expected is None or seen != expected:
        sys.exit(f"spare_sites: read {seen} of {expected} components")
    return die, cells, obstacles


def cover(die, cells, obstacles, reach, pitch, margin):
    """Greedy cover: the candidate that reaches the most uncovered cells first."""
    bucket = reach
    grid = {}
    for index, (x, y) in enumerate(cells):
        grid.setdefault((int(x // bucket), int(y // bucket)), []).append(index)

    def blocked(x, y):
        return any(x0 - margin < x < x1 + margin and y0 - margin < y < y1 + margin
                   for x0, y0, x1, y1 in obstacles)

    candidates = []
    x = die[0] + pitch / 2
    while x < die[2]:
        y = die[1] + pitch / 2
        while y < die[3]:
            if not blocked(x, y):
                reached = []
                column, row = int(x // bucket), int(y // bucket)
                for dx in (-1, 0, 1):
                    for dy in (-1, 0, 1):
                        for index in grid.get((column + dx, row + dy), []):
                            cx, cy = cells[index]
                            if math.hypot(cx - x, cy - y) <= reach:
                                reached.append(index)
                if reached:
                    candidates.append(((x, y), set(reached)))
            y += pitch
        x += pitch

    uncovered = set(range(len(cells)))
    heap = [(-len(reached), order) for order, (_, reached) in enumerate(candidates)]
    heapq.heapify(heap)
    sites = []
    while uncovered and heap:
        count, order = heapq.heappop(heap)
        point, reached = candidates[order]
        fresh = reached & uncovered
        if len(fresh) < -count:
            if fresh:
                heapq.heappush(heap, (-len(fresh), order))
            continue
        sites.append(point)
        uncovered -= fresh
    return sites, uncovered


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um from a site to the cells it serves")
    parser.add_argument("--pitch", type=float, default=2.0, help="um between candidate sites")
    parser.add_argument("--margin", type=float, default=3.0, help="um kept from blocks and macros")
    parser.add_argument("--rows", action="store_true",
                        help="cover every row as well as the cells, at points 2 um apart")
    parser.add_argument("--rows-only", action="store_true",
                        help="cover the rows alone, on a floorplan whose logic cells are not placed yet")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, blocks = read_lef(args.lef)
    rows = [] if args.rows or args.rows_only else None
    die, cells, obstacles = read_def(args.def_file, sizes, blocks, rows, args.rows_only)
    if rows is not None:
        cells += [point for point in rows
                  if not any(x0 <= point[0] <= x1 and y0 <= point[1] <= y1 for x0, y0, x1, y1 in obstacles)]
    if not cells:
        sys.exit("spare_sites: no logic cells")
    sites, uncovered = cover(die, cells, obstacles, args.reach, args.pitch, args.margin)
    if uncovered:
        sys.exit(f"spare_sites: {len(uncovered)} cells out of reach of every candidate")
    sites.sort(key=lambda point: (round(point[1], 3), round(point[0], 3)))
    with open(args.out, "w") as out:
        out.write(f"# Spare module sites from {args.def_file}, reach {args.reach} um, "
                  f"written by scripts/spare_sites.py\n")
        for number, (x, y) in enumerate(sites):
            out.write(f"spare_{number:03d} {x:.3f} {y:.3f}\n")
    print(f"spare_sites: {len(sites)} sites cover {len(cells)} logic cells{' and row points' if args.rows else ''}{' (row points)' if args.rows_only else ''} "
          f"within {args.reach} um")


if __name__ == "__main__":
    main()
