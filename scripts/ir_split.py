#!/usr/bin/env python3
"""Static drop of the partition and the top against their shares of the 3% budget."""

import argparse
import json
import sys


def drop(path):
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        return None, f"{path} can't be read ({error})"
    if "ir_drop_pct" not in figures:
        return None, f"{path} has no ir_drop_pct"
    return float(figures["ir_drop_pct"]), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    args = parser.parse_args()

    # The drops add, because the partition's rails hang from the top's grid.
    rows = []
    failed = 0
    drops = {}
    for level, path, limit in (("partition", args.partition, 0.9), ("top", args.top, 2.0)):
        value, error = drop(path)
        if error:
            print(f"ir_split: FAIL {error}")
            failed += 1
            continue
        drops[level] = value
        rows.append((level, value, f"<= {limit}", value <= limit))
    if len(drops) == 2:
        total = drops["partition"] + drops["top"]
        rows.append(("sum", total, "< 3.0", total < 3.0))

    for level, value, bound, good in rows:
        failed += not good
        print(f"ir_split: {level:10} {value:6.3f}% {bound:>7}  {'ok' if good else 'FAIL'}")
    print(f"ir_split: {sum(good for *_, good in rows)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
