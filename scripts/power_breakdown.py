#!/usr/bin/env python3
"""Power of a partition's final layout by unit and by class of cell.

Reads the final netlist, the cells' LEF views (for pin directions), the
sign-off power run's instance table and its workload activity, and writes
reStructuredText tables.
"""
import argparse
import collections
import csv
import gzip
import math
import re
import sys

UNITS = [
    ("u_input", "group input"),
    ("u_delay", "delay buffers"),
    ("u_farrow", "Farrow interpolators"),
    ("g_allpass", "allpass sections"),
    ("u_rotator", "carrier rotators"),
    ("u_ramp", "parameter ramps"),
    ("u_records", "record queue"),
    ("u_config", "configuration"),
    ("u_output", "group output"),
]
TRUNK = "clock trunk (shared)"
CLASSES = ["clock buffers", "clock gates", "flops", "combinational logic", "hold cells",
           "repeaters", "macros"]
REPEATER = re.compile(r"^(rebuffer|split|wire|max_length|input|output|load_slew|fanout|buffer)\d+$")
HOLD = re.compile(r"^hold\d+$")
IDLE_SHARE = 0.01


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef_directions(paths):
    directions = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, blocks


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path, directions):
    """Instances with their master and, per pin, the net and direction."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(2)
    ports = {}
    for kind, rng, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]*);", body, re.M):
        for name in names.split(","):
            ports[unescape(name)] = kind
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        if master not in directions:
            fail(f"cell {master} of {name} has no LEF view")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
            if not net:
                continue
            if net.startswith("{"):
                bits = [unescape(bit) for bit in net.strip("{} \n").split(",")]
                width = len(bits)
                names = [(f"{pin}[{width - 1 - index}]", bit) for index, bit in enumerate(bits)]
            else:
                names = [(pin, unescape(net))]
            for pin_name, bit in names:
                direction = directions[master].get(pin_name)
                if direction is None:
                    fail(f"pin {pin_name} of {master} has no direction")
                if not re.match(r"^\d+'", bit):
                    pins[pin_name] = (bit, direction)
        instances[unescape(name)] = (master, pins)
    if not instances:
        fail(f"no instances in {path}")
    return ports, instances


def read_power(path):
    rows = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                rows[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                         float(row["leakage_w"]))
            except (KeyError, ValueError):
                fail(f"unreadable row in {path}: {row}")
    if not rows:
        fail(f"no rows in {path}")
    return rows


def read_activity(path):
    activity = {}
    line_pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line:
                continue
            if line.startswith("foreach {objects setter}"):
                break
            match = line_pattern.match(line)
            if not match:
                fail(f"unparsed activity line: {line[:80]}")
            name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def unit_of_name(name):
    if "." not in name:
        return None
    head = name.split(".")[0]
    for prefix, unit in UNITS:
        if head == prefix or head.startswith(prefix + "["):
            return unit
    return "partition top"


def classify(name, master, blocks, clock_cells):
    if master.startswith(("TAPCELL", "FILLER")):
        return None
    if master in blocks:
        return "macros"
    if master.startswith("ICG"):
        return "clock gates"
    if name in clock_cells:
        return "clock buffers"
    if master.startswith(("SDF", "DFF", "DLL", "DHL", "ASYNC")):
        return "flops"
    base = name.split(".")[-1]
    if HOLD.match(base) or master.startswith("HB"):
        return "hold cells"
    if REPEATER.match(base):
        return "repeaters"
    return "combinational logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--macro-mw", action="append", default=[], help="MASTER=MW added to each instance")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    directions, blocks = read_lef_directions(args.lef)
    ports, instances = read_netlist(args.netlist, directions)
    power = read_power(args.instances)
    activity = read_activity(args.activity)
    adders = {}
    for item in args.macro_mw:
        master, value = item.split("=")
        adders[master] = float(value)

    # Net connectivity
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, (net, direction) in pins.items():
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # Clock network from the clock port through buffers, inverters and gates
    clock_cells = set()
    gates = {}
    leaf_buffers = set()
    frontier = [args.clock]
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            outputs = [n for p, (n, d) in pins.items() if d == "OUTPUT"]
            if master.startswith("ICG") and pin == "CLK":
                gates[name] = pins["GCLK"][0]
            elif master.startswith(("BUF", "INV", "CKINV", "HB")) and len(pins) == 2:
                clock_cells.add(name)
            else:
                continue
            for out in outputs:
                if out not in seen:
                    seen.add(out)
                    frontier.append(out)
    for name in clock_cells:
        out = [n for p, (n, d) in instances[name][1].items() if d == "OUTPUT"][0]
        if any(load not in clock_cells and not instances[load][0].startswith("ICG")
               for load, _ in loads.get(out, [])):
            leaf_buffers.add(name)

    # Units: named cells by their hierarchy, the others by the units of their
    # loads, then of their drivers
    unit = {}
    for name in instances:
        found = unit_of_name(name)
        if found:
            unit[name] = found
    port_units = {}
    for port in ports:
        base = port.split("[")[0]
        port_units[port] = ("group output" if base.startswith("out_") else
                            "configuration" if base.startswith("cfg_") else
                            "group input" if base.startswith("in_") else "partition top")
    pending = [n for n in instances if n not in unit]
    for direction in ("loads", "drivers"):
        changed = True
        while changed and pending:
            changed = False
            left = []
            for name in pending:
                master, pins = instances[name]
                if name in clock_cells and name not in leaf_buffers:
                    unit[name] = TRUNK
                    changed = True
                    continue
                votes = collections.Counter()
                for pin, (net, pin_direction) in pins.items():
                    if direction == "loads" and pin_direction == "OUTPUT":
                        for load, _ in loads.get(net, []):
                            if load in unit and unit[load] != TRUNK:
                                votes[unit[load]] += 1
                        for port, kind in ports.items():
                            if kind == "output" and net.split("[")[0] == port:
                                votes[port_units[port]] += 1
                    elif direction == "drivers" and pin_direction != "OUTPUT":
                        driver = drivers.get(net)
                        if driver and driver[0] in unit and unit[driver[0]] != TRUNK:
                            votes[unit[driver[0]]] += 1
                        elif net.split("[")[0] in ports:
                            votes[port_units[net.split("[")[0]]] += 1
                if votes:
                    unit[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
                    changed = True
                else:
                    left.append(name)
            pending = left
    for name in pending:
        unit[name] = "unattributed"

    # Tables
    by_unit = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    total = [0, 0.0, 0.0, 0.0, 0.0]
    missing = []
    for name, (master, pins) in instances.items():
        kind = classify(name, master, blocks, clock_cells)
        if kind is None:
            continue
        if name not in power:
            missing.append(name)
            continue
        _, internal, switching, leakage = power[name]
        milliwatts = 1000.0 * (internal + switching + leakage) + adders.get(master, 0.0)
        row = by_unit[unit[name]][kind]
        row[0] += 1
        row[1] += milliwatts
        entry = by_class[kind]
        entry[0] += 1
        entry[1] += 1000.0 * internal
        entry[2] += 1000.0 * switching
        entry[3] += 1000.0 * leakage
        total[0] += kind != "macros"
        total[1] += milliwatts
        total[2] += 1000.0 * internal
        total[3] += 1000.0 * switching
        total[4] += 1000.0 * leakage
    if missing:
        fail(f"{len(missing)} cells of the netlist have no power row, such as {missing[0]}")
    adder_total = sum(adders.get(instances[n][0], 0.0) for n in instances)

    # Clock gates: enables and the flops behind them
    def sinks_behind(net, depth=0):
        found = []
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if name in clock_cells:
                out = [n for p, (n, d) in pins.items() if d == "OUTPUT"][0]
                found += sinks_behind(out, depth + 1)
            elif master.startswith("ICG"):
                found += sinks_behind(pins["GCLK"][0], depth + 1)
            else:
                found.append(name)
        return found

    gate_rows = []
    gated_flops = set()
    for gate, gclk in sorted(gates.items()):
        sinks = sinks_behind(gclk)
        flops = [s for s in sinks if classify(s, instances[s][0], blocks, clock_cells) == "flops"]
        macros = [s for s in sinks if instances[s][0] in blocks]
        gated_flops.update(flops)
        key = f"{gate}.ENA"
        if key not in activity:
            fail(f"no activity for {key}")
        gate_rows.append((gate, len(flops), len(macros), activity[key][1], activity[key][0]))
    flops_all = [n for n, (m, _) in instances.items() if classify(n, m, blocks, clock_cells) == "flops"]
    clock_rate = activity.get(args.clock, (0.0, 0.0))[0] / 2.0
    if clock_rate <= 0:
        fail(f"no activity for the clock {args.clock}")
    idle = collections.defaultdict(lambda: [0, 0.0])
    for name in flops_all:
        output = [p for p, (n, d) in instances[name][1].items() if d == "OUTPUT"]
        key = f"{name}.{output[0]}"
        if key not in activity:
            fail(f"no activity for {key}")
        if activity[key][0] < IDLE_SHARE * clock_rate:
            _, internal, switching, leakage = power[name]
            entry = idle[unit[name]]
            entry[0] += 1
            entry[1] += 1000.0 * (internal + switching + leakage)

    out = sys.stdout
    if args.title:
        out.write(f"{args.title}\n\n")
    out.write(".. list-table:: Power by unit (mW; cells without the macros)\n   :header-rows: 1\n\n")
    header = ["unit", "cells"] + CLASSES + ["total"]
    out.write("".join(f"   {'*' if i == 0 else ' '} - {h}\n" for i, h in enumerate(header)))
    order = [u for _, u in UNITS] + ["partition top", TRUNK, "unattributed"]
    column_totals = collections.defaultdict(float)
    for name in order:
        if name not in by_unit:
            continue
        rows = by_unit[name]
        cells = sum(r[0] for kind, r in rows.items() if kind != "macros")
        values = [rows[c][1] if c in rows else 0.0 for c in CLASSES]
        for c, v in zip(CLASSES, values):
            column_totals[c] += v
        cells_text = f"{cells:,}"
        fields = [name, cells_text] + [f"{v:.3f}" if v else "" for v in values] + [f"{sum(values):.3f}"]
        out.write("".join(f"   {'*' if i == 0 else ' '} - {f}\n" for i, f in enumerate(fields)))
    fields = ["total", f"{total[0]:,}"] + [f"{column_totals[c]:.3f}" for c in CLASSES] + [f"{total[1]:.3f}"]
    out.write("".join(f"   {'*' if i == 0 else ' '} - {f}\n" for i, f in enumerate(fields)))
    out.write("\n")

    out.write(".. list-table:: Power by class (mW)\n   :header-rows: 1\n\n")
    header = ["class", "cells", "internal", "switching", "leakage", "total"]
    out.write("".join(f"   {'*' if i == 0 else ' '} - {h}\n" for i, h in enumerate(header)))
    for kind in CLASSES:
        if kind not in by_class:
            continue
        count, internal, switching, leakage = by_class[kind]
        fields = [kind, f"{count:,}", f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}",
                  f"{internal + switching + leakage:.3f}"]
        out.write("".join(f"   {'*' if i == 0 else ' '} - {f}\n" for i, f in enumerate(fields)))
    if adder_total:
        fields = ["macros' fixed adders", "", "", "", "", f"{adder_total:.3f}"]
        out.write("".join(f"   {'*' if i == 0 else ' '} - {f}\n" for i, f in enumerate(fields)))
    fields = ["total", f"{total[0]:,}", f"{total[2]:.3f}", f"{total[3]:.3f}", f"{total[4]:.3f}", f"{total[1]:.3f}"]
    out.write("".join(f"   {'*' if i == 0 else ' '} - {f}\n" for i, f in enumerate(fields)))
    out.write("\n")

    share = len(gated_flops) / len(flops_all) if flops_all else 0.0
    out.write(f"Flops behind a clock gate: {len(gated_flops):,} of {len(flops_all):,} ({100 * share:.1f}%).\n\n")
    out.write(".. list-table:: Clock gates on the workload\n   :header-rows: 1\n\n")
    header = ["gate", "flops", "macros", "enable high", "enable toggles per us"]
    out.write("".join(f"   {'*' if i == 0 else ' '} - {h}\n" for i, h in enumerate(header)))
    for gate, flops, macros, duty, toggles in gate_rows:
        fields = [f"``{gate}``", f"{flops}", f"{macros}", f"{100 * duty:.2f}%", f"{toggles / 1e6:.3f}"]
        out.write("".join(f"   {'*' if i == 0 else ' '} - {f}\n" for i, f in enumerate(fields)))
    out.write("\n")
    out.write(f".. list-table:: Flops whose output toggles on under {100 * IDLE_SHARE:.0f}% of the clock cycles\n"
              "   :header-rows: 1\n\n")
    header = ["unit", "flops", "mW"]
    out.write("".join(f"   {'*' if i == 0 else ' '} - {h}\n" for i, h in enumerate(header)))
    for name in order:
        if name in idle:
            fields = [name, f"{idle[name][0]}", f"{idle[name][1]:.3f}"]
            out.write("".join(f"   {'*' if i == 0 else ' '} - {f}\n" for i, f in enumerate(fields)))
    out.write("\n")
    macro_rows = [(n, m) for n, (m, _) in instances.items() if m in blocks]
    out.write(".. list-table:: Macro clock pins on the workload\n   :header-rows: 1\n\n")
    header = ["macro", "pin", "rising edges per us", "mW (view)"]
    out.write("".join(f"   {'*' if i == 0 else ' '} - {h}\n" for i, h in enumerate(header)))
    for name, master in sorted(macro_rows):
        first = True
        for pin, (net, direction) in sorted(instances[name][1].items()):
            if pin in ("clk", "rclk", "wclk"):
                key = f"{name}.{pin}"
                if key not in activity:
                    fail(f"no activity for {key}")
                _, internal, switching, leakage = power[name]
                energy = f"{1000 * (internal + switching + leakage):.3f}" if first else ""
                first = False
                fields = [f"``{name}``", pin, f"{activity[key][0] / 2e6:.1f}", energy]
                out.write("".join(f"   {'*' if i == 0 else ' '} - {f}\n" for i, f in enumerate(fields)))
    out.write("\n")


if __name__ == "__main__":
    main()
