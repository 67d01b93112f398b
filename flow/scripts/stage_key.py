#!/usr/bin/env python3
"""Content key of a flow stage"""

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="Write a stage's key from the content of its inputs; the file changes only when they do."
    )
    parser.add_argument("key", type=Path)
    parser.add_argument("--value", action="append", default=[], help="a setting that the stage reads")
    parser.add_argument("files", nargs="*", type=Path)
    args = parser.parse_intermixed_args()

    # Name each input relative to the work tree, so that a build folder keeps
    # its keys when it is moved to another checkout
    root = Path.cwd().resolve()
    digest = hashlib.sha256()
    for value in args.value:
        digest.update(b"value\0" + value.encode() + b"\0")
    for path in sorted(set(args.files)):
        if not path.is_file():
            sys.exit(f"stage_key: {args.key}: missing input {path}")
        name = path.resolve()
        if name.is_relative_to(root):
            name = name.relative_to(root)
        digest.update(b"file\0" + str(name).encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    key = digest.hexdigest() + "\n"

    old = args.key.read_text() if args.key.is_file() else ""
    if old == key:
        return
    args.key.parent.mkdir(parents=True, exist_ok=True)
    args.key.write_text(key)
    print(f"stage_key: {args.key} {'changed' if old else 'new'}")


if __name__ == "__main__":
    main()
