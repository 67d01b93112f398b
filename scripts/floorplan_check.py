#!/usr/bin/env python3
"""Floorplan check of the partition and the top"""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

DEF_ORIENTATIONS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270", "FN": "MY", "FW": "MYR90", "FS": "MX", "FE": "MXR90"}
ALLOWED_ORIENTATIONS = {"R0", "R180", "MX", "MY"}
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
ROW_HEIGHT = 0.27

# Pin groups in data-flow order, west to east
PIN_ORDER = [("broadcast", r"^bc_"), ("clock", r"^clk$"), ("result", r"^res_"), ("drain", r"^rd_")]


class CheckError(Exception):
    pass


def read_make_settings(paths):
    """Read NAME := value and export NAME = value lines of make files."""
    settings = {}
    for path in paths:
        if not path.is_file():
            raise CheckError(f"missing settings file {path}")
        for line in path.read_text().splitlines():
            match = re.match(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"DEF has no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    if not path.is_file():
        raise CheckError(f"missing DEF {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))

    components = []
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", statement)
        components.append(
            {
                "name": words[1],
                "master": words[2],
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / scale if place else None,
                "y": int(place.group(3)) / scale if place else None,
                "orient": place.group(4) if place else None,
                "halo": [int(value) / scale for value in halo.groups()] if halo else None,
            }
        )

    pins = []
    for statement in section(text, "PINS"):
        words = statement.split()
        use = re.search(r"\+ USE (\w+)", statement)
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        pins.append(
            {
                "name": words[1],
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "rect": [int(value) / scale for value in layer.groups()[1:]] if layer else None,
                "x": int(place.group(2)) / scale if place else None,
                "y": int(place.group(3)) / scale if place else None,
                "orient": place.group(4) if place else None,
            }
        )

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append([x / scale, y / scale, (x + count_x * max(step_x, 1)) / scale, y / scale + ROW_HEIGHT])
    blockages = [
        [int(value) / scale for value in match.groups()]
        for match in re.finditer(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    ]

    nets = {}
    nets_text = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    for statement in (nets_text.group(1).split(";") if nets_text else []):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])

    special_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) ", text.split("SPECIALNETS", 1)[-1]))
    return {
        "path": path,
        "die": [int(value) / scale for value in die.groups()],
        "components": components,
        "pins": pins,
        "special_layers": special_layers,
        "rows": rows,
        "nets": nets,
        "blockages": blockages,
    }


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, ok, label, detail):
        print(f"floorplan_check: {'pass' if ok else 'FAIL'}: {label}: {detail}")
        if not ok:
            self.failures += 1


def utilization(design, sizes, core):
    used = 0.0
    for component in design["components"]:
        if component["master"] not in sizes:
            raise CheckError(f"no LEF size for {component['master']}")
        width, height = sizes[component["master"]]
        used += width * height
    x0, y0, x1, y1 = core
    return used / ((x1 - x0) * (y1 - y0))


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def cell_box(cell, sizes):
    width, height = sizes[cell["master"]]
    return [cell["x"], cell["y"], cell["x"] + width, cell["y"] + height]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def contains(outer, inner):
    return all(outer[i] <= inner[i] + 1e-6 for i in (0, 1)) and all(outer[i] >= inner[i] - 1e-6 for i in (2, 3))


def trace_chains(design, count):
    """Follow each chain from its scan_in pin, through buffers, flop by flop."""
    masters = {component["name"]: component["master"] for component in design["components"]}
    net_of = {}
    for net, members in design["nets"].items():
        for member in members:
            net_of[member] = net

    def reached(net, seen):
        # Shift inputs and scan outputs on this net, looking through buffers and inverter pairs
        found = []
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN" and pin.startswith("scan_out"):
                found.append(("out", pin))
            elif pin == "SI" and SCAN_FLOP.match(masters.get(instance, "")):
                found.append(("flop", instance))
            elif pin == "A" and re.match(r"^(BUF|INV|HB)", masters.get(instance, "")) and instance not in seen:
                seen.add(instance)
                found += reached(net_of.get((instance, "Y")), seen)
        return found

    chains = []
    stitched = set()
    for index in range(count):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        flops, end = 0, None
        while net is not None:
            hops = reached(net, set())
            step = [hop for hop in hops if hop[0] == "flop" and hop[1] not in stitched]
            if step:
                stitched.add(step[0][1])
                flops += 1
                net = net_of.get((step[0][1], "QN"))
                continue
            ends = [hop[1] for hop in hops if hop[0] == "out"]
            end = ends[0] if ends else None
            net = None
        chains.append({"flops": flops, "end": end})
    return chains, len(stitched)


LOCKUP_LATCH = re.compile(r"^DLL")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")


def trace_top_chains(design, count, partition_master):
    """Follow each top chain from its scan_in pin through flops, lockup latches and partitions."""
    masters = {component["name"]: component["master"] for component in design["components"]}
    net_of = {}
    for net, members in design["nets"].items():
        for member in members:
            net_of[member] = net

    def clock_source(net):
        # Port behind a clock net, through clock gates and buffers
        for _ in range(64):
            members = design["nets"].get(net, [])
            ports = [pin for instance, pin in members if instance == "PIN"]
            if ports:
                return ports[0]
            drivers = [(instance, pin) for instance, pin in members
                       if (pin == "GCLK" and CLOCK_GATE.match(masters.get(instance, "")))
                       or (pin == "Y" and BUFFER.match(masters.get(instance, "")))]
            if len(drivers) != 1:
                return None
            instance, pin = drivers[0]
            net = net_of.get((instance, "CLK" if pin == "GCLK" else "A"))
        return None

    def next_elements(net, index, seen):
        # Chain elements that this net reaches, looking through buffers and inverters
        found = []
        for instance, pin in design["nets"].get(net, []):
            master = masters.get(instance, "")
            if instance == "PIN" and pin.startswith("scan_out"):
                found.append(("port", pin, None))
            elif pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", instance, "QN"))
            elif pin == "D" and LOCKUP_LATCH.match(master):
                found.append(("latch", instance, "Q"))
            elif master == partition_master and pin == f"scan_in[{index}]":
                found.append(("partition", instance, f"scan_out[{index}]"))
            elif pin == "A" and re.match(r"^(BUF|INV|HB)", master) and instance not in seen:
                seen.add(instance)
                found += next_elements(net_of.get((instance, "Y")), index, seen)
        return found

    chains = []
    visited = set()
    for index in range(count):
        elements = []
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        end = None
        while net is not None:
            hops = [hop for hop in next_elements(net, index, set()) if (hop[1], hop[2]) not in visited or hop[0] == "port"]
            if not hops:
                break
            kind, name, output = hops[0]
            if kind == "port":
                end = name
                break
            visited.add((name, output))
            clock_pin = {"flop": "CLK", "latch": "CLK", "partition": "clk"}[kind]
            elements.append({"kind": kind, "name": name, "clock": clock_source(net_of.get((name, clock_pin)))})
            net = net_of.get((name, output))
        chains.append({"elements": elements, "end": end})
    return chains


def read_lef_pins(paths, macro):
    """Signal pin rectangles of one macro, by pin name."""
    pins = {}
    for path in paths:
        current = pin = None
        use = "SIGNAL"
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                current = words[1]
            elif current == macro and len(words) >= 2 and words[0] == "PIN":
                pin, use = words[1], "SIGNAL"
            elif current == macro and pin and words[:1] == ["USE"]:
                use = words[1]
            elif current == macro and pin and words[:1] == ["RECT"] and use == "SIGNAL":
                pins.setdefault(pin, []).append([float(value) for value in words[1:5]])
            elif current == macro and pin and words[:2] == ["END", pin]:
                pin = None
    return pins


def run(args):
    checker = Checker()
    settings = read_make_settings([args.config, args.floorplan, args.outline])
    for name in ("MPRE_UTILIZATION", "MPRE_UTILIZATION_TOLERANCE", "MPRE_MACRO_HALO", "MPRE_PIN_LAYER", "CORE_AREA",
                 "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MPRE_MAX_SLVT_SHARE", "MPRE_SCAN_CHAINS"):
        if name not in settings:
            raise CheckError(f"the flow's settings give no {name}")
    if not args.grade.is_file():
        raise CheckError(f"missing grade file {args.grade}")
    grade = json.loads(args.grade.read_text())
    sizes = read_lef_sizes(args.lef)
    floorplan = read_def(args.floorplan_def)
    placed = read_def(args.def_file)
    core = [float(value) for value in settings["CORE_AREA"].split()]
    print(f"floorplan_check: {placed['path']} against the settings of {args.config.parent}")

    # Utilization of the floorplan: scan netlist, taps and macros over the core
    target = float(settings["MPRE_UTILIZATION"])
    tolerance = float(settings["MPRE_UTILIZATION_TOLERANCE"])
    planned = utilization(floorplan, sizes, core)
    checker.check(abs(planned - target) <= tolerance, "utilization",
                  f"{planned:.1%} at the floorplan, target {target:.0%} within {tolerance:.1%}")
    grown = utilization(placed, sizes, core)
    print(f"floorplan_check: note: {grown:.1%} after global placement, with the port and repair buffers")

    # Macros: orientation, fixed, halo, no cell inside a halo
    halo = float(settings["MPRE_MACRO_HALO"])
    macros = [component for component in placed["components"] if component["master"].startswith("fake")]
    checker.check(bool(macros), "macros", f"{len(macros)} found")
    for macro in macros:
        orient = DEF_ORIENTATIONS.get(macro["orient"], macro["orient"])
        checker.check(orient in ALLOWED_ORIENTATIONS, f"orientation of {macro['name']}",
                      f"{orient} (allowed: R0, R180, MX, MY)")
        checker.check(macro["status"] == "FIXED", f"status of {macro['name']}", macro["status"])
        margins = macro["halo"]
        checker.check(margins is not None and min(margins) >= halo - 1e-6, f"halo of {macro['name']}",
                      f"{margins} um, at least {halo} um on every side")
    # Keep-outs: no row and no unblocked area under a macro or its halo, so
    # that legalization keeps every cell out. Global placement is not legal
    # yet, so cells it left there are counted but not failed.
    cells = [component for component in placed["components"] if not component["master"].startswith("fake")]
    for macro in macros:
        x0, y0, x1, y1 = macro_box(macro, sizes)
        keep_out = [x0 - halo, y0 - halo, x1 + halo, y1 + halo]
        rows = [row for row in placed["rows"] if overlaps(row, keep_out)]
        covered = any(contains(blockage, keep_out) for blockage in placed["blockages"])
        checker.check(not rows and covered, f"keep-out of {macro['name']}",
                      f"{len(rows)} rows inside, {'blocked' if covered else 'not blocked'} for placement")
        inside = [cell["name"] for cell in cells if cell["x"] is not None and overlaps(cell_box(cell, sizes), keep_out)]
        if inside:
            print(f"floorplan_check: note: {len(inside)} cells still over {macro['name']} or its halo before legalization")

    # Pins: every signal pin on the north edge, on the pin layer, in data-flow order
    die_top = placed["die"][3]
    signals = [pin for pin in placed["pins"] if pin["use"] not in ("POWER", "GROUND")]
    off_edge = [pin["name"] for pin in signals if pin["y"] is None or abs(pin["y"] + pin["rect"][3] - die_top) > 1e-3]
    checker.check(signals and not off_edge, "pin sides",
                  f"{len(signals) - len(off_edge)} of {len(signals)} signal pins on the north edge"
                  + (f", not {off_edge[:4]}" if off_edge else ""))
    layer = settings["MPRE_PIN_LAYER"]
    wrong = [pin["name"] for pin in signals if pin["layer"] != layer]
    checker.check(not wrong, "pin layer", f"all on {layer}" if not wrong else f"{wrong[:4]} elsewhere")
    spans = []
    for label, pattern in PIN_ORDER:
        xs = [pin["x"] for pin in signals if re.match(pattern, pin["name"]) and pin["x"] is not None]
        if xs:
            spans.append((label, min(xs), max(xs)))
    in_order = len(spans) == len(PIN_ORDER) and all(spans[i][2] < spans[i + 1][1] for i in range(len(spans) - 1))
    checker.check(in_order, "pin order", ", ".join(f"{label} {low:.1f}-{high:.1f}" for label, low, high in spans))

    # Scan: every flop is a scan flop
    plain = [cell["name"] for cell in cells if PLAIN_FLOP.match(cell["master"])]
    scan = [cell for cell in cells if SCAN_FLOP.match(cell["master"])]
    checker.check(scan and not plain, "scan flops",
                  f"{len(scan)} scan flops, {len(plain)} plain" + (f", such as {plain[0]}" if plain else ""))

    # Scan chains: each runs from its scan_in pin through flops to its scan_out pin
    chains, covered = trace_chains(placed, int(settings["MPRE_SCAN_CHAINS"]))
    whole = all(chain["end"] == f"scan_out[{index}]" for index, chain in enumerate(chains))
    lengths = [chain["flops"] for chain in chains]
    checker.check(whole and covered == len(scan), "scan chains",
                  f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                  f"{covered} of {len(scan)} scan flops stitched" + ("" if whole else ", some chains do not reach their scan_out"))

    # Flavours: SLVT within its share of the cells
    limit = float(settings["MPRE_MAX_SLVT_SHARE"])
    fastest = sum(1 for cell in cells if cell["master"].endswith("_SL"))
    checker.check(fastest <= limit * len(cells), "SLVT share", f"{fastest / len(cells):.1%} of {len(cells)} cells, at most {limit:.0%}")

    # Routing layers: signals, clocks, grid and pins within M1 to M6
    allowed = [f"M{index}" for index in range(1, 7)]
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    checker.check(low in allowed and high in allowed and allowed.index(low) <= allowed.index(high),
                  "signal layers", f"{low} to {high}")
    clock_low, clock_high = grade["clock_layers"]
    checker.check(clock_low in allowed and clock_high in allowed, "clock layers", f"{clock_low} to {clock_high}")
    used = placed["special_layers"] | {pin["layer"] for pin in placed["pins"] if pin["layer"]}
    stray = sorted(layer for layer in used if layer not in allowed)
    checker.check(not stray, "grid and pin layers", f"{sorted(used)}" + (f", {stray} above M6" if stray else ""))
    supply = [pin for pin in placed["pins"] if pin["use"] in ("POWER", "GROUND")]
    checker.check(supply and all(pin["layer"] == "M6" for pin in supply), "supply pins",
                  f"{len(supply)} on {sorted({pin['layer'] for pin in supply})}")
    return checker.failures


# Top pins by edge, and the largest gap between partitions
TOP_WEST_PINS = r"^(rec_|lite_|rst_n$|rst_lite_n$|test_mode$|scan_en$|scan_in)"
TOP_EAST_PINS = r"^(bs_|scan_out)"
TOP_CLOCK_PINS = ("clk", "clk_lite")
TOP_CLOCK_CORNER_UM = 10.0
TOP_LARGEST_GAP_UM = 12.0
TOP_LAYERS = [f"M{index}" for index in range(1, 8)]
TOP_SUPPLY_LAYERS = ["M8", "M9"]

# Scan: own flops a chain may differ by; how far a chain may turn back west,
# one strip of the stitching (22.2 um) and 10 um of legalization; and how
# close to the east edge it ends, the east block's 46 um and a few sites
TOP_CHAIN_SPREAD = 2
TOP_CHAIN_BACKTRACK_UM = 35.0
TOP_CHAIN_END_UM = 50.0


def pin_rect(pin):
    x0, y0, x1, y1 = pin["rect"]
    return [pin["x"] + x0, pin["y"] + y0, pin["x"] + x1, pin["y"] + y1]


def run_top(args):
    checker = Checker()
    settings = read_make_settings([args.config, args.floorplan, args.outline])
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "TOP_PARTITION_WIDTH", "TOP_PARTITION_HEIGHT"):
        if name not in settings:
            raise CheckError(f"the flow's settings give no {name}")
    sizes = read_lef_sizes(args.lef)
    placed = read_def(args.def_file)
    print(f"floorplan_check: {placed['path']} against the settings of {args.config.parent}")
    die_x0, die_y0, die_x1, die_y1 = placed["die"]

    # Partitions: two rows of four, columns counted from the east
    partitions = {}
    for component in placed["components"]:
        match = re.match(r"^u_pass(\d)$", component["name"])
        if component["master"] == "mpre_pass" and match:
            partitions[int(match.group(1))] = component
    checker.check(sorted(partitions) == list(range(8)), "partitions", f"{sorted(partitions)} placed")
    if sorted(partitions) != list(range(8)):
        return checker.failures
    width, height = sizes["mpre_pass"]
    south = [partitions[2 * column] for column in range(4)]
    north = [partitions[2 * column + 1] for column in range(4)]
    for column in range(4):
        low, high = partitions[2 * column], partitions[2 * column + 1]
        checker.check(abs(low["x"] - high["x"]) < 1e-3 and low["y"] < high["y"], f"column {column}",
                      f"u_pass{2 * column} at x {low['x']:.3f} in the south row, u_pass{2 * column + 1} "
                      f"at x {high['x']:.3f} in the north row")
    order = [partitions[2 * column]["x"] for column in range(4)]
    checker.check(order == sorted(order, reverse=True), "column order", "column 0 in the east, 3 in the west")

    # Orientations: the south row unturned, the north row mirrored about its x axis
    for pass_number, component in sorted(partitions.items()):
        orient = DEF_ORIENTATIONS.get(component["orient"], component["orient"])
        wanted = "MX" if pass_number % 2 else "R0"
        checker.check(orient == wanted, f"orientation of u_pass{pass_number}", f"{orient}, {wanted} wanted")

    # Spine between the rows, and channels between the partitions of each row
    spine_y0 = max(component["y"] + height for component in south)
    spine_y1 = min(component["y"] for component in north)
    spine = spine_y1 - spine_y0
    checker.check(0 < spine <= TOP_LARGEST_GAP_UM + 1e-6, "spine width",
                  f"{spine:.3f} um between the rows, at most {TOP_LARGEST_GAP_UM:g} um")
    for label, row in (("south", south), ("north", north)):
        xs = sorted(component["x"] for component in row)
        gaps = [xs[index + 1] - xs[index] - width for index in range(len(xs) - 1)]
        checker.check(all(0 <= gap <= TOP_LARGEST_GAP_UM + 1e-6 for gap in gaps), f"{label} channels",
                      ", ".join(f"{gap:.3f}" for gap in gaps) + f" um, at most {TOP_LARGEST_GAP_UM:g} um")

    # Every signal pin of every partition faces the spine
    pins = read_lef_pins(args.lef, "mpre_pass")
    checker.check(bool(pins), "partition pins", f"{len(pins)} signal pins in the abstract")
    far = []
    for pass_number, component in sorted(partitions.items()):
        orient = DEF_ORIENTATIONS.get(component["orient"], component["orient"])
        for name, rects in pins.items():
            for rect in rects:
                low, high = (rect[1], rect[3]) if orient in ("R0", "MY") else (height - rect[3], height - rect[1])
                low, high = component["y"] + low, component["y"] + high
                if high < spine_y0 - 1.0 or low > spine_y1 + 1.0:
                    far.append(f"u_pass{pass_number}/{name}")
    checker.check(not far, "partition pins face the spine",
                  "all within 1 um of the spine" if not far else f"{len(far)} do not, such as {far[:3]}")

    # Record stores side by side, unturned, pin edges facing each other
    stores = sorted((component for component in placed["components"] if component["master"].startswith("fakeram7")),
                    key=lambda component: component["x"])
    checker.check(len(stores) == 2, "record stores", f"{len(stores)} found")
    if len(stores) == 2:
        west, east = stores
        store_w, store_h = sizes[west["master"]]
        orients = [DEF_ORIENTATIONS.get(store["orient"], store["orient"]) for store in stores]
        checker.check(abs(west["y"] - east["y"]) < 1e-3 and west["x"] + store_w <= east["x"], "stores side by side",
                      f"at x {west['x']:.3f} and {east['x']:.3f}, y {west['y']:.3f} and {east['y']:.3f}")
        # The kit's stores have their pins on the left edge, so MY or R180 turns them east
        faces = ["east" if orient in ("MY", "R180") else "west" for orient in orients]
        checker.check(faces == ["east", "west"], "store pins face the channel",
                      f"{orients[0]} pins {faces[0]}, {orients[1]} pins {faces[1]}")

    # Every macro unturned or mirrored, and fixed
    for component in placed["components"]:
        if component["master"] in sizes and (component["master"] == "mpre_pass" or component["master"].startswith("fake")):
            orient = DEF_ORIENTATIONS.get(component["orient"], component["orient"])
            checker.check(orient in ALLOWED_ORIENTATIONS and component["status"] == "FIXED",
                          f"macro {component['name']}", f"{orient} {component['status']}")

    # Pins by edge, the clocks at the southwest corner
    signals = [pin for pin in placed["pins"] if pin["use"] not in ("POWER", "GROUND") and pin["rect"]]
    wrong = []
    for pin in signals:
        x0, y0, x1, y1 = pin_rect(pin)
        if re.match(TOP_WEST_PINS, pin["name"]) and abs(x0 - die_x0) > 1e-3:
            wrong.append(pin["name"])
        elif re.match(TOP_EAST_PINS, pin["name"]) and abs(x1 - die_x1) > 1e-3:
            wrong.append(pin["name"])
        elif pin["name"] in TOP_CLOCK_PINS and (x0 - die_x0 > TOP_CLOCK_CORNER_UM or y0 - die_y0 > TOP_CLOCK_CORNER_UM):
            wrong.append(pin["name"])
    west_count = sum(1 for pin in signals if re.match(TOP_WEST_PINS, pin["name"]))
    east_count = sum(1 for pin in signals if re.match(TOP_EAST_PINS, pin["name"]))
    unplaced = [pin["name"] for pin in signals if not re.match(TOP_WEST_PINS, pin["name"])
                and not re.match(TOP_EAST_PINS, pin["name"]) and pin["name"] not in TOP_CLOCK_PINS]
    checker.check(not wrong and not unplaced, "pin sides",
                  f"{west_count} on the west edge, {east_count} on the east edge, clocks at the southwest corner"
                  + (f"; wrong: {wrong[:4]}" if wrong else "") + (f"; no side: {unplaced[:4]}" if unplaced else ""))

    # Scan chains: each runs from its scan_in pin through every partition
    # to its own scan_out pin, and stitches every scan flop once
    chains = trace_top_chains(placed, int(settings["MPRE_SCAN_CHAINS"]), "mpre_pass")
    flops = {component["name"]: component for component in placed["components"] if SCAN_FLOP.match(component["master"])}
    own = [sum(1 for element in chain["elements"] if element["kind"] == "flop") for chain in chains]
    whole = [chain["end"] == f"scan_out[{index}]" and
             sum(1 for element in chain["elements"] if element["kind"] == "partition") == len(partitions)
             for index, chain in enumerate(chains)]
    checker.check(all(whole) and sum(own) == len(flops), "scan chains",
                  f"{len(chains)} chains through {len(partitions)} partitions, {sum(own)} of {len(flops)} scan flops "
                  f"stitched" + ("" if all(whole) else f", chains {[i for i, ok in enumerate(whole) if not ok]} broken"))
    checker.check(own and max(own) - min(own) <= TOP_CHAIN_SPREAD, "scan chain lengths",
                  f"{min(own, default=0)} to {max(own, default=0)} own flops a chain, at most {TOP_CHAIN_SPREAD} apart")

    # Scan order: the partitions first, in the RTL's series, then the own
    # flops in one sweep from west to east that ends beside the east edge
    misplaced = []
    for index, chain in enumerate(chains):
        kinds = [element["kind"] for element in chain["elements"]]
        if "partition" in kinds and "flop" in kinds and kinds.index("flop") < len(kinds) - kinds[::-1].index("partition"):
            misplaced.append(f"chain {index}: own flops ahead of a partition")
        furthest, last = float("-inf"), None
        for element in chain["elements"]:
            if element["kind"] != "flop":
                continue
            cell = flops[element["name"]]
            last = cell["x"] + sizes[cell["master"]][0] / 2
            if last < furthest - TOP_CHAIN_BACKTRACK_UM:
                misplaced.append(f"chain {index}: {element['name']} at x {last:.1f}, {furthest - last:.1f} um back west")
            furthest = max(furthest, last)
        if last is None or die_x1 - last > TOP_CHAIN_END_UM:
            misplaced.append(f"chain {index} ends {die_x1 - (last or die_x0):.1f} um from the east edge")
    checker.check(not misplaced, "scan chain order",
                  f"partitions first, then west to east with at most {TOP_CHAIN_BACKTRACK_UM:g} um back, ending within "
                  f"{TOP_CHAIN_END_UM:g} um of the east edge"
                  + (f"; {len(misplaced)} out of place, such as {misplaced[:2]}" if misplaced else ""))

    # Scan clocks: a chain changes clock only at a lockup latch on the clock
    # that launches into it
    crossings = []
    for index, chain in enumerate(chains):
        clock, latch = None, None
        for element in chain["elements"]:
            if element["clock"] is None:
                crossings.append(f"chain {index}: no clock port behind {element['name']}")
            elif element["kind"] == "latch":
                if clock is not None and element["clock"] != clock:
                    crossings.append(f"chain {index}: {element['name']} on {element['clock']} after {clock}")
                latch = element["name"]
            else:
                if clock is not None and element["clock"] != clock and latch is None:
                    crossings.append(f"chain {index}: {clock} to {element['clock']} at {element['name']} without a latch")
                clock, latch = element["clock"], None
    latches = sum(1 for chain in chains for element in chain["elements"] if element["kind"] == "latch")
    checker.check(not crossings, "scan clocks",
                  f"{latches} lockup latches" + (f"; {crossings[:2]}" if crossings else ", every clock change behind one"))

    # Scan segments: no run of own flops starts or ends on a synchronizer's
    # first stage
    first_stage = settings.get("TOP_SCAN_SYNC_FIRST", "")
    if not first_stage:
        raise CheckError("the flow's settings give no TOP_SCAN_SYNC_FIRST")
    ends = []
    for chain in chains:
        runs, current = [], []
        for element in chain["elements"]:
            if element["kind"] == "flop":
                current.append(element["name"])
            elif current:
                runs.append(current)
                current = []
        runs += [current] if current else []
        ends += [name for run in runs for name in {run[0], run[-1]} if fnmatch.fnmatchcase(name, first_stage)]
    checker.check(not ends, "scan segment ends", f"no segment starts or ends on {first_stage}" if not ends
                  else f"{len(ends)} do, such as {ends[0]}")

    # Routing layers: signals on M1 to M7, the grid's straps up to M9
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    checker.check(low in TOP_LAYERS and high in TOP_LAYERS and TOP_LAYERS.index(low) <= TOP_LAYERS.index(high),
                  "signal layers", f"{low} to {high}, within M1 to M7")
    stray = sorted({pin["layer"] for pin in signals} - set(TOP_LAYERS))
    checker.check(not stray, "signal pin layers", f"{sorted({pin['layer'] for pin in signals})}")
    supply = [pin for pin in placed["pins"] if pin["use"] in ("POWER", "GROUND")]
    checker.check(supply and all(pin["layer"] == "M9" for pin in supply), "supply pins",
                  f"{len(supply)} on {sorted({pin['layer'] for pin in supply})}")
    grid = placed["special_layers"]
    checker.check(set(TOP_SUPPLY_LAYERS) <= grid and grid <= set(TOP_LAYERS + TOP_SUPPLY_LAYERS), "grid layers",
                  f"{sorted(grid)}")
    return checker.failures


def main():
    parser = argparse.ArgumentParser(description="Hold the placed partition or top to its floorplan targets.")
    parser.add_argument("--top", action="store_true", help="check the top level instead of the partition")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", type=Path, help="the partition's floorplan DEF")
    parser.add_argument("--config", type=Path, required=True, help="the flow's config.mk")
    parser.add_argument("--floorplan", type=Path, required=True, help="the floorplan targets, floorplan.mk")
    parser.add_argument("--outline", type=Path, required=True)
    parser.add_argument("--grade", type=Path, help="the partition's grade figures")
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    args = parser.parse_args()

    try:
        if args.top:
            failures = run_top(args)
        else:
            if not args.floorplan_def or not args.grade:
                raise CheckError("the partition check needs --floorplan-def and --grade")
            failures = run(args)
    except CheckError as error:
        print(f"floorplan_check: ERROR: {error}", file=sys.stderr)
        sys.exit(2)
    if failures:
        print(f"floorplan_check: {failures} checks failed", file=sys.stderr)
        sys.exit(1)
    print("floorplan_check: all checks pass")


if __name__ == "__main__":
    main()
