#!/usr/bin/env python3
"""Four-state reset check of the top-level RTL from an unknown start."""

import argparse
import json
import os
import shlex
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".", help="project folder that the design's paths count from")
    parser.add_argument("--design", default="designs/propagation_emulator.json")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro or cell")
    parser.add_argument("--bench", default="tests/reset_xcheck/reset_xcheck_tb.sv")
    parser.add_argument("--work", required=True, help="build folder")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    design = json.load(open(os.path.join(root, args.design)))
    files = [os.path.join(root, f) for f in args.model + design["files"] + [args.bench]]
    missing = [f for f in files if not os.path.exists(f)]
    if missing:
        print(f"reset_xcheck: FAIL missing {' '.join(missing)}")
        return 1
    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(files) + "\n")

    # SIMULATE is the simulator's command, with {top} and {files} to fill in.
    if "SIMULATE" not in os.environ:
        print("reset_xcheck: FAIL no simulator command in SIMULATE")
        return 1
    top = os.path.splitext(os.path.basename(args.bench))[0]
    command = os.environ["SIMULATE"].replace("{top}", top).replace("{files}", file_list)
    log = os.path.join(args.work, "simulation.log")
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(command), stdout=stream, stderr=subprocess.STDOUT).returncode
    lines = [line.rstrip() for line in open(log) if line.startswith("reset_xcheck:")]
    print("\n".join(lines))
    if status != 0 or not lines or not lines[-1].endswith(" 0 failed"):
        print(f"reset_xcheck: FAIL simulation exit {status}, see {log}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
