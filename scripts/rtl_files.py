#!/usr/bin/env python3
"""Print the RTL files that a module needs, so that a level is rebuilt only when its own sources change."""

import argparse
import pathlib
import re

KEYWORDS = {"module", "if", "for", "case", "assign", "always", "always_ff", "always_comb", "assert", "begin", "end", "else"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--black-box", nargs="*", default=[], help="modules hardened apart, whose sources are left out")
    args = parser.parse_args()

    files = {}
    uses = {}
    for path in sorted(pathlib.Path(args.rtl).glob("*.sv")):
        text = re.sub(r"//.*", "", path.read_text())
        for name in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            files[name] = path
            uses[name] = set(re.findall(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text, re.M | re.S))

    needed = []
    pending = [args.top]
    while pending:
        name = pending.pop()
        if name not in files or name in args.black_box or files[name] in needed:
            continue
        needed.append(files[name])
        pending.extend(kind for kind, _ in uses[name] if kind not in KEYWORDS)

    print(" ".join(str(path) for path in sorted(needed)))


if __name__ == "__main__":
    main()
