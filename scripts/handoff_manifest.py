#!/usr/bin/env python3
"""List every file of the hand-off folder with its size and SHA-256, and the commit
and build that it came from."""

import argparse
import hashlib
import os
import subprocess
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*command):
    return subprocess.run(["git", *command], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--layouts", nargs="+", required=True, help="final DEF of each level")
    args = parser.parse_args()
    name = "MANIFEST.txt"

    try:
        head = git("rev-parse", "HEAD")
        changes = git("status", "--porcelain", "--untracked-files=no")
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL manifest: no commit to name ({error})")
        return 1
    files = []
    for root, _, names in os.walk(args.handoff):
        for file_name in names:
            path = os.path.join(root, file_name)
            relative = os.path.relpath(path, args.handoff)
            if relative != name:
                files.append((relative, os.path.getsize(path), digest(path)))
    if not files:
        print(f"FAIL manifest: {args.handoff} holds no files")
        return 1
    files.sort()

    lines = [
        "Auklet-WDEC hand-off",
        "",
        f"commit  {head}" + ("  (with uncommitted changes)" if changes else ""),
        f"build   {os.path.realpath(args.build)}",
    ]
    for layout in args.layouts:
        lines.append(f"layout  {os.path.relpath(layout, args.build)}  sha256 {digest(layout)}")
    lines += ["", f"{'bytes':>12}  {'sha256':64}  file"]
    lines += [f"{size:>12}  {sha}  {relative}" for relative, size, sha in files]
    with open(os.path.join(args.handoff, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pass manifest: {len(files)} files in {os.path.join(args.handoff, name)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
