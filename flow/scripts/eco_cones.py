#!/usr/bin/env python3
"""Changed fan-in cones between two synthesized netlists"""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$")
PIN_CONNECTION = re.compile(r"\.([A-Za-z_][\w]*)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)")


def fail(message):
    sys.exit(f"eco_cones: {message}")


def family(master):
    """Cell function without drive and flavour, so that a resized gate matches"""
    match = re.match(r"^([A-Z0-9]+?)x(p|\d)", master)
    return match.group(1) if match else master


def database_name(name):
    """Instance name as the layout database spells it"""
    return name.replace("[", "\\[").replace("]", "\\]")


def read_lef_pins(paths):
    """Direction of every pin of every macro in the LEF files"""
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";").upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def read_liberty_functions(paths):
    """Boolean function of every output pin, as a Python expression over the input pins"""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


class Netlist:
    """A flat gate-level netlist of one module"""

    def __init__(self, path, pins):
        self.path = path
        self.ports = {}  # port bit -> INPUT or OUTPUT
        self.cells = {}  # name -> master
        self.connections = {}  # name -> {pin: net}
        self.driver = {}  # net -> (cell, pin) or ("port", name)
        self.loads = defaultdict(list)  # net -> [(cell, pin)]
        self.widths = {}
        self.pins = pins
        self.read()

    def read(self):
        text = Path(self.path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "wire", "inout"):
                self.declare(words[0], words[1])
            elif words[0] == "assign":
                fail(f"{self.path}: assign statements are not handled: {statement[:80]}")
            else:
                self.instance(statement)
        for cell, connections in self.connections.items():
            master = self.cells[cell]
            directions = self.pins.get(master)
            if directions is None:
                fail(f"{self.path}: no LEF for {master} ({cell})")
            for pin, net in connections.items():
                direction = directions.get(pin)
                if direction is None:
                    fail(f"{self.path}: {master} has no pin {pin} ({cell})")
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (cell, pin)
                else:
                    self.loads[net].append((cell, pin))
        for port, direction in self.ports.items():
            if direction == "INPUT":
                self.driver[port] = ("port", port)

    def declare(self, kind, text):
        match = re.match(r"^\[(\d+):(\d+)\]\s*(.*)$", text.strip())
        if match:
            high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
            bits = range(min(high, low), max(high, low) + 1)
        else:
            names, bits = text.strip(), None
        for name in names.split(","):
            name = self.net_name(name.strip())
            if bits is not None:
                self.widths[name] = list(bits)
            if kind in ("input", "output"):
                for bit in [name] if bits is None else [f"{name}[{index}]" for index in bits]:
                    self.ports[bit] = kind.upper()

    @staticmethod
    def net_name(token):
        token = token.strip()
        if token.startswith("\\"):
            return token[1:].strip()
        return token

    def expression(self, text):
        text = text.strip()
        if text.startswith("{"):
            return [net for item in text[1:-1].split(",") for net in self.expression(item)]
        if re.match(r"^\d+'[bh][01]+$", text):
            fail(f"{self.path}: constant connection {text} is not handled")
        name = self.net_name(text)
        if name in self.widths:
            return [f"{name}[{index}]" for index in reversed(self.widths[name])]
        return [name]

    def instance(self, statement):
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            fail(f"{self.path}: unread statement: {statement[:80]}")
        master, name, body = match.group(1), self.net_name(match.group(2)), match.group(3)
        if name in self.cells:
            fail(f"{self.path}: cell {name} appears twice")
        self.cells[name] = master
        connections = {}
        directions = self.pins.get(master, {})
        for pin, expression in PIN_CONNECTION.findall(body):
            nets = self.expression(expression)
            if len(nets) == 1 and pin in directions:
                connections[pin] = nets[0]
                continue
            for index, net in enumerate(nets):
                connections[f"{pin}[{len(nets) - 1 - index}]"] = net
        self.connections[name] = connections

    def is_source(self, cell):
        master = self.cells[cell]
        return bool(SEQUENTIAL.match(master)) or master not in GATES

    def endpoints(self):
        """Every pin where a cone ends: register and macro inputs, and output ports"""
        points = {}
        for cell, connections in self.connections.items():
            if not self.is_source(cell):
                continue
            directions = self.pins[self.cells[cell]]
            for pin, net in connections.items():
                if directions.get(pin) == "OUTPUT" or (self.cells[cell].startswith("DFF") and pin == "CLK"):
                    continue
                if self.cells[cell].startswith("ICG") and pin == "CLK":
                    continue
                points[(cell, pin)] = net
        for port, direction in self.ports.items():
            if direction == "OUTPUT":
                points[("port", port)] = port
        return points


GATES = set()


class Cones:
    """Structural hash of the cone behind every net, down to registers, ports, macros and ties"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.digests = {}

    def digest(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.digests:
                stack.pop()
                continue
            inputs = self.inputs(current)
            missing = [item for item in inputs if item not in self.digests]
            if missing:
                if len(stack) > 100000:
                    fail(f"{self.netlist.path}: loop through {current}")
                stack.extend(missing)
                continue
            stack.pop()
            self.digests[current] = self.node(current)
        return self.digests[net]

    def inputs(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] == "port" or self.netlist.is_source(driver[0]):
            return []
        cell = driver[0]
        master = self.netlist.cells[cell]
        directions = self.netlist.pins[master]
        return [other for pin, other in self.netlist.connections[cell].items() if directions.get(pin) != "OUTPUT"]

    def node(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return self.hash("undriven")
        if driver[0] == "port":
            return self.hash("port", driver[1])
        cell, pin = driver
        master = self.netlist.cells[cell]
        if self.netlist.is_source(cell):
            return self.hash("source", cell, pin)
        kind = family(master)
        directions = self.netlist.pins[master]
        pairs = sorted((input_pin, self.digests[other]) for input_pin, other
                       in self.netlist.connections[cell].items() if directions.get(input_pin) != "OUTPUT")
        if kind == "BUF":
            return pairs[0][1]
        if SYMMETRIC.match(kind):
            return self.hash(kind, pin, *sorted(digest for _, digest in pairs))
        return self.hash(kind, pin, *[f"{input_pin}={digest}" for input_pin, digest in pairs])

    @staticmethod
    def hash(*parts):
        return hashlib.blake2b("\0".join(parts).encode(), digest_size=12).hexdigest()


class Signatures:
    """Values of every net under one set of random stimuli, the same for both netlists.

    Each source gets 4,096 bits in sixteen blocks of ones densities from
    1/64 to 63/64. Equal values only propose a pair of nets: a change that
    shows in one state of many (a status that needs every overflow flag set,
    say) passes any such stimuli, so the decision diagrams decide.
    """

    DENSITIES = ((0, 0), (0, 0), (0, 0), (0, 0), (1, 0), (0, 1), (2, 0), (0, 2),
                 (3, 0), (0, 3), (4, 0), (0, 4), (5, 0), (0, 5), (0, 5), (0, 5))
    WIDTH = 256 * len(DENSITIES)
    MASK = (1 << WIDTH) - 1

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.values = {}

    @classmethod
    def stimulus(cls, key):
        generator = random.Random(hashlib.sha256(key.encode()).digest())
        value = 0
        for ands, ors in cls.DENSITIES:
            word = generator.getrandbits(256)
            for _ in range(ands):
                word &= generator.getrandbits(256)
            for _ in range(ors):
                word |= generator.getrandbits(256)
            value = (value << 256) | word
        return value

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            if driver[0] == "port":
                self.values[current] = self.stimulus("port:" + driver[1])
                stack.pop()
                continue
            cell, pin = driver
            if self.netlist.is_source(cell):
                self.values[current] = self.stimulus(f"source:{cell}:{pin}")
                stack.pop()
                continue
            master = self.netlist.cells[cell]
            directions = self.netlist.pins[master]
            inputs = {input_pin: other for input_pin, other in self.netlist.connections[cell].items()
                      if directions.get(input_pin) != "OUTPUT"}
            missing = [other for other in inputs.values() if other not in self.values]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                fail(f"{self.netlist.path}: no function for {master}/{pin}")
            scope = {input_pin: self.values[other] for input_pin, other in inputs.items()}
            self.values[current] = eval(function, {}, scope) & self.MASK
        return self.values[net]


class TooLarge(Exception):
    pass


class Diagrams:
    """Reduced ordered decision diagrams of cones whose values are too rare to compare by stimuli"""

    LIMIT = 200000

    def __init__(self):
        self.budget = self.LIMIT
        self.nodes = [None, None]
        self.unique = {}
        self.cache = {}
        self.order = {}

    def variable(self, key):
        if key not in self.order:
            self.order[key] = len(self.order)
        return self.make(self.order[key], 0, 1)

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        node = self.unique.get(key)
        if node is None:
            if len(self.nodes) > self.budget:
                raise TooLarge()
            node = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = node
        return node

    def level(self, node):
        return self.nodes[node][0] if node > 1 else len(self.order) + 1

    def apply(self, operation, left, right):
        if operation == "and":
            if left == 0 or right == 0:
                return 0
            if left == 1:
                return right
            if right == 1 or left == right:
                return left
        elif operation == "or":
            if left == 1 or right == 1:
                return 1
            if left == 0:
                return right
            if right == 0 or left == right:
                return left
        else:
            if right == 0:
                return 1 - left if left <= 1 else self.negate(left)
        if left > right:
            left, right = right, left
        key = (operation, left, right)
        if key in self.cache:
            return self.cache[key]
        level = min(self.level(left), self.level(right))
        left_low, left_high = self.branches(left, level)
        right_low, right_high = self.branches(right, level)
        result = self.make(level, self.apply(operation, left_low, right_low), self.apply(operation, left_high, right_high))
        self.cache[key] = result
        return result

    def negate(self, node):
        if node <= 1:
            return 1 - node
        key = ("not", node, 0)
        if key in self.cache:
            return self.cache[key]
        level, low, high = self.nodes[node]
        result = self.make(level, self.negate(low), self.negate(high))
        self.cache[key] = result
        return result

    def branches(self, node, level):
        if node > 1 and self.nodes[node][0] == level:
            return self.nodes[node][1], self.nodes[node][2]
        return node, node


class Function:
    """A decision diagram node that the cells' expressions can combine"""

    def __init__(self, diagrams, node):
        self.diagrams = diagrams
        self.node = node

    def wrap(self, other):
        return other.node if isinstance(other, Function) else int(other)

    def __and__(self, other):
        return Function(self.diagrams, self.diagrams.apply("and", self.node, self.wrap(other)))

    def __or__(self, other):
        return Function(self.diagrams, self.diagrams.apply("or", self.node, self.wrap(other)))

    __rand__ = __and__
    __ror__ = __or__

    def __invert__(self):
        return Function(self.diagrams, self.diagrams.negate(self.node))


def cone_function(netlist, functions, diagrams, net, memo):
    """Decision diagram of a net, over the sources of its cone"""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        driver = netlist.driver.get(current)
        if driver is None:
            memo[current] = 0
        elif driver[0] == "port":
            memo[current] = diagrams.variable("port:" + driver[1])
        elif netlist.is_source(driver[0]):
            memo[current] = diagrams.variable(f"source:{driver[0]}:{driver[1]}")
        else:
            cell, pin = driver
            master = netlist.cells[cell]
            directions = netlist.pins[master]
            inputs = {input_pin: other for input_pin, other in netlist.connections[cell].items()
                      if directions.get(input_pin) != "OUTPUT"}
            missing = [other for other in inputs.values() if other not in memo]
            if missing:
                stack.extend(missing)
                continue
            scope = {input_pin: Function(diagrams, memo[other]) for input_pin, other in inputs.items()}
            result = eval(functions[master][pin], {}, scope)
            memo[current] = result.node if isinstance(result, Function) else int(result)
        stack.pop()
    return memo[net]


def quote(*fields):
    return " ".join("{" + str(field) + "}" for field in fields)


def main():
    parser = argparse.ArgumentParser(description="List what the ECO copies, reconnects and removes in the layout.")
    parser.add_argument("base", help="synthesized netlist of the layout")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the layout, for the cells it still holds")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell views with the functions")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    pins = read_lef_pins(args.lef)
    for master in pins:
        if not SEQUENTIAL.match(master) and re.match(r"^[A-Z0-9]+x(p|\d).*_ASAP7_75t_", master):
            GATES.add(master)
    base = Netlist(args.base, pins)
    patched = Netlist(args.patched, pins)
    layout_cells = set(re.findall(r"^\s*\S+\s+\\?(\S+)\s*\(", Path(args.layout).read_text(), flags=re.M))
    print(f"eco_cones: base {len(base.cells)} cells, patched {len(patched.cells)} cells, layout {len(layout_cells)}")
    if set(base.ports) != set(patched.ports):
        fail("the patched netlist has other ports: " + " ".join(sorted(set(base.ports) ^ set(patched.ports))[:10]))

    functions = read_liberty_functions(args.liberty)
    base_cones = Cones(base)
    patched_cones = Cones(patched)
    base_values = Signatures(base, functions)
    patched_values = Signatures(patched, functions)

    # Prove rare cones equal by their decision diagrams, with one variable order for both netlists
    diagrams = Diagrams()
    base_memo, patched_memo = {}, {}

    def same_function(base_net, patched_net):
        diagrams.budget = len(diagrams.nodes) + diagrams.LIMIT
        try:
            return cone_function(base, functions, diagrams, base_net, base_memo) == \
                cone_function(patched, functions, diagrams, patched_net, patched_memo)
        except TooLarge:
            return False

    # Index the base nets that the layout can still give, by cone and by value
    available = {}
    by_value = defaultdict(list)
    for net, driver in base.driver.items():
        if driver[0] != "port" and (database_name(driver[0]) not in layout_cells and driver[0] not in layout_cells):
            continue
        if driver[0] != "port" and family(base.cells[driver[0]]) == "BUF":
            continue
        digest = base_cones.digest(net)
        source = ("port", driver[1]) if driver[0] == "port" else driver
        if digest not in available:
            available[digest] = source
        value = base_values.value(net)
        if 0 < value < base_values.MASK:
            by_value[value].append((source, net))

    # Pair the registers and blocks by name
    base_sources = {cell for cell in base.cells if base.is_source(cell)}
    patched_sources = {cell for cell in patched.cells if patched.is_source(cell)}
    added = sorted(patched_sources - base_sources)
    added_set = set(added)
    removed = sorted(base_sources - patched_sources)
    for cell in added + removed:
        master = (patched.cells.get(cell) or base.cells[cell])
        if not master.startswith("DFF"):
            fail(f"{cell} ({master}) is added or removed, and only flip-flops may be")
    for cell in sorted(base_sources & patched_sources):
        if family(base.cells[cell]) != family(patched.cells[cell]):
            fail(f"{cell} changes from {base.cells[cell]} to {patched.cells[cell]}")

    # Find the endpoints whose cones differ
    base_ends = base.endpoints()
    patched_ends = patched.endpoints()
    changed = []
    for point, net in sorted(patched_ends.items()):
        if point in base_ends:
            if base_cones.digest(base_ends[point]) == patched_cones.digest(net):
                continue
            if base_values.value(base_ends[point]) == patched_values.value(net) and same_function(base_ends[point], net):
                continue
        changed.append((point, net))
    print(f"eco_cones: {len(changed)} of {len(patched_ends)} endpoints changed, "
          f"{len(added)} registers added, {len(removed)} removed")

    # Copy each changed cone down to the nets that the layout already has
    lines = []
    new_nets = {}
    copied = {}
    order = []

    def reference(net):
        driver = patched.driver.get(net)
        if driver is None:
            fail(f"{args.patched}: undriven net {net} in a changed cone")
        if driver[0] != "port" and family(patched.cells[driver[0]]) == "BUF" and not patched.is_source(driver[0]):
            master = patched.cells[driver[0]]
            source = [other for pin, other in patched.connections[driver[0]].items()
                      if pins[master].get(pin) != "OUTPUT"]
            return reference(source[0])
        if driver[0] == "port":
            return quote("port", driver[1])
        if driver[0] in added_set:
            return quote("net", new_net(driver[0], driver[1]))
        digest = patched_cones.digest(net)
        value = patched_values.value(net)
        match = available.get(digest)
        if match is None and by_value.get(value):
            module = driver[0].split(".")[0]
            candidates = sorted(by_value[value], key=lambda item: item[0][0].split(".")[0] != module)
            match = next((item[0] for item in candidates[:4] if same_function(item[1], net)), None)
        if match is not None:
            cell, pin = match
            if cell == "port":
                return quote("port", pin)
            return quote("pin", database_name(cell), pin)
        if patched.is_source(driver[0]):
            fail(f"{driver[0]}/{driver[1]} is in no cone of the layout")
        copy(driver[0])
        return quote("net", new_net(driver[0], driver[1]))

    def new_net(cell, pin):
        key = (cell, pin)
        if key not in new_nets:
            new_nets[key] = f"{args.prefix}n{len(new_nets)}"
        return new_nets[key]

    def copy(cell):
        if cell in copied:
            return
        copied[cell] = args.prefix + database_name(cell)
        master = patched.cells[cell]
        connections = {}
        for pin, net in patched.connections[cell].items():
            if pins[master].get(pin) == "OUTPUT":
                connections[pin] = quote("net", new_net(cell, pin))
            else:
                connections[pin] = None
        for pin, net in patched.connections[cell].items():
            if connections[pin] is None:
                connections[pin] = reference(net)
        order.append((cell, master, connections))

    endpoint_lines = []
    for (cell, pin), net in changed:
        target = reference(net)
        if cell == "port":
            endpoint_lines.append(f"{quote('port', pin)} {target}")
        elif cell in added_set:
            continue
        else:
            endpoint_lines.append(f"{quote('pin', database_name(cell), pin)} {target}")

    register_lines = []
    clock_groups = {}
    for cell in added:
        master = patched.cells[cell]
        connections = patched.connections[cell]
        clock = patched_cones.digest(connections["CLK"])
        if clock not in clock_groups:
            clock_groups[clock] = [other for other in sorted(base_sources & patched_sources)
                                   if base.cells[other].startswith("DFF") and other in layout_cells
                                   and base_cones.digest(base.connections[other]["CLK"]) == clock]
            if not clock_groups[clock]:
                fail(f"{cell}: no register of the layout has its clock")
        group = f"clock{list(clock_groups).index(clock)}"
        register_lines.append(quote("register", database_name(cell), master, new_net(cell, "QN"),
                                    reference(connections["D"])) + " {" + group + "}")
    group_lines = [quote("clock", f"clock{index}") + " {" + " ".join(
        "{" + database_name(peer) + "}" for peer in peers) + "}" for index, peers in enumerate(clock_groups.values())]

    lines.append("# cells")
    for cell, master, connections in order:
        lines.append(quote("cell", copied[cell], master) + " {" + " ".join(
            f"{{{pin} {target}}}" for pin, target in sorted(connections.items())) + "}")
    lines.append("# registers and the registers of their clocks")
    lines.extend(group_lines)
    lines.extend(register_lines)
    lines.append("# removed")
    lines.extend(quote("removed", database_name(cell)) for cell in removed)
    lines.append("# endpoints")
    lines.extend(quote("endpoint") + " " + line for line in endpoint_lines)
    args.out.write_text("\n".join(lines) + "\n")

    modules = defaultdict(int)
    for cell, _, _ in order:
        modules[cell.split(".")[0] if "." in cell else "top"] += 1
    print(f"eco_cones: {len(order)} gates to copy ({', '.join(f'{count} in {module}' for module, count in sorted(modules.items()))}), "
          f"{len(endpoint_lines)} endpoints to reconnect, {len(new_nets)} new nets")
    for cell in added:
        print(f"eco_cones: new register {cell}")
    for cell in removed:
        print(f"eco_cones: removed register {cell}")
    print(f"eco_cones: wrote {args.out}")


if __name__ == "__main__":
    main()
