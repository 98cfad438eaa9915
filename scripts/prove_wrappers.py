#!/usr/bin/env python3
"""Formal proof that the memory wrappers of two releases are equal at their ports."""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

# Wrapper and the model of the macro it holds
WRAPPERS = {
    "dual_port_ram": "fakeregfile_128x64.sv",
    "single_port_ram": "fakeram_256x64.sv",
}
CELL = "ICGx1_ASAP7_75t_R.sv"
TOOLS = ["sby", "yosys", "yices-smt2"]
DONE = re.compile(r"DONE \((\w+), rc=(\d+)\)")
TRACE = re.compile(r"summary: counterexample trace \[(\w+)\]: (\S+)")
ASSERTION = re.compile(r"summary:\s+failed assertion \S+ at (\S+?)(?: step (\d+))?$")


def report(message):
    print(f"prove_wrappers: {message}", flush=True)


# The older wrapper gets a module name of its own, so that both releases
# elaborate into one miter.
def rename(source, target, module):
    text = open(source).read()
    text, count = re.subn(rf"^(\s*module\s+){module}\b", rf"\g<1>{module}_release10", text, flags=re.M)
    if count != 1:
        return False
    with open(target, "w") as stream:
        stream.write(text)
    return True


def sby_file(name, top, files, depth, timeout):
    names = " ".join(os.path.basename(path) for path in files)
    return "\n".join([
        "[options]",
        "mode prove",
        f"depth {depth}",
        "multiclock on",
        f"timeout {timeout}",
        "",
        "[engines]",
        "smtbmc yices",
        "",
        "[script]",
        f"read_slang -DSYNTHESIS {names} --top {top}",
        f"prep -top {top}",
        "",
        "[files]",
    ] + files) + "\n"


# Result, seconds and detail of one proof, from the lines that sby prints
def run_proof(name, work, cpus, timeout):
    command = (["taskset", "-c", cpus] if cpus else []) + ["sby", "-f", f"{name}.sby"]
    log = os.path.join(work, f"{name}.log")
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, cwd=work, stdout=stream, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            return "error", time.monotonic() - start, f"sby can't be started: {error}"
        # sby has a timeout of its own. This one also stops the solvers that
        # sby started, in case sby itself hangs.
        try:
            status = process.wait(timeout=timeout + 60)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "timeout", time.monotonic() - start, f"no result after {timeout + 60} s, see {log}"
    seconds = time.monotonic() - start
    lines = [line.rstrip() for line in open(log)]
    done = [DONE.search(line) for line in lines]
    done = [match for match in done if match]
    if len(done) != 1:
        return "error", seconds, f"no final status from sby (exit {status}), see {log}"
    verdict, code = done[0].group(1), int(done[0].group(2))

    if verdict == "PASS" and code == 0 and status == 0:
        proved = any(line.endswith("summary: successful proof by k-induction.") for line in lines)
        passes = [line for line in lines if re.search(r"returned pass for (basecase|induction)$", line)]
        if proved and len(passes) == 2:
            return "proved", seconds, ""
        return "error", seconds, f"sby passed without a proof by induction, see {log}"

    if verdict == "FAIL":
        traces = [TRACE.search(line) for line in lines]
        traces = [os.path.join(work, match.group(2)) for match in traces if match and match.group(1) == "basecase"]
        assertions = [ASSERTION.search(line) for line in lines]
        assertions = [match for match in assertions if match and match.group(2) is not None]
        if traces and assertions and os.path.exists(traces[0]):
            where = assertions[0].group(1)
            step = assertions[0].group(2)
            return "counterexample", seconds, f"assertion {where} fails at step {step}, trace {traces[0]}"
        return "error", seconds, f"sby failed without a counterexample trace, see {log}"

    if verdict == "TIMEOUT":
        return "timeout", seconds, f"solver stopped after {timeout} s, see {log}"
    if verdict == "UNKNOWN":
        return "undecided", seconds, f"induction did not close at the given depth, see {log}"

    # The first error of the front end or of sby itself
    design_log = os.path.join(work, name, "model", "design.log")
    errors = [line.rstrip() for line in open(design_log)] if os.path.exists(design_log) else []
    errors = [line for line in errors + lines if re.search(r"\berror\b", line, flags=re.I)]
    first = f", {errors[0].strip()}" if errors else ""
    return "error", seconds, f"sby ended with {verdict} (rc={code}){first}, see {log}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="RTL folder of release 1.0")
    parser.add_argument("--after", required=True, help="RTL folder of release 1.2")
    parser.add_argument("--models", default="sim", help="folder of the macro and cell models")
    parser.add_argument("--miters", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "..", "tests", "wrappers", "formal"))
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--depth", type=int, default=8, help="steps of the base case and of induction")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each proof")
    parser.add_argument("--cpus", help="CPU list for taskset; by default the CPUs that this script may use")
    args = parser.parse_args()

    missing = [tool for tool in TOOLS + (["taskset"] if args.cpus else []) if shutil.which(tool) is None]
    if missing:
        report(f"FAIL missing tool {' '.join(missing)}")
        return 1

    before = os.path.abspath(args.before)
    after = os.path.abspath(args.after)
    models = os.path.abspath(args.models)
    miters = os.path.abspath(args.miters)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    results = {}
    for name, macro in WRAPPERS.items():
        original = os.path.join(before, f"{name}.sv")
        design = [os.path.join(after, f"{name}.sv"), os.path.join(after, "clock_gate.sv"),
                  os.path.join(models, CELL), os.path.join(models, macro)]
        miter = os.path.join(miters, f"{name}_miter.sv")
        absent = [path for path in [original, miter] + design if not os.path.exists(path)]
        if absent:
            report(f"{name} error 0.0 s, missing {' '.join(absent)}")
            results[name] = "error"
            continue

        renamed = os.path.join(work, f"{name}_release10.sv")
        if not rename(original, renamed, name):
            report(f"{name} error 0.0 s, {original} does not declare module {name} exactly once")
            results[name] = "error"
            continue
        copied = os.path.join(work, os.path.basename(miter))
        shutil.copyfile(miter, copied)

        with open(os.path.join(work, f"{name}.sby"), "w") as stream:
            stream.write(sby_file(name, f"{name}_miter", [renamed] + design + [copied], args.depth, args.timeout))
        result, seconds, detail = run_proof(name, work, args.cpus, args.timeout)
        results[name] = result
        report(f"{name} {result} {seconds:.1f} s" + (f", {detail}" if detail else ""))

    proved = [name for name, result in results.items() if result == "proved"]
    if len(proved) != len(WRAPPERS):
        report(f"FAIL {len(proved)} of {len(WRAPPERS)} wrappers proved")
        return 1
    report(f"{len(proved)} of {len(WRAPPERS)} wrappers proved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
