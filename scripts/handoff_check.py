#!/usr/bin/env python3
"""Hand-off view checks"""

import argparse
import re
import sys
from pathlib import Path

# Point at which the corners' arcs are compared, in ps and fF
REFERENCE = {
    "input_net_transition": 20.0,
    "related_pin_transition": 20.0,
    "constrained_pin_transition": 20.0,
    "total_output_net_capacitance": 10.0,
}

DRIVER_COMMANDS = ("set_driving_cell", "set_drive")


class CheckError(Exception):
    pass


# Liberty
# -------

LIBERTY_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        if match.group(1) or match.group(2):
            continue
        yield match.group(3) or match.group(4) or match.group(5)


def parse_liberty(path):
    tokens = list(liberty_tokens(path.read_text()))
    root = Group("root", [])
    stack = [root]
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                stack.pop()
                index += 1
                continue
            if token == ";":
                index += 1
                continue
            name = token
            index += 1
            if tokens[index] == ":":
                stack[-1].attributes[name] = tokens[index + 1].strip('"')
                index += 2
                continue
            if tokens[index] != "(":
                raise CheckError(f"{path}: unexpected {tokens[index]!r} after {name}")
            args = []
            index += 1
            while tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(tokens[index].strip('"'))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(name, []).append(args)
    except IndexError as error:
        raise CheckError(f"{path}: the file ends inside a group") from error
    libraries = root.children("library")
    if len(libraries) != 1 or len(stack) != 1:
        raise CheckError(f"{path}: not one closed library group")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.split(",")]


def table_value(library, table, point):
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    template = templates.get(table.args[0]) if table.args else None
    variables = []
    indexes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}") if template else None
        if variable is None:
            break
        index = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
        variables.append(variable)
        indexes.append(numbers(index[0][0]))
    rows = [numbers(row) for row in table.attributes["values"][0]]
    if not variables:
        return rows[0][0]
    if len(variables) == 1:
        return interpolate(indexes[0], rows[0], point[variables[0]])
    column = [interpolate(indexes[1], row, point[variables[1]]) for row in rows]
    return interpolate(indexes[0], column, point[variables[0]])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    low = len(axis) - 2
    for position in range(len(axis) - 1):
        if x <= axis[position + 1]:
            low = position
            break
    fraction = (x - axis[low]) / (axis[low + 1] - axis[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def model_arcs(path):
    """Return the model's cell name, pins and arcs at the reference point.

    An arc is keyed by pin, related pin, timing type, side and table. The
    router's models hold early times in the groups with an sdf_cond.
    """
    library = parse_liberty(path)
    cells = library.children("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, not one")
    cell = cells[0]
    pins = cell.children("pin") + [pin for bus in cell.children("bus") for pin in bus.children("pin")]
    arcs = {}
    for pin in pins:
        for timing in pin.children("timing"):
            side = "early" if "sdf_cond" in timing.attributes else "late"
            for table in timing.groups:
                key = (pin.args[0], timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", ""),
                       side, table.kind)
                arcs[key] = table_value(library, table, REFERENCE)
    directions = {pin.args[0]: pin.attributes.get("direction", "") for pin in pins}
    return cell.args[0], directions, arcs


def sdc_drivers(path, seen=None):
    """Return the lines of an SDC, and of what it sources, that set a driver."""
    seen = set() if seen is None else seen
    if path in seen:
        return []
    seen.add(path)
    if not path.is_file():
        raise CheckError(f"missing constraints {path}")
    found = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] in DRIVER_COMMANDS:
            found.append(f"{path}:{number}: {line.strip()}")
        if words[0] == "source" and len(words) > 1:
            found += sdc_drivers(Path(words[-1]), seen)
    return found


def check_liberty(args):
    drivers = [line for sdc in args.sdc for line in sdc_drivers(sdc)]
    if drivers:
        raise CheckError("the models' constraints set a driver:\n  " + "\n  ".join(drivers))
    print(f"handoff_check: no driving cell in {', '.join(str(sdc) for sdc in args.sdc)}")

    models = {}
    for corner, path in (("slow", args.slow), ("typical", args.typical), ("fast", args.fast)):
        if not path.is_file() or path.stat().st_size == 0:
            raise CheckError(f"missing or empty model {path}")
        models[corner] = model_arcs(path)
        print(f"handoff_check: {path}: {len(models[corner][2])} tables on {len(models[corner][1])} pins")

    names = {model[0] for model in models.values()}
    if len(names) != 1:
        raise CheckError(f"the models name different cells: {sorted(names)}")
    if models["slow"][1] != models["fast"][1] or models["slow"][1] != models["typical"][1]:
        raise CheckError("the models differ in their pins")

    # Compare every clock-to-output arc across the corners
    problems = []
    compared = 0
    slow = models["slow"][2]
    outputs = [key for key in slow if key[2] in ("rising_edge", "falling_edge") and key[4] in ("cell_rise", "cell_fall")]
    if not outputs:
        raise CheckError(f"{args.slow} has no clock-to-output arc")
    for key in outputs:
        lacking = [corner for corner in ("typical", "fast") if key not in models[corner][2]]
        if lacking:
            problems.append(f"{'/'.join(key)}: not in the {' and '.join(lacking)} model")
            continue
        compared += 1
        fast = models["fast"][2][key]
        typical = models["typical"][2][key]
        if not fast < typical < slow[key]:
            problems.append(f"{'/'.join(key)}: fast {fast:.1f}, typical {typical:.1f}, slow {slow[key]:.1f} ps")
    for problem in problems[:20]:
        print(f"handoff_check: {problem}")
    if problems:
        raise CheckError(f"{len(problems)} clock-to-output arcs fail across the corners")

    # Show one output's arc at each corner
    pin = args.pin or sorted({key[0] for key in outputs})[0]
    shown = [key for key in outputs if key[0] == pin and key[3] == "late" and key[4] == "cell_rise"]
    if not shown:
        raise CheckError(f"no late clock-to-output arc on {pin}")
    key = shown[0]
    figures = ", ".join(f"{corner} {models[corner][2][key]:.1f}" for corner in ("slow", "typical", "fast"))
    print(f"handoff_check: {models['slow'][0]} {key[1]} to {pin}, late rise at 20 ps and 10 fF: {figures} ps")
    print(f"handoff_check: all {compared} clock-to-output tables are fastest at FF and slowest at SS")


# LEF
# ---

def lef_pins(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise CheckError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"USE\s+(\S+)\s*;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return float(size.group(1)), float(size.group(2)), pins


def def_pins(path):
    names = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.append(line.split()[1])
    if not names:
        raise CheckError(f"{path}: no PINS section")
    return names


def pin_edges(shapes, width, height):
    edges = set()
    for _, x0, y0, x1, y1 in shapes:
        if x0 <= 1e-6:
            edges.add("west")
        if x1 >= width - 1e-6:
            edges.add("east")
        if y0 <= 1e-6:
            edges.add("south")
        if y1 >= height - 1e-6:
            edges.add("north")
    return edges


def check_lef(args):
    width, height, pins = lef_pins(args.lef)
    expected = def_pins(args.def_file)
    missing = [name for name in expected if name not in pins]
    if missing:
        raise CheckError(f"{args.lef} lacks {len(missing)} of the layout's pins: {', '.join(missing[:10])}")
    print(f"handoff_check: {args.lef}: {width:g} by {height:g} um, all {len(expected)} pins of the layout")

    # Supply pins with straps across the die
    for name, use in (pair.split(":") for pair in args.supply):
        pin = pins.get(name)
        if not pin or pin["use"] != use:
            raise CheckError(f"{args.lef}: no {use} pin {name}")
        layers = {shape[0] for shape in pin["shapes"]}
        lacking = [layer for layer in args.supply_layers if layer not in layers]
        if lacking:
            raise CheckError(f"{args.lef}: {name} has no shape on {', '.join(lacking)}")
        straps = [shape for shape in pin["shapes"] if shape[0] == args.strap_layer and shape[4] - shape[2] >= height - 1e-3]
        if not straps:
            raise CheckError(f"{args.lef}: {name} has no {args.strap_layer} strap across the die")
        print(f"handoff_check: {name} ({use}) on {', '.join(sorted(layers))}, {len(straps)} {args.strap_layer} straps across the die")

    # Signal pins on their edges
    counts = {}
    problems = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        allowed = {args.clock_edge} if name in args.clocks else set(args.edges)
        edges = pin_edges(pin["shapes"], width, height)
        if not edges or not edges <= allowed:
            problems.append(f"{name} on {', '.join(sorted(edges)) or 'no edge'}")
        for edge in edges:
            counts[edge] = counts.get(edge, 0) + 1
    if problems:
        raise CheckError(f"{len(problems)} pins off their edges: {', '.join(problems[:10])}")
    print("handoff_check: signal pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))


# GDS
# ---

def cell_summary(layout, cell):
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return shapes, cell.child_instances(), str(cell.bbox())


def placements(layout, index, top, counted=None):
    counted = {} if counted is None else counted
    if index == top:
        return 1
    if index not in counted:
        total = 0
        for parent in layout.cell(index).each_parent_inst():
            instance = parent.inst()
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            total += size * placements(layout, parent.parent_cell_index(), top, counted)
        counted[index] = total
    return counted[index]


def check_gds(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(args.gds))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != args.top:
        names = ", ".join(cell.name for cell in tops[:5])
        raise CheckError(f"{args.gds}: {len(tops)} top cells ({names}), not {args.top} alone")
    top = tops[0]

    # The partition's layout, merged and placed
    copies = sum(1 for instance in top.each_inst() if layout.cell(instance.cell_index).name == args.block)
    block = layout.cell(args.block)
    if block is None or copies != args.copies:
        raise CheckError(f"{args.gds}: {copies} placed copies of {args.block}, not {args.copies}")
    block_layout = db.Layout()
    block_layout.read(str(args.block_gds))
    own = block_layout.cell(args.block)
    if own is None:
        raise CheckError(f"{args.block_gds} holds no {args.block}")
    merged = cell_summary(layout, block)
    if merged != cell_summary(block_layout, own):
        raise CheckError(f"{args.gds}: {args.block} differs from {args.block_gds}")
    print(f"handoff_check: {args.gds}: {copies} copies of {args.block}, {merged[0]} shapes and "
          f"{merged[1]} instances each, as in {args.block_gds}")

    # Every cell has a layout but the SRAM abstracts, which are empty
    allowed = re.compile(args.allow_empty)
    placed = {}
    for cell_index in top.called_cells():
        cell = layout.cell(cell_index)
        placed[cell.name] = cell
    empty = sorted(name for name, cell in placed.items() if cell.is_empty())
    unexpected = [name for name in empty if not allowed.fullmatch(name)]
    if unexpected:
        raise CheckError(f"{args.gds}: cells without layout: {', '.join(unexpected)}")
    for name in empty:
        print(f"handoff_check: {name}: {placements(layout, placed[name].cell_index(), top.cell_index())} "
              "placements of an empty cell, no shapes")
    print(f"handoff_check: {len(placed) - len(empty)} cells with layout, {len(empty)} empty")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views.")
    commands = parser.add_subparsers(dest="command", required=True)

    liberty = commands.add_parser("liberty", help="one level's models at SS, TT and FF")
    liberty.add_argument("--slow", type=Path, required=True)
    liberty.add_argument("--typical", type=Path, required=True)
    liberty.add_argument("--fast", type=Path, required=True)
    liberty.add_argument("--sdc", type=Path, nargs="+", required=True, help="constraints that the models were written with")
    liberty.add_argument("--pin", help="output whose arc is shown")

    lef = commands.add_parser("lef", help="a block abstract against its layout")
    lef.add_argument("lef", type=Path)
    lef.add_argument("--def", dest="def_file", type=Path, required=True)
    lef.add_argument("--edges", nargs="+", required=True)
    lef.add_argument("--clocks", nargs="*", default=[])
    lef.add_argument("--clock-edge", default="south")
    lef.add_argument("--supply", nargs="+", default=["VDD:POWER", "VSS:GROUND"])
    lef.add_argument("--supply-layers", nargs="+", required=True)
    lef.add_argument("--strap-layer", required=True)

    gds = commands.add_parser("gds", help="a top's GDS with its partitions merged")
    gds.add_argument("gds", type=Path)
    gds.add_argument("--top", required=True)
    gds.add_argument("--block", required=True)
    gds.add_argument("--block-gds", type=Path, required=True)
    gds.add_argument("--copies", type=int, required=True)
    gds.add_argument("--allow-empty", default="fake.*")

    args = parser.parse_args()
    {"liberty": check_liberty, "lef": check_lef, "gds": check_gds}[args.command](args)


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"handoff_check: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
