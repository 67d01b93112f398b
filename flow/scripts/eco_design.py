#!/usr/bin/env python3
"""Write the design description of the patched sources, with paths from the project's root."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="folder of the patched sources, which holds their design.json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    path = os.path.join(args.source, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    def moved(name):
        target = os.path.join(args.source, name)
        if not os.path.exists(target):
            sys.exit(f"eco_design: {path} names {name}, which the patched sources lack")
        return target

    # Point the sources, the bench and its cases into the patched copy
    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench["inc"]]
    bench["data"] = [moved(name) for name in bench["data"]]
    bench["plusargs"] = [f"{entry} +cases={os.path.join(args.source, 'tests', 'cases')}/" for entry in bench["plusargs"]]
    design["model"] = moved(design["model"])

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {len(design['files'])} sources and {len(bench['plusargs'])} bench runs in {args.out}")


if __name__ == "__main__":
    main()
