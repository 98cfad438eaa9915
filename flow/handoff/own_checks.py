#!/usr/bin/env python3
"""Summary of the project's own checks for the hand-off, from their logs and reports.

A check passes only if its log says so in full and is newer than the final
databases that it judged."""

import argparse
import os
import re
import sys

LEVELS = ("channel_group", "propagation_emulator")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def closing(path, pattern):
    """The last line of a file that matches, or None."""
    found = None
    with open(path, errors="replace") as stream:
        for line in stream:
            if re.search(pattern, line):
                found = line.strip()
    return found


def tally(path, prefix):
    """Pass of a log that ends with 'PREFIX: N passed, M failed'."""
    line = closing(path, rf"^{prefix}: \d+ passed, \d+ failed")
    if line is None:
        return False, "no closing count"
    passed, failed = map(int, re.findall(r"(\d+) passed, (\d+) failed", line)[0])
    return failed == 0 and passed > 0, line.split(": ", 1)[1]


def flat_timing(path):
    lines = []
    with open(path, errors="replace") as stream:
        lines = [line.strip() for line in stream if line.startswith("flat_timing:")]
    checks = [line for line in lines if " wns " in line]
    if len(checks) != 2:
        return False, "setup and hold lines missing"
    worst = ", ".join(re.sub(r"^flat_timing:\s+\S+\s+\S+\s+(\S+)\s+wns\s+(\S+) ps.*", r"\1 \2 ps", line)
                      for line in checks)
    return all(line.endswith(" ok") for line in checks), worst


def verdict_line(path, word="PASS"):
    with open(path, errors="replace") as stream:
        lines = [line.strip() for line in stream if line.strip()]
    if not lines:
        return False, "empty"
    return lines[-1].startswith(word), lines[-1]


def rerun(path):
    """A log written by the hand-off: the check's output and its exit status."""
    with open(path, errors="replace") as stream:
        lines = [line.strip() for line in stream if line.strip()]
    status = lines[-1] if lines and lines[-1].startswith("exit ") else None
    if status is None:
        return False, "no exit status"
    text = [line for line in lines[:-1] if re.search(r"passed|targets met|PASS|FAIL", line)]
    return status == "exit 0", text[-1] if text else status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--final", action="append", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--checks", help="logs folder of the checks, by default BUILD/checks")
    parser.add_argument("--partition-reports", help="reports folder of the shipping partition")
    parser.add_argument("--partition-prefix", default="check-", help="prefix of the partition's clock checks")
    parser.add_argument("--top-reports", help="reports folder of the shipping top")
    parser.add_argument("--top-prefix", default="check-top-", help="prefix of the top's clock checks")
    parser.add_argument("--rerun", action="append", help="a check that the hand-off runs again")
    arguments = parser.parse_args()
    build = arguments.build
    checks = arguments.checks or f"{build}/checks"
    reports = {level: f"{build}/{level}/reports" for level in LEVELS}
    if arguments.partition_reports:
        reports["channel_group"] = arguments.partition_reports
    if arguments.top_reports:
        reports["propagation_emulator"] = arguments.top_reports
    prefixes = {"channel_group": arguments.partition_prefix, "propagation_emulator": arguments.top_prefix}
    reruns = arguments.rerun or ["slvt-share", "ir-split", "check-floorplan", "check-top-floorplan"]
    newest = max(os.path.getmtime(path) for path in arguments.final)

    # (check, subject, file, reader, judged on the final layout)
    entries = []
    for level in LEVELS:
        entries.append(("scan-shift", level, f"{checks}/scan_shift/{level}.log",
                        lambda path: tally(path, "scan_shift"), True))
    entries.append(("reset-xcheck", "RTL", f"{checks}/reset_xcheck/reset_xcheck.log",
                    lambda path: tally(path, "reset_xcheck"), False))
    for mode in MODES:
        for corner in CORNERS:
            entries.append(("flat-timing", f"{mode} {corner}", f"{checks}/flat/{mode}_{corner}.log",
                            flat_timing, True))
    for level in LEVELS:
        prefix = prefixes[level]
        entries.append((prefix + "clock-layers", level, f"{reports[level]}/clock_layers.rpt",
                        verdict_line, True))
        for mode in MODES:
            for corner in CORNERS:
                entries.append((prefix + "clock-slew", f"{mode} {corner}",
                                f"{reports[level]}/clock_slew_{mode}_{corner}.rpt", verdict_line, True))
    for check in reruns:
        entries.append((check, "run by the hand-off", f"{arguments.logs}/{check}.log", rerun, False))

    rows = []
    failed = 0
    for check, subject, path, reader, on_final in entries:
        if not os.path.exists(path):
            state, detail = "MISSING", f"no {path}"
        else:
            try:
                passed, detail = reader(path)
            except (OSError, ValueError, IndexError) as error:
                passed, detail = False, f"unread: {error}"
            state = "PASS" if passed else "FAIL"
            if passed and on_final and os.path.getmtime(path) < newest:
                state, detail = "OLD", "older than the final databases"
        failed += state != "PASS"
        rows.append((check, subject, state, detail))

    width = max(len(row[0]) for row in rows)
    subject_width = max(len(row[1]) for row in rows)
    lines = ["Own checks of the project on the final layouts", ""]
    lines += [f"{check:<{width}}  {subject:<{subject_width}}  {state:<7}  {detail}" for check, subject, state, detail in rows]
    lines += ["", f"own checks: {len(rows) - failed} passed, {failed} failed"]
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(lines[-1])
    if failed:
        for row in rows:
            if row[2] != "PASS":
                print("  " + "  ".join(row))
        sys.exit(1)


if __name__ == "__main__":
    main()
