#!/usr/bin/env python3
"""Spare-cell modules of a placed level: members, ties, scan hook-up and reach."""

import argparse
import glob
import math
import re
import sys

MEMBERS = {
    "nand2_0": "NAND2xp5_ASAP7_75t_L",
    "nand2_1": "NAND2xp5_ASAP7_75t_L",
    "nor2_0": "NOR2xp33_ASAP7_75t_L",
    "nor2_1": "NOR2xp33_ASAP7_75t_L",
    "inv_0": "INVx2_ASAP7_75t_L",
    "inv_1": "INVx2_ASAP7_75t_L",
    "buf_0": "BUFx2_ASAP7_75t_L",
    "aoi22_0": "AOI22xp5_ASAP7_75t_L",
    "oai22_0": "OAI22xp5_ASAP7_75t_L",
    "xor2_0": "XOR2xp5_ASAP7_75t_L",
    "dff_0": "SDFHx1_ASAP7_75t_L",
    "dff_1": "SDFHx1_ASAP7_75t_L",
    "tie_0": "TIELOx1_ASAP7_75t_L",
}
KINDS = ["nand2", "nor2", "inv", "buf", "aoi22", "oai22", "xor2", "dff", "tie"]
SPARE_NAME = re.compile(r"spare_(\d{3})_(.+)$")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
SCAN_ENABLE_PORT = "scan_en"
SHOWN_PARSE_ERRORS = 20
REPEATER_PREFIXES = ("BUF", "HB", "INV", "CKINV")
INVERTER_PREFIXES = ("INV", "CKINV")
MAX_TREE_DEPTH = 64
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.directions = {}
        self.uses = {}

    def inputs(self):
        return [pin for pin, direction in self.directions.items()
                if direction == "INPUT" and self.uses.get(pin) not in ("POWER", "GROUND")]


class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "placed", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.x = self.y = 0
        self.orient = "N"
        self.placed = False
        self.pins = {}


# Cell views

def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for line in open(path, encoding="latin-1"):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and len(words) >= 2:
                macro = masters[words[1]] = Master(words[1])
                pin = None
            elif macro is None:
                continue
            elif key == "END" and len(words) >= 2:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macro = None
            elif key == "CLASS" and pin is None and not macro.kind:
                macro.kind = " ".join(words[1:]).rstrip(" ;")
            elif key == "SIZE" and pin is None and len(words) >= 4:
                macro.width, macro.height = float(words[1]), float(words[3])
            elif key == "PIN" and pin is None and len(words) >= 2:
                pin = words[1]
                macro.directions[pin] = ""
            elif key == "DIRECTION" and pin is not None and len(words) >= 2:
                macro.directions[pin] = words[1].rstrip(";")
            elif key == "USE" and pin is not None and len(words) >= 2:
                macro.uses[pin] = words[1].rstrip(";")
    return masters


# Layout

class Layout:
    def __init__(self):
        self.design = None
        self.dbu = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.errors = []
        self.bad_lines = 0

    def bad(self, number, text):
        self.bad_lines += 1
        if self.bad_lines <= SHOWN_PARSE_ERRORS:
            self.errors.append(f"line {number} can't be parsed: {text.strip()[:120]}")


def parse_component(layout, number, words):
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        return layout.bad(number, " ".join(words))
    component = Component(words[1], words[2])
    at = 3
    while at < len(words) - 1:
        if words[at] != "+" or at + 1 >= len(words) - 1:
            return layout.bad(number, " ".join(words))
        key = words[at + 1]
        at += 2
        if key in ("PLACED", "FIXED", "COVER"):
            if (at + 4 >= len(words) - 1 or words[at] != "(" or words[at + 3] != ")"
                    or words[at + 4] not in ORIENTS):
                return layout.bad(number, " ".join(words))
            try:
                component.x, component.y = int(words[at + 1]), int(words[at + 2])
            except ValueError:
                return layout.bad(number, " ".join(words))
            component.orient = words[at + 4]
            component.placed = True
            at += 5
        while at < len(words) - 1 and words[at] != "+":
            at += 1
    if component.name in layout.components:
        layout.errors.append(f"line {number}: component {component.name} appears twice")
    layout.components[component.name] = component


def parse_net_head(layout, number, words, net):
    """Adds a net's connections from one line and gives the position after them (None if malformed)."""
    at = 0
    while at < len(words) and words[at] == "(":
        if at + 3 < len(words) and words[at + 3] == ")":
            net.append((words[at + 1], words[at + 2]))
            at += 4
        elif at + 5 < len(words) and words[at + 3] == "+" and words[at + 5] == ")":
            net.append((words[at + 1], words[at + 2]))
            at += 6
        else:
            layout.bad(number, " ".join(words))
            return None
    if at < len(words) and words[at] not in ("+", ";"):
        layout.bad(number, " ".join(words))
        return None
    return at


def read_def(path):
    layout = Layout()
    section = None
    declared = {}
    parsed = {"COMPONENTS": 0, "NETS": 0}
    ended = set()
    pending = []
    pending_line = 0
    net = None
    net_name = None
    in_head = False
    port = None
    number = 0

    with open(path, encoding="latin-1", buffering=1 << 22) as stream:
        for number, line in enumerate(stream, 1):
            if section == "NETS":
                stripped = line.strip()

                # Routing of the current net
                if net is not None and not in_head:
                    if stripped.startswith("NEW ") or stripped.startswith("+ "):
                        if stripped.endswith(";"):
                            net = None
                        continue
                    layout.bad(number - 1, f"net {net_name} has no closing ';'")
                    net = None
                    if not stripped.startswith("-") and not stripped.startswith("END"):
                        layout.bad(number, line)
                        continue

                words = stripped.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[:2] == ["END", "NETS"]:
                    if net is not None:
                        layout.bad(number - 1, f"net {net_name} has no closing ';'")
                        net = None
                    section = None
                    ended.add("NETS")
                    continue
                if words[0] == "-":
                    if net is not None:
                        layout.bad(number - 1, f"net {net_name} has no closing ';'")
                    if len(words) < 2:
                        layout.bad(number, line)
                        net = None
                        continue
                    net_name = words[1]
                    net = layout.nets.setdefault(net_name, [])
                    parsed["NETS"] += 1
                    words = words[2:]
                elif net is None:
                    layout.bad(number, line)
                    continue

                # Connections, which can run over several lines
                at = parse_net_head(layout, number, words, net)
                if at is None:
                    net = None
                    in_head = False
                elif at == len(words):
                    in_head = True
                else:
                    in_head = False
                    if words[-1] == ";":
                        net = None
                continue

            if section == "COMPONENTS":
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "END":
                    if pending:
                        layout.bad(pending_line, " ".join(pending))
                        pending = []
                    if words[1:2] == ["COMPONENTS"]:
                        section = None
                        ended.add("COMPONENTS")
                    else:
                        layout.bad(number, line)
                    continue
                if words[0] == "-":
                    if pending:
                        layout.bad(pending_line, " ".join(pending))
                    pending, pending_line = words, number
                    parsed["COMPONENTS"] += 1
                elif pending:
                    pending += words
                else:
                    layout.bad(number, line)
                    continue
                if pending[-1] == ";":
                    parse_component(layout, pending_line, pending)
                    pending = []
                continue

            if section == "PINS":
                words = line.split()
                if words[:2] == ["END", "PINS"]:
                    section = None
                    continue
                if words and words[0] == "-" and len(words) >= 2:
                    port = words[1]
                    layout.ports[port] = ""
                for at in range(len(words) - 2):
                    if words[at] == "+" and words[at + 1] == "DIRECTION" and port is not None:
                        layout.ports[port] = words[at + 2]
                continue

            if section == "SPECIALNETS":
                if line.startswith("END SPECIALNETS"):
                    section = None
                continue

            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "DESIGN" and len(words) >= 2:
                layout.design = words[1]
            elif key == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout.dbu = int(words[3])
            elif key in ("COMPONENTS", "NETS"):
                section = key
                try:
                    declared[key] = int(words[1])
                except (IndexError, ValueError):
                    layout.bad(number, line)
            elif key in ("PINS", "SPECIALNETS"):
                section = key

    if pending:
        layout.bad(pending_line, " ".join(pending))
    if net is not None:
        layout.bad(number, f"net {net_name} has no closing ';'")
    for key in ("COMPONENTS", "NETS"):
        if key not in declared:
            layout.errors.append(f"the layout has no {key} section")
        elif key not in ended:
            layout.errors.append(f"the {key} section ends before END {key}")
        elif declared[key] != parsed[key]:
            layout.errors.append(f"the {key} section declares {declared[key]} entries and holds {parsed[key]}")
    if layout.dbu is None:
        layout.errors.append("the layout gives no UNITS DISTANCE MICRONS")
    if layout.bad_lines > SHOWN_PARSE_ERRORS:
        layout.errors.append(f"{layout.bad_lines - SHOWN_PARSE_ERRORS} more lines can't be parsed")
    return layout


# Connectivity

def connect(layout, masters, failures):
    unknown = set()
    for net_name, connections in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                if pin not in layout.ports:
                    failures.append(f"net {net_name} names port {pin}, which is not in the PINS section")
                continue
            component = layout.components.get(instance)
            if component is None:
                failures.append(f"net {net_name} names {instance}, which is not in the COMPONENTS section")
                continue
            master = masters.get(component.master)
            if master is not None and pin not in master.directions and (component.master, pin) not in unknown:
                unknown.add((component.master, pin))
                failures.append(f"net {net_name} names pin {pin} of {instance}, which {component.master} has not")
            component.pins[pin] = net_name


def is_repeater(master_name):
    return master_name.startswith(REPEATER_PREFIXES)


def repeater_input(layout, masters, instance):
    """The input net of a buffer or inverter, or None for any other cell."""
    component = layout.components.get(instance)
    if component is None or not is_repeater(component.master) or component.master not in masters:
        return None
    inputs = masters[component.master].inputs()
    return component.pins.get(inputs[0]) if len(inputs) == 1 else None


def drivers(layout, masters, net_name):
    found = []
    for instance, pin in layout.nets.get(net_name, ()):
        if instance == "PIN":
            if layout.ports.get(pin) in ("INPUT", "INOUT"):
                found.append((instance, pin))
        elif instance in layout.components:
            master = masters.get(layout.components[instance].master)
            if master and master.directions.get(pin) in ("OUTPUT", "INOUT"):
                found.append((instance, pin))
    return found


def scan_enable_nets(layout, masters):
    """The port's net and every net reached from it through buffers and inverter pairs."""
    reached = {(net_name, 0) for net_name, connections in layout.nets.items()
               if ("PIN", SCAN_ENABLE_PORT) in connections}
    queue = list(reached)
    while queue:
        net_name, parity = queue.pop()
        for instance, pin in layout.nets[net_name]:
            component = layout.components.get(instance)
            if component is None or repeater_input(layout, masters, instance) != net_name:
                continue
            master = masters[component.master]
            turned = parity ^ component.master.startswith(INVERTER_PREFIXES)
            for out_pin, direction in master.directions.items():
                out_net = component.pins.get(out_pin)
                if direction == "OUTPUT" and out_net and (out_net, turned) not in reached:
                    reached.add((out_net, turned))
                    queue.append((out_net, turned))
    return {net_name for net_name, parity in reached if parity == 0}


def upstream(layout, masters, net_name):
    """The net and those above it through buffers and inverters, nearest first."""
    found = [net_name]
    while len(found) < MAX_TREE_DEPTH:
        above = None
        for instance, pin in drivers(layout, masters, found[-1]):
            above = above or repeater_input(layout, masters, instance)
        if above is None or above in found:
            break
        found.append(above)
    return found


def clock_tree(layout, masters):
    """Nets that reach a clock pin outside the spare modules, and the nets above them."""
    tree = set()
    for net_name, connections in layout.nets.items():
        if net_name not in tree and any(pin == "CLK" and instance != "PIN" and not instance.startswith("spare_")
                                        for instance, pin in connections):
            tree.update(upstream(layout, masters, net_name))
    return tree


# Module checks

def check_modules(layout, masters, modules, failures, used):
    tie_nets = {}
    for number, members in modules.items():
        tie = members.get("tie_0")
        if tie is not None and tie.master == MEMBERS["tie_0"]:
            net_name = tie.pins.get("L")
            if net_name:
                tie_nets[number] = net_name
            else:
                failures.append(f"module {number}: {tie.name} output L drives no net")
    tied_anywhere = set(tie_nets.values())
    for component in layout.components.values():
        if component.master.startswith("TIE"):
            tied_anywhere.update(component.pins.values())
    scan_enable = scan_enable_nets(layout, masters)
    clocks = clock_tree(layout, masters)

    for number, members in sorted(modules.items()):
        for member, master_name in MEMBERS.items():
            if member not in members:
                failures.append(f"module {number}: lacks spare_{number}_{member} ({master_name})")
        own_tie = tie_nets.get(number)
        skipped = False
        for member, component in sorted(members.items()):
            if member not in MEMBERS:
                failures.append(f"module {number}: {component.name} ({component.master}) is not a member")
                continue
            if component.master != MEMBERS[member]:
                failures.append(f"module {number}: {component.name} is {component.master}, "
                                f"wanted {MEMBERS[member]}")
                continue
            if member == "tie_0":
                continue
            if own_tie is None:
                skipped = True
                continue
            master = masters[component.master]
            if member.startswith("dff"):
                check_flop(layout, masters, number, component, own_tie, tied_anywhere,
                           (clocks, scan_enable), failures, used)
            else:
                check_gate(layout, number, component, master, own_tie, tied_anywhere, failures, used)
        if skipped:
            failures.append(f"module {number}: the members' connections are not checked, "
                            f"since the module has no tie net")


def connections_text(component):
    return " ".join(f"{pin}={net}" for pin, net in sorted(component.pins.items()))


def check_gate(layout, number, component, master, own_tie, tied_anywhere, failures, used):
    outputs = [component.pins[pin] for pin, direction in master.directions.items()
               if direction == "OUTPUT" and pin in component.pins]
    loaded = any(len(layout.nets[net_name]) > 1 for net_name in outputs)
    for net_name in outputs:
        if net_name in tied_anywhere:
            failures.append(f"module {number}: {component.name} output is on the tie net {net_name}")
    for pin in master.inputs():
        if pin not in component.pins:
            failures.append(f"module {number}: {component.name} input {pin} is open")
        elif not loaded and component.pins[pin] != own_tie:
            failures.append(f"module {number}: {component.name} input {pin} is on {component.pins[pin]}, "
                            f"not on the module's tie net {own_tie}")
    if loaded:
        used.append(f"{component.name} ({component.master}): {connections_text(component)}")


def check_flop(layout, masters, number, component, own_tie, tied_anywhere, trees, failures, used):
    clocks, scan_enable = trees
    name = component.name
    pins = component.pins

    def fail(pin, reason):
        where = f"is on {pins[pin]}, {reason}" if pin in pins else "is open"
        failures.append(f"module {number}: {name} {pin} {where}")

    # Data
    data = pins.get("D")
    if data is None:
        fail("D", "")
    elif data != own_tie:
        if data in tied_anywhere:
            fail("D", f"not on the module's tie net {own_tie}")
        else:
            used.append(f"{name} ({component.master}): {connections_text(component)}")

    # Clock
    clock = pins.get("CLK")
    if clock is None or not clocks.intersection(upstream(layout, masters, clock)):
        fail("CLK", "which is not a clock net")

    # Scan enable
    enable = pins.get("SE")
    shared = enable is not None and any(
        pin == "SE" and instance != "PIN" and not instance.startswith("spare_")
        for instance, pin in layout.nets[enable])
    if enable not in scan_enable and not shared:
        fail("SE", "which is not the scan-enable net")

    # Scan chain
    scan_in = pins.get("SI")
    sources = [driver for driver in drivers(layout, masters, scan_in) if driver[0] != name] if scan_in else []
    if not sources or scan_in in tied_anywhere:
        fail("SI", "which no scan chain drives")
    chained = False
    for instance, pin in layout.nets.get(pins.get("QN"), ()):
        if instance == "PIN":
            chained |= layout.ports.get(pin) in ("OUTPUT", "INOUT")
        elif instance != name and instance in layout.components:
            master_name = layout.components[instance].master
            direction = masters[master_name].directions.get(pin) if master_name in masters else None
            chained |= pin == "SI" or (is_repeater(master_name) and direction == "INPUT")
    if not chained:
        fail("QN", "which no scan chain continues")


# Reach

def centre(component, master, dbu):
    width, height = master.width * dbu, master.height * dbu
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x + width / 2, component.y + height / 2


def nearest_spares(logic, spares, bin_size):
    """Every logic cell's nearest spare cell, by a grid of the spare cells."""
    grid = {}
    for point in spares:
        grid.setdefault((int(point[0] // bin_size), int(point[1] // bin_size)), []).append(point)
    first_column = min(key[0] for key in grid)
    last_column = max(key[0] for key in grid)
    first_row = min(key[1] for key in grid)
    last_row = max(key[1] for key in grid)
    results = []
    for x, y, name in logic:
        column, row = int(x // bin_size), int(y // bin_size)
        last = max(column - first_column, last_column - column, row - first_row, last_row - row)
        best = None
        ring = 0
        while ring <= last:
            for key in ring_keys(column, row, ring):
                for spare_x, spare_y, spare_name in grid.get(key, ()):
                    distance = math.hypot(spare_x - x, spare_y - y)
                    if best is None or distance < best[0]:
                        best = (distance, spare_name)
            # Cells outside the searched rings lie at least ring bins away.
            if best is not None and best[0] <= ring * bin_size:
                break
            ring += 1
        results.append((best[0], name, x, y, best[1]))
    return results


def ring_keys(column, row, ring):
    if ring == 0:
        return [(column, row)]
    keys = [(column + step, row + side) for step in range(-ring, ring + 1) for side in (-ring, ring)]
    keys += [(column + side, row + step) for step in range(-ring + 1, ring) for side in (-ring, ring)]
    return keys


# Report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF file or pattern of the cells, macros and partitions")
    parser.add_argument("--reach", type=float, default=20.0,
                        help="largest distance in um from a logic cell to the nearest spare cell")
    parser.add_argument("--level", help="name of the level in the report (the DEF's design)")
    args = parser.parse_args()

    failures = []
    lef_files = []
    for pattern in args.lef:
        matched = sorted(glob.glob(pattern))
        if not matched:
            failures.append(f"no LEF matches {pattern}")
        lef_files += matched
    try:
        masters = read_lefs(lef_files)
    except (OSError, ValueError, IndexError) as error:
        print(f"failure: the cell views can't be read ({error})")
        print("spare_field: FAIL (1 failure)")
        return 1
    try:
        layout = read_def(args.def_file)
    except (OSError, ValueError, IndexError) as error:
        print(f"failure: the layout can't be read ({error})")
        print("spare_field: FAIL (1 failure)")
        return 1
    failures += layout.errors
    connect(layout, masters, failures)
    level = args.level or layout.design or args.def_file
    dbu = layout.dbu or 1000

    # Cells
    modules = {}
    logic = []
    spares = []
    missing = set()
    for component in layout.components.values():
        master = masters.get(component.master)
        if master is None:
            if component.master not in missing:
                missing.add(component.master)
                failures.append(f"{component.master} (of {component.name}) is in no LEF")
            continue
        if not master.kind.startswith("CORE") or component.master.startswith(PHYSICAL_PREFIXES):
            continue
        if not component.placed:
            failures.append(f"{component.name} ({component.master}) is not placed")
            continue
        if master.width is None:
            failures.append(f"{component.master} has no SIZE in its LEF")
            continue
        x, y = centre(component, master, dbu)
        logic.append((x, y, component.name))
        if component.name.startswith("spare_"):
            found = SPARE_NAME.match(component.name)
            if not found:
                failures.append(f"{component.name} is named like a spare cell but not spare_NNN_<member>")
                continue
            modules.setdefault(found.group(1), {})[found.group(2)] = component
            spares.append((x, y, found.group(1)))

    # A layout that did not parse whole would give a false open pin on every
    # module, so its modules are counted and their connections left unchecked.
    used = []
    if modules and layout.errors:
        failures.append("the modules' connections are not checked, since the layout did not parse")
    elif modules:
        check_modules(layout, masters, modules, failures, used)
    else:
        failures.append("no module: the layout holds no spare cell (spare_NNN_*)")

    # Reach
    worst = None
    if spares and logic:
        results = nearest_spares(logic, spares, max(args.reach, 5.0) * dbu)
        worst = max(results)
        far = [result for result in results if result[0] > args.reach * dbu]
        if far:
            distance, name, x, y, module = worst
            cells = "1 logic cell lies" if len(far) == 1 else f"{len(far)} logic cells lie"
            failures.append(f"{cells} farther than {args.reach:g} um from every module, "
                            f"the worst {name} at ({x / dbu:.2f}, {y / dbu:.2f}) "
                            f"{distance / dbu:.2f} um from module {module}")

    # Table
    counts = {kind: 0 for kind in KINDS}
    for members in modules.values():
        for member in members:
            kind = member.rsplit("_", 1)[0]
            if kind in counts:
                counts[kind] += 1
    share = f"{len(spares):,} of {len(logic):,} logic cells"
    if logic:
        share += f", {100.0 * len(spares) / len(logic):.2f}%"
    if worst:
        distance, name, x, y, module = worst
        reach = f"{distance / dbu:.2f} um, {name} at ({x / dbu:.2f}, {y / dbu:.2f}) to module {module}"
    else:
        reach = "no module"
    rows = [("level", level), ("modules", str(len(modules)))]
    rows += [(f"{kind} cells", str(counts[kind])) for kind in KINDS]
    rows += [("spare share", share), (f"worst distance (reach {args.reach:g} um)", reach),
             ("used spare gates", str(len(used)))]
    width = max(len(row[0]) for row in rows)
    value_width = max(len(row[1]) for row in rows)
    rule = "=" * width + "  " + "=" * value_width
    print(rule)
    print(f"{'item':{width}}  value")
    print(rule)
    for item, value in rows:
        print(f"{item:{width}}  {value}")
    print(rule)
    for line in used:
        print(f"used: {line}")
    for line in failures:
        print(f"failure: {line}")
    if failures:
        print(f"spare_field: FAIL ({len(failures)} failure{'s' if len(failures) > 1 else ''})")
        return 1
    print("spare_field: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
