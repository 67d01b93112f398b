#!/usr/bin/env python3
"""Refuse a hand-off of layouts that did not pass sign-off.

Each argument is the report.json of a whole sign-off run of one
configuration; every one must hold the verdict PASS. A missing or unread
report, or one without a verdict, refuses too.
"""
import json
import sys


def main(paths):
    if not paths:
        print("signed_off: no sign-off report given")
        return 1
    refused = 0
    for path in paths:
        try:
            with open(path) as handle:
                verdict = json.load(handle)["verdict"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"signed_off: {path}: no verdict read ({error})")
            refused += 1
            continue
        if verdict != "PASS":
            print(f"signed_off: {path}: verdict {verdict}, not PASS")
            refused += 1
        else:
            print(f"signed_off: {path}: PASS")
    return 1 if refused else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
