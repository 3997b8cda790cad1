#!/usr/bin/env python3
"""Repeater positions along routed wires, for the slew ECO (eco_slew.tcl).

Reads a sign-off max_slew report and a DEF of the routed block. For each
input pin over the limit, follows the net's routed wire from its driver to
that pin and writes one line per pin: the pin, the net, the routed length
in um and the positions of the repeaters, one every STEP um of wire or less;
for an output pin over the limit, the word upsize in place of the length.
Exits 1 when a pin, its net, its driver or a path between them cannot be
found, so that no pin over the limit is passed over.

usage: slew_repeaters.py --def routed.def --report max_slew.rpt [--report ...] --step 80 --out repeaters.txt
"""
import argparse
import heapq
import math
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}


def fail(message):
    print(f"slew_repeaters: {message}", file=sys.stderr)
    sys.exit(1)


def violating_pins(report):
    pins = []
    pattern = re.compile(r"^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)")
    try:
        text = open(report).read()
    except OSError as error:
        fail(f"cannot read {report}: {error}")
    if "max slew" not in text:
        fail(f"no max slew section in {report}")
    for line in text.splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in pins:
            pins.append(match.group(1))
    return pins


def read_def(path):
    """Instance origins, units, and each net's connections and routed text."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no UNITS in {path}")
    places = {}
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(r"- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components.group(1)):
        places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for match in re.finditer(r"- (\S+) \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins.group(1), re.S):
        places["PIN " + match.group(1)] = (int(match.group(2)), int(match.group(3)))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    return int(units.group(1)), places, nets.group(1)


def net_index(nets_text):
    """Each net's statement, and the net of every (instance, pin)."""
    statements = {}
    connections = {}
    for chunk in nets_text.split("\n    - ")[1:]:
        net, _, statement = chunk.partition(" ")
        statements[net] = statement
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]):
            connections[(instance, pin)] = net
    return statements, connections


def segments(statement):
    """Wire segments of a ROUTED statement as pairs of points."""
    result = []
    for part in re.split(r"\+ ROUTED|NEW", statement)[1:]:
        points = []
        last = None
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", part):
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            points.append(point)
            last = point
        result.extend(zip(points, points[1:]))
    return result


def on_segment(point, a, b):
    return (min(a[0], b[0]) <= point[0] <= max(a[0], b[0]) and min(a[1], b[1]) <= point[1] <= max(a[1], b[1])
            and (a[0] == b[0] == point[0] or a[1] == b[1] == point[1]))


def graph(pairs):
    nodes = {p for pair in pairs for p in pair}
    edges = {}
    for a, b in pairs:
        inner = sorted((p for p in nodes if on_segment(p, a, b)), key=lambda p: abs(p[0] - a[0]) + abs(p[1] - a[1]))
        for p, q in zip(inner, inner[1:]):
            length = abs(p[0] - q[0]) + abs(p[1] - q[1])
            edges.setdefault(p, []).append((q, length))
            edges.setdefault(q, []).append((p, length))
    return nodes, edges


def nearest(nodes, place):
    return min(nodes, key=lambda p: abs(p[0] - place[0]) + abs(p[1] - place[1]))


def shortest_path(edges, start, end):
    distance = {start: 0}
    before = {}
    queue = [(0, start)]
    while queue:
        d, node = heapq.heappop(queue)
        if node == end:
            break
        if d > distance[node]:
            continue
        for other, length in edges.get(node, []):
            if d + length < distance.get(other, math.inf):
                distance[other] = d + length
                before[other] = node
                heapq.heappush(queue, (d + length, other))
    if end not in distance:
        return None
    path = [end]
    while path[-1] != start:
        path.append(before[path[-1]])
    return path[::-1]


def along(path, at):
    """The point at distance `at` along a path of points."""
    for p, q in zip(path, path[1:]):
        length = abs(p[0] - q[0]) + abs(p[1] - q[1])
        if at <= length:
            f = at / length if length else 0.0
            return (p[0] + f * (q[0] - p[0]), p[1] + f * (q[1] - p[1]))
        at -= length
    return path[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, action="append", help="max_slew report; repeat for more")
    parser.add_argument("--step", type=float, required=True, help="um of wire at most between repeaters")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = []
    for report in args.report:
        pins += [pin for pin in violating_pins(report) if pin not in pins]
    units, places, nets_text = read_def(args.def_file)
    statements, connections = net_index(nets_text)
    lines = []
    for name in pins:
        instance, _, pin = name.rpartition("/")
        if (instance, pin) not in connections:
            fail(f"no net connects {name}")
        net = connections[(instance, pin)]
        statement = statements[net]
        if pin in OUTPUT_PINS:
            # an output over the limit: its driver is sized up (eco_slew.tcl)
            lines.append(f"{name} {net} upsize")
            continue
        drivers = [(i, p) for i, p in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
                   if p in OUTPUT_PINS or i == "PIN"]
        if len(drivers) != 1:
            fail(f"net {net} of {name} has {len(drivers)} drivers")
        driver = drivers[0]
        driver_key = "PIN " + driver[1] if driver[0] == "PIN" else driver[0]
        if driver_key not in places or instance not in places:
            fail(f"no placement for the driver or the load of {net}")
        pairs = segments(statement)
        if not pairs:
            fail(f"net {net} of {name} has no routed wire")
        nodes, edges = graph(pairs)
        path = shortest_path(edges, nearest(nodes, places[driver_key]), nearest(nodes, places[instance]))
        if path is None:
            fail(f"no routed path of {net} from its driver to {name}")
        length = sum(abs(p[0] - q[0]) + abs(p[1] - q[1]) for p, q in zip(path, path[1:])) / units
        count = max(1, math.ceil(length / args.step) - 1)
        positions = [along(path, length * units * (i + 1) / (count + 1)) for i in range(count)]
        text = " ".join(f"{x / units:.3f} {y / units:.3f}" for x, y in positions)
        lines.append(f"{name} {net} {length:.1f} {text}")
    with open(args.out, "w") as out:
        out.write("".join(line + "\n" for line in lines))
    repeaters = sum((len(line.split()) - 3) // 2 for line in lines if not line.endswith("upsize"))
    print(f"slew_repeaters: {len(lines)} pins, {repeaters} repeaters")


if __name__ == "__main__":
    main()
