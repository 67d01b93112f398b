#!/usr/bin/env python3
"""SLVT share of both levels"""

import argparse
import json
import re
import sys
from pathlib import Path

KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    pass


def say(text):
    print(f"slvt_share: {text}", flush=True)


def read_components(path):
    """Design name and the master of every placed component."""
    if not path.is_file():
        raise CheckError(f"missing DEF {path}")
    text = path.read_text()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not design or not section:
        raise CheckError(f"{path} has no DESIGN or COMPONENTS section")
    masters = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+)", statement)
        if not match:
            raise CheckError(f"unparsed line in the COMPONENTS of {path}: {statement.splitlines()[0][:100]}")
        if not re.search(r"\+ (PLACED|FIXED|COVER) ", statement):
            raise CheckError(f"{match.group(1)} is not placed in {path}")
        masters.append(match.group(2))
    if len(masters) != int(section.group(1)):
        raise CheckError(f"{path} lists {int(section.group(1))} components but holds {len(masters)}")
    return design.group(1), masters


def count(path):
    design, masters = read_components(path)
    level = {"design": design, "def": str(path), "cells": 0, "slvt": 0, "physical": 0, "left_out": {}}
    for master in masters:
        flavour = KIT_CELL.search(master)
        if flavour and PHYSICAL_ONLY.match(master):
            level["physical"] += 1
        elif flavour:
            level["cells"] += 1
            level["slvt"] += flavour.group(1) == "SL"
        else:
            level["left_out"][master] = level["left_out"].get(master, 0) + 1
    if level["cells"] == 0:
        raise CheckError(f"no standard cell counted in {path}")
    level["share"] = level["slvt"] / level["cells"]
    left_out = ", ".join(f"{number} {master}" for master, number in sorted(level["left_out"].items()))
    say(f"{design}: {level['slvt']} SLVT of {level['cells']} cells, {level['share']:.2%} "
        f"({level['physical']} taps, fillers and decaps left out" + (f", and {left_out}" if left_out else "") + ")")
    return level


def main():
    parser = argparse.ArgumentParser(description="Count SLVT cells of the placed partition, the top and the whole block.")
    parser.add_argument("--partition", type=Path, help="the partition's final DEF")
    parser.add_argument("--top", type=Path, help="the top's final DEF")
    parser.add_argument("--copies", type=int, default=8, help="partition instances that the top must hold")
    parser.add_argument("--limit", type=float, default=0.28, help="largest SLVT share at each level and in all")
    parser.add_argument("--json", type=Path, help="figures out")
    args = parser.parse_args()

    try:
        if not args.partition and not args.top:
            raise CheckError("give --partition, --top or both")
        levels = {}
        if args.partition:
            say(f"reading {args.partition}")
            levels["partition"] = count(args.partition)
        if args.top:
            say(f"reading {args.top}")
            levels["top"] = count(args.top)

        # Add the partition copies to the top's own cells
        if len(levels) == 2:
            partition, top = levels["partition"], levels["top"]
            copies = top["left_out"].get(partition["design"], 0)
            if copies != args.copies:
                raise CheckError(f"the top holds {copies} instances of {partition['design']}, not {args.copies}")
            cells = top["cells"] + copies * partition["cells"]
            slvt = top["slvt"] + copies * partition["slvt"]
            levels["block"] = {"cells": cells, "slvt": slvt, "share": slvt / cells, "copies": copies}
            say(f"block: {slvt} SLVT of {cells} cells with {copies} partitions, {slvt / cells:.2%}")
    except (CheckError, OSError) as error:
        say(f"ERROR: {error}")
        sys.exit(1)

    over = [name for name, level in levels.items() if level["share"] > args.limit]
    result = {"limit": args.limit, "levels": levels, "over": over}
    if args.json:
        args.json.parent.mkdir(parents=True, exist_ok=True)
        args.json.write_text(json.dumps(result, indent=1) + "\n")
        say(f"figures in {args.json}")
    shares = ", ".join(f"{name} {level['share']:.2%}" for name, level in levels.items())
    if over:
        say(f"FAIL: {', '.join(over)} over the SLVT limit of {args.limit:.0%} ({shares})")
        sys.exit(1)
    say(f"PASS: {shares}, each at most {args.limit:.0%}")


if __name__ == "__main__":
    main()
