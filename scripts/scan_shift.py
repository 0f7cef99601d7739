#!/usr/bin/env python3
# ======================================================================
# scan_shift.py
# Chain trace and cell models for the scan shift test
# ======================================================================

import argparse
import gzip
import os
import re
import subprocess
import sys


class ScanError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise ScanError(f"missing file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;')


class LibCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.next_state = None
        self.state = None
        self.clock_gate = None


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as text:
            stack = []
            cell = None
            pin = None
            pending = ""
            for line in text:
                line = pending + line.strip()
                if line.endswith("\\"):
                    pending = line[:-1]
                    continue
                pending = ""
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                group = GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2)
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, LibCell(name))
                    elif kind == "pin" and cell is not None and len(stack) == 3:
                        pin = name
                    elif kind == "ff" and cell is not None and len(stack) == 3:
                        cell.state = name.split(",")[0].strip()
                    if line.endswith("}"):
                        stack.pop()
                    continue
                if line.startswith("}"):
                    if not stack:
                        raise ScanError(f"{path}: unbalanced braces")
                    kind = stack.pop()
                    if kind == "cell":
                        cell = None
                    elif kind == "pin":
                        pin = None
                    continue
                attribute = ATTRIBUTE.match(line)
                if not attribute or cell is None:
                    continue
                key, value = attribute.group(1), attribute.group(2).strip()
                depth = len(stack)
                if depth == 2 and key == "clock_gating_integrated_cell":
                    cell.clock_gate = value
                elif depth == 3 and pin is not None and key == "direction":
                    cell.pins[pin] = value
                elif depth == 3 and pin is not None and key == "function":
                    cell.functions[pin] = value
                elif depth == 3 and stack[-1] == "ff" and key == "next_state":
                    cell.next_state = value
            if stack:
                raise ScanError(f"{path}: file ends inside a group")
    return cells


# Liberty Boolean functions: ! and ' invert, ^ is XOR, * & and a space
# are AND, + and | are OR
def evaluate(function, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'^*&+|()]", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise ScanError(f"function not understood: {function}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return 1 - primary()
        if token == "(":
            value = either()
            if take() != ")":
                raise ScanError(f"function not understood: {function}")
        elif token in ("0", "1"):
            value = int(token)
        elif token in values:
            value = values[token]
        else:
            raise ScanError(f"function {function} names {token}")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value ^= primary()
        return value

    def both():
        value = exclusive()
        while peek() not in (None, ")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            value &= exclusive()
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value |= both()
        return value

    result = either()
    if position != len(tokens):
        raise ScanError(f"function not understood: {function}")
    return result


class Role:
    def __init__(self, kind, data_in=None, data_out=None, inverts=0):
        self.kind = kind
        self.data_in = data_in
        self.data_out = data_out
        self.inverts = inverts


def cell_role(cell):
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]

    # Buffer or inverter
    if len(inputs) == 1 and len(outputs) == 1 and outputs[0] in cell.functions and cell.state is None:
        function = cell.functions[outputs[0]]
        values = [evaluate(function, {inputs[0]: bit}) for bit in (0, 1)]
        if values == [0, 1]:
            return Role("repeater", inputs[0], outputs[0], 0)
        if values == [1, 0]:
            return Role("repeater", inputs[0], outputs[0], 1)

    # Scan flip-flop: with SE at 1 the next state follows SI alone
    if cell.state and cell.next_state and "SI" in inputs and "SE" in inputs and len(outputs) == 1:
        output = outputs[0]
        state_bar = cell.state + "N"
        shifted = []
        for si in (0, 1):
            seen = set()
            for others in range(1 << (len(inputs) - 2)):
                values = {"SE": 1, "SI": si}
                rest = [pin for pin in inputs if pin not in ("SE", "SI")]
                for index, pin in enumerate(rest):
                    values[pin] = (others >> index) & 1
                state = evaluate(cell.next_state, values)
                seen.add(evaluate(cell.functions.get(output, "?"), {cell.state: state, state_bar: 1 - state}))
            if len(seen) != 1:
                raise ScanError(f"{cell.name}: output does not follow SI with SE at 1")
            shifted.append(seen.pop())
        if shifted == [0, 1]:
            return Role("scan", "SI", output, 0)
        if shifted == [1, 0]:
            return Role("scan", "SI", output, 1)
        raise ScanError(f"{cell.name}: output does not follow SI with SE at 1")

    if cell.clock_gate is not None:
        return Role("clock_gate")
    return Role("logic")


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

TOKEN = re.compile(r"""\s*(?:
    (\\\S+)                                   # escaped name
  | (//[^\n]*|/\*.*?\*/)                      # comment
  | ([A-Za-z_][A-Za-z0-9_$]*)                 # name
  | (\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)   # sized constant
  | (\d+)                                     # number
  | (\S)                                      # symbol
  )""", re.S | re.X)


def tokenize(path):
    with open_text(path) as text:
        source = text.read()
    tokens = []
    position = 0
    end = len(source.rstrip())
    while position < end:
        match = TOKEN.match(source, position)
        if not match:
            raise ScanError(f"{path}: no token at offset {position}")
        position = match.end()
        if match.group(2):
            continue
        for index in (1, 3, 4, 5, 6):
            if match.group(index):
                tokens.append(match.group(index))
                break
    return tokens


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise ScanError(f"constant with unknown bits: {text}")
    number = int(digits, base)
    width = int(width) if width else 32
    return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0

    def fail(self, message):
        context = " ".join(self.tokens[max(0, self.position - 5):self.position + 5])
        raise ScanError(f"{self.path}: {message} near '{context}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("unexpected end")
        if expected is not None and token != expected:
            self.fail(f"expected {expected}, found {token}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if not (token[0] == "\\" or re.match(r"[A-Za-z_]", token)):
            self.fail(f"expected a name, found {token}")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"expected a number, found {token}")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            self.take()
            return constant_bits(token)
        name = self.name()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        first = self.number()
        if self.peek() == ":":
            self.take(":")
            last = self.number()
            self.take("]")
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.name())
            self.take("(")
            while self.peek() != ")":
                self.take()
            self.take(")")
            self.take(";")
            self.items(module)
            found[module.name] = module
        return found

    def items(self, module):
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                if self.peek() == "wire":
                    self.take()
                width = self.range()
                while True:
                    name = self.name()
                    if width is not None:
                        module.widths[name] = width
                    if token != "wire":
                        module.ports[name] = token
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif token == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        self.fail("assign of unequal widths")
                    module.assigns += zip(left, right)
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif re.match(r"[A-Za-z_]", token):
                if self.peek() == "#":
                    self.fail("parameters on an instance")
                name = self.name()
                self.take("(")
                connections = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    connections[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(Instance(token, name, connections))
            else:
                self.fail(f"unexpected {token}")


def read_netlist(path):
    return Parser(path).modules()


# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

class Chain:
    def __init__(self, bit):
        self.bit = bit
        self.length = 0
        self.inverting = 0
        self.flops = []
        self.blocks = []
        self.source = None
        self.faults = []


def pin_bits(instance, pin, width):
    bits = instance.connections.get(pin)
    if bits is None or len(bits) != width:
        return None
    return bits


# Every chain is walked back from scan_out[N] by the driver of each net,
# so a chain fed from the wrong port still gets a length
def trace_chains(module, roles, blocks):
    for port in ("scan_in", "scan_out"):
        if port not in module.ports or port not in module.widths:
            raise ScanError(f"{module.name}: no port {port}")
    count = len(module.bits("scan_out"))
    if len(module.bits("scan_in")) != count:
        raise ScanError(f"{module.name}: scan_in and scan_out differ in width")

    drivers = {}
    faults = []

    def add_driver(net, driver):
        if net.startswith("1'b"):
            return
        if net in drivers:
            faults.append(f"net {net} has more than one driver")
        drivers[net] = driver

    for left, right in module.assigns:
        add_driver(left, ("assign", right))
    for name, direction in module.ports.items():
        if direction == "input":
            for bit in module.bits(name):
                add_driver(bit, ("port", name))
    for instance in module.instances:
        if instance.cell in roles:
            role = roles[instance.cell]
            for pin, bits in instance.connections.items():
                if role.pins.get(pin) == "output":
                    for bit in bits:
                        add_driver(bit, ("cell", instance, pin, 0))
        elif instance.cell in blocks:
            block = blocks[instance.cell]
            for pin, direction in block.module.ports.items():
                if direction != "output":
                    continue
                bits = pin_bits(instance, pin, len(block.module.bits(pin)))
                if bits is None:
                    continue
                for index, bit in enumerate(bits):
                    add_driver(bit, ("block", instance, pin, len(bits) - 1 - index))

    chains = []
    for bit in range(count):
        chain = Chain(bit)
        chains.append(chain)
        net = f"scan_out[{bit}]"
        visited = set()
        while True:
            if net in visited:
                chain.faults.append(f"loop at net {net}")
                break
            visited.add(net)
            driver = drivers.get(net)
            if driver is None:
                chain.faults.append(f"net {net} has no driver")
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "port":
                chain.source = net
                if net != f"scan_in[{bit}]":
                    chain.faults.append(f"starts at {net}, not scan_in[{bit}]")
                break
            kind, instance, pin, index = driver
            if kind == "block":
                block = blocks[instance.cell]
                inner = block.chains[index] if pin == "scan_out" and index < len(block.chains) else None
                if inner is None:
                    chain.faults.append(f"reaches {instance.name}/{pin}[{index}]")
                    break
                if inner.faults:
                    chain.faults.append(f"{instance.name} chain {index} is faulty")
                chain.length += inner.length
                chain.inverting += inner.inverting
                chain.blocks.insert(0, (instance.name, index, inner.length))
                net = pin_bits(instance, "scan_in", len(block.chains))
                if net is None:
                    chain.faults.append(f"{instance.name} has no scan_in connection")
                    break
                net = net[len(net) - 1 - index]
                continue
            role = roles[instance.cell].role
            if role.kind not in ("repeater", "scan") or pin != role.data_out:
                chain.faults.append(f"net {net} is driven by {instance.cell} {instance.name}/{pin}")
                break
            chain.inverting += role.inverts
            if role.kind == "scan":
                chain.length += 1
                chain.flops.insert(0, instance.name)
            bits = instance.connections.get(role.data_in)
            if not bits or len(bits) != 1:
                chain.faults.append(f"{instance.name}/{role.data_in} is open")
                break
            net = bits[0]
            if net.startswith("1'b"):
                chain.faults.append(f"{instance.name}/{role.data_in} is tied to {net}")
                break

    # Every scan flip-flop on exactly one chain
    scan_flops = {instance.name for instance in module.instances
                  if instance.cell in roles and roles[instance.cell].role.kind == "scan"}
    on_chains = {}
    for chain in chains:
        shared = {}
        for name in chain.flops:
            if name in on_chains:
                shared[on_chains[name]] = shared.get(on_chains[name], 0) + 1
            else:
                on_chains[name] = chain.bit
        for other, count in sorted(shared.items()):
            chain.faults.append(f"{count} flip-flops also on chain {other}")
    missing = len(scan_flops - set(on_chains))
    if missing:
        faults.append(f"{missing} of {len(scan_flops)} scan flip-flops on no chain")
    return chains, faults, len(scan_flops)


class CellInfo:
    def __init__(self, cell):
        self.pins = cell.pins
        self.role = cell_role(cell)


class Block:
    def __init__(self, module, chains):
        self.module = module
        self.chains = chains


# ----------------------------------------------------------------------
# Chains report of the layout
# ----------------------------------------------------------------------

REPORT_HEAD = re.compile(r"^chains (\d+), (?:top )?scan flip-flops (\d+), on chains (\d+), faults (\d+)$")
REPORT_FLAT = re.compile(r"^chain (\d+):\s+(\d+) flops,\s+[\d.]+ um between flops, ends at (\S+)$")
REPORT_TOP = re.compile(r"^chain (\d+): (\d+) engines,\s+(\d+) top flops on (\w+), ends at (\S+)$")


def read_report(path):
    head = None
    rows = {}
    with open_text(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = REPORT_HEAD.match(line)
            if match and head is None:
                head = [int(value) for value in match.groups()]
                continue
            match = REPORT_FLAT.match(line)
            if match:
                rows[int(match.group(1))] = (0, int(match.group(2)), match.group(3))
                continue
            match = REPORT_TOP.match(line)
            if match:
                rows[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), match.group(5))
                continue
            raise ScanError(f"{path}:{number}: line not understood: {line}")
    if head is None:
        raise ScanError(f"{path}: no summary line")
    return head, rows


def compare_report(chains, faults, total, report_path):
    head, rows = read_report(report_path)
    count, flops, on_chains, report_faults = head
    if report_faults:
        faults.append(f"{report_path} lists {report_faults} faults")
    if count != len(chains):
        faults.append(f"{report_path} lists {count} chains, the netlist has {len(chains)}")
    if flops != total:
        faults.append(f"{report_path} counts {flops} scan flip-flops, the netlist has {total}")
    for chain in chains:
        row = rows.get(chain.bit)
        if row is None:
            chain.faults.append(f"no row in {report_path}")
            continue
        engines, own, end = row
        if engines != len(chain.blocks) or own != len(chain.flops) or end != f"scan_out[{chain.bit}]":
            chain.faults.append(f"report gives {engines} engines and {own} flops, the netlist "
                                f"{len(chain.blocks)} and {len(chain.flops)}")


# ----------------------------------------------------------------------
# Models and testbench inputs
# ----------------------------------------------------------------------

CLOCK_GATE = """module {name} (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg    enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

"""


def write_models(out_dir, liberty_paths, lib_cells, used_cells, netlist_modules, model_dir):
    cell_models = os.path.join(out_dir, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty_paths)
    script += f" write_verilog -noattr {cell_models}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    with open(os.path.join(out_dir, "cells.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise ScanError(f"cell models not written, see {out_dir}/cells.log")
    with open(cell_models) as text:
        modelled = set(re.findall(r"^module (\S+)\(", text.read(), re.M))

    files = [cell_models]
    extra = []
    for cell, unconnected in sorted(used_cells.items()):
        if cell in netlist_modules:
            continue
        if cell in lib_cells and lib_cells[cell].clock_gate is not None:
            if lib_cells[cell].clock_gate != "latch_posedge_precontrol":
                raise ScanError(f"{cell}: clock gate of type {lib_cells[cell].clock_gate}")
            if cell in modelled:
                raise ScanError(f"{cell}: the Liberty reader wrote a clock gate model")
            pins = {pin for pin, direction in lib_cells[cell].pins.items() if direction != "internal"}
            if pins != {"CLK", "ENA", "SE", "GCLK"}:
                raise ScanError(f"{cell}: clock gate pins {sorted(pins)}")
            extra.append(CLOCK_GATE.format(name=cell))
        elif cell in modelled:
            continue
        elif os.path.isfile(os.path.join(model_dir, cell + ".v")):
            files.append(os.path.join(model_dir, cell + ".v"))
        elif unconnected:
            extra.append(f"module {cell} ();\nendmodule\n\n")
        else:
            raise ScanError(f"no model for cell {cell}")
    extra_models = os.path.join(out_dir, "extra_cells.v")
    with open(extra_models, "w") as text:
        text.write("// Clock gates and cells without connections, written by scan_shift.py\n\n")
        text.write("".join(extra))
    files.append(extra_models)
    return files


def write_header(path, level, chains):
    lengths = ", ".join(str(max(chain.length, 1)) for chain in chains)
    inverts = ", ".join(str(chain.inverting % 2) for chain in chains)
    with open(path, "w") as text:
        text.write("// Chain lengths and polarities traced from the netlist by scan_shift.py\n\n")
        if level == "cluster":
            text.write("`define SCAN_CLUSTER\n\n")
        text.write(f"localparam int SCAN_CHAINS = {len(chains)};\n")
        text.write(f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n")
        text.write(f"localparam bit SCAN_INVERTS [SCAN_CHAINS] = '{{{inverts}}};\n")


def used_cells(modules):
    found = {}
    for module in modules:
        for instance in module.instances:
            unconnected = not any(instance.connections.values())
            found[instance.cell] = found.get(instance.cell, True) and unconnected
    return found


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    for name in ("trace.txt", "files.f", "scan_chains.svh", "sim.log", "sim.status", "verdict.log"):
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))
    lib_cells = read_liberty(args.liberty)
    roles = {}
    for name, cell in lib_cells.items():
        roles[name] = CellInfo(cell)

    engine_modules = read_netlist(args.engine)
    if "rxe_engine" not in engine_modules:
        raise ScanError(f"{args.engine}: no module rxe_engine")
    engine = engine_modules["rxe_engine"]
    lines = []

    engine_chains, engine_faults, engine_total = trace_chains(engine, roles, {})
    compare_report(engine_chains, engine_faults, engine_total, args.engine_report)
    modules = [engine]
    chains = engine_chains
    faults = [f"rxe_engine: {fault}" for fault in engine_faults]
    lines.append(f"rxe_engine: {engine_total} scan flip-flops, {len(engine_chains)} chains")

    if args.level == "cluster":
        cluster_modules = read_netlist(args.cluster)
        if "rxe_cluster" not in cluster_modules:
            raise ScanError(f"{args.cluster}: no module rxe_cluster")
        cluster = cluster_modules["rxe_cluster"]
        blocks = {"rxe_engine": Block(engine, engine_chains)}
        chains, cluster_faults, cluster_total = trace_chains(cluster, roles, blocks)
        compare_report(chains, cluster_faults, cluster_total, args.cluster_report)
        modules.append(cluster)
        faults += [f"rxe_cluster: {fault}" for fault in cluster_faults]
        lines.append(f"rxe_cluster: {cluster_total} top scan flip-flops, {len(chains)} chains")
        for chain in engine_chains:
            if chain.faults:
                faults.append(f"rxe_engine chain {chain.bit}: " + "; ".join(chain.faults))

    for chain in chains:
        blocks = " ".join(f"{name}:{index}" for name, index, _ in chain.blocks)
        verdict = "FAIL" if chain.faults else "PASS"
        lines.append(f"TRACE chain {chain.bit} length {chain.length} inverting {chain.inverting} "
                     f"own {len(chain.flops)} blocks [{blocks}] {verdict}"
                     + (" (" + "; ".join(chain.faults) + ")" if chain.faults else ""))
    for fault in faults:
        lines.append(f"TRACE FAULT {fault}")
    lines.append("TRACE " + ("FAIL" if faults or any(chain.faults for chain in chains) else "PASS"))

    write_header(os.path.join(args.out, "scan_chains.svh"), args.level, chains)
    files = write_models(args.out, args.liberty, lib_cells, used_cells(modules),
                         {"rxe_engine"}, args.models)
    files.append(args.engine)
    if args.level == "cluster":
        files.append(args.cluster)
    files.append(args.testbench)
    with open(os.path.join(args.out, "files.f"), "w") as text:
        text.write(f"+incdir+{args.out}\n")
        text.write("\n".join(files) + "\n")
    with open(os.path.join(args.out, "trace.txt"), "w") as text:
        text.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

SIM_CHAIN = re.compile(r"^SHIFT chain (\d+) length (\d+) inverts (\d) checked (\d+) mismatches (\d+) (PASS|FAIL)")


def verdict(args):
    trace_path = os.path.join(args.out, "trace.txt")
    log_path = os.path.join(args.out, "sim.log")
    status_path = os.path.join(args.out, "sim.status")
    traced = {}
    trace_pass = False
    with open_text(trace_path) as text:
        for line in text:
            match = re.match(r"^TRACE chain (\d+) length (\d+) inverting (\d+) own (\d+) blocks \[[^]]*\] (PASS|FAIL)", line)
            if match:
                traced[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), match.group(5))
            elif line.strip() == "TRACE PASS":
                trace_pass = True
    if not traced:
        raise ScanError(f"{trace_path}: no chains")

    simulated = {}
    finished = False
    with open_text(log_path) as text:
        for line in text:
            match = SIM_CHAIN.match(line)
            if match:
                simulated[int(match.group(1))] = match.groups()[1:]
            elif line.startswith("SCAN SHIFT PASS"):
                finished = True
    with open_text(status_path) as text:
        status = text.read().strip()

    failed = not trace_pass or status != "0" or not finished
    print(f"{'chain':>5} {'flops':>6} {'inverting':>9} {'trace':>5} {'checked':>8} {'mismatches':>10} {'shift':>5}")
    for bit in sorted(traced):
        length, inverting, trace_result = traced[bit]
        if bit not in simulated:
            print(f"{bit:>5} {length:>6} {inverting:>9} {trace_result:>5} {'-':>8} {'-':>10} {'FAIL':>5}  (no result in the log)")
            failed = True
            continue
        sim_length, sim_inverts, checked, mismatches, result = simulated[bit]
        if int(sim_length) != max(length, 1) or int(sim_inverts) != inverting % 2 or int(checked) != 2 * max(length, 1):
            result = "FAIL"
        if result != "PASS" or trace_result != "PASS":
            failed = True
        print(f"{bit:>5} {length:>6} {inverting:>9} {trace_result:>5} {checked:>8} {mismatches:>10} {result:>5}")
    if set(simulated) - set(traced):
        print("the log names chains that were not traced")
        failed = True
    print(f"simulator exit {status}, {'final pass line found' if finished else 'no final pass line'}")
    print(f"SCAN SHIFT {args.level.upper()} {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--level", choices=("engine", "cluster"), required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--engine", required=True)
    step.add_argument("--engine-report", required=True)
    step.add_argument("--cluster")
    step.add_argument("--cluster-report")
    step.add_argument("--models", required=True)
    step.add_argument("--testbench", required=True)
    step.add_argument("liberty", nargs="+")
    step = commands.add_parser("verdict")
    step.add_argument("--level", choices=("engine", "cluster"), required=True)
    step.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if args.command == "prepare":
            if args.level == "cluster" and not (args.cluster and args.cluster_report):
                raise ScanError("the cluster level needs --cluster and --cluster-report")
            prepare(args)
            return 0
        return verdict(args)
    except ScanError as error:
        print(f"scan_shift: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
