#!/usr/bin/env python3
"""The wrapper proof passes the release 1.2 wrappers and finds a counterexample in each faulty one."""

import glob
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FAULTS = os.path.join(ROOT, "tests", "wrappers", "formal")
WRAPPERS = ["dual_port_ram", "single_port_ram"]


def run(work, name, after, path=None):
    environment = dict(os.environ)
    if path is not None:
        environment["PATH"] = path
    command = [sys.executable, os.path.join(ROOT, "scripts", "prove_wrappers.py"),
               "--before", os.path.join(ROOT, "rtl"), "--after", after,
               "--models", os.path.join(ROOT, "sim"), "--work", os.path.join(work, name, "build")]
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


# Exit status and the first word after each wrapper's name
def check(name, status, output, wanted_status, wanted):
    problems = [] if status == wanted_status else [f"exit {status}, wanted {wanted_status}"]
    for wrapper, result in wanted.items():
        if not re.search(rf"^prove_wrappers: {wrapper} {result}\b", output, flags=re.M):
            problems.append(f"no line '{wrapper} {result}'")
    if problems:
        print(f"not ok {name}: {', '.join(problems)}")
        print(output, end="")
        return False
    print(f"ok {name}")
    return True


def main():
    work = tempfile.mkdtemp()
    passed = 0
    failed = 0
    try:
        # Release 1.2 from the recovery patch
        good = os.path.join(work, "good")
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(good, "rtl"))
        with open(os.path.join(ROOT, "recovery", "macro_clock_gates.patch")) as patch:
            subprocess.run(["patch", "-s", "-p1", "-d", good], stdin=patch, check=True)

        status, output = run(work, "good", os.path.join(good, "rtl"))
        if check("good", status, output, 0, {name: "proved" for name in WRAPPERS}):
            passed += 1
        else:
            failed += 1

        # Each patch breaks one wrapper, and the other must still be proved.
        patches = sorted(glob.glob(os.path.join(FAULTS, "*.patch")))
        if not patches:
            print(f"not ok faults: no patches in {FAULTS}")
            failed += 1
        for patch_file in patches:
            name = os.path.splitext(os.path.basename(patch_file))[0]
            copy = os.path.join(work, name)
            shutil.copytree(good, copy)
            with open(patch_file) as patch:
                applied = subprocess.run(["patch", "-s", "-p1", "-d", copy], stdin=patch)
            broken = re.findall(r"^\+\+\+ b/rtl/(\w+)\.sv", open(patch_file).read(), flags=re.M)
            if applied.returncode != 0 or len(broken) != 1 or broken[0] not in WRAPPERS:
                print(f"not ok {name}: the patch does not apply to exactly one wrapper")
                failed += 1
                continue
            wanted = {wrapper: "counterexample" if wrapper == broken[0] else "proved" for wrapper in WRAPPERS}
            status, output = run(work, name, os.path.join(copy, "rtl"))
            if check(name, status, output, 1, wanted):
                passed += 1
            else:
                failed += 1

        # Release 1.0 has no scan enable port, so its miters don't elaborate.
        status, output = run(work, "no_scan_port", os.path.join(ROOT, "rtl"))
        if check("no_scan_port", status, output, 1, {name: "error" for name in WRAPPERS}):
            passed += 1
        else:
            failed += 1

        # A search path without the solvers
        tools = os.path.join(work, "tools")
        os.makedirs(tools)
        status, output = run(work, "missing_tool", os.path.join(good, "rtl"), path=tools)
        if check("missing_tool", status, output, 1, {"FAIL": "missing tool"}):
            passed += 1
        else:
            failed += 1

        # An induction that does not close, and a run without a final status
        outcomes = [("undecided", "SBY 0:00:00 [proof] DONE (UNKNOWN, rc=4)", 4, "undecided"),
                    ("unparsed", "", 0, "error")]
        for name, text, code, result in outcomes:
            path = stub_path(work, name, text, code)
            status, output = run(work, name, os.path.join(good, "rtl"), path=path)
            if check(name, status, output, 1, {wrapper: result for wrapper in WRAPPERS}):
                passed += 1
            else:
                failed += 1
    finally:
        shutil.rmtree(work)

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
