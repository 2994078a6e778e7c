#!/usr/bin/env python3
"""Flip-flops of a mapped netlist whose data input is constant, grouped by RTL register."""

import argparse
import collections
import glob
import gzip
import itertools
import os
import re
import sys

FUNCTIONAL_PINS = {"rst_n": 1, "axil_rst_n": 1, "test_mode": 0, "scan_en": 0}


# liberty

def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted:
                continue
            body = block_at(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "next_state": None}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                own = strip_groups(pin_body[1:-1])
                direction = re.search(r"direction\s*:\s*\"?(\w+)", own)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
                if direction is None:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            flop = re.search(r"\n\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
            if flop:
                flop_body = block_at(body, flop.end() - 1)
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop_body)
                cell["next_state"] = next_state.group(1)
                cell["state"] = (flop.group(1), flop.group(2))
            cells[name] = cell
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced liberty group")


def strip_groups(text):
    out = []
    depth = 0
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def compile_function(function):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = expression.replace("^", " != ")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"})
    code = compile(expression.strip(), function, "eval")
    return names, code


# A gate is constant when every value of its unknown inputs gives the same output, so a controlling
# input is seen.
def evaluate(names, code, known):
    unknown = [name for name in names if known.get(name) is None]
    result = None
    for values in itertools.product((False, True), repeat=len(unknown)):
        scope = {name: bool(known[name]) for name in names if known.get(name) is not None}
        scope.update(zip(unknown, values))
        value = bool(eval(code, {}, scope))
        if result is None:
            result = value
        elif result != value:
            return None
    return int(result)


# netlist

TOKEN = re.compile(r"\\(\S+)\s|(\d+)'[bB]([01xXzZ]+)|([A-Za-z_$][\w$]*)|(\d+)|(\S)")


def tokens(text):
    for match in TOKEN.finditer(text):
        if match.group(1) is not None:
            yield ("name", match.group(1))
        elif match.group(3) is not None:
            yield ("const", match.group(3))
        elif match.group(4) is not None:
            yield ("name", match.group(4))
        elif match.group(5) is not None:
            yield ("number", match.group(5))
        else:
            yield ("punct", match.group(6))


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for match in re.finditer(r"\bmodule\s+(.*?)\bendmodule\b", text, flags=re.S):
        sources = {}
        for source in re.finditer(r"\(\*\s*src\s*=\s*\"([^\"]*)\"\s*\*\)\s*(?:\(\*.*?\*\)\s*)*"
                                  r"[\w$\\]\S*\s+\\?(\S+)\s*\(", match.group(1)):
            sources[source.group(2)] = source.group(1)
        body = re.sub(r"\(\*.*?\*\)", " ", match.group(1), flags=re.S)
        stream = list(tokens(body))
        module = Module(stream[0][1])
        module.sources = sources
        statements = split_statements(stream[1:])
        for statement in statements[1:]:
            parse_statement(module, statement)
        modules[module.name] = module
    return modules


def split_statements(stream):
    statements = [[]]
    for token in stream:
        if token == ("punct", ";"):
            statements.append([])
        else:
            statements[-1].append(token)
    return [statement for statement in statements if statement]


def parse_statement(module, statement):
    keyword = statement[0][1]
    if keyword in ("input", "output", "inout", "wire"):
        rest = statement[1:]
        bounds = None
        if rest[0] == ("punct", "["):
            bounds = (int(rest[1][1]), int(rest[3][1]))
            rest = rest[5:]
        for token in rest:
            if token[0] == "name":
                if bounds:
                    module.ranges[token[1]] = bounds
                if keyword != "wire":
                    module.directions[token[1]] = keyword
        return
    if keyword == "assign":
        lhs_end = statement.index(("punct", "="))
        module.instances.append(("$assign", "$assign", {
            "Y": statement[1:lhs_end], "A": statement[lhs_end + 1:]}))
        return
    cell_type, instance = statement[0][1], statement[1][1]
    connections = {}
    body = statement[3:-1]
    position = 0
    while position < len(body):
        if body[position] == ("punct", ".") and body[position + 1][0] == "name":
            pin = body[position + 1][1]
            depth = 0
            start = position + 3
            position = start
            while True:
                token = body[position]
                if token == ("punct", "("):
                    depth += 1
                elif token == ("punct", ")"):
                    if depth == 0:
                        break
                    depth -= 1
                position += 1
            connections[pin] = body[start:position]
        position += 1
    module.instances.append((cell_type, instance, connections))


def expression_bits(module, expression):
    # most significant bit first, constants as '0' and '1'
    bits = []
    position = 0
    while position < len(expression):
        kind, value = expression[position]
        if kind == "const":
            bits.extend("0" if char in "0xXzZ" else "1" for char in value)
            position += 1
        elif kind == "name":
            following = expression[position + 1:position + 2]
            if following == [("punct", "[")]:
                high = int(expression[position + 2][1])
                if expression[position + 3] == ("punct", ":"):
                    low = int(expression[position + 4][1])
                    step = -1 if high >= low else 1
                    bits.extend("%s[%d]" % (value, index) for index in range(high, low + step, step))
                    position += 6
                else:
                    bits.append("%s[%d]" % (value, high))
                    position += 4
            else:
                bits.extend(module.bits(value))
                position += 1
        else:
            position += 1
    return bits


# flat evaluation

class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.parent = {}
        self.gates = []
        self.flops = []
        self.unknown_types = collections.Counter()
        self.macro_pins = []
        self.top_ports = {}
        top_module = modules[top]
        scope = {}
        for port in top_module.directions:
            for bit in top_module.bits(port):
                scope[bit] = self.net("", bit)
                self.top_ports[bit] = scope[bit]
        self.elaborate(top_module, "", scope, top)

    def net(self, path, name):
        key = path + name
        self.parent.setdefault(key, key)
        return key

    def find(self, key):
        root = key
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[key] != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("$const"):
                first, second = second, first
            self.parent[second] = first

    def resolve(self, path, scope, bit):
        if bit in ("0", "1"):
            return self.net("", "$const" + bit)
        if bit not in scope:
            scope[bit] = self.net(path, bit)
        return scope[bit]

    def elaborate(self, module, path, scope, unit):
        for cell_type, instance, connections in module.instances:
            if cell_type in self.modules:
                child = self.modules[cell_type]
                child_path = path + instance + "/"
                child_scope = {}
                for pin, expression in connections.items():
                    outer = expression_bits(module, expression)
                    inner = child.bits(pin)
                    for outer_bit, inner_bit in zip(outer, inner):
                        child_scope[inner_bit] = self.resolve(path, scope, outer_bit)
                child_unit = unit if path else instance
                self.elaborate(child, child_path, child_scope, child_unit)
                continue
            pins = {}
            for pin, expression in connections.items():
                bits = expression_bits(module, expression)
                pins[pin] = self.resolve(path, scope, bits[-1]) if bits else None
            if cell_type == "$assign":
                self.union(pins["Y"], pins["A"])
                continue
            cell = self.cells.get(cell_type)
            if cell is None:
                if any(pins.values()):
                    self.unknown_types[cell_type] += 1
                self.macro_pins.extend(net for net in pins.values() if net)
                continue
            record = (path + instance, cell_type, pins, unit if path else "(top)", module.name,
                      module.sources.get(instance, ""))
            if cell["next_state"] is not None:
                self.flops.append(record)
            else:
                self.gates.append(record)

    def unread_flops(self):
        read = set(self.find(net) for net in self.macro_pins)
        read.update(self.find(net) for net in self.top_ports.values())
        for name, cell_type, pins, *_ in self.gates + self.flops:
            for pin in self.cells[cell_type]["inputs"]:
                if pins.get(pin):
                    read.add(self.find(pins[pin]))
        unread = set()
        for name, cell_type, pins, *_ in self.flops:
            outputs = [pins[pin] for pin in self.cells[cell_type]["outputs"] if pins.get(pin)]
            if not any(self.find(net) in read for net in outputs):
                unread.add(name)
        return unread

    def propagate(self, forced):
        values = {self.find(self.net("", "$const0")): 0, self.find(self.net("", "$const1")): 1}
        for pin, value in forced.items():
            if pin in self.top_ports:
                values[self.find(self.top_ports[pin])] = value
        readers = collections.defaultdict(list)
        compiled = {}
        for gate in self.gates:
            cell = self.cells[gate[1]]
            for pin in cell["inputs"]:
                if gate[2].get(pin):
                    readers[self.find(gate[2][pin])].append(gate)
            for pin, function in cell["outputs"].items():
                if function is not None and function not in compiled:
                    compiled[function] = compile_function(function)
        for flop in self.flops:
            function = self.cells[flop[1]]["next_state"]
            if function not in compiled:
                compiled[function] = compile_function(function)

        depth = {}
        pending = [gate for gate in self.gates]
        round_number = 0
        while True:
            round_number += 1
            while pending:
                next_pending = []
                seen = set()
                for name, cell_type, pins, *_ in pending:
                    cell = self.cells[cell_type]
                    known = {pin: values.get(self.find(pins[pin])) for pin in cell["inputs"]
                             if pins.get(pin)}
                    for pin, function in cell["outputs"].items():
                        if function is None or not pins.get(pin):
                            continue
                        output = self.find(pins[pin])
                        if output in values:
                            continue
                        names, code = compiled[function]
                        value = evaluate(names, code, known)
                        if value is not None:
                            values[output] = value
                            for reader in readers[output]:
                                if id(reader) not in seen:
                                    seen.add(id(reader))
                                    next_pending.append(reader)
                pending = next_pending
            found = []
            for flop in self.flops:
                name, cell_type, pins = flop[:3]
                if name in depth:
                    continue
                cell = self.cells[cell_type]
                known = {pin: values.get(self.find(pins[pin])) for pin in cell["inputs"]
                         if pins.get(pin)}
                names, code = compiled[cell["next_state"]]
                value = evaluate(names, code, known)
                if value is not None:
                    data = values.get(self.find(pins["D"])) if pins.get("D") else None
                    depth[name] = (round_number, value if data is None else data)
                    found.append((flop, value))
            if not found:
                return depth
            for (name, cell_type, pins, *_), value in found:
                cell = self.cells[cell_type]
                state, inverted = cell["state"]
                for pin, function in cell["outputs"].items():
                    if pins.get(pin) and function is not None:
                        output = self.find(pins[pin])
                        if function.strip() == state:
                            values.setdefault(output, value)
                        elif function.strip() == inverted:
                            values.setdefault(output, 1 - value)
                        else:
                            continue
                        for reader in readers[output]:
                            pending.append(reader)


# grouping

FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_of(instance):
    name = FLOP_SUFFIX.sub("", instance.rsplit("/", 1)[-1])
    name = re.sub(r"\$func\$[^.]*\$\d+\.", ".", name)
    match = re.match(r"(.*?)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def generic(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def default_liberty():
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    paths = []
    for pattern in ("*_RVT_SS_*.lib*", "*_LVT_SS_*.lib*", "*_SLVT_SS_*.lib*"):
        paths.extend(sorted(glob.glob(os.path.join(platform, "lib", "NLDM", pattern))))
    return [path for path in paths if "DFFHQNV" not in path and "DFFHQNH2V" not in path]


def bit_list(bits):
    bits = sorted(bits)
    spans = []
    for bit in bits:
        if spans and bit == spans[-1][1] + 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    return ",".join(str(low) if low == high else "%d:%d" % (high, low) for low, high in spans)


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=(
        "depthN: D is constant once the flops of depths below N hold their constants, which they do "
        "from the first clock edge on (depth1 is a constant D); functional: constant only with the "
        "resets released and test_mode and scan_en low; unread: no cell, macro or port reads it"))
    parser.add_argument("netlist", help="netlist as Yosys or OpenROAD writes it")
    parser.add_argument("--liberty", action="append", help="Liberty files (default: the kit's SS files)")
    parser.add_argument("--top", default="cotillion_mc")
    parser.add_argument("--functional", action="store_true", help="also list the functional constants")
    parser.add_argument("--flops", action="store_true", help="print every flop, not only groups")
    arguments = parser.parse_args()

    modules = read_netlist(arguments.netlist)
    used = {instance[0] for module in modules.values() for instance in module.instances}
    cells = read_liberty(arguments.liberty or default_liberty(), used)
    design = Design(modules, cells, arguments.top)
    if design.unknown_types:
        for cell_type, count in sorted(design.unknown_types.items()):
            if not cell_type.startswith("fakeram"):
                sys.exit("constant_registers: no Liberty model for %s (%d)" % (cell_type, count))

    structural = design.propagate({})
    functional = design.propagate(FUNCTIONAL_PINS) if arguments.functional else {}
    unread = design.unread_flops()

    groups = {}
    units = collections.Counter()
    total = collections.Counter()
    for name, cell_type, pins, unit, module, source in design.flops:
        if name in structural:
            kind = "depth%d" % structural[name][0]
            value = structural[name][1]
        elif name in functional:
            kind = "functional"
            value = functional[name][1]
        elif name in unread:
            kind = "unread"
            value = -1
        else:
            continue
        if name in unread and kind != "unread":
            kind += ",unread"
        register, bit = register_of(name)
        location = "-"
        if ":" in source:
            location = "%s:%s" % (source.split(":")[0].rsplit("/", 1)[-1],
                                  source.split(":")[1].split(".")[0])
        generated = re.fullmatch(r"_\d+_", register) is not None
        label = location if generated and location != "-" else generic(register)
        group = groups.setdefault((module_name(module), label, kind), {
            "flops": 0, "units": set(), "bits": collections.defaultdict(dict), "sources": set()})
        group["flops"] += 1
        group["units"].add(unit)
        group["bits"][register if label != location else location][bit] = value
        group["sources"].add(location)
        units[(unit, kind)] += 1
        total[kind] += 1
        if arguments.flops:
            print("flop %-16s %-60s D=%s %s" % (kind, name, "x" if value < 0 else value, location))

    print("%-14s %-44s %-16s %6s %6s  %-18s %s" % (
        "module", "register", "found", "flops", "copies", "source", "bits of one copy"))
    for (module, label, kind), group in sorted(groups.items()):
        copies = len(group["units"])
        registers = group["bits"]
        first = registers[sorted(registers)[0]]
        described = " ".join("%s=%s" % (bit_list([0 if bit is None else bit for bit, value
                                                   in first.items() if value == constant]),
                                        "x" if constant < 0 else constant)
                             for constant in sorted(set(first.values())))
        if len(registers) > 1:
            described = "%d registers, first: %s" % (len(registers), described)
        sources = sorted(group["sources"])
        source = sources[0] + (" +%d" % (len(sources) - 1) if len(sources) > 1 else "")
        print("%-14s %-44s %-16s %6d %6d  %-18s %s" % (
            module, label, kind, group["flops"], copies, source, described))
    print()
    for (unit, kind), count in sorted(units.items()):
        print("unit %-28s %-16s %6d" % (unit, kind, count))
    print()
    for kind, count in sorted(total.items()):
        print("total %-16s %6d" % (kind, count))
    print("flip-flops %d" % len(design.flops))


def module_name(name):
    match = re.search(r"\\(\w+)(\\|$)", name)
    return match.group(1) if match else name


if __name__ == "__main__":
    main()
