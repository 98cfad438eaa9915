#!/usr/bin/env python3
"""Formal proof that the register port holds cfg_write and cfg_addr[7:2] for a cycle before every group request."""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

NAME = "bus_protocol"
SOURCES = ["register_port.sv", "synchronizer.sv", "reset_synchronizer.sv"]
HARNESS = "bus_protocol_check.sv"
TOOLS = ["sby", "yosys", "yices-smt2"]
DONE = re.compile(r"DONE \((\w+), rc=(\d+)\)")
TRACE = re.compile(r"summary: counterexample trace \[(\w+)\]: (\S+)")
ASSERTION = re.compile(r"summary:\s+failed assertion (\S+) at (\S+?)(?: step (\d+))?$")


def report(message):
    print(f"prove_bus_protocol: {message}", flush=True)


def sby_file(top, files, depth, timeout):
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


# Result, seconds and detail of the proof, from the lines that sby prints
def run_proof(work, cpus, timeout):
    command = (["taskset", "-c", cpus] if cpus else []) + ["sby", "-f", f"{NAME}.sby"]
    log = os.path.join(work, f"{NAME}.log")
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

    # Every assertion that fails in the last step of the trace
    if verdict == "FAIL":
        traces = [TRACE.search(line) for line in lines]
        traces = [os.path.join(work, match.group(2)) for match in traces if match and match.group(1) == "basecase"]
        assertions = [ASSERTION.search(line) for line in lines]
        assertions = [match for match in assertions if match and match.group(3) is not None]
        if traces and assertions and os.path.exists(traces[0]):
            failed = ", ".join(f"{match.group(1).split('.')[-1]} ({match.group(2)})" for match in assertions)
            step = assertions[0].group(3)
            return "counterexample", seconds, f"assertion {failed} fails at step {step}, trace {traces[0]}"
        return "error", seconds, f"sby failed without a counterexample trace, see {log}"

    if verdict == "TIMEOUT":
        return "timeout", seconds, f"solver stopped after {timeout} s, see {log}"
    if verdict == "UNKNOWN":
        return "undecided", seconds, f"induction did not close at the given depth, see {log}"

    # The first error of the front end or of sby itself
    design_log = os.path.join(work, NAME, "model", "design.log")
    errors = [line.rstrip() for line in open(design_log)] if os.path.exists(design_log) else []
    errors = [line for line in errors + lines if re.search(r"\berror\b", line, flags=re.I)]
    first = f", {errors[0].strip()}" if errors else ""
    return "error", seconds, f"sby ended with {verdict} (rc={code}){first}, see {log}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="folder with register_port.sv and its submodules")
    parser.add_argument("--harness", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                          "..", "tests", "register_port", "formal"))
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--depth", type=int, default=20, help="steps of the base case and of induction")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for the proof")
    parser.add_argument("--cpus", help="CPU list for taskset; by default the CPUs that this script may use")
    args = parser.parse_args()

    missing = [tool for tool in TOOLS + (["taskset"] if args.cpus else []) if shutil.which(tool) is None]
    if missing:
        report(f"FAIL missing tool {' '.join(missing)}")
        return 1

    rtl = os.path.abspath(args.rtl)
    harness = os.path.join(os.path.abspath(args.harness), HARNESS)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    design = [os.path.join(rtl, source) for source in SOURCES]
    absent = [path for path in design + [harness] if not os.path.exists(path)]
    if absent:
        report(f"register_port error 0.0 s, missing {' '.join(absent)}")
        report("FAIL no proof")
        return 1

    copied = os.path.join(work, HARNESS)
    shutil.copyfile(harness, copied)
    with open(os.path.join(work, f"{NAME}.sby"), "w") as stream:
        stream.write(sby_file("bus_protocol_check", design + [copied], args.depth, args.timeout))
    result, seconds, detail = run_proof(work, args.cpus, args.timeout)
    report(f"register_port {result} {seconds:.1f} s" + (f", {detail}" if detail else ""))

    if result != "proved":
        report("FAIL no proof")
        return 1
    report("cfg_write and cfg_addr[7:2] proved stable under cfg_req")
    return 0


if __name__ == "__main__":
    sys.exit(main())
