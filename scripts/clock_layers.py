#!/usr/bin/env python3
"""Clock layers of a routed level"""

import argparse
import json
import re
import sys
from pathlib import Path

# Wire below the lower clock layer counts as a landing only within this
# distance (in x and in y) of a pin of its own net. A stack from an M1 pin to
# M5 needs one access jog on M2 or M3 and a shift to the nearest M4 and M5
# tracks (0.048 um pitch), which stays within a few tenths of a micron, so
# 1.0 um (under four rows) leaves the router room without letting a real
# branch run below the clock layers.
LANDING_UM = 1.0

TREE_CELLS = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
CLOCK_GATES = re.compile(r"^ICG")
WIRING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class CheckError(Exception):
    pass


def say(text):
    print(f"clock_layers: {text}", flush=True)


def read_grade(path):
    if not path.is_file():
        raise CheckError(f"missing grade file {path}")
    settings = dict(re.findall(r"^(GRADE_\w+) := (\S+)", path.read_text(), re.M))
    if "GRADE_MIN_CLOCK_LAYER" not in settings or "GRADE_MAX_CLOCK_LAYER" not in settings:
        raise CheckError(f"{path} gives no GRADE_MIN_CLOCK_LAYER or GRADE_MAX_CLOCK_LAYER")
    return settings["GRADE_MIN_CLOCK_LAYER"], settings["GRADE_MAX_CLOCK_LAYER"]


def read_lefs(paths):
    """Routing layers in order, via layers, and each master's class, size and pins."""
    layers, vias, masters = [], {}, {}
    for path in paths:
        if not path.is_file():
            raise CheckError(f"missing LEF {path}")
        block = layer = via = master = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "LAYER" and len(words) == 2 and not master and not via:
                layer = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and layer and layer not in layers:
                layers.append(layer)
            elif words[0] == "VIA" and len(words) >= 2 and not master:
                via = words[1]
                vias[via] = []
            elif via and words[0] == "LAYER":
                vias[via].append(words[1])
            elif words[0] == "MACRO":
                master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = master
                block = words[1]
            elif master and pin is None and words[0] == "CLASS":
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif master and pin is None and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN":
                pin = {"use": "SIGNAL", "direction": "INPUT", "box": None}
                master["pins"][words[1]] = pin
            elif pin and words[0] in ("USE", "DIRECTION"):
                pin[words[0].lower()] = words[1]
            elif pin and words[0] == "RECT":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                box = pin["box"] or [x0, y0, x1, y1]
                pin["box"] = [min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1)]
            elif words[0] == "END" and len(words) == 2:
                if via and words[1] == via:
                    via = None
                elif pin and words[1] in master["pins"]:
                    pin = None
                elif master and words[1] == block:
                    master = block = None
                elif layer and words[1] == layer:
                    layer = None
    if not layers:
        raise CheckError("the LEFs give no routing layer; the technology LEF must come first")
    return layers, vias, masters


def place_box(box, origin, orient, size):
    """A box in a master's frame, placed at origin with a DEF orientation."""
    width, height = size
    x0, y0, x1, y1 = box
    transforms = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (height - y, width - x),
        "FE": lambda x, y: (y, x),
    }
    if orient not in transforms:
        raise CheckError(f"unknown orientation {orient}")
    (ax, ay), (bx, by) = transforms[orient](x0, y0), transforms[orient](x1, y1)
    return [origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by)]


def def_section(text, name, required=True):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        if required:
            raise CheckError(f"the DEF has no {name} section")
        return []
    statements = [statement.strip() for statement in match.group(1).split(";")]
    for statement in statements:
        if statement and not statement.startswith("-"):
            raise CheckError(f"unparsed line in {name}: {statement.splitlines()[0][:100]}")
    return [statement for statement in statements if statement]


def read_def(path, vias):
    if not path.is_file():
        raise CheckError(f"missing DEF {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS")
    scale = float(units.group(1))

    # Add the DEF's own vias
    for statement in def_section(text, "VIAS", required=False):
        name = statement.split()[1]
        named = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        vias[name] = list(named.groups()) if named else list(dict.fromkeys(re.findall(r"\+ RECT (\S+)", statement)))

    components = {}
    for statement in def_section(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not match:
            raise CheckError(f"unparsed component: {statement[:100]}")
        components[match.group(1)] = {
            "master": match.group(2),
            "origin": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "orient": place.group(3) if place else None,
        }

    ports = {}
    for statement in def_section(text, "PINS"):
        name = statement.split()[1]
        rects = re.findall(r"\+ LAYER (\w+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        boxes = []
        for (layer, *corners), (x, y, _) in zip(rects, places):
            reach = max(abs(int(value)) for value in corners) / scale
            boxes.append([int(x) / scale - reach, int(y) / scale - reach, int(x) / scale + reach, int(y) / scale + reach])
        ports[name] = boxes

    nets = {}
    for statement in def_section(text, "NETS"):
        name = statement.split()[1]
        head, *rest = re.split(r"\s\+\s", statement, maxsplit=1)
        rest = rest[0] if rest else ""
        use = re.search(r"(?:^|\s)USE (\w+)", rest)
        nets[name] = {
            "members": re.findall(r"\( (\S+) (\S+) \)", head),
            "use": use.group(1) if use else "SIGNAL",
            "text": "+ " + rest if rest else "",
            "special": [],
        }
    for statement in def_section(text, "SPECIALNETS", required=False):
        name = statement.split()[1]
        if name in nets:
            nets[name]["special"].append(statement)
    return {"scale": scale, "components": components, "ports": ports, "nets": nets}


def parse_wiring(text, scale, vias, layers, special=False):
    """Wire segments (layer, x0, y0, x1, y1), patches and vias of one net's routing."""
    tokens = text.split()
    segments, vias_used = [], []
    index, layer, point, wiring = 0, None, None, False

    def take(count):
        nonlocal index
        if index + count > len(tokens):
            raise CheckError(f"routing ends early: {' '.join(tokens[-8:])}")
        values = tokens[index:index + count]
        index += count
        return values

    while index < len(tokens):
        token = take(1)[0]
        if token == "+":
            keyword = take(1)[0]
            if keyword in WIRING_KEYWORDS:
                wiring, layer, point = True, take(1)[0], None
                if special:
                    take(1)
            elif keyword in ("SHAPE", "STYLE", "MASK") and wiring:
                take(1)
            elif keyword in ("USE", "SOURCE", "NONDEFAULTRULE", "WEIGHT", "PATTERN", "ORIGINAL", "SHIELDNET", "WIDTH"):
                wiring = False
                take(1)
            elif keyword in ("PROPERTY",):
                wiring = False
                take(2)
            else:
                raise CheckError(f"unparsed net attribute + {keyword}")
        elif not wiring:
            raise CheckError(f"unparsed token {token} outside the routing")
        elif token == "NEW":
            layer, point = take(1)[0], None
            if special:
                take(1)
        elif token in ("TAPER",):
            continue
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            take(1)
        elif token == "(":
            values = [token] + take(3)
            if values[-1] != ")":
                values += take(1)
            if values[-1] != ")":
                raise CheckError(f"unparsed point {' '.join(values)}")
            x = point[0] if values[1] == "*" else int(values[1]) / scale
            y = point[1] if values[2] == "*" else int(values[2]) / scale
            if point is not None:
                if x != point[0] and y != point[1]:
                    raise CheckError(f"diagonal wire on {layer} at ({x}, {y})")
                segments.append((layer, point[0], point[1], x, y))
            point = (x, y)
        elif token == "RECT":
            values = take(6)
            if values[0] != "(" or values[5] != ")" or point is None:
                raise CheckError(f"unparsed patch RECT {' '.join(values)}")
            x0, y0, x1, y1 = (int(value) / scale for value in values[1:5])
            box = [point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1]
            # Take a patch as a wire along its longer side
            if box[2] - box[0] >= box[3] - box[1]:
                middle = (box[1] + box[3]) / 2
                segments.append((layer, box[0], middle, box[2], middle))
            else:
                middle = (box[0] + box[2]) / 2
                segments.append((layer, middle, box[1], middle, box[3]))
        elif token == "VIRTUAL":
            values = take(4)
            point = (int(values[1]) / scale, int(values[2]) / scale)
        elif token in vias:
            metals = sorted({name for name in vias[token] if name in layers}, key=layers.index)
            if point is None or len(metals) != 2 or layer not in metals:
                raise CheckError(f"via {token} does not join {layer} at its point")
            vias_used.append("-".join(metals))
            layer = metals[1] if layer == metals[0] else metals[0]
        else:
            raise CheckError(f"unparsed routing token {token}")
    return segments, vias_used


def trace_clocks(design, masters, clock_ports):
    """Every net from the clock ports through buffers, inverters and clock gates."""
    net_of = {}
    for name, net in design["nets"].items():
        for member in net["members"]:
            net_of[member] = name

    found = {}
    queue = []
    for port in clock_ports:
        name = net_of.get(("PIN", port))
        if name is None:
            raise CheckError(f"no net reaches the clock port {port}")
        queue.append(name)
    while queue:
        name = queue.pop(0)
        if name in found:
            continue
        record = {"name": name, "sinks": 0, "other": []}
        found[name] = record
        for instance, pin in design["nets"][name]["members"]:
            if instance == "PIN":
                continue
            component = design["components"].get(instance)
            if component is None:
                raise CheckError(f"net {name} names a missing instance {instance}")
            master = masters.get(component["master"])
            if master is None:
                raise CheckError(f"no LEF for {component['master']} of {instance}")
            cell = component["master"]
            output = None
            if TREE_CELLS.match(cell) and pin == "A":
                output = "Y"
            elif CLOCK_GATES.match(cell) and pin == "CLK":
                output = "GCLK"
            if output:
                if (instance, output) in net_of:
                    queue.append(net_of[(instance, output)])
                continue
            facts = master["pins"].get(pin)
            if facts is None:
                raise CheckError(f"{cell} has no pin {pin}")
            if facts["direction"] == "OUTPUT":
                continue
            # Take any input of a macro or hardened block as its clock pin,
            # because their LEFs mark no pin USE CLOCK (fakeregfile's is wclk)
            if facts["use"] == "CLOCK" or master["class"].startswith("BLOCK"):
                record["sinks"] += 1
            else:
                record["other"].append(f"{instance}/{pin}")
    return found


def pin_boxes(design, masters, name):
    boxes = []
    for instance, pin in design["nets"][name]["members"]:
        if instance == "PIN":
            boxes += design["ports"].get(pin, [])
            continue
        component = design["components"][instance]
        master = masters[component["master"]]
        box = master["pins"].get(pin, {}).get("box")
        if box is None:
            raise CheckError(f"no LEF shape for {component['master']}/{pin}")
        if component["origin"] is None:
            raise CheckError(f"{instance} on clock net {name} is not placed")
        boxes.append(place_box(box, component["origin"], component["orient"], master["size"]))
    return boxes


def covered_length(segment, boxes):
    """Length of an axis-parallel segment that lies within LANDING_UM of any box."""
    _, x0, y0, x1, y1 = segment
    horizontal = y0 == y1
    fixed, low, high = (y0, min(x0, x1), max(x0, x1)) if horizontal else (x0, min(y0, y1), max(y0, y1))
    spans = []
    for box in boxes:
        across = (box[1], box[3]) if horizontal else (box[0], box[2])
        along = (box[0], box[2]) if horizontal else (box[1], box[3])
        if across[0] - LANDING_UM <= fixed <= across[1] + LANDING_UM:
            start, end = max(low, along[0] - LANDING_UM), min(high, along[1] + LANDING_UM)
            if end > start:
                spans.append((start, end))
    covered, reach = 0.0, low
    for start, end in sorted(spans):
        if end > reach:
            covered += end - max(start, reach)
            reach = end
    return covered


def measure(design, masters, layers, vias, clock_layers, net):
    lowest, highest = (layers.index(layer) for layer in clock_layers)
    try:
        segments, vias_used = parse_wiring(design["nets"][net["name"]]["text"], design["scale"], vias, layers)

        # Add special wiring of the same net
        for statement in design["nets"][net["name"]]["special"]:
            wiring = "+ " + statement.partition(" + ")[2]
            more_segments, more_vias = parse_wiring(wiring, design["scale"], vias, layers, special=True)
            segments += more_segments
            vias_used += more_vias
    except CheckError as error:
        raise CheckError(f"net {net['name']}: {error}") from None
    boxes = pin_boxes(design, masters, net["name"])
    net.update({"routed": bool(segments or vias_used), "layers_um": {}, "vias": len(vias_used),
                "allowed_um": 0.0, "landing_um": 0.0, "outside_um": 0.0})
    for segment in segments:
        layer = segment[0]
        if layer not in layers:
            raise CheckError(f"net {net['name']} has wire on {layer}, which is no routing layer")
        length = abs(segment[3] - segment[1]) + abs(segment[4] - segment[2])
        net["layers_um"][layer] = net["layers_um"].get(layer, 0.0) + length
        position = layers.index(layer)
        if lowest <= position <= highest:
            net["allowed_um"] += length
        elif position < lowest:
            landing = covered_length(segment, boxes)
            net["landing_um"] += landing
            net["outside_um"] += length - landing
        else:
            net["outside_um"] += length
    return vias_used


def run(args):
    say(f"reading {len(args.lef)} LEFs")
    layers, vias, masters = read_lefs(args.lef)
    clock_layers = read_grade(args.grade)
    for layer in clock_layers:
        if layer not in layers:
            raise CheckError(f"the grade names {layer}, which is no routing layer of the LEFs")
    say(f"clock layers {clock_layers[0]} to {clock_layers[1]} from {args.grade}")
    say(f"wire below {clock_layers[0]} counts as a landing within {LANDING_UM} um of a pin of its own net; "
        "vias are counted, not measured")

    say(f"reading {args.def_file}")
    design = read_def(args.def_file, vias)
    say(f"{len(design['components'])} components, {len(design['nets'])} nets")

    # Trace the clock tree
    clocks = trace_clocks(design, masters, args.clock_ports)
    if not clocks:
        raise CheckError("no clock net found")
    leaf = [net for net in clocks.values() if net["sinks"]]
    upper = [net for net in clocks.values() if not net["sinks"]]
    say(f"traced {len(clocks)} clock nets from {', '.join(args.clock_ports)}: {len(leaf)} leaf, {len(upper)} above the leaves")

    # Cross-check against the flow's clock marks
    marked = {name for name, net in design["nets"].items() if net["use"] == "CLOCK"}
    untraced = sorted(marked - clocks.keys())
    unmarked = sorted(clocks.keys() - marked)
    say(f"{len(marked)} nets marked USE CLOCK, {len(untraced)} of them not traced, {len(unmarked)} traced nets unmarked")
    others = [(net["name"], load) for net in clocks.values() for load in net["other"]]
    if others:
        say(f"note: {len(others)} clock loads are neither tree cells nor clock pins, such as {others[0][1]} on {others[0][0]}")

    # Measure every non-leaf net
    via_counts = {}
    for net in upper:
        for via in measure(design, masters, layers, vias, clock_layers, net):
            via_counts[via] = via_counts.get(via, 0) + 1
    routed_any = any("ROUTED" in design["nets"][name]["text"] for name in clocks)
    unrouted = sorted(net["name"] for net in upper if not net["routed"])

    per_layer = {}
    for net in upper:
        for layer, length in net["layers_um"].items():
            per_layer[layer] = per_layer.get(layer, 0.0) + length
    total = sum(per_layer.values())
    allowed = sum(net["allowed_um"] for net in upper)
    landing = sum(net["landing_um"] for net in upper)
    outside = sum(net["outside_um"] for net in upper)
    for layer in layers:
        if layer in per_layer:
            say(f"  {layer:4s} {per_layer[layer]:10.3f} um")
    say(f"  vias {sum(via_counts.values())} " + " ".join(f"{cut} {count}" for cut, count in sorted(via_counts.items())))
    worst = sorted(upper, key=lambda net: -net["outside_um"])[:args.worst]
    for net in worst:
        if net["outside_um"] > 0:
            layers_text = ", ".join(f"{layer} {length:.3f}" for layer, length in sorted(net["layers_um"].items()))
            say(f"  outside: {net['name']} {net['outside_um']:.3f} um ({layers_text})")

    # Judge
    problems = []
    if not routed_any:
        problems.append("no clock net has routing")
    if not upper:
        problems.append("no clock net lies above the leaves, so the tree was not built")
    if outside > 1e-6:
        problems.append(f"{outside:.3f} um of non-leaf clock wire outside {clock_layers[0]}-{clock_layers[1]}, worst {worst[0]['name']}")
    if unrouted and routed_any:
        problems.append(f"{len(unrouted)} non-leaf clock nets have no routing, such as {unrouted[0]}")
    if untraced:
        problems.append(f"{len(untraced)} nets marked USE CLOCK are not reached from the clock ports, such as {untraced[0]}")

    result = {
        "def": str(args.def_file),
        "clock_layers": list(clock_layers),
        "landing_um": LANDING_UM,
        "clock_nets": len(clocks),
        "leaf_nets": len(leaf),
        "non_leaf_nets": len(upper),
        "marked_not_traced": untraced,
        "traced_not_marked": unmarked,
        "other_loads": [f"{name}: {load}" for name, load in others],
        "wire_um": {"non_leaf": round(total, 3), "allowed": round(allowed, 3), "landing": round(landing, 3),
                    "outside": round(outside, 3)},
        "layers_um": {layer: round(per_layer[layer], 3) for layer in layers if layer in per_layer},
        "vias": via_counts,
        "unrouted": unrouted,
        "outside_nets": {net["name"]: round(net["outside_um"], 3) for net in upper if net["outside_um"] > 1e-6},
        "worst": [{"net": net["name"], "outside_um": round(net["outside_um"], 3),
                   "layers_um": {layer: round(length, 3) for layer, length in net["layers_um"].items()}} for net in worst],
        "problems": problems,
    }
    if args.json:
        args.json.parent.mkdir(parents=True, exist_ok=True)
        args.json.write_text(json.dumps(result, indent=1) + "\n")
        say(f"figures in {args.json}")
    figures = (f"{total:.3f} um of non-leaf clock wire in {len(upper)} nets, {allowed:.3f} um on "
               f"{clock_layers[0]}-{clock_layers[1]}, {landing:.3f} um landing, {outside:.3f} um outside")
    if problems:
        say("FAIL: " + "; ".join(problems) + f" ({figures})")
        return 1
    say(f"PASS: {figures}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hold every non-leaf clock wire of a routed DEF to the grade's clock layers.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF")
    parser.add_argument("--grade", type=Path, required=True, help="the level's grade settings, LEVEL.mk")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="technology LEF first, then cells, macros and blocks")
    parser.add_argument("--clock-ports", nargs="+", default=["clk"])
    parser.add_argument("--json", type=Path, help="figures out")
    parser.add_argument("--worst", type=int, default=5, help="nets named in the report")
    args = parser.parse_args()
    try:
        status = run(args)
    except (CheckError, OSError, ValueError) as error:
        say(f"ERROR: {error}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
