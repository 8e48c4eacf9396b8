#!/usr/bin/env python3
# Patched copy's lock

import argparse
import re
import subprocess
import sys
from pathlib import Path


def file_sections(diff_text):
    """Split a git diff into one section a file, with its old and new paths."""
    sections = []
    for chunk in re.split(r"(?m)^(?=diff --git )", diff_text):
        if not chunk.startswith("diff --git "):
            continue
        old = re.search(r"(?m)^--- (\S+)", chunk)
        new = re.search(r"(?m)^\+\+\+ (\S+)", chunk)
        if not old or not new:
            sys.exit(f"derive_lock: a section without file names: {chunk.splitlines()[0]}")
        strip = lambda name: name if name == "/dev/null" else name.split("/", 1)[1]
        sections.append((strip(old.group(1)), strip(new.group(1)), chunk))
    return sections


def main():
    parser = argparse.ArgumentParser(description="Apply the locked test patches to the tree's "
                                     "copies of the locked files, and to nothing else.")
    parser.add_argument("lock", type=Path, help="folder that holds the tree's locked files")
    parser.add_argument("--locked", nargs="+", required=True, help="the locked paths")
    parser.add_argument("--patches", nargs="+", required=True, type=Path,
                        help="the locked test patches, taken from the lock folder")
    args = parser.parse_args()

    locked = set(args.locked)
    missing = [path for path in sorted(locked) if not (args.lock / path).is_file()]
    if missing:
        sys.exit(f"derive_lock: locked files missing from {args.lock}: {', '.join(missing)}")
    for patch in args.patches:
        if str(patch.relative_to(args.lock)) not in locked:
            sys.exit(f"derive_lock: {patch} is not a locked file")

    # apply each file's section that changes a locked file or creates a new one
    changed, created, skipped = [], [], []
    for patch in args.patches:
        sections = file_sections(patch.read_text())
        if not sections:
            sys.exit(f"derive_lock: {patch.name} holds no file section")
        for old, new, text in sections:
            if old == "/dev/null":
                created.append(new)
            elif old in locked and new == old:
                changed.append(new)
            else:
                skipped.append(f"{new} ({patch.name})")
                continue
            result = subprocess.run(
                ["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                 "-d", str(args.lock)], input=text, text=True, capture_output=True)
            if result.returncode:
                sys.exit(f"derive_lock: {patch.name} does not apply to {new}:\n"
                         f"{result.stdout}{result.stderr}")
            print(f"derive_lock: {patch.name}: {'created' if old == '/dev/null' else 'patched'} {new}")

    # report what the lock now holds
    leftovers = [str(path) for path in args.lock.rglob("*") if path.suffix in (".rej", ".orig")]
    if leftovers:
        sys.exit(f"derive_lock: rejected hunks left: {', '.join(leftovers)}")
    for name in skipped:
        print(f"derive_lock: left out {name}, not a locked file")
    total = sum(1 for path in args.lock.rglob("*") if path.is_file())
    print(f"derive_lock: {len(changed)} locked files patched, {len(created)} created, "
          f"{len(skipped)} sections left out; the lock holds {total} files")


if __name__ == "__main__":
    main()
