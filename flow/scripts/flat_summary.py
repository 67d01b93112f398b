#!/usr/bin/env python3
"""Flat check summary"""

import argparse
import json
import sys
from pathlib import Path


class SummaryError(Exception):
    pass


def load_sessions(paths, keys):
    sessions = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise SummaryError(f"no figures in {path}")
        try:
            figures = json.loads(path.read_text())
        except json.JSONDecodeError as error:
            raise SummaryError(f"{path} is not JSON: {error}") from error
        missing = [key for key in keys if key not in figures]
        if missing:
            raise SummaryError(f"{path} lacks {', '.join(missing)}")
        sessions[path.stem] = figures
    if not sessions:
        raise SummaryError("no session figures given")
    return sessions


def signed(value):
    return f"{value:+,.1f} ps"


def worst_of(sessions, check):
    """Return the session, slack and endpoint of the worst slack of one check."""
    worst = None
    for name, figures in sessions.items():
        slack = figures[f"{check}_worst_ps"]
        if slack is None:
            raise SummaryError(f"{name} has no {check} path timed")
        paths = figures[f"worst_{check}_paths"]
        endpoint = paths[0]["endpoint"] if paths else "no path listed"
        if worst is None or slack < worst[1]:
            worst = (figures, slack, endpoint)
    return worst


def timing(args):
    keys = ["mode", "corner", "setup_worst_ps", "hold_worst_ps", "setup_failing_endpoints",
            "hold_failing_endpoints", "worst_setup_paths", "worst_hold_paths"]
    sessions = load_sessions(args.sessions, keys)
    Path(args.out).write_text(json.dumps(sessions, indent=1) + "\n")

    # Report every mode and corner that fails, then the worst of each check
    failed = []
    for figures in sessions.values():
        setup, hold = figures["setup_failing_endpoints"], figures["hold_failing_endpoints"]
        if setup or hold or figures["setup_worst_ps"] < 0 or figures["hold_worst_ps"] < 0:
            failed.append(f"{figures['mode']} at {figures['corner']} ({setup} setup, {hold} hold endpoints)")
    if failed:
        print(f"flat-timing: failed, negative slack in {', '.join(failed)}")
    words = []
    for check in ("setup", "hold"):
        figures, slack, endpoint = worst_of(sessions, check)
        words.append(f"worst {check} {signed(slack)} in {figures['mode']} at {figures['corner']} at {endpoint}")
    modes = sorted({figures["mode"] for figures in sessions.values()})
    corners = sorted({figures["corner"] for figures in sessions.values()})
    print(f"flat-timing: {', '.join(words)}, over {' and '.join(modes)} at {' and '.join(corners)}")
    return 1 if failed else 0


STAGES = ["pin", "trunk", "tap", "repeater", "root", "gate root", "pad", "store", "gate", "tree",
          "partition", "unclassified"]


def transition(args):
    keys = ["corner", "limit_top_ps", "limit_partition_ps", "pins", "stages", "over", "unclassified"]
    sessions = load_sessions(args.sessions, keys)
    corners = [figures["corner"] for figures in sessions.values()]
    merged = {figures["corner"]: figures for figures in sessions.values()}
    Path(f"{args.out}.json").write_text(json.dumps(merged, indent=1) + "\n")

    # Worst pin of each stage at each corner
    first = next(iter(sessions.values()))
    lines = ["Flat clock transition of inlet_mpre", ""]
    lines.append(f"Limits from the grade: top {first['limit_top_ps']} ps, partition {first['limit_partition_ps']} ps")
    lines.append("")
    header = f"{'clock':8}  {'stage':12}" + "".join(f"  {corner:>8}" for corner in corners) + "  worst pin"
    lines += [header, "-" * len(header)]
    table = {}
    for figures in sessions.values():
        for stage in figures["stages"]:
            table.setdefault((stage["clock"], stage["stage"]), {})[figures["corner"]] = stage["worst"]
    ordered = sorted(table, key=lambda key: (key[0], STAGES.index(key[1]) if key[1] in STAGES else len(STAGES)))
    for key in ordered:
        cells = table[key]
        values = [cells[corner]["transition_ps"] if corner in cells else None for corner in corners]
        worst = max(cells.values(), key=lambda row: row["transition_ps"])
        line = f"{key[0]:8}  {key[1]:12}" + "".join(
            f"  {'' if value is None else format(value, '.1f'):>8}" for value in values)
        lines.append(f"{line}  {worst['pin']} (net {worst['net']}, driven by {worst['driver']})")

    # Every pin over its limit, corner by corner
    for figures in sessions.values():
        lines += ["", f"Over the limit at {figures['corner']}: {len(figures['over'])} pins", ""]
        for row in figures["over"]:
            lines.append(f"{row['transition_ps']:8.1f}  {row['limit_ps']:>4}  {row['clock']:8}  {row['stage']:12}  "
                         f"{row['pin']}  net {row['net']}  driven by {row['driver']}")
        if figures["unclassified"]:
            lines += ["", f"Unclassified at {figures['corner']}: {len(figures['unclassified'])} pins", ""]
            lines += [f"{row['transition_ps']:8.1f}  {row['pin']}  net {row['net']}  driven by {row['driver']}"
                      for row in figures["unclassified"]]
    Path(f"{args.out}.txt").write_text("\n".join(lines) + "\n")

    # Close with the worst pin over all corners and the count over the limit at each
    worst = None
    for figures in sessions.values():
        for stage in figures["stages"]:
            row = stage["worst"]
            if worst is None or row["transition_ps"] > worst[1]["transition_ps"]:
                worst = (figures["corner"], row)
    if worst is None:
        raise SummaryError("no clock pin in any session")
    counts = ", ".join(f"{figures['corner']} {len(figures['over'])}" for figures in sessions.values())
    corner, row = worst
    failed = any(figures["over"] for figures in sessions.values())
    if failed:
        print(f"clock-transition: failed, pins over the clock transition limit ({counts})")
    print(f"clock-transition: worst {row['transition_ps']:.1f} ps at {corner} at {row['pin']} ({row['clock']} "
          f"{row['stage']}, limit {row['limit_ps']} ps); over the limit {counts}")
    return 1 if failed else 0


CHECKS = {"timing": "flat-timing", "transition": "clock-transition"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("timing", help="merge flat timing sessions and judge their slack")
    command.add_argument("out", help="merged JSON")
    command.add_argument("sessions", nargs="*", help="session JSON files")
    command.set_defaults(run=timing)
    command = commands.add_parser("transition", help="merge clock transition sessions and judge them")
    command.add_argument("out", help="merged report and JSON, without suffix")
    command.add_argument("sessions", nargs="*", help="session JSON files")
    command.set_defaults(run=transition)
    args = parser.parse_args()
    try:
        return args.run(args)
    except SummaryError as error:
        print(f"{CHECKS[args.command]}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
