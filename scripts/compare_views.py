#!/usr/bin/env python3
"""Moves against the top between two releases of a partition's Liberty views."""

import argparse
import gzip
import math
import os
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+', re.S)
TIME_UNITS = {"ps": 1.0, "ns": 1000.0, "us": 1.0e6}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
CONSTRAINT_TYPES = ("setup_", "hold_", "recovery_", "removal_")
DELAY_TYPES = ("rising_edge", "falling_edge", "combinational")
CLOCK_TREE_TYPES = ("max_clock_tree_path", "min_clock_tree_path")

# Moves below this are rounding in the written tables, not a change
NOISE_PS = 1.0e-6

# Early tables are looked up at the late table's index, which can overshoot
ORDER_PS = 1.0


class ParseError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, path):
    position = 0
    line = 1
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"{path}:{line}: can't read {text[position:position + 20]!r}")
        token = match.group()
        if not (token[0].isspace() or token.startswith("/*")):
            result.append((token, line))
        elif token.startswith("/*") and not token.endswith("*/"):
            raise ParseError(f"{path}:{line}: comment is not closed")
        line += token.count("\n")
        position = match.end()
    return result


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text, path):
    # Line continuations only split the long values strings.
    text = text.replace("\\\r\n", "").replace("\\\n", "")
    stream = tokens(text, path)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ParseError(f"{path}: ends inside a group")
        token, line = stream[index]
        if expected and token != expected:
            raise ParseError(f"{path}:{line}: wanted {expected!r}, found {token!r}")
        index += 1
        return token, line

    def peek():
        return stream[index][0] if index < len(stream) else None

    def statement(parent):
        name, line = take()
        if name in "{}():;,":
            raise ParseError(f"{path}:{line}: unexpected {name!r}")
        separator, _ = take()
        if separator == ":":
            value, _ = take()
            take(";")
            parent.attributes[name] = unquote(value)
            return
        if separator != "(":
            raise ParseError(f"{path}:{line}: unexpected {separator!r} after {name}")
        args = []
        while peek() != ")":
            value, value_line = take()
            if value in "{}(:;":
                raise ParseError(f"{path}:{value_line}: unexpected {value!r} in {name}()")
            if value != ",":
                args.append(unquote(value))
        take(")")
        if peek() == ";":
            take(";")
            if not isinstance(parent.attributes.setdefault(name, []), list):
                raise ParseError(f"{path}:{line}: {name} is written as two kinds of attribute")
            parent.attributes[name].append(args)
            return
        take("{")
        group = Group(name, args)
        group.line = line
        while peek() != "}":
            statement(group)
        take("}")
        parent.groups.append(group)

    root = Group("file", [])
    while index < len(stream):
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1 or len(root.groups) != 1:
        raise ParseError(f"{path}: wanted exactly one library group")
    return libraries[0]


def unit_scale(text, units, what, path):
    match = re.fullmatch(r"\s*([\d.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise ParseError(f"{path}: {what} {text!r} is not understood")
    return float(match.group(1)) * units[match.group(2).lower()]


def numbers(text, path, line):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise ParseError(f"{path}:{line}: values {text[:40]!r} are not all numbers")


class Table:
    def __init__(self, group, templates, time_scale, capacitance_scale, path):
        line = group.line
        template = templates.get(group.name()) if group.name() != "scalar" else Group("scalar", [])
        if template is None:
            raise ParseError(f"{path}:{line}: template {group.name()} is not defined")
        self.axes = []
        for number in (1, 2, 3):
            variable = template.attributes.get(f"variable_{number}")
            index = group.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
            if variable is None:
                break
            if not index or len(index) != 1 or len(index[0]) != 1:
                raise ParseError(f"{path}:{line}: index_{number} of {group.kind} is missing")
            if "transition" in variable:
                scale = time_scale
            elif "capacitance" in variable:
                scale = capacitance_scale
            else:
                raise ParseError(f"{path}:{line}: {group.kind} has an axis of {variable}")
            self.axes.append((variable, [value * scale for value in numbers(index[0][0], path, line)]))
        rows = group.attributes.get("values")
        if not rows or len(rows) != 1:
            raise ParseError(f"{path}:{line}: {group.kind} has no values")
        rows = [numbers(row, path, line) for row in rows[0]]
        if len(self.axes) > 2:
            raise ParseError(f"{path}:{line}: {group.kind} has more than two axes")
        shape = [len(index) for _, index in self.axes] or [1]
        wanted = [1, shape[0]] if len(shape) == 1 else shape
        if len(rows) != wanted[0] or any(len(row) != wanted[1] for row in rows):
            raise ParseError(f"{path}:{line}: {group.kind} values don't fill a {'x'.join(map(str, shape))} table")
        self.values = [[value * time_scale for value in row] for row in rows]

    @classmethod
    def constant(cls, value):
        table = cls.__new__(cls)
        table.axes = []
        table.values = [[value]]
        return table

    def at(self, point):
        """Value at the other table's index point, by linear interpolation as a timer looks it up."""
        if len(self.axes) == 1:
            return interpolate(self.axes[0][1], self.values[0], point[0])
        first, second = self.axes[0][1], self.axes[1][1]
        column = [interpolate(second, row, point[1]) for row in self.values]
        return interpolate(first, column, point[0])

    def points(self):
        if not self.axes:
            return [((), self.values[0][0])]
        if len(self.axes) == 1:
            return [((x,), value) for x, value in zip(self.axes[0][1], self.values[0])]
        return [((x, y), value)
                for x, row in zip(self.axes[0][1], self.values)
                for y, value in zip(self.axes[1][1], row)]


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    lower = 0
    while lower < len(index) - 2 and point > index[lower + 1]:
        lower += 1
    x0, x1 = index[lower], index[lower + 1]
    return values[lower] + (values[lower + 1] - values[lower]) * (point - x0) / (x1 - x0)


class View:
    """One corner's cell: per pin its direction and arcs, times in ps."""

    def __init__(self, path):
        self.path = path
        try:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as stream:
                text = stream.read()
        except OSError as error:
            raise ParseError(f"{path} can't be read ({error.strerror})")
        library = parse(text, path)
        if "time_unit" not in library.attributes:
            raise ParseError(f"{path}: library has no time_unit")
        self.time_scale = unit_scale(library.attributes["time_unit"], TIME_UNITS, "time_unit", path)
        load = library.attributes.get("capacitive_load_unit")
        if not load or len(load[0]) != 2:
            raise ParseError(f"{path}: library has no capacitive_load_unit")
        self.capacitance_scale = unit_scale("".join(load[0]), CAPACITANCE_UNITS, "capacitive_load_unit", path)
        templates = {group.name(): group for group in library.children("lu_table_template")}
        cells = library.children("cell")
        if len(cells) != 1:
            raise ParseError(f"{path}: wanted one cell, found {len(cells)}")
        self.cell = cells[0].name()
        self.pins = {}
        self.skipped = set()
        for pin, bus_direction in self.pin_groups(cells[0]):
            self.read_pin(pin, bus_direction, templates)

    def pin_groups(self, cell):
        for group in cell.groups:
            if group.kind == "pin":
                yield group, None
            elif group.kind == "bus":
                for pin in group.children("pin"):
                    yield pin, group.attributes.get("direction")

    def read_pin(self, pin, bus_direction, templates):
        name = pin.name()
        if name in self.pins:
            raise ParseError(f"{self.path}:{pin.line}: pin {name} is written twice")
        direction = pin.attributes.get("direction", bus_direction)
        if direction is None:
            raise ParseError(f"{self.path}:{pin.line}: pin {name} has no direction")
        arcs = {}
        delay_groups = {}
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            if kind.startswith(CONSTRAINT_TYPES):
                self.add(arcs, (kind, related), timing, templates, +1)
            elif kind in CLOCK_TREE_TYPES:
                self.add(arcs, (kind, related), timing, templates, 0)
            elif kind in DELAY_TYPES:
                delay_groups.setdefault((kind, related), []).append(timing)
            else:
                self.skipped.add(f"{kind} ({name})")

        # The views write each clock-to-output arc twice, the early times in the
        # group with an sdf_cond, so the sdf_cond tells min from max. A lone
        # group stands for both.
        for (kind, related), groups in delay_groups.items():
            early = [group for group in groups if "sdf_cond" in group.attributes]
            late = [group for group in groups if "sdf_cond" not in group.attributes]
            if len(groups) == 1:
                early = late = groups
            if len(early) != 1 or len(late) != 1:
                raise ParseError(f"{self.path}:{pin.line}: pin {name} has {len(groups)} {kind} groups")
            self.add(arcs, (kind + " max", related), late[0], templates, +1)
            self.add(arcs, (kind + " min", related), early[0], templates, -1)
            self.check_order(name, arcs[(kind + " min", related)][2], arcs[(kind + " max", related)][2], kind)

        if pin.attributes.get("clock") == "true":
            capacitance = pin.attributes.get("capacitance")
            if capacitance is None:
                raise ParseError(f"{self.path}:{pin.line}: clock pin {name} has no capacitance")
            arcs[("capacitance", "")] = (+1, "fF", {"": self.scalar(capacitance, self.capacitance_scale, pin)})
            for attribute, value in pin.attributes.items():
                if "latency" in attribute and isinstance(value, str):
                    arcs[(attribute, "")] = (0, "ps", {"": self.scalar(value, self.time_scale, pin)})
        self.pins[name] = (direction, arcs)

    def check_order(self, name, early, late, kind):
        # Early times above late ones would mean min and max are told apart wrongly.
        for table in set(early) & set(late):
            for point, value in late[table].points():
                if early[table].at(point) > value + ORDER_PS:
                    raise ParseError(f"{self.path}: pin {name} {kind} {table} is later with an sdf_cond than without")

    def scalar(self, text, scale, pin):
        try:
            return Table.constant(float(text) * scale)
        except ValueError:
            raise ParseError(f"{self.path}:{pin.line}: {text!r} on pin {pin.name()} is not a number")

    def add(self, arcs, key, timing, templates, sense):
        if key in arcs:
            raise ParseError(f"{self.path}:{timing.line}: {key[0]} to {key[1]} is written twice")
        tables = {}
        for group in timing.groups:
            if group.kind in TABLES:
                tables[group.kind] = Table(group, templates, self.time_scale, self.capacitance_scale, self.path)
            else:
                self.skipped.add(f"{group.kind} of {key[0].split()[0]}")
        if not tables:
            raise ParseError(f"{self.path}:{timing.line}: {key[0]} has no delay or constraint table")
        arcs[key] = (sense, "ps", tables)


def move(sense, before, after):
    """Worst move of the after table against the top, with the values where it is."""
    if [variable for variable, _ in before.axes] != [variable for variable, _ in after.axes]:
        return None, False
    same_axes = all(len(old) == len(new) and all(math.isclose(x, y, rel_tol=1e-6, abs_tol=1e-9) for x, y in zip(old, new))
                    for (_, old), (_, new) in zip(before.axes, after.axes))
    after_values = [value for _, value in after.points()]
    worst = None
    for number, (point, old) in enumerate(before.points()):
        new = after_values[number] if same_axes else after.at(point)
        change = new - old
        amount = abs(change) if sense == 0 else sense * change
        if worst is None or amount > worst[0]:
            worst = (amount, old, new)
    return worst, same_axes


def views(arguments, corners, side):
    """The view of each corner from a folder or a list of files."""
    files = []
    for argument in arguments:
        if os.path.isdir(argument):
            files += [os.path.join(argument, name) for name in sorted(os.listdir(argument))
                      if name.endswith((".lib", ".lib.gz"))]
        else:
            files.append(argument)
    chosen = {}
    problems = []
    for corner in corners:
        matches = [path for path in files if re.search(rf"_{corner}\.lib(\.gz)?$", path)]
        if len(matches) != 1:
            problems.append(f"{side} has {len(matches)} views for corner {corner}: {' '.join(arguments)}")
            continue
        chosen[corner] = matches[0]
    return chosen, problems


def compare(before, after, corner, rows, problems, notes):
    if before.cell != after.cell:
        notes.append(f"cell {before.cell} before, {after.cell} after in the {corner} view")
    for name in sorted(set(before.pins) | set(after.pins)):
        if name not in after.pins or name not in before.pins:
            where = after.path if name not in after.pins else before.path
            problems.append(f"pin {name} is missing from {where}")
            continue
        (old_direction, old_arcs), (new_direction, new_arcs) = before.pins[name], after.pins[name]
        if old_direction != new_direction:
            problems.append(f"pin {name} is {old_direction} before and {new_direction} after ({corner})")
        for key in sorted(set(old_arcs) | set(new_arcs)):
            label = key[0] if not key[1] else f"{key[0]} to {key[1]}"
            if key not in old_arcs or key not in new_arcs:
                side = "after" if key not in new_arcs else "before"
                problems.append(f"pin {name} has no {label} arc {side} ({corner})")
                continue
            sense, unit, old_tables = old_arcs[key]
            new_tables = new_arcs[key][2]
            for table in sorted(set(old_tables) | set(new_tables)):
                if table not in old_tables or table not in new_tables:
                    side = "after" if table not in new_tables else "before"
                    problems.append(f"pin {name} {label} has no {table} {side} ({corner})")
                    continue
                worst, same_axes = move(sense, old_tables[table], new_tables[table])
                if worst is None:
                    problems.append(f"pin {name} {label} {table} has other axes after ({corner})")
                    continue
                amount, old, new = worst
                if not same_axes:
                    notes.append(f"lookup {name} {label} {table} ({corner})")
                arc = f"{key[0]} {table}" if table else key[0]
                rows.append((name, arc, corner, old, new, amount + 0.0, unit, label))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", nargs="+", required=True, help="views of the release the top was balanced against")
    parser.add_argument("--after", nargs="+", required=True, help="views of the new release")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast", "typical"])
    parser.add_argument("--limit-ps", type=float, default=2.0)
    # Half a femtofarad costs about 1 ps at the drive of the partition's own outputs.
    parser.add_argument("--limit-ff", type=float, default=0.5, help="limit on the clock pin's capacitance growth")
    parser.add_argument("--report", help="file for every compared arc")
    args = parser.parse_args()

    rows = []
    problems = []
    notes = []
    skipped = set()
    before_files, missing = views(args.before, args.corners, "--before")
    problems += missing
    after_files, missing = views(args.after, args.corners, "--after")
    problems += missing
    for corner in args.corners:
        if corner not in before_files or corner not in after_files:
            continue
        try:
            before = View(before_files[corner])
            after = View(after_files[corner])
        except ParseError as error:
            problems.append(str(error))
            continue
        skipped |= before.skipped | after.skipped
        compare(before, after, corner, rows, problems, notes)

    limits = {"ps": args.limit_ps, "fF": args.limit_ff}
    rows.sort(key=lambda row: -row[5] / limits[row[6]] if limits[row[6]] else -row[5])
    moves = [row for row in rows if row[5] > NOISE_PS]
    over = [row for row in moves if row[5] > limits[row[6]] + NOISE_PS]

    if moves:
        print(f"{'pin':24} {'arc':32} {'corner':8} {'before':>10} {'after':>10} {'move':>8}")
        for name, arc, corner, old, new, amount, unit, _ in moves[:20]:
            flag = "  over" if amount > limits[unit] + NOISE_PS else ""
            digits = 4 if unit == "fF" else 2
            print(f"{name:24} {arc:32} {corner:8} {old:10.{digits}f} {new:10.{digits}f} {amount:8.{digits}f} {unit}{flag}")
    lookups = [note for note in notes if note.startswith("lookup ")]
    for note in sorted(set(notes) - set(lookups)):
        print(f"compare_views: note {note}")
    if lookups:
        print(f"compare_views: note {len(lookups)} tables have another index after and were looked up"
              f" at the index before, first {lookups[0][7:]}")
    if skipped:
        print(f"compare_views: not compared: {', '.join(sorted(skipped))}")
    if args.report:
        with open(args.report, "w") as report:
            report.write("pin\tarc\tcorner\tbefore\tafter\tmove\tunit\n")
            for name, arc, corner, old, new, amount, unit, _ in rows:
                report.write(f"{name}\t{arc}\t{corner}\t{old:.4f}\t{new:.4f}\t{amount:.4f}\t{unit}\n")
            for note in notes:
                report.write(f"note {note}\n")
            for problem in problems:
                report.write(f"ERROR {problem}\n")

    if problems:
        for problem in problems:
            print(f"compare_views: ERROR {problem}")
        print(f"compare_views: {len(problems)} problem{'s' if len(problems) > 1 else ''}, no verdict")
        return 2
    if not rows:
        print("compare_views: ERROR no arcs compared, no verdict")
        return 2

    timing = [row for row in moves if row[6] == "ps"]
    for name, arc, corner, old, new, amount, unit, _ in moves:
        if unit == "fF":
            state = "over" if amount > args.limit_ff + NOISE_PS else "within"
            print(f"compare_views: {name} {arc} grows {amount:.4f} fF ({corner}), {state} the limit of {args.limit_ff} fF")
    if timing:
        name, arc, corner, _, _, amount, _, _ = timing[0]
        worst = f"worst move against the top {amount:.2f} ps at {name} ({arc}, {corner})"
    else:
        worst = "no move against the top"
    arcs = len({(row[0], row[7], row[2]) for row in rows})
    print(f"compare_views: {arcs} arcs, {worst}, {len(over)} over the limit of {args.limit_ps} ps")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
