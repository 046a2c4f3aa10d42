#!/usr/bin/env python3
"""Manifest of the hand-off folder: every view with its sha256, and the
commit and state of the checkout that made them."""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--skip", action="append", default=[], help="subfolder left out")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True,
                             check=True).stdout.splitlines()
    files = sorted(path for path in args.folder.rglob("*")
                   if path.is_file() and path != args.out
                   and path.relative_to(args.folder).parts[0] not in args.skip)
    if not files:
        print(f"no views in {args.folder}")
        return 1

    lines = [f"# commit {commit}",
             f"# tree {'clean' if not changed else f'modified, {len(changed)} paths changed or untracked'}"]
    lines += [f"{sha256(path)}  {path.relative_to(args.folder)}" for path in files]
    args.out.write_text("\n".join(lines) + "\n")
    print(f"{args.out}: {len(files)} files, commit {commit[:12]}, tree {'clean' if not changed else 'modified'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
