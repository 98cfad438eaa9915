#!/usr/bin/env python3
"""The bus protocol proof passes the 900 MHz grade's register port and finds a counterexample in a faulty one."""

import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SOURCE = os.path.join(ROOT, "build", "speed_900", "source", "rtl")
FAULT = os.path.join(ROOT, "tests", "faults", "sg_request_with_capture.patch")


def run(work, name, rtl, path=None):
    environment = dict(os.environ)
    if path is not None:
        environment["PATH"] = path
    command = [sys.executable, os.path.join(ROOT, "scripts", "prove_bus_protocol.py"),
               "--rtl", rtl, "--work", os.path.join(work, name, "build")]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=environment)
    return result.returncode, result.stdout


# A search path whose sby prints TEXT and exits with CODE, beside the real
# front end and solver
def stub_path(work, name, text, code):
    folder = os.path.join(work, name, "tools")
    os.makedirs(folder)
    for tool in ["yosys", "yices-smt2"]:
        os.symlink(shutil.which(tool), os.path.join(folder, tool))
    stub = os.path.join(folder, "sby")
    with open(stub, "w") as stream:
        stream.write(f"#!{sys.executable}\nimport sys\nprint({text!r})\nsys.exit({code})\n")
    os.chmod(stub, 0o755)
    return folder


# Exit status and a line that the output must hold
def check(name, status, output, wanted_status, wanted):
    problems = [] if status == wanted_status else [f"exit {status}, wanted {wanted_status}"]
    if not re.search(rf"^prove_bus_protocol: {wanted}", output, flags=re.M):
        problems.append(f"no line '{wanted}'")
    if problems:
        print(f"not ok {name}: {', '.join(problems)}")
        print(output, end="")
        return False
    print(f"ok {name}")
    return True


def main():
    if not os.path.isdir(SOURCE):
        print(f"not ok good: no grade sources in {SOURCE}")
        print("0 passed, 1 failed")
        return 1

    work = tempfile.mkdtemp()
    results = []
    try:
        good = os.path.join(work, "good")
        shutil.copytree(SOURCE, os.path.join(good, "rtl"))
        status, output = run(work, "good", os.path.join(good, "rtl"))
        results.append(check("good", status, output, 0, r"register_port proved\b"))

        # The request rises together with the capture of the access.
        copy = os.path.join(work, "request_with_capture")
        shutil.copytree(good, copy)
        with open(FAULT) as patch:
            applied = subprocess.run(["patch", "-s", "-p1", "-d", copy], stdin=patch)
        if applied.returncode != 0:
            print("not ok request_with_capture: the patch does not apply")
            results.append(False)
        else:
            status, output = run(work, "request_with_capture", os.path.join(copy, "rtl"))
            results.append(check("request_with_capture", status, output, 1,
                                 r"register_port counterexample .*, assertion \w+ \(bus_protocol_check\.sv:"))

        # Release 1.0 has no band saturation ports, so the harness does not elaborate.
        status, output = run(work, "no_saturation_port", os.path.join(ROOT, "rtl"))
        results.append(check("no_saturation_port", status, output, 1, r"register_port error\b"))

        # A search path without the solvers
        tools = os.path.join(work, "tools")
        os.makedirs(tools)
        status, output = run(work, "missing_tool", os.path.join(good, "rtl"), path=tools)
        results.append(check("missing_tool", status, output, 1, r"FAIL missing tool\b"))

        # An induction that does not close, and a run without a final status
        outcomes = [("undecided", "SBY 0:00:00 [proof] DONE (UNKNOWN, rc=4)", 4, "undecided"),
                    ("unparsed", "", 0, "error")]
        for name, text, code, result in outcomes:
            path = stub_path(work, name, text, code)
            status, output = run(work, name, os.path.join(good, "rtl"), path=path)
            results.append(check(name, status, output, 1, rf"register_port {result}\b"))
    finally:
        shutil.rmtree(work)

    passed = results.count(True)
    failed = results.count(False)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
