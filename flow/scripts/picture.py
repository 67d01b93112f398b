#!/usr/bin/env python3
"""Layout picture"""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def trunk_paths(def_text, pattern, scale):
    """Routed segments on the given nets, as (layer, points) in microns."""
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", def_text, re.S | re.M)
    if not nets:
        raise SystemExit("picture: the DEF has no NETS section")
    paths = []
    for statement in nets.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or not re.match(pattern, words[1]):
            continue
        layer, points, x, y = None, [], 0.0, 0.0
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "NEW") and index + 1 < len(words):
                if layer and len(points) > 1:
                    paths.append((layer, points))
                layer, points = words[index + 1], []
                index += 2
                continue
            if word in ("RECT", "VIRTUAL"):
                index = words.index(")", index) + 1
                continue
            if word == "(" and layer:
                x = x if words[index + 1] == "*" else float(words[index + 1]) / scale
                y = y if words[index + 2] == "*" else float(words[index + 2]) / scale
                points.append((x, y))
                index += words.index(")", index) - index + 1
                continue
            index += 1
        if layer and len(points) > 1:
            paths.append((layer, points))
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--trunk", help="pattern of the clock trunk nets to draw over the layout")
    parser.add_argument("--label", help="pattern of the masters whose instances get their names")
    parser.add_argument("--new-since", help="start DEF: mark each cell that the layout has and the start lacks, fillers aside")
    args = parser.parse_args()

    # Read the layout with its views
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.macro_resolution_mode = 1
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    view.max_hier()

    # Draw the clock trunk on a layer of its own, above everything else
    layout = view.active_cellview().layout()
    top = layout.top_cell()
    text = open(args.def_file).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if args.trunk:
        trunk = layout.layer(db.LayerInfo(1000, 0, "clock trunk"))
        paths = trunk_paths(text, args.trunk, scale)
        if not paths:
            raise SystemExit(f"picture: no routed net matches {args.trunk}")
        for _, points in paths:
            top.shapes(trunk).insert(db.DPath([db.DPoint(x, y) for x, y in points], 2.0))
        print(f"picture: {len(paths)} trunk segments on nets matching {args.trunk}")

    # Name the partitions and stores at their centres
    if args.label:
        labels = layout.layer(db.LayerInfo(1001, 0, "labels"))
        components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
        placed = re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components)
        count = 0
        for name, master, x, y in placed:
            if not re.match(args.label, master):
                continue
            size = layout.cell(master).dbbox()
            centre = db.DPoint(float(x) / scale + size.width() / 2, float(y) / scale + size.height() / 2)
            top.shapes(labels).insert(db.DText(name, db.DTrans(centre)))
            count += 1
        if not count:
            raise SystemExit(f"picture: no instance of a master matching {args.label}")
    # Mark the cells that an ECO added, each by a square round its place
    if args.new_since:
        start_text = open(args.new_since).read()
        pattern = r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS"
        place = r"-\s+(\S+)\s+(\S+)[^;]*?(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
        start_names = set(re.findall(r"^\s*-\s+(\S+)\s", re.search(pattern, start_text, re.S | re.M).group(1), re.M))
        marks = layout.layer(db.LayerInfo(1002, 0, "new cells"))
        count = 0
        for name, master, x, y in re.findall(place, re.search(pattern, text, re.S | re.M).group(1)):
            if name in start_names or master.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            centre = db.DPoint(float(x) / scale, float(y) / scale)
            top.shapes(marks).insert(db.DBox(centre.x - 1.5, centre.y - 1.5, centre.x + 1.5, centre.y + 1.5))
            count += 1
        if not count:
            raise SystemExit(f"picture: the layout has no cell that {args.new_since} lacks")
        print(f"picture: {count} cells marked that {args.new_since} lacks")
    view.add_missing_layers()
    view.zoom_fit()

    # Hide the grid layers above M4
    for layer in view.each_layer():
        name = layer.source_name or ""
        hidden = any(name.startswith(prefix) for prefix in ("M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "Pad"))
        if hidden:
            layer.visible = False
        if layer.source_layer == 1000:
            layer.fill_color = 0xff2020
            layer.frame_color = 0xff2020
            layer.dither_pattern = 0
            layer.width = 2
        if layer.source_layer == 1002:
            layer.fill_color = 0xffd700
            layer.frame_color = 0xffd700
            layer.dither_pattern = 0

    # Size the picture to the die
    box = view.active_cellview().layout().top_cell().dbbox()
    height = int(args.width * box.height() / box.width()) + 1
    view.save_image(args.out, args.width, height)
    print(f"picture: wrote {args.out}, {args.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
