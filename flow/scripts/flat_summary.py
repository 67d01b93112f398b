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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("timing", help="merge flat timing sessions and judge their slack")
    command.add_argument("out", help="merged JSON")
    command.add_argument("sessions", nargs="*", help="session JSON files")
    command.set_defaults(run=timing)
    args = parser.parse_args()
    try:
        return args.run(args)
    except SummaryError as error:
        print(f"flat-timing: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
