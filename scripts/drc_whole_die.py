#!/usr/bin/env python3
"""Whole-die DRC with the platform's KLayout deck, against the sign-off sample.

Sign-off runs the deck on a sample of 10 um windows. This run takes the whole
GDS at once and counts the markers of each rule. It fails when a rule that
has no marker in the sign-off sample's list has markers anywhere on the die,
since that kind of marker lies only where the sample did not look.
"""

import argparse
import collections
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree


def read_markers(path):
    """Marker count by rule name from a KLayout report database."""
    root = ElementTree.parse(path).getroot()
    if root.tag != "report-database" or root.find("categories") is None:
        raise ValueError(f"{path}: not a report database")

    # One rule of the deck has a blank name: its description names it.
    rules = {}
    for category in root.find("categories").findall("category"):
        name = category.findtext("name") or ""
        description = category.findtext("description") or ""
        rule = name.strip() or description.split(" : ")[0].strip()
        if not rule:
            raise ValueError(f"{path}: a rule with neither name nor description")
        rules[name] = rule
    counts = collections.Counter({rule: 0 for rule in rules.values()})

    items = root.find("items")
    if items is None:
        raise ValueError(f"{path}: no items section")
    for item in items.findall("item"):
        name = item.findtext("category") or ""
        if len(name) >= 2 and name[0] == name[-1] == "'":
            name = name[1:-1]
        if name not in rules:
            raise ValueError(f"{path}: marker of unknown rule {name!r}")
        counts[rules[name]] += 1
    return counts


def read_sample(path):
    """Marker count by rule from the sign-off run's list of markers."""
    counts = collections.Counter()
    with open(path) as sample:
        for number, line in enumerate(sample, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            counts[fields[0]] += 1
    return counts


def tiled_deck(deck, copy, tile_um, threads):
    """A run-time copy of the deck that runs flat in tiles on several threads.

    The deck's hierarchical mode spent over 30 minutes on one gate rule of a
    partition on a single thread, so the copy drops it for tiles.
    """
    with open(deck, newline="") as stream:
        text = stream.read()
    changes = [(r"^deep(?=\r?$)", "# deep"), (r"^tiles\([^)]*\)", f"tiles({tile_um}.um)"),
               (r"^threads\(\d+\)", f"threads({threads})")]
    for pattern, replacement in changes:
        text, count = re.subn(pattern, replacement, text, flags=re.M)
        if count != 1:
            raise ValueError(f"{deck}: {count} lines match {pattern!r}, not one")
    with open(copy, "w", newline="") as stream:
        stream.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--sample", required=True, help="the sign-off run's drc/violations.txt")
    parser.add_argument("--work", required=True)
    parser.add_argument("--deck", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/drc/asap7.lydrc"))
    parser.add_argument("--report", help="a report database already written, instead of a new run")
    parser.add_argument("--tile-um", type=int, default=25)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    report = args.report
    if report is None:
        report = os.path.join(args.work, "whole_die.lyrdb")
        if os.path.exists(report):
            os.remove(report)
        log = os.path.join(args.work, "whole_die.log")
        deck = os.path.join(args.work, "tiled.lydrc")
        try:
            tiled_deck(args.deck, deck, args.tile_um, args.threads)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 1
        start = time.time()
        with open(log, "w") as log_file:
            result = subprocess.run(["klayout", "-b", "-r", deck,
                                     "-rd", f"in_gds={os.path.abspath(args.gds)}",
                                     "-rd", f"report_file={os.path.abspath(report)}"],
                                    stdout=log_file, stderr=subprocess.STDOUT)
        print(f"deck: exit {result.returncode} after {time.time() - start:.0f} s, log {log}")
        if result.returncode != 0:
            print("FAIL the deck did not finish")
            return 1
    if not os.path.exists(report):
        print(f"FAIL no report database {report}")
        return 1

    try:
        die = read_markers(report)
        sample = read_sample(args.sample)
    except (ValueError, ElementTree.ParseError) as error:
        print(f"FAIL {error}")
        return 1
    if len(die) < 100:
        print(f"FAIL the report lists {len(die)} rules; the deck has over 250")
        return 1

    unseen = []
    print(f"{'rule':24} {'die':>8} {'sample':>8}")
    for rule in sorted(set(die) | set(sample)):
        if die[rule] == 0 and sample[rule] == 0:
            continue
        mark = ""
        if die[rule] and not sample[rule]:
            mark = "  not in the sample"
            unseen.append(rule)
        print(f"{rule:24} {die[rule]:8} {sample[rule]:8}{mark}")
    print(f"rules run: {len(die)}; with markers on the die: {sum(1 for count in die.values() if count)}; "
          f"markers: {sum(die.values())} on the die, {sum(sample.values())} in the sample")
    if unseen:
        print(f"FAIL markers of {len(unseen)} rules that the sample did not show: {' '.join(unseen)}")
        return 1
    print("PASS every rule with markers on the die shows markers in the sign-off sample too")
    return 0


if __name__ == "__main__":
    sys.exit(main())
