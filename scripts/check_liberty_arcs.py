#!/usr/bin/env python3
"""Hold the engine's Liberty view to the flat design's port timing at the same corner, port group by port group.

The flat figures come from flow/handoff/port_arcs.tcl, which times the flat netlists with sign-off's parasitics
as write_timing_model times the level: no driving cells, no output loads, no derates and no uncertainty.
"""

import argparse
import bisect
import csv
import re
import sys

GROUPS = ("s_axis_fiber_", "m_axis_result_", "s_axil_", "scan_", "rst_n")
CHECKS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}
IGNORED = ("min_clock_tree_path", "max_clock_tree_path")
TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*\(([^)]*)\)\s*;|(\w+)\s*:\s*([^;]*);')


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name.strip().strip('"')
        self.attributes = {}
        self.children = []


def parse(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    position = 0
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()].strip()
        if skipped:
            raise SystemExit("FAIL %s: cannot read '%s'" % (path, skipped[:60]))
        position = match.end()
        if match.group(1):
            group = Group(match.group(1), match.group(2))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group(0) == "}":
            stack.pop()
        elif match.group(3):
            stack[-1].attributes[match.group(3)] = match.group(4).strip()
        else:
            stack[-1].attributes[match.group(5)] = match.group(6).strip().strip('"')
    if len(stack) != 1 or text[position:].strip():
        raise SystemExit("FAIL %s: unbalanced groups" % path)
    return root


def numbers(value):
    return [float(item) for item in value.strip().strip('"').replace('"', "").split(",")]


def lookup(table, load):
    values = numbers(table.attributes["values"])
    if "index_1" not in table.attributes:
        return values[0]
    index = numbers(table.attributes["index_1"])
    at = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    share = (load - index[at - 1]) / (index[at] - index[at - 1])
    return values[at - 1] + share * (values[at] - values[at - 1])


def pins(group):
    for child in group.children:
        if child.kind == "pin":
            yield child
        else:
            yield from pins(child)


def liberty_arcs(path):
    """{(port, check, related, transition): ps} for every setup, hold and clock-to-output arc of the view."""
    arcs = {}
    ignored = 0
    for pin in pins(parse(path)):
        load = float(pin.attributes.get("capacitance", 0.0))
        for timing in (child for child in pin.children if child.kind == "timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in IGNORED:
                ignored += 1
                continue
            check = CHECKS.get(kind, kind)
            related = timing.attributes.get("related_pin", "")
            for table in timing.children:
                transition = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                if transition is None:
                    continue
                # An output's tables count its own pin capacitance in the
                # load, which is all the load of the flat figures.
                value = lookup(table, load)
                if check == "combinational":
                    key = (related, check, pin.name, "any")
                    arcs[key] = max(value, arcs.get(key, value))
                else:
                    arcs[(pin.name, check, related, transition)] = value
    return arcs, ignored


def flat_arcs(path):
    arcs = {}
    early = {}
    with open(path) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            value = float(row["ps"])
            if row["check"] == "clock_to_output_min":
                key = (row["port"], "clock_to_output", row["related"], row["transition"])
                early[key] = min(value, early.get(key, value))
                continue
            key = (row["port"], row["check"], row["related"], "any" if row["check"] == "combinational" else row["transition"])
            arcs[key] = max(value, arcs.get(key, value))
    return arcs, early


def group_of(port):
    return next((prefix.rstrip("_") for prefix in GROUPS if port.startswith(prefix)), port.split("[")[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flat", required=True, help="flat figures written by flow/handoff/port_arcs.tcl")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed on one arc, ps")
    args = parser.parse_args()

    view, ignored = liberty_arcs(args.liberty)
    flat, early = flat_arcs(args.flat)
    if not view or not flat:
        print("FAIL no arcs in %s" % (args.liberty if not view else args.flat))
        sys.exit(1)

    rows = {}
    failures = []
    for key in sorted(set(view) | set(flat)):
        port, check, related, transition = key
        row = rows.setdefault((group_of(port), check, related), {"bits": set(), "view": None, "flat": None, "worst": (0.0, ""), "early": None})
        row["bits"].add(port)
        if key not in view or key not in flat:
            failures.append("%s %s to %s (%s) only in the %s" % (port, check, related, transition, "flat design" if key in flat else "Liberty"))
            continue
        row["view"] = max(view[key], row["view"] if row["view"] is not None else view[key])
        row["flat"] = max(flat[key], row["flat"] if row["flat"] is not None else flat[key])
        difference = view[key] - flat[key]
        if abs(difference) > abs(row["worst"][0]):
            row["worst"] = (difference, "%s %s" % (port, transition))
        if abs(difference) > args.tolerance:
            failures.append("%s %s to %s (%s): %.1f ps in the Liberty, %.1f ps flat" % (port, check, related, transition, view[key], flat[key]))
        if key in early:
            row["early"] = max(view[key] - early[key], row["early"] if row["early"] is not None else view[key] - early[key])

    print("%s against %s, tolerance %.1f ps an arc" % (args.liberty, args.flat, args.tolerance))
    print("%-14s %-16s %-12s %5s %10s %10s %8s  %-28s %s" % ("group", "check", "related", "bits", "Liberty", "flat", "diff", "worst at", "early"))
    for (group, check, related), row in sorted(rows.items()):
        shown = ["%10s" % ("-" if row[side] is None else "%.1f" % row[side]) for side in ("view", "flat")]
        early_text = "%.1f" % row["early"] if row["early"] is not None else ""
        print("%-14s %-16s %-12s %5d %s %s %8.1f  %-28s %s" % (group, check, related, len(row["bits"]), shown[0], shown[1],
                                                             row["worst"][0], row["worst"][1], early_text))
    print("Liberty and flat: the worst arc of the group; diff: the largest difference on one arc; early: how much earlier"
          " the flat design's earliest output change comes than the Liberty's clock-to-output, which has no early figure")
    if ignored:
        print("%d clock tree path arcs not compared" % ignored)
    for failure in failures[:20]:
        print("FAIL " + failure)
    if failures:
        print("FAIL %d arcs differ or are missing" % len(failures))
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
