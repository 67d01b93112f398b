#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


class ManifestError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        raise ManifestError(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off folder.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--views", nargs="+", required=True, help="views that must be there, relative to the folder")
    parser.add_argument("--kit", nargs="*", default=[], type=Path, help="kit files that are named, not copied")
    parser.add_argument("--notes", type=Path, help="text put at the end of the manifest")
    parser.add_argument("--run", default="unrecorded")
    parser.add_argument("--out", default="MANIFEST.txt")
    args = parser.parse_args()

    # Check every listed view
    problems = []
    for view in args.views:
        path = args.folder / view
        if not path.is_file():
            problems.append(f"missing {path}")
        elif path.stat().st_size == 0:
            problems.append(f"empty {path}")
    for kit_file in args.kit:
        if not kit_file.is_file():
            problems.append(f"missing kit file {kit_file}")
    if problems:
        raise ManifestError("; ".join(problems))
    print(f"handoff_manifest: all {len(args.views)} listed views are there and not empty")

    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()
    state = f"uncommitted changes in {len(changes)} paths" if changes else "clean"

    # List every file of the folder
    manifest = args.folder / args.out
    files = sorted(path for path in args.folder.rglob("*") if path.is_file() and path != manifest)
    listed = {str(path.relative_to(args.folder)) for path in files}
    extra = sorted(listed - set(args.views))
    rows = [(str(path.relative_to(args.folder)), path.stat().st_size, sha256(path)) for path in files]
    width = max(len(row[0]) for row in rows)

    lines = [
        "INLET-MPRE hand-off views",
        "",
        f"Commit: {commit}",
        f"Work tree: {state}",
        f"Run: {args.run}",
        "",
        "Files",
        "",
        f"{'path':<{width}}  {'bytes':>12}  sha256",
    ]
    lines += [f"{name:<{width}}  {size:>12}  {digest}" for name, size, digest in rows]
    if args.kit:
        lines += ["", "Kit files that the grade reads (named, not copied)", ""]
        lines += [f"{path}  {sha256(path)}" for path in args.kit]
    if args.notes:
        lines += ["", args.notes.read_text().rstrip()]
    manifest.write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: wrote {manifest}: {len(rows)} files, commit {commit[:12]}, {state}, run {args.run}")
    if extra:
        print(f"handoff_manifest: {len(extra)} files beyond the listed views: {', '.join(extra)}")


if __name__ == "__main__":
    try:
        main()
    except ManifestError as error:
        print(f"handoff_manifest: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
