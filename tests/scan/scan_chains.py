#!/usr/bin/env python3
"""Scan chains of a gate netlist, traced through SI pins, for the shift testbench."""

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

SYNC_FIRST_STAGE = re.compile(r"(^|[./])meta(\[\d+\])?(\$|$)")


class ParseError(Exception):
    pass


# Liberty

def read_liberty(path, cells):
    opener = gzip.open if str(path).endswith(".gz") else open
    group = re.compile(r"^\s*(\w+)\s*\((.*?)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    stack = []
    cell = pin = None
    found = 0
    with opener(path, "rt") as text:
        for line in text:
            # table rows carry no braces and no colons
            if "{" not in line and "}" not in line and ":" not in line:
                continue
            opened = group.match(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "ff": False, "latch": False, "gate": False}
                    cells[name] = cell
                    found += 1
                elif kind == "pin" and cell is not None and len(stack) == 3:
                    pin = {"direction": None, "function": None, "gate_clock": False}
                    cell["pins"][name] = pin
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    cell["ff" if kind == "ff" else "latch"] = True
            else:
                pair = attribute.match(line)
                if pair and cell is not None:
                    key, value = pair.group(1), pair.group(2).strip()
                    if key == "clock_gating_integrated_cell":
                        cell["gate"] = True
                    elif pin is not None and len(stack) == 3:
                        if key in ("direction", "function"):
                            pin[key] = value
                        elif key == "clock_gate_clock_pin":
                            pin["gate_clock"] = value == "true"
            for _ in range(line.count("}")):
                if not stack:
                    raise ParseError(f"{path}: unbalanced braces")
                kind = stack.pop()
                if kind == "pin" and len(stack) == 2:
                    pin = None
                elif kind == "cell" and len(stack) == 1:
                    cell = pin = None
    if stack or not found:
        raise ParseError(f"{path}: no cells or unbalanced braces")


def strip_parens(text):
    text = text.replace(" ", "")
    while text.startswith("(") and text.endswith(")"):
        depth = 0
        for position, character in enumerate(text):
            depth += character == "("
            depth -= character == ")"
            if depth == 0 and position < len(text) - 1:
                return text
        text = text[1:-1]
    return text


def classify(cells):
    roles = {}
    for name, cell in cells.items():
        inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
        outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
        role = {"kind": "other", "inputs": set(inputs), "outputs": set(outputs)}
        if cell["gate"]:
            clock = [pin for pin in inputs if cell["pins"][pin]["gate_clock"]]
            role.update(kind="gate", clock=clock[0] if clock else "CLK")
        elif cell["ff"] and {"SI", "SE", "CLK"} <= set(inputs):
            output = "QN" if "QN" in outputs else "Q"
            role.update(kind="scan", output=output, invert=output == "QN")
        elif cell["ff"] or cell["latch"]:
            role["kind"] = "flop"
        elif len(inputs) == 1 and len(outputs) == 1:
            function = strip_parens(cell["pins"][outputs[0]]["function"] or "")
            if function in (inputs[0], "!" + inputs[0]):
                role.update(kind="buffer", input=inputs[0], output=outputs[0],
                            invert=function.startswith("!"))
        roles[name] = role
    return roles


# Verilog netlist

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind != "space":
            value = match.group(kind)
            if kind == "escaped":
                kind, value = "name", value[1:]
            tokens.append((kind, value))
        position = match.end()
    return tokens


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(digit * 4 if digit in "xXzZ?" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else len(bits)
    return [f"1'b{bit.lower()}" for bit in bits.rjust(width, "0")[-width:]]


def select_bits(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            return select_bits(name, *self.ranges[name])
        return [name]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return ("end", None)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise ParseError(f"{self.path}: expected '{value or 'more'}' at token {self.position}, found '{token[1]}'")
        self.position += 1
        return token[1]

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = self.module()
            if module.name in found:
                raise ParseError(f"{self.path}: module {module.name} is defined twice")
            found[module.name] = module
        return found

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.take())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                bounds = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()
                    if bounds:
                        module.ranges[name] = bounds
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise ParseError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                module.instances.append(self.instance(module, word))

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            raise ParseError(f"{self.path}: parameters on an instance of {cell} in {module.name}")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return cell, name, pins

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        if kind != "name":
            raise ParseError(f"{self.path}: unexpected '{value}' in an expression of {module.name}")
        name = self.take()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        return select_bits(name, high, low)


# Flat netlist

class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = self.parent.setdefault(net, net)
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # a constant stays the name of its net
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second


class Design:
    def __init__(self, modules, top, roles, opaque):
        self.modules = modules
        self.top = modules[top]
        self.roles = roles
        self.opaque = opaque
        self.nets = Nets()
        self.cells = []
        self.unknown = defaultdict(list)
        self.pinless = set()
        self.flatten(self.top, "")
        self.connect()

    def flatten(self, module, path):
        def local(net):
            return net if net.startswith("1'b") else path + net

        for left, right in module.assigns:
            self.nets.join(local(left), local(right))
        for cell, name, pins in module.instances:
            full = path + name
            if cell in self.modules:
                child = self.modules[cell]
                for pin, bits in pins.items():
                    if pin not in child.directions:
                        raise ParseError(f"{full}: {cell} has no port {pin}")
                    port_bits = child.bits(pin)
                    if bits and len(bits) != len(port_bits):
                        raise ParseError(f"{full}: {len(bits)} bits on {cell}.{pin} of {len(port_bits)}")
                    for outer, inner in zip(bits, port_bits):
                        self.nets.join(local(outer), full + "/" + inner)
                self.flatten(child, full + "/")
            elif cell in self.roles:
                role = self.roles[cell]
                connected = {}
                for pin, bits in pins.items():
                    if pin not in role["inputs"] | role["outputs"] or len(bits) > 1:
                        raise ParseError(f"{full}: {cell} has no pin {pin} of {len(bits)} bits")
                    if bits:
                        connected[pin] = local(bits[0])
                self.cells.append((full, cell, connected))
            elif cell in self.opaque:
                continue
            elif not any(pins.values()):
                self.pinless.add(cell)
            else:
                self.unknown[cell].append(full)

    def connect(self):
        self.loads = defaultdict(list)
        self.driver = {}
        self.multiple = []
        for index, (_, cell, pins) in enumerate(self.cells):
            outputs = self.roles[cell]["outputs"]
            for pin, net in pins.items():
                net = pins[pin] = self.nets.find(net)
                if pin not in outputs:
                    self.loads[net].append((index, pin))
                elif net in self.driver:
                    self.multiple.append(net)
                else:
                    self.driver[net] = (index, pin)
        self.port_of = defaultdict(list)
        for port in self.top.ports:
            for bit in self.top.bits(port):
                net = self.nets.find(bit)
                if self.top.directions[port] == "input":
                    self.driver.setdefault(net, ("port", bit))
                else:
                    self.port_of[net].append(bit)

    def clock_root(self, net, cache):
        """Port behind a clock pin, through buffers, inverters and clock gates."""
        seen = []
        inverted = False
        while True:
            if net in cache:
                root, flip = cache[net]
                result = (root, flip ^ inverted)
                break
            seen.append((net, inverted))
            source = self.driver.get(net)
            if source is None:
                result = (f"undriven net {net}", False)
                break
            if source[0] == "port":
                result = (source[1], inverted)
                break
            name, cell, pins = self.cells[source[0]]
            role = self.roles[cell]
            if role["kind"] == "buffer":
                inverted ^= role["invert"]
                net = pins.get(role["input"])
            elif role["kind"] == "gate":
                net = pins.get(role["clock"])
            else:
                net = None
            if net is None or len(seen) > 1000:
                result = (f"{cell} {name}", inverted)
                break
        for step, flip in seen:
            cache[step] = (result[0], result[1] ^ flip)
        return result

    def reach(self, start, inverted):
        """SI pins and scan_out ports that a net drives through buffers and inverters."""
        found = []
        pending = [(start, inverted, 0)]
        visited = set()
        while pending:
            net, inverted, buffers = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for bit in self.port_of.get(net, []):
                if bit.startswith("scan_out["):
                    found.append(("port", bit, inverted, buffers))
            for index, pin in self.loads.get(net, []):
                _, cell, pins = self.cells[index]
                role = self.roles[cell]
                if role["kind"] == "scan" and pin == "SI":
                    found.append(("flop", index, inverted, buffers))
                elif role["kind"] == "buffer" and pin == role["input"] and role["output"] in pins:
                    pending.append((pins[role["output"]], inverted ^ role["invert"], buffers + 1))
        return found

    def stray_loads(self, start):
        """Pins other than SI that a net drives through buffers and inverters."""
        stray = []
        pending = [start]
        visited = set()
        while pending:
            net = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for index, pin in self.loads.get(net, []):
                name, cell, pins = self.cells[index]
                role = self.roles[cell]
                if role["kind"] == "scan" and pin == "SI":
                    continue
                if role["kind"] == "buffer" and pin == role["input"] and role["output"] in pins:
                    pending.append(pins[role["output"]])
                    continue
                stray.append(f"{name}/{pin}")
        return stray

    def buffered_root(self, net):
        """Port behind a net through buffers and inverters, and whether it is inverted."""
        inverted = False
        for _ in range(1000):
            source = self.driver.get(net)
            if source is None:
                return f"undriven net {net}", inverted
            if source[0] == "port":
                return source[1], inverted
            name, cell, pins = self.cells[source[0]]
            role = self.roles[cell]
            if role["kind"] != "buffer" or role["input"] not in pins:
                return f"{cell} {name}", inverted
            inverted ^= role["invert"]
            net = pins[role["input"]]
        return f"a loop of buffers at {net}", inverted

    def trace(self, chain):
        """Flops of one chain in shift order, its inversion, its buffers and what broke it."""
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        flops = []
        on_chain = set()
        inverted = False
        buffers = 0
        net = self.nets.find(start)
        while True:
            found = self.reach(net, inverted)
            where = f"after {self.cells[flops[-1]][0]} ({len(flops)} flops)" if flops else f"at {start}"
            if not found:
                return flops, inverted, buffers, f"broken {where}: reaches no SI pin and no scan_out port"
            if len(found) > 1:
                names = sorted(self.cells[item[1]][0] if item[0] == "flop" else item[1] for item in found)
                return flops, inverted, buffers, f"fork {where}: reaches {', '.join(names[:4])}"
            kind, target, inverted, hops = found[0]
            buffers += hops
            if kind == "port":
                if target != end:
                    return flops, inverted, buffers, f"ends on {target} instead of {end}"
                return flops, inverted, buffers, None
            if target in on_chain:
                return flops, inverted, buffers, f"loop {where}: back to {self.cells[target][0]}"
            flops.append(target)
            on_chain.add(target)
            name, cell, pins = self.cells[target]
            role = self.roles[cell]
            inverted ^= role["invert"]
            net = pins.get(role["output"])
            if net is None:
                return flops, inverted, buffers, f"broken at {name}: {role['output']} is not connected"


def write_include(path, lengths, inverts):
    lines = [
        "// Generated by tests/scan/scan_chains.py",
        f"`define SCAN_CHAINS {len(lengths)}",
        f"`define SCAN_LONGEST {max(lengths + [1])}",
        "",
        "function automatic int expected_length(input int chain);",
        "  case (chain)",
    ]
    lines += [f"    {index}: return {length};" for index, length in enumerate(lengths)]
    lines += ["    default: return 0;", "  endcase", "endfunction", ""]
    lines += ["function automatic bit expected_invert(input int chain);", "  case (chain)"]
    lines += [f"    {index}: return 1'b{int(invert)};" for index, invert in enumerate(inverts)]
    lines += ["    default: return 1'b0;", "  endcase", "endfunction", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--models", action="append", default=[], help="Verilog file of simulation models")
    parser.add_argument("--opaque", action="append", default=[], help="macro that the trace skips")
    parser.add_argument("--clock", action="append", default=[], help="CHAIN=PORT or FIRST-LAST=PORT")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--include", required=True, help="testbench include to write")
    parser.add_argument("--stubs", required=True, help="empty modules for physical-only cells, to write")
    args = parser.parse_args()

    # Read
    try:
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells)
        roles = classify(cells)
        modules = {}
        for path in args.netlist:
            found = Parser(tokenize(Path(path).read_text(), path), path).modules()
            if not found:
                raise ParseError(f"{path}: no module")
            twice = set(found) & set(modules)
            if twice:
                raise ParseError(f"{path}: module {twice.pop()} is defined twice")
            modules.update(found)
        if args.top not in modules:
            raise ParseError(f"no module {args.top} in {', '.join(args.netlist)}")
        design = Design(modules, args.top, roles, set(args.opaque))
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"scan: cannot read the netlist: {error}")
        return 2

    problems = []

    # Models
    for cell, names in sorted(design.unknown.items()):
        problems.append(f"no Liberty cell {cell} ({len(names)} instances, first {names[0]})")
    defined = set(modules)
    for path in args.models:
        defined |= set(re.findall(r"^\s*module\s+\\?([A-Za-z0-9_$]+)", Path(path).read_text(), re.M))
    used = {cell for _, cell, _ in design.cells}
    used |= {cell for module in modules.values() for cell, _, _ in module.instances if cell in args.opaque}
    missing = sorted(used - defined)
    if missing:
        problems.append(f"no simulation model for {', '.join(missing)}")
    stubs = sorted(design.pinless - defined)
    Path(args.stubs).write_text("".join(f"module {cell}();\nendmodule\n" for cell in stubs))
    if design.multiple:
        problems.append(f"{len(design.multiple)} nets with more than one driver, first {design.multiple[0]}")

    # Expected clocks
    expected_clock = {}
    for word in args.clock:
        chains, _, port = word.partition("=")
        first, _, last = chains.partition("-")
        for chain in range(int(first), int(last or first) + 1):
            expected_clock[chain] = port

    # Chains
    scan_flops = {index for index, (_, cell, _) in enumerate(design.cells) if roles[cell]["kind"] == "scan"}
    owner = {}
    lengths, inverts = [], []
    cache = {}
    print(f"scan: {args.top}, {len(design.cells)} cells, {len(scan_flops)} scan flops, {args.chains} chains")
    print(f"scan: {'chain':>5} {'flops':>6} {'buffers':>7} {'invert':>6}  {'clock':<10} last flop")
    for chain in range(args.chains):
        flops, inverted, buffers, problem = design.trace(chain)
        clocks = set()
        for index in flops:
            name, _, pins = design.cells[index]
            if index in owner:
                problems.append(f"{name} is on chains {owner[index]} and {chain}")
            owner.setdefault(index, chain)
            root, flip = design.clock_root(pins["CLK"], cache) if "CLK" in pins else ("no clock", False)
            clocks.add(("~" if flip else "") + root)
        clock = " ".join(sorted(clocks)) or "-"
        last = design.cells[flops[-1]][0] if flops else "-"
        print(f"scan: {chain:>5} {len(flops):>6} {buffers:>7} {int(inverted):>6}  {clock:<10} {last}")

        if problem:
            problems.append(f"chain {chain}: {problem}")
        lengths.append(0 if problem else len(flops))
        inverts.append(inverted)
        if len(clocks) > 1:
            problems.append(f"chain {chain}: flops on more than one clock ({clock})")
        elif chain in expected_clock and clocks and clocks != {expected_clock[chain]}:
            problems.append(f"chain {chain}: clock {clock}, expected {expected_clock[chain]}")
        if flops and SYNC_FIRST_STAGE.search(last):
            problems.append(f"chain {chain}: ends on the synchroniser first stage {last}")

    off_chain = sorted(design.cells[index][0] for index in scan_flops - set(owner))
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain, first {', '.join(off_chain[:3])}")
    print(f"scan: {len(owner)} of {len(scan_flops)} scan flops on chains")
    plain = sorted(name for name, cell, _ in design.cells if roles[cell]["kind"] == "flop")
    if plain:
        print(f"scan: {len(plain)} flops without scan, first {plain[0]}")

    # Test ports
    # Functional mode holds scan_en low and does not time the scan_in ports. That holds
    # only while each scan_in port reaches SI pins alone and every SE pin follows scan_en.
    for chain in range(args.chains):
        stray = design.stray_loads(design.nets.find(f"scan_in[{chain}]"))
        if stray:
            problems.append(f"scan_in[{chain}] reaches {len(stray)} pins besides SI, first {stray[0]}")
    enables = defaultdict(list)
    for index in sorted(scan_flops):
        name, _, pins = design.cells[index]
        root, inverted = design.buffered_root(pins["SE"]) if "SE" in pins else ("no net", False)
        enables[("~" if inverted else "") + root].append(name)
    for root, names in sorted(enables.items()):
        if root != "scan_en":
            problems.append(f"{len(names)} SE pins on {root}, not scan_en, first {names[0]}")
    print(f"scan: SE pins on scan_en: {len(enables.get('scan_en', []))} of {len(scan_flops)}")

    write_include(args.include, lengths, inverts)
    for problem in problems:
        print(f"scan: ERROR {problem}")
    print(f"scan: chain structure {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
