#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(
    r"\s*(?:"
    r"(//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(\\\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|([()\[\]{}.,;:=#])"
    r"|(\S)"
    r")",
    re.S,
)
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")
SPACE = re.compile(r"\s*")

# plain instances take this path, anything else the token parser
NAME_PATTERN = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
PIN_PATTERN = r"\s*\.\s*[A-Za-z_][\w$]*\s*\(\s*(?:" + NAME_PATTERN + r"(?:\s*\[\s*\d+\s*\])?)?\s*\)\s*"
PLAIN_INSTANCE = re.compile(
    r"\s*([A-Za-z_][\w$]*)\s+(\\\S+(?=\s)|[A-Za-z_][\w$]*)\s*\("
    r"((?:" + PIN_PATTERN + r",)*" + PIN_PATTERN + r")?\)\s*;",
    re.A,
)
PLAIN_PIN = re.compile(
    r"\s*\.\s*([A-Za-z_][\w$]*)\s*\(\s*(" + NAME_PATTERN + r")?(?:\s*\[\s*(\d+)\s*\])?\s*\)\s*,?",
    re.A,
)
COMMENT, ESCAPED, NAME, NUMBER, SYMBOL, OTHER = range(1, 7)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}

STANDARD_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
CLASSES = ("sram_input", "scan_shift", "functional")


class ParseError(Exception):
    pass


class Cell:
    __slots__ = ("name", "type", "pins")

    def __init__(self, name, type):
        self.name = name
        self.type = type
        self.pins = []


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.assigns = []


def bits(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def connect(cell, pin, nets):
    width = len(nets)
    for position, net in enumerate(nets):
        cell.pins.append((pin, width - 1 - position if width > 1 else None, net))


def identifier(text):
    if text.startswith("\\"):
        bare = text[1:]
        return bare if SIMPLE.match(bare) else text
    return text


def tokenize(text, start):
    # one statement at a time, so a broken line is reported where it starts
    tokens = []
    position = start
    length = len(text)
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            return tokens, length
        position = match.end()
        kind = match.lastindex
        if kind == COMMENT:
            continue
        value = match.group(kind)
        if kind == OTHER:
            raise ParseError(position - 1, f"unexpected character {value!r}")
        tokens.append((kind, value))
        if value == ";" and kind == SYMBOL:
            return tokens, position


class Statement:
    def __init__(self, netlist, tokens, start):
        self.netlist = netlist
        self.tokens = tokens
        self.index = 0
        self.start = start

    def fail(self, message):
        raise ParseError(self.start, message)

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index]
        return (None, None)

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("statement ends early")
        kind, value = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.index += 1
        return kind, value

    def name(self):
        kind, value = self.take()
        if kind not in (NAME, ESCAPED):
            self.fail(f"expected a name, found '{value}'")
        return identifier(value)

    def number(self):
        kind, value = self.take()
        if kind != NUMBER or "'" in value:
            self.fail(f"expected an index, found '{value}'")
        return int(value)

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            nets = []
            while True:
                nets.extend(self.expression())
                kind, value = self.take()
                if value == "}":
                    return nets
                if value != ",":
                    self.fail(f"expected ',' or '}}' in concatenation, found '{value}'")
        if kind == NUMBER:
            self.take()
            if "'" in value:
                width = value.split("'")[0]
                return [None] * (int(width) if width else 1)
            return [None]
        name = self.name()
        if self.peek()[1] == "[":
            self.take()
            high = self.number()
            if self.peek()[1] == ":":
                self.take()
                low = self.number()
                self.take("]")
                return bits(name, high, low)
            self.take("]")
            return [f"{name}[{high}]"]
        if name in self.netlist.ranges:
            return bits(name, *self.netlist.ranges[name])
        return [name]

    def done(self):
        self.take(";")
        if self.index != len(self.tokens):
            self.fail("text after ';'")

    def module(self):
        self.take("module")
        if self.netlist.module is not None:
            self.fail("second module; the netlist must be flat")
        self.netlist.module = self.name()
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                self.name()
                if self.peek()[1] == ",":
                    self.take()
            self.take(")")
        self.done()

    def declaration(self):
        _, direction = self.take()
        span = None
        if self.peek()[1] == "[":
            span = self.range()
        while True:
            name = self.name()
            if span is not None:
                self.netlist.ranges[name] = span
            if direction in ("input", "output", "inout"):
                self.netlist.ports[name] = direction
            if self.peek()[1] != ",":
                break
            self.take()
        self.done()

    def assign(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        if len(left) != len(right):
            self.fail("assign widths differ")
        self.netlist.assigns.extend(zip(left, right))
        self.done()

    def instance(self):
        kind, type = self.take()
        if kind not in (NAME, ESCAPED):
            self.fail(f"expected a cell type, found '{type}'")
        if self.peek()[1] == "#":
            self.fail("parameterized instance")
        cell = Cell(self.name(), identifier(type))
        if cell.name in self.netlist.cells:
            self.fail(f"instance {cell.name} declared twice")
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            nets = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            connect(cell, pin, nets)
            if self.peek()[1] == ",":
                self.take()
            elif self.peek()[1] != ")":
                self.fail(f"expected ',' or ')' after pin {pin}, found '{self.peek()[1]}'")
        self.take(")")
        self.done()
        self.netlist.cells[cell.name] = cell


def plain_instance(netlist, match):
    cell = Cell(identifier(match.group(2).rstrip()), identifier(match.group(1)))
    if cell.name in netlist.cells:
        return None
    for pin, name, index in PLAIN_PIN.findall(match.group(3) or ""):
        if not name:
            continue
        name = identifier(name.rstrip())
        if index:
            cell.pins.append((pin, None, f"{name}[{index}]"))
        elif name in netlist.ranges:
            connect(cell, pin, bits(name, *netlist.ranges[name]))
        else:
            cell.pins.append((pin, None, name))
    netlist.cells[cell.name] = cell
    return cell


def parse(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    netlist = Netlist()
    position = 0
    ended = False
    try:
        while True:
            start = position
            match = TOKEN.match(text, position)
            while match and match.lastindex == COMMENT:
                start = match.end()
                match = TOKEN.match(text, start)
            if not match or match.end() == start:
                break
            word = match.group(match.lastindex)
            if word == "endmodule":
                if netlist.module is None or ended:
                    raise ParseError(start, "endmodule without module")
                ended = True
                position = match.end()
                continue
            if ended and word != "module":
                raise ParseError(start, f"'{word}' after endmodule")
            if word == "module":
                ended = False
            elif netlist.module is not None and word not in DECLARATIONS and word != "assign":
                match = PLAIN_INSTANCE.match(text, start)
                if match and plain_instance(netlist, match):
                    position = match.end()
                    continue
            tokens, position = tokenize(text, start)
            if not tokens or tokens[-1][1] != ";":
                raise ParseError(start, "statement without ';'")
            statement = Statement(netlist, tokens, start)
            if word == "module":
                statement.module()
            elif netlist.module is None:
                raise ParseError(start, f"'{word}' outside a module")
            elif word in DECLARATIONS:
                statement.declaration()
            elif word == "assign":
                statement.assign()
            else:
                statement.instance()
    except ParseError as error:
        offset, message = error.args
        offset = SPACE.match(text, offset).end()
        line = text.count("\n", 0, offset) + 1
        snippet = text[offset:offset + 120].strip().splitlines()[0] if text[offset:].strip() else ""
        raise ParseError(f"{path}:{line}: {message}: {snippet}") from None
    if netlist.module is None:
        raise ParseError(f"{path}: no module")
    if not ended:
        raise ParseError(f"{path}: no endmodule")
    return netlist


class CensusError(Exception):
    pass


BASE_TYPES = {}


def base_type(cell):
    name = BASE_TYPES.get(cell.type)
    if name is None:
        name = BASE_TYPES[cell.type] = cell.type.split("_ASAP7_")[0]
    return name


def flavour(cell):
    return cell.type.rsplit("_", 1)[-1] if "_ASAP7_" in cell.type else ""


def physical_kind(cell):
    if cell.type.startswith("TAPCELL"):
        return "taps"
    if cell.type.startswith("DECAP"):
        return "decaps"
    if cell.type.startswith("FILL"):
        return "fillers"
    return None


def is_hold(cell):
    return cell is not None and cell.name.startswith("hold")


def is_register(cell):
    return base_type(cell).startswith(("DFF", "SDF"))


def is_scan_flop(cell):
    return cell.type.startswith("SDFH")


class Graph:
    def __init__(self, netlist, macro):
        self.macro = macro
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        for left, right in netlist.assigns:
            if left is not None and right is not None:
                self.join(left, right)

        # top-level ports
        for name, direction in netlist.ports.items():
            span = netlist.ranges.get(name)
            ports = [name] if span is None else bits(name, *span)
            for port in ports:
                net = self.find(port)
                if direction == "input":
                    self.drive(net, (None, port, None))
                elif direction == "output":
                    self.loads[net].append((None, port, None))

        # instance pins
        for cell in netlist.cells.values():
            if physical_kind(cell) and not cell.pins:
                continue
            if cell.type != macro and "_ASAP7_" not in cell.type:
                raise CensusError(f"no pin directions for cell type {cell.type} ({cell.name})")
            macro_pins = cell.type == macro
            for pin, bit, net in cell.pins:
                if net is None:
                    continue
                if self.alias:
                    net = self.find(net)
                if pin.endswith("_out") if macro_pins else pin in STANDARD_OUTPUTS:
                    self.drive(net, (cell, pin, bit))
                else:
                    self.loads[net].append((cell, pin, bit))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def drive(self, net, source):
        if net in self.driver:
            first = self.driver[net]
            raise CensusError(f"net {net} has two drivers: {describe(first)} and {describe(source)}")
        self.driver[net] = source

    def is_output(self, cell, pin):
        # fakeram outputs are the pins named *_out (rd_out)
        if cell.type == self.macro:
            return pin.endswith("_out")
        return pin in STANDARD_OUTPUTS

    def outputs(self, cell):
        return [self.find(net) for pin, bit, net in cell.pins if net is not None and self.is_output(cell, pin)]

    def inputs(self, cell):
        return [(pin, self.find(net)) for pin, bit, net in cell.pins if net is not None and not self.is_output(cell, pin)]

    def pin_net(self, cell, name):
        for pin, bit, net in cell.pins:
            if pin == name and net is not None:
                return self.find(net)
        return None

    def source(self, net):
        driver = self.driver.get(net)
        return None if driver is None else driver[0]


def describe(endpoint):
    cell, pin, bit = endpoint
    if cell is None:
        return f"port {pin}"
    suffix = "" if bit is None else f"[{bit}]"
    return f"{cell.name}/{pin}{suffix}"


def single_input(graph, cell, prefixes):
    if not (is_hold(cell) or base_type(cell).startswith(prefixes)):
        return None
    inputs = graph.inputs(cell)
    return inputs[0][1] if len(inputs) == 1 else None


def endpoint_class(graph, endpoint):
    cell, pin, bit = endpoint
    if cell is not None and cell.type == graph.macro:
        return "sram_input"
    if cell is not None and is_scan_flop(cell) and pin == "SI":
        return "scan_shift"
    return "functional"


def functional_kind(endpoint):
    cell, pin, bit = endpoint
    if cell is None:
        return "output port"
    if is_register(cell):
        return "register D" if pin == "D" else "register other"
    return "logic input"


def hold_census(netlist, graph):
    buffers = Counter()
    types = Counter()
    endpoints = {name: set() for name in CLASSES}
    mixed = 0
    unloaded = 0
    for cell in netlist.cells.values():
        if not is_hold(cell):
            continue
        types[cell.type] += 1

        # forward through hold buffers only
        reached = set()
        stack = graph.outputs(cell)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in graph.loads.get(net, ()):
                if is_hold(load[0]):
                    stack.extend(graph.outputs(load[0]))
                else:
                    reached.add(load)

        classes = set()
        for endpoint in reached:
            name = endpoint_class(graph, endpoint)
            classes.add(name)
            endpoints[name].add(endpoint)
        if not classes:
            unloaded += 1
            continue
        if len(classes) > 1:
            mixed += 1
        buffers[next(name for name in CLASSES if name in classes)] += 1
    kinds = Counter(functional_kind(endpoint) for endpoint in endpoints["functional"])
    return buffers, types, endpoints, mixed, unloaded, kinds


def feedback_chain(graph, net, stored, limit=16):
    chain = []
    while net not in stored:
        cell = graph.source(net)
        if cell is None or len(chain) >= limit:
            return None
        net = single_input(graph, cell, ("BUF", "INV", "HB"))
        if net is None:
            return None
        chain.append(cell)
    return chain


def mux_census(netlist, graph):
    muxes = {}
    for register in netlist.cells.values():
        if not is_register(register):
            continue
        data = graph.pin_net(register, "D")
        stored = {net for net in graph.outputs(register)}
        if data is None or not stored:
            continue

        # data side, back through buffers
        buffers = 0
        cell = graph.source(data)
        while cell is not None and buffers < 64:
            upstream = single_input(graph, cell, ("BUF", "HB"))
            if upstream is None:
                break
            buffers += 1
            cell = graph.source(upstream)
        if cell is None or single_input(graph, cell, ("BUF", "HB")) or is_register(cell) or cell.type == graph.macro:
            continue

        # stored value back into the cell
        loops = []
        for pin, net in graph.inputs(cell):
            chain = feedback_chain(graph, net, stored)
            if chain is not None:
                loops.append((pin, chain))
        if not loops:
            continue
        entry = muxes.setdefault(cell.name, {"cell": cell, "registers": set(), "direct": False, "pins": set(), "inverters": set(), "direct inverters": set(), "hold buffers": set()})
        entry["registers"].add(register.name)
        for pin, chain in loops:
            entry["pins"].add(pin)
            entry["inverters"].update(link.name for link in chain if base_type(link).startswith("INV"))
            entry["hold buffers"].update(link.name for link in chain if is_hold(link))
            plain = not chain or (len(chain) == 1 and base_type(chain[0]).startswith("INV") and not is_hold(chain[0]))
            if plain and not buffers:
                entry["direct"] = True
                entry["direct inverters"].update(link.name for link in chain)
    return muxes


def cell_kind(cell, macro):
    physical = physical_kind(cell)
    if physical:
        return physical
    if cell.type == macro:
        return "macros"
    if is_hold(cell):
        return "hold buffers"
    if is_register(cell):
        return "registers"
    if base_type(cell).startswith(("DHL", "DLL")):
        return "latches"
    if base_type(cell).startswith("ICG"):
        return "clock gates"
    if base_type(cell).startswith(("BUF", "INV", "HB")):
        return "other buffers and inverters"
    if base_type(cell).startswith("TIE"):
        return "tie cells"
    return "other logic"


def table(headers, rows, indent="  "):
    widths = [max(len(str(row[index])) for row in [headers] + rows) for index in range(len(headers))]
    lines = []
    for row in [headers] + rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append((indent + "  ".join(cells)).rstrip())
    return lines


def census(netlist, path, macro):
    kinds = Counter(cell_kind(cell, macro) for cell in netlist.cells.values())
    physical = {name: kinds.pop(name, 0) for name in ("fillers", "taps", "decaps")}
    total = sum(kinds.values())
    if total == 0:
        raise CensusError(f"{path}: empty census, no cells besides fillers, taps and decaps")
    if kinds["macros"] == 0:
        raise CensusError(f"{path}: no instance of macro {macro}, so sram_input cannot be classified")

    graph = Graph(netlist, macro)
    buffers, types, endpoints, mixed, unloaded, functional = hold_census(netlist, graph)
    muxes = mux_census(netlist, graph)
    lines = [f"netlist {path}", f"module {netlist.module}, {len(netlist.cells)} instances", ""]

    # hold buffers
    holds = sum(types.values())
    lines.append(f"hold buffers: {holds}")
    rows = [[name, buffers[name], len(endpoints[name])] for name in CLASSES]
    rows.append(["total", sum(buffers.values()), sum(len(group) for group in endpoints.values())])
    lines += table(["class", "buffers", "endpoints"], rows)
    lines.append(f"  reaching more than one class: {mixed}, counted under the first")
    lines.append(f"  reaching no endpoint: {unloaded}")
    lines.append("  functional endpoints: " + ", ".join(f"{name} {count}" for name, count in functional.most_common()))
    lines.append("")
    lines += table(["cell", "buffers"], [[name, count] for name, count in sorted(types.items(), key=lambda item: (-item[1], item[0]))])
    lines.append("")

    # hold-value muxes
    ao32 = [cell for cell in netlist.cells.values() if base_type(cell) == "AO32x1"]
    flavours = Counter(flavour(cell) for cell in ao32)
    own = [entry for entry in muxes.values() if base_type(entry["cell"]) == "AO32x1"]
    direct = [entry for entry in own if entry["direct"]]
    lines.append("hold-value muxes (register D fed by a cell that takes back the register's own output)")
    lines.append(f"  AO32x1 cells: {len(ao32)} (" + ", ".join(f"{name} {flavours[name]}" for name in sorted(flavours)) + ")")
    lines.append(f"  AO32x1 into D with own QN, directly or through one inverter: {len(direct)}")
    lines.append(f"  AO32x1 into D with own QN, counting buffers and inverter chains on either path: {len(own)}")
    lines.append(f"  inverters in that feedback: {len(set().union(*[entry['direct inverters'] for entry in direct]))}, "
                 f"{len(set().union(*[entry['inverters'] for entry in own]))} with the longer paths")
    pins = Counter("+".join(sorted(entry["pins"])) for entry in own)
    lines.append("  AO32x1 feedback pins: " + ", ".join(f"{name} {count}" for name, count in pins.most_common()))
    by_type = defaultdict(list)
    for entry in muxes.values():
        by_type[base_type(entry["cell"])].append(entry)
    rows = []
    for name, group in sorted(by_type.items(), key=lambda item: (item[0] != "AO32x1", -len(item[1]), item[0])):
        held = sum(len(entry["registers"]) for entry in group)
        inverters = len(set().union(*[entry["inverters"] for entry in group]))
        rows.append([name, len(group), sum(entry["direct"] for entry in group), held, inverters])
    rows.append(["total", len(muxes), sum(entry["direct"] for entry in muxes.values()),
                 len(set().union(*[entry["registers"] for entry in muxes.values()])),
                 len(set().union(*[entry["inverters"] for entry in muxes.values()]))])
    lines += table(["cell", "cells", "direct", "registers", "inverters"], rows)
    lines.append(f"  hold buffers inside these feedback paths: {len(set().union(*[entry['hold buffers'] for entry in muxes.values()]))}")
    lines.append("")

    # totals
    registers = [cell for cell in netlist.cells.values() if is_register(cell)]
    scan = sum(is_scan_flop(cell) for cell in registers)
    lines.append("cells by kind")
    order = ["registers", "latches", "clock gates", "macros", "hold buffers", "other buffers and inverters", "tie cells", "other logic"]
    rows = [[name, kinds[name]] for name in order]
    rows.append(["total", total])
    lines += table(["kind", "cells"], rows)
    lines.append(f"  scan flops (SDFH) among registers: {scan}")
    lines.append("  not counted: " + ", ".join(f"{name} {count}" for name, count in physical.items()))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Census of hold buffers, hold-value muxes and cell kinds in a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--report", help="also write the report to this file")
    parser.add_argument("--macro", default="fakeram_256x128", help="SRAM macro cell type")
    args = parser.parse_args()

    try:
        netlist = parse(args.netlist)
        text = census(netlist, args.netlist, args.macro)
    except (ParseError, CensusError, OSError) as error:
        sys.exit(f"netlist_census: {error}")

    print(text, end="")
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)


if __name__ == "__main__":
    main()
