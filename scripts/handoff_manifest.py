#!/usr/bin/env python3
"""Write the hand-off manifest: every view with its size, SHA-256 and source, the commit and the run."""

import argparse
import fnmatch
import hashlib
import os
import subprocess
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


def layout_summary(path, allowed):
    """The top cell, the cell count and the cells without shapes; a cell left empty that no abstract-only macro explains is a miss."""
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unexplained = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in allowed)]
    text = "top %s, %d cells, empty (abstract only): %s" % (" ".join(tops), layout.cells(), " ".join(empty) or "none")
    return text, len(tops) == 1 and not unexplained, unexplained


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--view", action="append", default=[], help="PATH=SOURCE, PATH inside the hand-off folder")
    parser.add_argument("--allow-empty", action="append", default=[], help="name pattern of a GDS cell that may be empty")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD")
    status = git("status", "--porcelain").splitlines()
    untracked = sum(1 for line in status if line.startswith("??"))
    changed = len(status) - untracked
    tree = "clean" if not status else "dirty: %d changed and %d untracked files" % (changed, untracked)
    lines = ["hand-off views of spgemm_engine and spgemm_tile, written by scripts/handoff_manifest.py",
             "run: %s" % args.run,
             "commit: %s (%s)" % (commit, tree),
             ""]

    failed = []
    for entry in args.view:
        path, _, source = entry.partition("=")
        full = os.path.join(args.dir, path)
        if not os.path.isfile(full) or os.path.getsize(full) == 0:
            failed.append("%s is missing or empty" % path)
            continue
        lines.append("%s  %d bytes  sha256 %s" % (path, os.path.getsize(full), digest(full)))
        lines.append("    from %s" % source)
        if path.endswith(".gds"):
            text, good, unexplained = layout_summary(full, args.allow_empty)
            lines.append("    %s" % text)
            if not good:
                failed.append("%s has unmerged cells %s" % (path, " ".join(unexplained)))

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%s: %d views, run %s, commit %s, %s" % (args.out, len(args.view) - len(failed), args.run, commit[:12], tree))
    for failure in failed:
        print("FAIL " + failure)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
