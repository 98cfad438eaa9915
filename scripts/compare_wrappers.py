#!/usr/bin/env python3
"""Lockstep simulation of the memory wrappers of two releases, compared at their ports."""

import argparse
import os
import re
import shlex
import subprocess
import sys

WRAPPERS = ["dual_port_ram", "single_port_ram"]
MODELS = ["ICGx1_ASAP7_75t_R.sv", "fakeram_256x64.sv", "fakeregfile_128x64.sv"]
SUMMARY = re.compile(r"^compare_wrappers: scan\s+(held|toggled), dual_port_ram (\d+) cycles, "
                     r"single_port_ram (\d+) cycles, (\d+) differences$")


def fail(message):
    print(f"compare_wrappers: FAIL {message}")
    return 1


# The older wrapper gets a module name of its own, so that both releases
# compile into one bench.
def rename(source, target, module):
    text = open(source).read()
    text, count = re.subn(rf"^(\s*module\s+){module}\b", rf"\g<1>{module}_release10", text, flags=re.M)
    if count != 1:
        return False
    with open(target, "w") as stream:
        stream.write(text)
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="RTL folder of release 1.0")
    parser.add_argument("--after", required=True, help="RTL folder of release 1.2")
    parser.add_argument("--models", default="sim", help="folder of the macro and cell models")
    parser.add_argument("--bench", default="tests/wrappers/compare_wrappers_tb.sv")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--cycles", type=int, default=200000, help="random cycles of each run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each run")
    args = parser.parse_args()

    before = os.path.abspath(args.before)
    after = os.path.abspath(args.after)
    sources = [os.path.join(before, f"{name}.sv") for name in WRAPPERS]
    design = [os.path.join(after, f"{name}.sv") for name in ["clock_gate"] + WRAPPERS]
    models = [os.path.join(os.path.abspath(args.models), name) for name in MODELS]
    bench = os.path.abspath(args.bench)
    missing = [f for f in sources + design + models + [bench] if not os.path.exists(f)]
    if missing:
        return fail(f"missing {' '.join(missing)}")

    # SIMULATE is the simulator's command, with {top} and {files} to fill in.
    if not os.environ.get("SIMULATE", "").strip():
        return fail("no simulator command in SIMULATE")

    work = os.path.abspath(args.work)
    renamed_dir = os.path.join(work, "release10")
    os.makedirs(renamed_dir, exist_ok=True)
    renamed = []
    for name, source in zip(WRAPPERS, sources):
        target = os.path.join(renamed_dir, f"{name}.sv")
        if not rename(source, target, name):
            return fail(f"{source} does not declare module {name} exactly once")
        renamed.append(target)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(models + renamed + design + [bench]) + "\n")

    top = os.path.splitext(os.path.basename(bench))[0]
    simulate = os.environ["SIMULATE"].replace("{top}", top).replace("{files}", file_list)

    # One run with scan enable held low and one with it toggled
    totals = {"dual_port_ram": 0, "single_port_ram": 0}
    differences = 0
    failed = False
    for index, scan in enumerate(["held", "toggled"]):
        plusargs = [f"+cycles={args.cycles}", f"+seed={args.seed + index}", f"+scan_toggled={index}"]
        log = os.path.join(work, f"scan_{scan}.log")
        with open(log, "w") as stream:
            try:
                status = subprocess.run(shlex.split(simulate) + plusargs, stdout=stream,
                                        stderr=subprocess.STDOUT, timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                status = None
            except OSError as error:
                return fail(f"the simulator can't be started: {error}")
        lines = [line.rstrip() for line in open(log) if "compare_wrappers:" in line]
        lines = [line[line.index("compare_wrappers:"):] for line in lines]
        print("\n".join(lines))
        summary = SUMMARY.match(lines[-1]) if lines else None
        if status is None:
            print(f"compare_wrappers: FAIL scan {scan} timed out after {args.timeout} s, see {log}")
            failed = True
        elif status != 0 or summary is None:
            # The first errors that the bench did not report, such as a compile error
            others = [line.rstrip() for line in open(log) if "error" in line.lower() and "compare_wrappers:" not in line]
            if others:
                print("\n".join(others[:5]))
            print(f"compare_wrappers: FAIL scan {scan} simulation exit {status}, see {log}")
            failed = True
        if summary is None:
            continue
        run_cycles = [int(summary.group(2)), int(summary.group(3))]
        if summary.group(1) != scan or run_cycles != [args.cycles] * 2:
            print(f"compare_wrappers: FAIL scan {scan} ran {run_cycles} cycles of {args.cycles}")
            failed = True
        totals["dual_port_ram"] += run_cycles[0]
        totals["single_port_ram"] += run_cycles[1]
        differences += int(summary.group(4))

    result = (f"dual_port_ram {totals['dual_port_ram']} cycles, "
              f"single_port_ram {totals['single_port_ram']} cycles, {differences} differences")
    if failed or differences != 0:
        return fail(result)
    print(f"compare_wrappers: {result}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
