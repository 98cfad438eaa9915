#!/usr/bin/env python3
"""Scan shift simulation of a laid-out netlist through every chain."""

import argparse
import glob
import gzip
import os
import re
import shlex
import subprocess
import sys

# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def bits(name, ranges):
    if name not in ranges:
        return [name]
    msb, lsb = ranges[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def parse_expression(tokens, at, ranges):
    """Bits of one connection, most significant first, and the next position."""
    token = tokens[at]
    if token == "{":
        found = []
        at += 1
        while tokens[at] != "}":
            part, at = parse_expression(tokens, at, ranges)
            found += part
            if tokens[at] == ",":
                at += 1
        return found, at + 1
    if "'" in token:
        width = int(token.split("'")[0])
        return [None] * width, at + 1
    name = token.lstrip("\\")
    if at + 1 < len(tokens) and tokens[at + 1] == "[":
        if tokens[at + 3] == ":":
            msb, lsb = int(tokens[at + 2]), int(tokens[at + 4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)], at + 6
        return [f"{name}[{tokens[at + 2]}]"], at + 4
    return bits(name, ranges), at + 1


def read_netlist(path, modules):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    module = None
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            tokens = tokens[1:]
            if not tokens:
                continue
        head = tokens[0]
        if head == "module":
            module = Module(tokens[1].lstrip("\\"))
            modules[module.name] = module
        elif head in ("input", "output", "inout", "wire"):
            at = 1
            span = None
            if tokens[at] == "[":
                span = (int(tokens[at + 1]), int(tokens[at + 3]))
                at += 5
            for name in tokens[at:]:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                if span:
                    module.ranges[name] = span
                if head != "wire":
                    module.ports[name] = head
        elif head == "assign":
            left, at = parse_expression(tokens, 1, module.ranges)
            right, _ = parse_expression(tokens, at + 1, module.ranges)
            module.assigns += [(l, r) for l, r in zip(left, right) if l and r]
        elif len(tokens) > 2 and tokens[2] == "(":
            connections = {}
            at = 3
            while at < len(tokens):
                if tokens[at] == "." and tokens[at + 2] == "(":
                    pin = tokens[at + 1]
                    if tokens[at + 3] == ")":
                        at += 4
                        continue
                    value, at = parse_expression(tokens, at + 3, module.ranges)
                    connections[pin] = value
                at += 1
            module.instances.append((head, tokens[1].lstrip("\\"), connections))
    return modules


def pin_bits(cell, pin, width, modules):
    if width == 1 and (cell not in modules or pin not in modules[cell].ranges):
        return [pin]
    if cell in modules:
        return bits(pin, modules[cell].ranges)
    return [f"{pin}[{i}]" for i in range(width - 1, -1, -1)]


# Liberty

def liberty_cells(paths, wanted):
    """The text of each wanted cell group."""
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, (start, name) in enumerate(starts):
            if name in wanted and name not in found:
                end = starts[index + 1][0] if index + 1 < len(starts) else text.rindex("}")
                found[name] = text[start:end]
    return found


def parse_cell(text):
    cell = {"pins": {}, "functions": {}, "ff": None, "gate": None, "gate_pins": {}}
    pin = None
    for line in text.splitlines():
        group = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
        attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if group:
            kind, name = group.group(1), group.group(2).strip().strip('"')
            if kind == "pin":
                pin = name
            elif kind == "ff":
                cell["ff"] = {"vars": [v.strip() for v in name.split(",")]}
                pin = None
        elif attribute:
            key, value = attribute.group(1), attribute.group(2).strip()
            if key == "direction" and pin:
                cell["pins"][pin] = value
            elif key == "function" and pin:
                cell["functions"][pin] = value
            elif key in ("next_state", "clocked_on") and cell["ff"] is not None:
                cell["ff"][key] = value
            elif key == "clock_gating_integrated_cell":
                cell["gate"] = value
            elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true" and pin:
                cell["gate_pins"][key] = pin
    return cell


def evaluate(expression, values):
    """Value of a Liberty function: ! and ' negate, ^ binds before * and &, then + and |."""
    tokens = re.findall(r"\w+|[!'*&+|^()]", expression)
    at = 0

    def unary():
        nonlocal at
        if tokens[at] == "!":
            at += 1
            return 1 - unary()
        if tokens[at] == "(":
            at += 1
            value = alternatives()
            at += 1
        else:
            value = int(tokens[at]) if tokens[at] in ("0", "1") else values[tokens[at]]
            at += 1
        while at < len(tokens) and tokens[at] == "'":
            at += 1
            value = 1 - value
        return value

    def exclusive():
        nonlocal at
        value = unary()
        while at < len(tokens) and tokens[at] == "^":
            at += 1
            value ^= unary()
        return value

    def product():
        nonlocal at
        value = exclusive()
        while at < len(tokens) and tokens[at] not in ("+", "|", ")"):
            if tokens[at] in ("*", "&"):
                at += 1
            value &= exclusive()
        return value

    def alternatives():
        nonlocal at
        value = product()
        while at < len(tokens) and tokens[at] in ("+", "|"):
            at += 1
            value |= product()
        return value

    return alternatives()


def classify(cell):
    """buffer, inverter, scan (with the SI to output inversion) or other."""
    inputs = [p for p, d in cell["pins"].items() if d == "input"]
    outputs = [p for p, d in cell["pins"].items() if d == "output"]
    if cell["ff"] is None and len(inputs) == 1 and len(outputs) == 1 and outputs[0] in cell["functions"]:
        function = cell["functions"][outputs[0]]
        table = [evaluate(function, {inputs[0]: v}) for v in (0, 1)]
        return {(0, 1): ("buffer", 0), (1, 0): ("inverter", 1)}.get(tuple(table), ("other", 0))
    if cell["ff"] and "SI" in inputs and "SE" in inputs and len(outputs) == 1:
        ff = cell["ff"]
        table = []
        for scan_in in (0, 1):
            values = {p: 0 for p in inputs}
            values.update(SE=1, SI=scan_in)
            state = evaluate(ff["next_state"], values)
            values.update({ff["vars"][0]: state, ff["vars"][1]: 1 - state})
            table.append(evaluate(cell["functions"][outputs[0]], values))
        if table == [0, 1]:
            return ("scan", 0)
        if table == [1, 0]:
            return ("scan", 1)
    return ("other", 0)


# Chains

class ChainError(Exception):
    pass


def trace_module(module, modules, cells, blocks):
    """{scan_in bit: (scan_out bit, flops, inversions)} of one module, through the blocks' own traces."""
    loads = {}
    drives = {}
    outputs = {}
    for index, (cell, name, connections) in enumerate(module.instances):
        for pin, nets in connections.items():
            for bit, net in zip(pin_bits(cell, pin, len(nets), modules), nets):
                if net is None:
                    continue
                if cell in cells:
                    direction = cells[cell]["pins"].get(pin)
                elif cell in modules:
                    direction = modules[cell].ports.get(re.sub(r"\[\d+\]$", "", bit))
                else:
                    direction = None
                if direction == "input":
                    loads.setdefault(net, []).append((index, bit))
                elif direction == "output":
                    drives[(index, bit)] = net
                    outputs.setdefault(index, []).append(net)
    for left, right in module.assigns:
        loads.setdefault(right, []).append((None, left))

    def kind(index):
        cell = module.instances[index][0]
        return cells[cell]["kind"] if cell in cells else ("block", 0) if cell in blocks else ("other", 0)

    def output_net(index):
        nets = outputs.get(index, [])
        return nets[0] if len(nets) == 1 else None

    def follow(net):
        """Chain ends reached from net through buffers, inverters and assigns."""
        ends = []
        seen = {}
        frontier = [(net, 0)]
        while frontier:
            net, parity = frontier.pop()
            if net in seen:
                if seen[net] != parity:
                    raise ChainError(f"{net} is reached both inverted and not")
                continue
            seen[net] = parity
            if net.startswith("scan_out[") and module.ports.get(re.sub(r"\[\d+\]$", "", net)) == "output":
                ends.append(("port", net, parity))
            for index, bit in loads.get(net, []):
                if index is None:
                    frontier.append((bit, parity))
                    continue
                what, inverts = kind(index)
                if what in ("buffer", "inverter") and output_net(index):
                    frontier.append((output_net(index), parity ^ inverts))
                elif what == "scan" and bit == "SI":
                    ends.append(("scan", index, parity))
                elif what == "block" and bit.startswith("scan_in["):
                    ends.append(("block", (index, bit), parity))
        return ends

    def describe(end):
        what, target, _ = end
        if what == "scan":
            return f"{module.instances[target][1]}/SI"
        if what == "block":
            return f"{module.instances[target[0]][1]}/{target[1]}"
        return target

    scan_flops = {i for i in range(len(module.instances)) if kind(i)[0] == "scan"}
    on_chain = set()
    chains = {}
    for start in bits("scan_in", module.ranges):
        net, flops, inversions = start, 0, 0
        while True:
            ends = follow(net)
            if len(ends) != 1:
                where = ", ".join(describe(end) for end in ends) or "nothing"
                raise ChainError(f"{module.name} {start}: after {flops} flops, {net} leads to {where}")
            what, target, parity = ends[0]
            inversions += parity
            if what == "port":
                chains[start] = (target, flops, inversions)
                break
            if what == "scan":
                if target in on_chain:
                    raise ChainError(f"{module.name} {start}: {module.instances[target][1]} is on a chain twice")
                on_chain.add(target)
                flops += 1
                inversions += kind(target)[1]
                net = output_net(target)
            else:
                index, bit = target
                cell, name, _ = module.instances[index]
                end, length, inverted = blocks[cell][bit]
                flops += length
                inversions += inverted
                net = drives.get((index, end))
            if net is None:
                raise ChainError(f"{module.name} {start}: the chain stops after {flops} flops")
    missed = scan_flops - on_chain
    if missed:
        names = ", ".join(sorted(module.instances[i][1] for i in missed)[:5])
        raise ChainError(f"{module.name}: {len(missed)} scan flops on no chain ({names})")
    return chains


# Cell models

GATE_MODEL = """
module {name} ({ports});
  input {inputs};
  output {out};
  reg open;

  always @* if (!{clock}) open = {enable};
  assign {out} = {clock} & open;
endmodule
"""


def write_models(cells, texts, work):
    """Verilog models of the used cells. Yosys takes the functions and flops,
    and the integrated clock gates, which it leaves out, are written here."""
    library = os.path.join(work, "cells.lib")
    gates = []
    with open(library, "w") as stream:
        stream.write("library (cells) {\n")
        for name, cell in cells.items():
            if cell["gate"]:
                gates.append(name)
            else:
                stream.write(texts[name] + "\n")
        stream.write("}\n")
    models = os.path.join(work, "cells.v")
    subprocess.run(["yosys", "-q", "-p", f"read_liberty {library}; write_verilog -noattr {models}"], check=True)
    with open(models, "a") as stream:
        for name in gates:
            cell = cells[name]
            if cell["gate"] not in ("latch_posedge", "latch_posedge_precontrol"):
                raise ChainError(f"{name}: no model for a clock gate of type {cell['gate']}")
            pins = cell["gate_pins"]
            clock = pins["clock_gate_clock_pin"]
            enables = [pins["clock_gate_enable_pin"]] + [pins[k] for k in ("clock_gate_test_pin",) if k in pins]
            out = pins["clock_gate_out_pin"]
            stream.write(GATE_MODEL.format(name=name, ports=", ".join([clock] + enables + [out]),
                                           inputs=", ".join([clock] + enables), out=out, clock=clock,
                                           enable=" | ".join(enables)))
    return models


def strip_physical(source, target):
    """A copy of the netlist without fill, tap and other cells that have no pins."""
    with open(source) as read, open(target, "w") as write:
        for line in read:
            if not re.match(r"\s*\S+\s+\S+\s*\(\s*\)\s*;\s*$", line):
                write.write(line)


# Bench

def write_bench(top, chains, work, margin):
    count = len(chains)
    order = [f"scan_in[{i}]" for i in range(count)]
    lengths = [chains[c][1] for c in order]
    inverted = [chains[c][2] % 2 for c in order]
    cycles = max(lengths) + margin
    connections = []
    for port, direction in top.ports.items():
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction != "input":
            connections.append(f".{port}()")
        elif port.startswith("clk"):
            connections.append(f".{port}(clock)")
        elif port in ("scan_en", "test_mode") or port.endswith("_n"):
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}('0)")
    hookup = ",\n    ".join(connections)
    bench = f"""`timescale 1ns/1ps
// Scan shift of {top.name}: every chain from an unknown state, at the shift period
module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{", ".join(map(str, lengths))}}};
  localparam bit INVERTED [CHAINS] = '{{{", ".join(map(str, inverted))}}};

  logic clock = 1'b0;
  logic [15:0] lfsr;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  bit   pattern [CHAINS][CYCLES];
  int   early [CHAINS];
  int   unknown [CHAINS];
  int   wrong [CHAINS];
  int   failed;

  {top.name} dut (
    {hookup}
  );

  always #5 clock = ~clock;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hace1 + 16'(chain * 7919);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = lfsr[0];
        lfsr = {{lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]}};
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end

    // After n rising edges the chain's last flop holds the bit shifted in n - LENGTH edges before.
    for (int edges = 1; edges < CYCLES; edges++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges < LENGTH[chain]) begin
          if (!$isunknown(scan_out[chain])) early[chain]++;
        end else if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
        end else if (scan_out[chain] !== (pattern[chain][edges - LENGTH[chain]] ^ INVERTED[chain])) begin
          wrong[chain]++;
        end
        scan_in[chain] = pattern[chain][edges];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (early[chain] || unknown[chain] || wrong[chain]) failed++;
      $display("scan_shift: chain %0d length %0d %s: %0d known before the length, %0d unknown and %0d wrong of %0d bits",
               chain, LENGTH[chain], INVERTED[chain] ? "inverted" : "upright", early[chain], unknown[chain],
               wrong[chain], CYCLES - LENGTH[chain]);
    end
    $display("scan_shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed) $error("scan_shift: %0d chains fail", failed);
    $finish;
  end
endmodule
"""
    path = os.path.join(work, "scan_shift_tb.sv")
    with open(path, "w") as stream:
        stream.write(bench)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, then its blocks'")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file or pattern")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--margin", type=int, default=200, help="bits checked after the longest chain")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    modules = {}
    for path in args.netlist:
        read_netlist(path, modules)
    used = {cell for m in modules.values() for cell, _, c in m.instances if c} - set(modules)
    paths = [p for pattern in args.liberty for p in sorted(glob.glob(pattern))]
    texts = liberty_cells(paths, used)
    cells = {name: parse_cell(text) for name, text in texts.items()}
    for cell in cells.values():
        cell["kind"] = classify(cell)
    model_names = {os.path.basename(p).split(".")[0] for p in args.model}
    missing = used - set(cells) - model_names
    if missing:
        print(f"scan_shift: no Liberty or model for {', '.join(sorted(missing))}")
        return 1

    # Blocks first, so that the level's trace can go through them
    traces = {}
    try:
        for name in sorted(modules, key=lambda n: n == args.top):
            traces[name] = trace_module(modules[name], modules, cells, traces)
    except ChainError as error:
        print(f"scan_shift: FAIL {error}")
        return 1
    chains = traces[args.top]
    for start in sorted(chains, key=lambda name: int(name[8:-1])):
        end, flops, inversions = chains[start]
        print(f"scan_shift: {args.top} {start} to {end}: {flops} flops, {inversions} inversions")
        if end != start.replace("scan_in", "scan_out"):
            print(f"scan_shift: FAIL {start} comes out at {end}")
            return 1

    try:
        files = [write_models(cells, texts, args.work)] + [os.path.abspath(p) for p in args.model]
    except ChainError as error:
        print(f"scan_shift: FAIL {error}")
        return 1
    # Netlists of both levels may share a file name (final.v), so each copy
    # takes its place in the list too.
    for index, path in enumerate(args.netlist):
        copy = os.path.join(args.work, f"{index}_" + os.path.basename(path).replace(".v", "") + "_logic.v")
        strip_physical(path, copy)
        files.append(copy)
    files.append(write_bench(modules[args.top], chains, args.work, args.margin))
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(files) + "\n")

    # SIMULATE is the simulator's command, with {top} and {files} to fill in.
    if "SIMULATE" not in os.environ:
        print("scan_shift: FAIL no simulator command in SIMULATE")
        return 1
    command = os.environ["SIMULATE"].replace("{top}", "scan_shift_tb").replace("{files}", file_list)
    log = os.path.join(args.work, "simulation.log")
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(command), stdout=stream, stderr=subprocess.STDOUT).returncode
    lines = [line.rstrip() for line in open(log) if "scan_shift:" in line]
    print("\n".join(lines))
    if status != 0 or not lines or not lines[-1].endswith(" 0 failed"):
        print(f"scan_shift: FAIL simulation exit {status}, see {log}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
