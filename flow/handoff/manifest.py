#!/usr/bin/env python3
"""Manifest of the hand-off views, and checks that its sources are settled."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def fresh(arguments):
    """Fail unless the sign-off run read this very file, named from the
    project's root as the run names it."""
    with open(arguments.report) as stream:
        report = json.load(stream)
    place = os.path.join(*os.path.normpath(arguments.file).split(os.sep)[-3:])
    recorded = [digest for name, digest in report.get("inputs", {}).items() if os.path.normpath(name).endswith(place)]
    if not recorded:
        sys.exit(f"manifest: the sign-off run of {arguments.report} did not read a {place}")
    if recorded[0] != sha256(arguments.file):
        sys.exit(f"manifest: the sign-off run of {arguments.report} read another {arguments.file}; "
                 "run the sign-off again before the hand-off")
    print(f"manifest: {arguments.file} is the layout that {arguments.report} judged ({report.get('verdict')})")


def stage(arguments):
    """Fail unless a stage has finished since it stamped its inputs, and its
    stamp holds these very input files."""
    with open(arguments.stamp) as stream:
        recorded = {line.split()[0] for line in stream if re.match(r"[0-9a-f]{64}\s", line)}
    stamped = os.path.getmtime(arguments.stamp)
    for path in arguments.output:
        if os.path.getmtime(path) < stamped:
            sys.exit(f"manifest: {path} is older than {arguments.stamp}: the stage has not finished")
    for path in arguments.input:
        if sha256(path) not in recorded:
            sys.exit(f"manifest: {arguments.stamp} was not made from this {path}")
    print(f"manifest: {', '.join(arguments.output)} finished from {arguments.stamp}")


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def write(arguments):
    commit = git("rev-parse", "HEAD")
    changes = git("status", "--porcelain")
    lines = [
        f"Hand-off views of propagation_emulator and channel_group, release {arguments.release}",
        "",
        f"commit   {commit}",
        "tree     " + ("clean" if not changes else f"{len(changes.splitlines())} paths changed or untracked:"),
    ]
    lines += [f"         {line}" for line in changes.splitlines()]
    databases = {path: sha256(path) for path in arguments.database}
    for path in arguments.signoff:
        if not os.path.exists(path):
            lines.append(f"sign-off no report at {path}")
            continue
        with open(path) as stream:
            report = json.load(stream)
        inputs = report.get("inputs", {})
        # A frozen check's start is a final DEF of another release, so only
        # the DEFs that the hand-off takes count as the run's layout.
        layouts = {name: digest for name, digest in inputs.items() if name.endswith("/final/final.def")}
        taken = {name: digest for name, digest in layouts.items() if name in databases}
        judged = ("this layout" if taken and all(databases[name] == digest for name, digest in taken.items())
                  else "an earlier layout, not this one")
        changed = sorted(name for name, digest in inputs.items()
                         if not name.endswith("/final/final.def") and (not os.path.exists(name) or sha256(name) != digest))
        lines.append(f"sign-off {report.get('name')}: {report.get('verdict')} on {judged} ({path})")
        lines.append("         inputs changed since: " + (", ".join(changed) if changed else "none"))
    lines.append(f"tools    {arguments.tools}")
    lines += [f"database {path} {digest}" for path, digest in databases.items()]
    lines += [
        "",
        "Notes",
        "",
        "- Each Liberty model is written in a session of its corner alone, on the SPEF of that",
        "  corner, from the functional constraints without set_driving_cell, and with scan_en and",
        "  test_mode free so that the shift mode can be timed with the same model.",
        "  The top's model reads the partition's model of the same corner.",
        "- The models' delay arcs carry no derate: read sdc/derate.tcl for the corner over them.",
        "  Their setup and hold arcs already hold the derates inside the block.",
        f"- The SPEF of each corner is a {arguments.parasitics}.",
        "- The SDC of each level and mode is written by the timer at SS, with the port budgets",
        "  counted from a reference register's clock pin, as the constraints count them from the",
        "  mean clock arrival. Read sdc/derate.tcl after it, with SIGNOFF_CORNER set to SS, TT or FF,",
        "  then sdc/transition.tcl.",
        "- netlist/LEVEL.v is the routed netlist with scan, taps and fill. netlist/LEVEL.logical.v",
        "  leaves out the TAPCELL*, FILLER* and DECAP* cells and keeps the tie cells.",
        "- logs/ and check/ hold the sessions' logs and the read-back; they are not part of the views.",
        "",
        "Files",
        "",
    ]

    folder = os.path.normpath(arguments.folder)
    missing = []
    for path in arguments.file:
        relative = os.path.relpath(path, folder)
        record = os.path.join(arguments.records, relative + ".txt")
        if not os.path.exists(path) or not os.path.exists(record):
            missing.append(relative)
            continue
        with open(record) as stream:
            fields = dict(line.rstrip("\n").split(": ", 1) for line in stream if ": " in line)
        lines += [
            relative,
            f"  sha256  {sha256(path)}",
            f"  from    {fields.get('from', '')}",
            f"  by      {fields.get('by', '')}",
        ]
    if missing:
        sys.exit(f"manifest: no file or no record for {', '.join(missing)}")

    lines += ["", f"{len(arguments.file)} files"]
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("fresh")
    check.add_argument("--report", required=True)
    check.add_argument("--file", required=True)
    check = commands.add_parser("stage")
    check.add_argument("--stamp", required=True)
    check.add_argument("--output", action="append", required=True)
    check.add_argument("--input", action="append", default=[])
    manifest = commands.add_parser("write")
    manifest.add_argument("--folder", required=True)
    manifest.add_argument("--records", required=True)
    manifest.add_argument("--release", required=True)
    manifest.add_argument("--tools", default="")
    manifest.add_argument("--parasitics", default="")
    manifest.add_argument("--signoff", action="append", default=[])
    manifest.add_argument("--database", action="append", default=[])
    manifest.add_argument("--file", action="append", default=[])
    manifest.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"fresh": fresh, "stage": stage, "write": write}[arguments.command](arguments)


if __name__ == "__main__":
    main()
