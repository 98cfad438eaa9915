#!/usr/bin/env python3
"""Tables of the integration notes, from the top's final layout and the sign-off runs behind it.

From the project's root, without make:

    python3 scripts/integration_tables.py --run-record runs/RECORD.rst

writes doc/generated/*.rst from build/ and runs/signoff.csv, where RECORD is
the run record of the sign-off runs in build/signoff. The pin table alone can
be made from any DEF:

    python3 scripts/integration_tables.py --only pins --def FILE --out FOLDER
"""

import argparse
import collections
import csv
import hashlib
import json
import math
import os
import re
import sys
import tomllib

GENERATOR = "scripts/integration_tables.py"
TABLES = ("pins", "clocks", "power", "scan", "signoff")
EDGES = ("west", "east", "south", "north", "inside")
CORNERS = ("SS", "TT", "FF")

# Static drop per rail, both levels together (design specification, section
# "Power")
DROP_BUDGET_PCT = 3.0

# Checks whose notes say what sign-off sampled, estimated or left out
NOTED_CHECKS = ("drc", "lvs", "rtl", "equiv", "crossings", "slack", "corners", "constrained", "power", "ir")


class Failure(Exception):
    pass


def um(value, units):
    return value / units


def number(value, digits=2):
    return f"{value:,.{digits}f}"


# DEF pins

# Orientations as DEF names them, applied to a shape's offset from the pin's
# placed point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    """Distance units, die box and pin statements of a DEF."""
    units = None
    die = None
    declared = None
    body = []
    ended = False
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if declared is not None:
                    if words[:2] == ["END", "PINS"]:
                        ended = True
                        break
                    body.append(line)
                elif words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = points[0::2], points[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "PINS":
                    declared = int(words[1])
    except OSError as error:
        raise Failure(f"{path} can't be read ({error})")
    if units is None or die is None:
        raise Failure(f"{path} has no UNITS or DIEAREA ahead of its pins")
    if declared is None:
        raise Failure(f"{path} has no PINS section")
    if not ended:
        raise Failure(f"{path}: the PINS section has no END PINS")
    statements = [part.strip() for part in "".join(body).split(";") if part.strip()]
    if declared == 0 or not statements:
        raise Failure(f"{path} has no pins")
    if len(statements) != declared:
        raise Failure(f"{path} declares {declared} pins and holds {len(statements)}")
    return units, die, [parse_pin(statement) for statement in statements]


def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[0] != "-" or len(tokens) < 2:
        raise Failure(f"a pin statement starts with '{' '.join(tokens[:3])}'")
    name = tokens[1].replace("\\", "")
    pin = {"name": name, "direction": "", "use": "SIGNAL", "ports": []}
    port = None

    def point(at):
        if tokens[at] != "(" or tokens[at + 3] != ")":
            raise Failure(f"pin {name}: no point at '{' '.join(tokens[at:at + 4])}'")
        return int(tokens[at + 1]), int(tokens[at + 2]), at + 4

    at = 2
    while at < len(tokens):
        if tokens[at] != "+" or at + 1 >= len(tokens):
            raise Failure(f"pin {name}: '{tokens[at]}' where a '+' keyword belongs")
        key = tokens[at + 1]
        at += 2
        if key == "NET":
            at += 1
        elif key == "SPECIAL":
            pass
        elif key == "DIRECTION":
            pin["direction"] = tokens[at]
            at += 1
        elif key == "USE":
            pin["use"] = tokens[at]
            at += 1
        elif key == "PORT":
            port = {"shapes": [], "origin": None}
            pin["ports"].append(port)
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "origin": None}
                pin["ports"].append(port)
            layer = tokens[at]
            at += 1
            while tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            x1, y1, at = point(at)
            x2, y2, at = point(at)
            port["shapes"].append((layer, x1, y1, x2, y2))
        elif key in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise Failure(f"pin {name} is placed but has no shape")
            x, y, at = point(at)
            orientation = tokens[at] if at < len(tokens) else ""
            if orientation not in ORIENTATIONS:
                raise Failure(f"pin {name}: orientation '{orientation}' is not known")
            port["origin"] = (x, y, orientation)
            at += 1
        else:
            raise Failure(f"pin {name}: '+ {key}' is not read by this script")

    if not pin["ports"]:
        raise Failure(f"pin {name} has no shape")
    pin["shapes"] = []
    for port in pin["ports"]:
        if port["origin"] is None:
            raise Failure(f"pin {name} is not placed")
        if not port["shapes"]:
            raise Failure(f"pin {name} has a port with no shape")
        x, y, orientation = port["origin"]
        turn = ORIENTATIONS[orientation]
        for layer, x1, y1, x2, y2 in port["shapes"]:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            pin["shapes"].append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return pin


def edge_of(box, die, tolerance):
    """Nearest die edge of a box, and the box's centre along that edge."""
    x1, y1, x2, y2 = box
    distances = {
        "west": x1 - die[0],
        "east": die[2] - x2,
        "south": y1 - die[1],
        "north": die[3] - y2,
    }
    edge = min(distances, key=distances.get)
    if distances[edge] > tolerance:
        return "inside", (x1 + x2) / 2
    return edge, ((y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2)


def bit_ranges(bits):
    runs = []
    for bit in sorted(set(bits), reverse=True):
        if runs and runs[-1][1] == bit + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs)


def signal_rows(units, die, pins, gap):
    """One row for each run of a bus's pins on one edge and layer."""
    groups = collections.defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        shapes = pin["shapes"]
        box = (min(s[1] for s in shapes), min(s[2] for s in shapes), max(s[3] for s in shapes), max(s[4] for s in shapes))
        edge, position = edge_of(box, die, units)
        layers = "/".join(sorted({s[0] for s in shapes}))
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        bus, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        groups[(bus, edge, layers)].append((position, bit, pin["direction"].lower()))
    if not groups:
        raise Failure("the DEF has no signal pins")

    rows = []
    for (bus, edge, layers), members in groups.items():
        members.sort()
        run = [members[0]]
        for member in members[1:] + [None]:
            if member is not None and member[0] - run[-1][0] <= gap * units:
                run.append(member)
                continue
            bits = [bit for _, bit, _ in run if bit is not None]
            label = f"{bus}[{bit_ranges(bits)}]" if bits else bus
            directions = "/".join(sorted({direction for _, _, direction in run}))
            rows.append((EDGES.index(edge), run[0][0], label, directions, edge, layers, len(run),
                         um(run[0][0], units), um(run[-1][0], units)))
            run = [member]
    rows.sort()
    return [row[2:] for row in rows]


def supply_rows(units, die, pins):
    """Shapes of each supply pin by layer: straps across the die, and pieces at its edge."""
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = collections.defaultdict(list)
        for shape in pin["shapes"]:
            by_layer[shape[0]].append(shape[1:])
        for layer in sorted(by_layer, key=lambda name: (len(name), name)):
            kinds = collections.defaultdict(list)
            for x1, y1, x2, y2 in by_layer[layer]:
                vertical = (y2 - y1) >= 0.9 * (die[3] - die[1])
                horizontal = (x2 - x1) >= 0.9 * (die[2] - die[0])
                if vertical or horizontal:
                    kinds["straps across the die"].append((x1, y1, x2, y2, vertical))
                elif edge_of((x1, y1, x2, y2), die, 0)[0] != "inside":
                    kinds["pieces at the die edge"].append((x1, y1, x2, y2, None))
                else:
                    kinds["inside the die"].append((x1, y1, x2, y2, None))
            for kind, shapes in kinds.items():
                sizes = collections.Counter((x2 - x1, y2 - y1) for x1, y1, x2, y2, _ in shapes)
                width, height = sizes.most_common(1)[0][0]
                size = f"{um(width, units):g} x {um(height, units):g}"
                if len(sizes) > 1:
                    size += " and others"
                pitch = first = ""
                if kind == "straps across the die":
                    centres = sorted((x1 + x2) / 2 if vertical else (y1 + y2) / 2 for x1, y1, x2, y2, vertical in shapes)
                    first = number(um(centres[0], units), 3)
                    if len(centres) > 1:
                        steps = collections.Counter(round(b - a) for a, b in zip(centres, centres[1:]))
                        pitch = f"{um(steps.most_common(1)[0][0], units):g}"
                rows.append((pin["name"], layer, len(shapes), size, kind, first, pitch))
    if not rows:
        raise Failure("the DEF has no supply pins")
    return rows


# Sign-off reports and the run table

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load_report(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Failure(f"{path} can't be read as a sign-off report ({error})")
    missing = [key for key in ("name", "figures", "checks", "inputs") if key not in report]
    if missing:
        raise Failure(f"{path} has no {', '.join(missing)}")
    if report.get("verdict") != "PASS":
        raise Failure(f"{path}: the run's verdict is {report.get('verdict')}, not PASS")
    return report


def figure(report, name, path):
    if name not in report["figures"]:
        raise Failure(f"{path} has no figure {name}")
    return float(report["figures"][name])


def check(report, name, path):
    if name not in report["checks"]:
        raise Failure(f"{path} has no check {name}")
    return report["checks"][name]


def item(report, check_name, item_name, path):
    for entry in check(report, check_name, path).get("items", []):
        if entry["name"] == item_name:
            return entry["text"]
    raise Failure(f"{path}: check {check_name} has no item {item_name}")


def compare_with_table(report, path, table_path):
    """The report's recorded figures must be those of the committed run table."""
    try:
        with open(table_path) as stream:
            table = {(row["name"], row["figure"]): float(row["value"]) for row in csv.DictReader(stream)}
    except (OSError, KeyError, ValueError) as error:
        raise Failure(f"{table_path} can't be read ({error})")
    compared = 0
    for entry in report["checks"].values():
        for name, value in entry.get("figures", {}).items():
            if not value.get("recorded"):
                continue
            key = (report["name"], name)
            if key not in table:
                raise Failure(f"{table_path} has no {name} of {report['name']}, which {path} recorded")
            if not isinstance(value.get("value"), (int, float)):
                raise Failure(f"{path}: the recorded {name} is not a number")
            if not math.isclose(table[key], float(value["value"]), rel_tol=1e-5, abs_tol=1e-9):
                raise Failure(f"{path}: {name} is {value['value']}, and {table_path} has {table[key]}; "
                              "the sign-off run in build/ is not the recorded one")
            compared += 1
    if not compared:
        raise Failure(f"{path} recorded no figures to compare with {table_path}")


def run_title(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Failure(f"run record {path} can't be read ({error})")
    if len(lines) < 2 or not lines[0].strip() or not re.fullmatch(r"=+", lines[1].strip()):
        raise Failure(f"run record {path} has no title")
    return lines[0].strip()


def not_older(path, than):
    try:
        if os.path.getmtime(path) < os.path.getmtime(than):
            raise Failure(f"{path} is older than {than}")
    except OSError as error:
        raise Failure(f"{path} can't be read ({error})")


# Tables

def escape(text):
    text = re.sub(r"([\\*`|])", r"\\\1", text)
    return re.sub(r"_(?=\W|$)", r"\\_", text)


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(map(str, widths))}")
    lines.append("")
    for row in [header] + rows:
        cells = [str(cell) for cell in row]
        lines.append(f"   * - {cells[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in cells[1:]]
    return "\n".join(lines) + "\n"


def write_table(out, name, sources, text):
    path = os.path.join(out, f"{name}.rst")
    with open(path, "w") as stream:
        stream.write(f".. Generated by {GENERATOR} from {', '.join(sources)}. Do not edit.\n\n")
        stream.write(text)
    print(f"integration_tables: wrote {path}")


def pins_text(def_path, origin, gap):
    units, die, pins = read_def(def_path)
    signals = signal_rows(units, die, pins, gap)
    supplies = supply_rows(units, die, pins)
    width, height = um(die[2] - die[0], units), um(die[3] - die[1], units)
    text = (f"The die is {number(width, 3)} x {number(height, 3)} um with its origin at the south-west corner "
            f"({origin}). Positions are the pins' centres, along the edge from the south or west corner.\n\n")
    text += list_table(
        ("pins", "direction", "edge", "layer", "count", "from (um)", "to (um)"),
        [(f"``{label}``", direction, edge, layer, count, number(first), number(last))
         for label, direction, edge, layer, count, first, last in signals],
        (30, 10, 10, 10, 10, 15, 15))
    text += "\nSupply pins:\n\n"
    text += list_table(
        ("net", "layer", "shapes", "shape (um)", "where", "first centre (um)", "pitch (um)"),
        [(f"``{net}``", layer, count, size, kind, first, pitch) for net, layer, count, size, kind, first, pitch in supplies])
    return text


def clocks_text(top, top_path, tree_path, origin):
    pattern = re.compile(r"([\d.]+) ns \(at most ([\d.]+)\), \S+ at ([\d.]+), mean ([\d.]+); 0 of (\d+) port registers over")
    rows = []
    for entry in check(top, "clocks", top_path).get("items", []):
        name = entry["name"].split("/")
        if name[0] != "port_skew" or name[1] != "func":
            continue
        match = pattern.fullmatch(entry["text"])
        if not match or len(name) != 4 or name[2] not in CORNERS:
            raise Failure(f"{top_path}: port skew not understood: {entry['name']} {entry['text']}")
        skew, limit, farthest, mean, registers = (float(value) for value in match.groups())
        rows.append((name[3], CORNERS.index(name[2]), name[2], mean * 1000, farthest * 1000, skew * 1000, limit * 1000,
                     int(registers)))
    clocks = {row[0] for row in rows}
    if not rows or any(sorted(row[1] for row in rows if row[0] == clock) != [0, 1, 2] for clock in clocks):
        raise Failure(f"{top_path} lacks the port skew of a clock at SS, TT or FF")
    rows.sort()

    text = (f"Clock arrival at the top's registers in ``func`` mode, from the clock pin, in ps ({origin}). "
            "The port budgets count from the mean arrival at all registers, and sign-off holds every port "
            "register within the allowed offset of it.\n\n")
    text += list_table(
        ("clock", "corner", "mean arrival", "arrival at the farthest port register", "offset", "allowed offset",
         "port registers"),
        [(f"``{clock}``", corner, number(mean, 1), number(farthest, 1), number(skew, 1), number(limit, 1), registers)
         for clock, _, corner, mean, farthest, skew, limit, registers in rows])

    pattern = re.compile(r"(slow|fast)\s+" + r"\s+".join([r"(-?[\d.]+) to (-?[\d.]+)"] * 4) + r", mean (-?[\d.]+)")
    scenes = {}
    try:
        with open(tree_path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Failure(f"{tree_path} can't be read ({error})")
    for line in lines:
        if line.startswith("scene") or line.startswith("worst clock pin slew"):
            continue
        match = pattern.fullmatch(line.strip())
        if not match:
            raise Failure(f"{tree_path}: line not understood: {line}")
        scenes[match.group(1)] = [float(value) for value in match.groups()[1:]]
    if set(scenes) != {"slow", "fast"}:
        raise Failure(f"{tree_path} lacks the slow or the fast scene")
    rows = []
    for scene, corner in (("slow", "SS"), ("fast", "FF")):
        values = scenes[scene]
        rows.append((corner,
                     f"{number(values[0], 1)} to {number(values[1], 1)}",
                     f"{number(values[4], 1)} to {number(values[5], 1)}",
                     f"{number(values[2], 1)} to {number(values[3], 1)}",
                     f"{number(values[6], 1)} to {number(values[7], 1)} (mean {number(values[8], 1)})"))
    text += ("\nLatest arrival of ``clk_core`` in the final stage's own timing of the layout, in ps, and the "
             "port registers' offset from the mean as above. The port registers hang on the early branch.\n\n")
    text += list_table(("corner", "partition clock pins", "early branch (port registers)", "late branch",
                        "port registers from the mean"), rows)
    return text


def power_text(levels, bumps_path, config_path, origin):
    rows = []
    sums = collections.defaultdict(float)
    for label, report, path in levels:
        drops = {}
        for rail in ("VDD", "VSS"):
            text = item(report, "ir", f"drop/{rail}", path)
            match = re.match(r"([\d.]+) % \(at most ([\d.]+)\)", text)
            if not match:
                raise Failure(f"{path}: drop of {rail} not understood: {text}")
            drops[rail] = float(match.group(1))
            share = float(match.group(2))
            sums[rail] += drops[rail]
        rows.append((f"``{label}``", number(figure(report, "power_mw", path), 1),
                     number(figure(report, "macro_power_mw", path), 1),
                     f"{drops['VDD']:.2f}%", f"{drops['VSS']:.2f}%", f"{share:.1f}%"))
    rows.append(("both levels", "", "", f"{sums['VDD']:.2f}%", f"{sums['VSS']:.2f}%", f"{DROP_BUDGET_PCT:.1f}%"))

    label, top, top_path = levels[-1]
    total = item(top, "power", "total", top_path)
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", total)
    if not match:
        raise Failure(f"{top_path}: power total not understood: {total}")
    workload_us = figure(top, "workload_ns", top_path) / 1000
    text = (f"Power of the testbench's workload run ({match.group(1)}, {number(workload_us, 1)} us of simulated "
            f"time) in ``{match.group(2)}`` mode at {match.group(3)}, and static drop per rail against each "
            f"level's share ({origin}). The top's figure holds the eight partitions, which the third column "
            "counts as macros, and the partition's holds its three SRAM macros.\n\n")
    text += list_table(("level", "power (mW)", "macros or partitions (mW)", "drop VDD", "drop VSS", "share"), rows)

    try:
        with open(bumps_path) as stream:
            header = stream.readline()
        with open(bumps_path, "rb") as stream:
            built = tomllib.load(stream)["power"]
        with open(config_path, "rb") as stream:
            configured = tomllib.load(stream)["power"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"bump sources can't be read ({error})")
    if built.get("sources") != configured.get("sources"):
        raise Failure(f"the bump sources of {bumps_path} differ from those of {config_path}")

    # The top's drop run counts the points it was fed at, which ties the
    # sources above to that run.
    counted = None
    for note in check(top, "ir", top_path).get("notes", []):
        match = re.search(r"VDD at the (\d+) points of power\.sources; VSS at the (\d+) points of power\.sources", note)
        if match:
            counted = {"VDD": int(match.group(1)), "VSS": int(match.group(2))}
    if counted is None:
        raise Failure(f"{top_path}: the ir check does not say where the rails were fed")
    for rail, count in counted.items():
        if len(configured.get("sources", {}).get(rail, [])) != count:
            raise Failure(f"{top_path} fed {rail} at {count} points, and {config_path} lists others")
    match = re.fullmatch(r"# Bumps: (\d+) x (\d+) at ([\d.]+) um, (\d+) VDD and (\d+) VSS, ([\d.]+) um pads\s*", header)
    if not match:
        raise Failure(f"{bumps_path}: first line not understood: {header.strip()}")
    columns, rows_of_bumps, pitch, vdd, vss, pad = match.groups()
    bump_rows = []
    for rail, count in (("VDD", vdd), ("VSS", vss)):
        points = configured["sources"].get(rail, [])
        if not points or any(point[0] != "M9" for point in points):
            raise Failure(f"{config_path}: the {rail} sources are missing or off M9")
        xs = [point[1] for point in points]
        ys = [point[2] for point in points]
        bump_rows.append((f"``{rail}``", count, len(points), f"{min(xs):.1f} to {max(xs):.1f}",
                          f"{min(ys):.1f} to {max(ys):.1f}"))
    text += (f"\nThe drop analysis feeds each rail at the M9 points under its bumps: an array of {columns} x "
             f"{rows_of_bumps} bumps at a {float(pitch):g} um pitch with {float(pad):g} um pads, VDD and VSS "
             "alternating.\n\n")
    text += list_table(("rail", "bumps", "feed points", "x (um)", "y (um)"), bump_rows)
    return text


def scan_text(log_path, origin):
    chains = {}
    passed = failed = None
    try:
        with open(log_path) as stream:
            lines = [line.strip() for line in stream if line.startswith("scan_shift:")]
    except OSError as error:
        raise Failure(f"{log_path} can't be read ({error})")
    for line in lines:
        match = re.match(r"scan_shift: chain (\d+) length (\d+) (inverted|upright): "
                         r"0 known before the length, 0 unknown and 0 wrong of \d+ bits$", line)
        if match:
            chains[int(match.group(1))] = (int(match.group(2)), match.group(3))
            continue
        match = re.fullmatch(r"scan_shift: (\d+) passed, (\d+) failed", line)
        if match:
            passed, failed = int(match.group(1)), int(match.group(2))
    if passed is None or failed != 0 or not chains or passed != len(chains) or sorted(chains) != list(range(len(chains))):
        raise Failure(f"{log_path} does not show every chain shifting cleanly")
    groups = collections.defaultdict(list)
    for chain, (length, polarity) in sorted(chains.items()):
        groups[(length, polarity)].append(chain)
    rows = [(", ".join(map(str, members)), f"{length:,}", "inverted" if polarity == "inverted" else "as shifted in")
            for (length, polarity), members in sorted(groups.items(), key=lambda entry: entry[1][0])]
    text = (f"Chains of the top's final netlist, as the scan shift simulation traced and shifted them "
            f"({origin}). An inverted chain puts out the complement of each bit shifted in.\n\n")
    text += list_table(("chains", "flops", "scan_out"), rows)
    return text


def signoff_text(levels, origin):
    rows = []
    for label, report, path in levels:
        for name in NOTED_CHECKS:
            for note in check(report, name, path).get("notes", []):
                rows.append((f"``{label}``", name, escape(note)))
    text = f"What the sign-off runs sampled, estimated or left out, in their own notes ({origin}).\n\n"
    text += list_table(("level", "check", "note"), rows, (20, 12, 68))
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run-record", help="run record of the sign-off runs in build/signoff (not needed for pins)")
    parser.add_argument("--def", dest="def_path", default="build/propagation_emulator_eco1/final/final.def")
    parser.add_argument("--top-report", default="build/signoff/propagation_emulator_lp1/report.json")
    parser.add_argument("--partition-report", default="build/signoff/channel_group_lp1/report.json")
    parser.add_argument("--clock-report", default="build/propagation_emulator_eco1/reports/final_clock_tree.rpt")
    parser.add_argument("--scan-log", default="build/checks/lp1/scan_shift/propagation_emulator.log")
    parser.add_argument("--bumps", default="build/propagation_emulator/floorplan/bumps.toml")
    parser.add_argument("--config", default="signoff/propagation_emulator_lp1.toml")
    parser.add_argument("--run-table", default="runs/signoff.csv")
    parser.add_argument("--gap", type=float, default=45.0, help="gap in um that splits a bus's pins into rows")
    parser.add_argument("--only", action="append", choices=TABLES, help="make only this table (repeatable)")
    parser.add_argument("--out", default="doc/generated")
    args = parser.parse_args()
    tables = args.only or list(TABLES)

    try:
        try:
            digest = sha256(args.def_path)
        except OSError as error:
            raise Failure(f"{args.def_path} can't be read ({error})")
        if tables == ["pins"] and not args.run_record:
            origin = f"DEF sha256 {digest[:12]}"
        else:
            if not args.run_record:
                raise Failure("--run-record names the run behind build/signoff; only the pin table goes without it")
            title = run_title(args.run_record)
            top = load_report(args.top_report)
            partition = load_report(args.partition_report)
            if digest not in top["inputs"].values():
                raise Failure(f"{args.def_path} is not the DEF that {args.top_report} signed off")
            shared = set(top["inputs"].items()) & set(partition["inputs"].items())
            if not any(path.endswith(".gds") for path, _ in shared):
                raise Failure(f"{args.top_report} was not run on the partition GDS of {args.partition_report}")
            compare_with_table(top, args.top_report, args.run_table)
            compare_with_table(partition, args.partition_report, args.run_table)
            origin = f'run record "{title}", top DEF sha256 {digest[:12]}'
        os.makedirs(args.out, exist_ok=True)

        if "pins" in tables:
            write_table(args.out, "pins", [args.def_path], pins_text(args.def_path, origin, args.gap))
        if "clocks" in tables:
            not_older(args.clock_report, args.def_path)
            write_table(args.out, "clocks", [args.top_report, args.clock_report],
                        clocks_text(top, args.top_report, args.clock_report, origin))
        if "power" in tables:
            levels = [(partition["name"], partition, args.partition_report), (top["name"], top, args.top_report)]
            write_table(args.out, "power", [args.partition_report, args.top_report, args.bumps, args.config],
                        power_text(levels, args.bumps, args.config, origin))
        if "scan" in tables:
            not_older(args.scan_log, args.def_path)
            write_table(args.out, "scan", [args.scan_log], scan_text(args.scan_log, origin))
        if "signoff" in tables:
            levels = [(partition["name"], partition, args.partition_report), (top["name"], top, args.top_report)]
            write_table(args.out, "signoff", [args.partition_report, args.top_report], signoff_text(levels, origin))
    except Failure as error:
        print(f"integration_tables: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
