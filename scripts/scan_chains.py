#!/usr/bin/env python3
# Scan chain trace

import argparse
import json
import re
import sys
import time
from collections import defaultdict

BUFFER_CELL = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(L|R|SL)$")
INVERTER_CELL = re.compile(r"^INVx(\d+|p33|p67)_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP_CELL = re.compile(r"^SDFHx\d_ASAP7_75t_(L|R|SL)$")
LOCKUP_LATCH_CELL = re.compile(r"^DLLx\d_ASAP7_75t_(L|R|SL)$")

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|([A-Za-z_][\w$]*)|(.)",
    re.S,
)


class NetlistError(Exception):
    pass


def progress(message):
    print(f"scan_chains: {message}", flush=True)


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, constant, number, word, symbol = match.groups()
        if escaped:
            tokens.append(("id", escaped[1:]))
        elif constant:
            tokens.append(("const", constant))
        elif number:
            tokens.append(("num", int(number)))
        elif word:
            tokens.append(("id", word))
        elif symbol:
            if symbol in "`#":
                raise NetlistError(f"{path}: unsupported text '{symbol}' in a netlist")
            tokens.append(("sym", symbol))
    return tokens


def constant_bits(text):
    width, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base != "b":
        value = int(digits, {"o": 8, "d": 10, "h": 16}[base])
        digits = format(value, "b")
    size = int(width) if width else len(digits)
    digits = digits.rjust(size, "0")[-size:]
    return [f"1'b{bit}" for bit in digits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        if self.position >= len(self.tokens):
            return ("eof", None)
        return self.tokens[self.position]

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            raise NetlistError(f"{self.path}: expected {value or kind}, found '{token[1]}' at token {self.position}")
        self.position += 1
        return token

    def accept(self, value):
        if self.peek()[1] == value and self.peek()[0] == "sym":
            self.position += 1
            return True
        return False

    def modules(self):
        found = {}
        while self.peek()[0] != "eof":
            keyword = self.take("id")[1]
            if keyword != "module":
                raise NetlistError(f"{self.path}: expected module, found '{keyword}'")
            module = self.module()
            found[module.name] = module
        return found

    def range(self):
        self.take("sym", "[")
        msb = self.take("num")[1]
        self.take("sym", ":")
        lsb = self.take("num")[1]
        self.take("sym", "]")
        return msb, lsb

    def module(self):
        module = Module(self.take("id")[1])
        if self.accept("("):
            while not self.accept(")"):
                token = self.take()
                if token[0] == "id" and token[1] not in ("input", "output", "inout", "wire"):
                    module.ports.append(token[1])
        self.take("sym", ";")
        while True:
            word = self.take("id")[1]
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("sym", "=")
                right = self.expression(module)
                self.take("sym", ";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        if self.peek()[1] == "wire":
            self.take()
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take("id")[1]
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if not self.accept(","):
                break
        self.take("sym", ";")

    def expression(self, module):
        token = self.take()
        if token == ("sym", "{"):
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.accept("}"):
                    return bits
                self.take("sym", ",")
        if token[0] == "const":
            return constant_bits(token[1])
        if token[0] != "id":
            raise NetlistError(f"{self.path}: unparsed connection '{token[1]}' in {module.name}")
        name = token[1]
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("sym", "[")
        high = self.take("num")[1]
        if self.accept(":"):
            low = self.take("num")[1]
            self.take("sym", "]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("sym", "]")
        return [f"{name}[{high}]"]

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}: parameters on an instance of {cell} in {module.name}")
        name = self.take("id")[1]
        pins = {}
        self.take("sym", "(")
        while not self.accept(")"):
            self.take("sym", ".")
            pin = self.take("id")[1]
            self.take("sym", "(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take("sym", ")")
            self.accept(",")
        self.take("sym", ";")
        module.instances.append((cell, name, pins))


def read_netlist(path):
    started = time.time()
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    modules = Parser(tokenize(text, path), path).modules()
    cells = sum(len(module.instances) for module in modules.values())
    progress(f"read {path}: {len(modules)} module(s), {cells} instances in {time.time() - started:.1f} s")
    return modules


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        try:
            handle = open(path)
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        with handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    base = pin.split("[")[0]
                    pins[macro].setdefault(base, [words[1].lower(), 0])
                    pins[macro][base][1] += 1
                elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
    progress(f"read pin directions of {len(pins)} cells from {len(paths)} LEF file(s)")
    return pins


class Level:
    """Connectivity of one module, with the chains of its own instances resolved."""

    def __init__(self, module, modules, lef_pins, chains, sub_results):
        self.module = module
        self.modules = modules
        self.chains = chains
        self.sub_results = sub_results
        self.alias = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.driver = {}
        self.loads = defaultdict(list)
        self.flops = []
        for port in module.ports:
            direction = module.directions.get(port)
            if direction is None:
                raise NetlistError(f"port {port} of {module.name} has no direction")
            for bit in module.bits(port):
                if direction == "input":
                    self.set_driver(bit, ("port", bit, None))
                else:
                    self.loads[self.root(bit)].append(("port", bit, None))
        for cell, name, pins in module.instances:
            if cell in modules:
                self.connect_module(modules[cell], name, pins)
            elif cell in lef_pins:
                self.connect_cell(cell, name, pins, lef_pins[cell])
            else:
                raise NetlistError(f"unknown cell {cell} ({name}) in {module.name}")
            if SCAN_FLOP_CELL.match(cell):
                self.flops.append(name)
        self.cells = {name: cell for cell, name, _ in module.instances}
        self.pins = {name: pins for _, name, pins in module.instances}

    def root(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def union(self, left, right):
        left = self.root(left)
        right = self.root(right)
        if left != right:
            self.alias[left] = right

    def set_driver(self, bit, source):
        net = self.root(bit)
        if net in self.driver and not net.startswith("1'b"):
            raise NetlistError(f"net {net} of {self.module.name} has two drivers: {self.driver[net][1]} and {source[1]}")
        self.driver[net] = source

    def connect_cell(self, cell, name, pins, lef):
        for pin, bits in pins.items():
            if pin not in lef:
                raise NetlistError(f"{name} ({cell}) has no pin {pin}")
            direction, width = lef[pin]
            if bits and len(bits) != width:
                raise NetlistError(f"{name}.{pin} has {len(bits)} bits for a {width}-bit pin")
            for index, bit in enumerate(bits):
                pin_bit = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                if direction == "output":
                    self.set_driver(bit, ("cell", name, pin_bit))
                else:
                    self.loads[self.root(bit)].append(("cell", name, pin_bit))

    def connect_module(self, child, name, pins):
        for pin, bits in pins.items():
            if pin not in child.directions:
                raise NetlistError(f"{name} ({child.name}) has no port {pin}")
            pin_bits = child.bits(pin)
            if bits and len(bits) != len(pin_bits):
                raise NetlistError(f"{name}.{pin} has {len(bits)} bits for a {len(pin_bits)}-bit port")
            for bit, pin_bit in zip(bits, pin_bits):
                if child.directions[pin] == "output":
                    self.set_driver(bit, ("block", name, pin_bit))
                else:
                    self.loads[self.root(bit)].append(("block", name, pin_bit))

    def net_of(self, instance, pin):
        bits = self.pins[instance].get(pin)
        if not bits:
            raise NetlistError(f"{instance}.{pin} is unconnected in {self.module.name}")
        return self.root(bits[0])

    def source_of(self, endpoint):
        """Walk back from a scan input through buffers and inverters to the element that feeds it."""
        net = self.root(endpoint)
        inversions = 0
        through = []
        while True:
            if net.startswith("1'b"):
                raise NetlistError(f"{endpoint} is tied to {net} through {len(through)} cells")
            source = self.driver.get(net)
            if source is None:
                raise NetlistError(f"net {net} before {endpoint} has no driver")
            kind, name, pin = source
            if kind in ("port", "block"):
                return source, inversions
            cell = self.cells[name]
            if SCAN_FLOP_CELL.match(cell) and pin == "QN":
                return source, inversions
            if LOCKUP_LATCH_CELL.match(cell) and pin == "Q":
                return source, inversions
            if BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
                if INVERTER_CELL.match(cell):
                    inversions += 1
                through.append(name)
                if len(through) > 10000:
                    raise NetlistError(f"buffer loop before {endpoint}")
                net = self.net_of(name, "A")
                continue
            raise NetlistError(f"{cell} {name} drives the scan path into {endpoint}")

    def trace(self, chain_count, allow_unchained):
        module = self.module.name
        endpoints = []
        for flop in self.flops:
            endpoints.append((("cell", flop, "SI"), self.net_of(flop, "SI")))
        for name, cell in self.cells.items():
            if LOCKUP_LATCH_CELL.match(cell):
                endpoints.append((("cell", name, "D"), self.net_of(name, "D")))
        for name in self.sub_results:
            bits = self.pins[name].get("scan_in")
            if not bits:
                raise NetlistError(f"scan_in of {name} is unconnected")
            pin_bits = self.modules[self.cells[name]].bits("scan_in")
            for chain in range(chain_count):
                pin_bit = f"scan_in[{chain}]"
                if pin_bit not in pin_bits:
                    raise NetlistError(f"{name} has no {pin_bit}")
                endpoints.append((("block", name, pin_bit), self.root(bits[pin_bits.index(pin_bit)])))
        for chain in range(chain_count):
            endpoints.append((("port", f"scan_out[{chain}]", None), self.root(f"scan_out[{chain}]")))

        # Link each source to the one scan input that it feeds
        successor = {}
        for endpoint, net in endpoints:
            source, inversions = self.source_of(net)
            if source in successor:
                first = successor[source][0][1]
                raise NetlistError(f"{source[1]} feeds two scan inputs, {first} and {endpoint[1]}")
            successor[source] = (endpoint, inversions)
        progress(f"{module}: {len(endpoints)} scan inputs linked to their sources")

        # Walk each chain from its scan input port
        on_chain = {}
        results = []
        for chain in range(chain_count):
            element = ("port", f"scan_in[{chain}]", None)
            length = 0
            inversions = 0
            flops = 0
            blocks = []
            while True:
                if element not in successor:
                    raise NetlistError(f"chain {chain} of {module} stops at {element[1]}, short of scan_out[{chain}]")
                endpoint, step_inversions = successor[element]
                inversions += step_inversions
                kind, name, pin = endpoint
                if kind == "port":
                    if name != f"scan_out[{chain}]":
                        raise NetlistError(f"chain {chain} of {module} ends at {name}")
                    break
                visit = f"{name}/{pin}" if kind == "block" else name
                if visit in on_chain:
                    other = on_chain[visit]
                    what = "a loop" if other == chain else f"also on chain {other}"
                    raise NetlistError(f"chain {chain} of {module} reaches {visit} again: {what}")
                on_chain[visit] = chain
                if kind == "block":
                    if pin != f"scan_in[{chain}]":
                        raise NetlistError(f"chain {chain} of {module} enters {name} at {pin}")
                    sub_chain = self.sub_results[name][chain]
                    blocks.append(name)
                    length += sub_chain["length"]
                    inversions += sub_chain["inversions"]
                    element = ("block", name, f"scan_out[{chain}]")
                    continue
                cell = self.cells[name]
                if SCAN_FLOP_CELL.match(cell):
                    length += 1
                    flops += 1
                    inversions += 1
                    element = ("cell", name, "QN")
                else:
                    element = ("cell", name, "Q")
            results.append({"chain": chain, "length": length, "own_flops": flops, "inversions": inversions,
                            "blocks": blocks})
            through = f", through {' '.join(blocks)}" if blocks else ""
            progress(f"{module}: chain {chain}: {length} flops ({flops} own), {inversions} inversions{through}")

        # Every own scan flop must lie on exactly one chain
        missing = [flop for flop in self.flops if flop not in on_chain]
        if missing and allow_unchained:
            progress(f"WARNING {module}: {len(missing)} scan flops are on no chain, allowed by --allow-unchained")
        elif missing:
            loops = [flop for flop in missing if successor.get(("cell", flop, "QN"), ((None, None),))[0][1] == flop]
            detail = f", {len(loops)} of them looped on their own QN" if loops else ""
            raise NetlistError(f"{len(missing)} scan flops of {module} are on no chain{detail}, such as {missing[0]}")
        return results


def trace_level(modules, top, lef_pins, chain_count, allow_unchained, cache):
    if top in cache:
        return cache[top]
    module = modules[top]
    sub_results = {}
    for cell, name, _ in module.instances:
        if cell in modules:
            sub_results[name] = trace_level(modules, cell, lef_pins, chain_count, False, cache)
    level = Level(module, modules, lef_pins, chain_count, sub_results)
    progress(f"{top}: {len(level.flops)} own scan flops, {len(sub_results)} block instance(s)")
    cache[top] = level.trace(chain_count, allow_unchained)
    return cache[top]


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate-level netlist.")
    parser.add_argument("netlists", nargs="+", help="netlist files, the top's first, then its blocks'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--json", required=True)
    parser.add_argument("--plusargs", help="also write the chains as simulator plusargs")
    parser.add_argument("--allow-unchained", action="store_true",
                        help="only warn of the top's own flops on no chain, for a top that is not yet stitched")
    args = parser.parse_args()

    try:
        modules = {}
        for path in args.netlists:
            for name, module in read_netlist(path).items():
                if name in modules:
                    raise NetlistError(f"module {name} is defined twice")
                modules[name] = module
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {' '.join(args.netlists)}")
        lef_pins = read_lef_pins(args.lef)
        chains = trace_level(modules, args.top, lef_pins, args.chains, args.allow_unchained, {})
    except NetlistError as error:
        print(f"scan_chains: FAIL: {error}", file=sys.stderr)
        return 1

    report = {"top": args.top, "netlists": args.netlists, "chains": chains}
    with open(args.json, "w") as handle:
        json.dump(report, handle, indent=2)
        handle.write("\n")
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            for chain in chains:
                handle.write(f"+scan_length{chain['chain']}={chain['length']}\n")
                handle.write(f"+scan_inversions{chain['chain']}={chain['inversions']}\n")
    lengths = [chain["length"] for chain in chains]
    progress(f"PASS {args.top}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all")
    progress(f"wrote {args.json}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
