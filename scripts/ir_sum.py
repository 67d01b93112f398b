#!/usr/bin/env python3
"""Static IR drop over both levels"""

import argparse
import json
import re
import sys
from pathlib import Path

# The ir check gives each supply net an item drop/NET whose text starts with
# the worst drop as a share of the supply ("0.21 % (at most 0.5), ..."). Its
# figure ir_drop_pct is only the worst net, so the rails are read from the items.
DROP_TEXT = re.compile(r"^(\d+(?:\.\d+)?(?:[eE][-+]?\d+)?) % \(at most")


class CheckError(Exception):
    pass


def say(text):
    print(f"ir_sum: {text}", flush=True)


def read_drops(path, rails):
    """Each rail's drop in percent from one level's report, None where it is missing."""
    if not path.is_file():
        raise CheckError(f"missing report {path}")
    report = json.loads(path.read_text())
    name = report.get("name", "?")
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        state = "not run" if "ir" in report.get("not_run", []) else "absent"
        say(f"{name}: the ir check is {state} in {path}")
        return name, {rail: None for rail in rails}, []

    drops, problems = {}, []
    items = {item["name"]: item for item in ir.get("items", [])}
    for rail in rails:
        item = items.get(f"drop/{rail}")
        match = DROP_TEXT.match(item["text"]) if item else None
        drops[rail] = float(match.group(1)) if match and item["status"] != "error" else None
        say(f"{name}: drop/{rail}: " + (item["text"] if item else "no item"))

    # Cross-check the worst rail against the check's own figure
    figure = ir.get("figures", {}).get("ir_drop_pct", {}).get("value")
    measured = [drop for drop in drops.values() if drop is not None]
    if figure is not None and measured and abs(max(measured) - figure) > 1e-4 * max(1.0, figure):
        problems.append(f"{name}'s worst rail {max(measured):g} % differs from its figure ir_drop_pct {figure:g} %")
    return name, drops, problems


def main():
    parser = argparse.ArgumentParser(description="Add the partition's and the top's static IR drop on each rail.")
    parser.add_argument("--partition", type=Path, required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top", type=Path, required=True, help="the top's sign-off report.json")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit", type=float, default=2.0, help="largest sum, in percent of the supply")
    parser.add_argument("--json", type=Path, help="figures out")
    args = parser.parse_args()

    try:
        say(f"reading {args.partition}")
        partition_name, partition, problems = read_drops(args.partition, args.rails)
        say(f"reading {args.top}")
        top_name, top, more = read_drops(args.top, args.rails)
        problems += more
        if partition_name == top_name:
            raise CheckError(f"both reports are of {top_name}")
    except (CheckError, OSError, ValueError, KeyError, TypeError) as error:
        say(f"ERROR: {error}")
        sys.exit(1)

    # Add the levels per rail
    rails = {}
    say(f"{'rail':5s} {partition_name:>10s} {top_name:>10s} {'sum':>7s}  limit {args.limit:g} %")
    for rail in args.rails:
        if partition[rail] is None or top[rail] is None:
            problems.append(f"no {rail} drop from " + " or ".join(
                name for name, drops in ((partition_name, partition), (top_name, top)) if drops[rail] is None))
            rails[rail] = {"partition": partition[rail], "top": top[rail], "sum": None}
            continue
        total = partition[rail] + top[rail]
        rails[rail] = {"partition": partition[rail], "top": top[rail], "sum": round(total, 6)}
        say(f"{rail:5s} {partition[rail]:10.4g} {top[rail]:10.4g} {total:7.4g}")
        if total > args.limit:
            problems.append(f"{rail} drops {total:.4g} % over both levels, over {args.limit:g} %")

    result = {"limit_pct": args.limit, "partition": str(args.partition), "top": str(args.top), "rails": rails,
              "problems": problems}
    if args.json:
        args.json.parent.mkdir(parents=True, exist_ok=True)
        args.json.write_text(json.dumps(result, indent=1) + "\n")
        say(f"figures in {args.json}")
    if problems:
        say("FAIL: " + "; ".join(problems))
        sys.exit(1)
    worst = max(rails, key=lambda rail: rails[rail]["sum"])
    say(f"PASS: worst rail {worst} at {rails[worst]['sum']:.4g} % over both levels, at most {args.limit:g} %")


if __name__ == "__main__":
    main()
