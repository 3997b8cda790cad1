#!/usr/bin/env python3
"""Write the feed points of a level's static drop analysis as signoff's [power] sources."""

import argparse
import pathlib
import re
import shlex
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
NM = 1000
RAILS = ("VSS", "VDD")


def nm(value):
    return round(float(value) * NM)


def stripes(path):
    """Width, spacing, pitch and offset (nm) of each strap layer of a pdn.tcl's core grid."""
    text = pathlib.Path(path).read_text().replace("\\\n", " ")
    variables = dict(re.findall(r"^set (\w+) ([\d.]+)\s*$", text, re.M))
    layers = {}
    for layer, options in re.findall(r"^add_pdn_stripe -grid core -layer (\w+) (.*)$", text, re.M):
        figures = {}
        for name, value in re.findall(r"-(\w+) (\S+)", options):
            value = variables.get(value[1:]) if value.startswith("$") else value
            if value is not None and re.fullmatch(r"[\d.]+", value):
                figures[name] = nm(value)
        layers[layer] = figures
    return layers


def centres(low, high, strap, offset):
    """Centre lines of each rail's straps between low and high, ground first as pdngen lays them."""
    lines = {rail: [] for rail in RAILS}
    step = strap["width"] + strap["spacing"]
    start = low + offset
    while start + strap["width"] // 2 <= high:
        for index, rail in enumerate(RAILS):
            centre = start + index * step
            if low <= centre - strap["width"] // 2 and centre + strap["width"] // 2 <= high:
                lines[rail].append(centre)
        start += strap["pitch"]
    return lines


def lef_pins(path, layer):
    """Centre lines and extents of the M6 supply pins in the tile's LEF."""
    text = pathlib.Path(path).read_text()
    pins = {}
    for rail in RAILS:
        body = re.search(r"^\s*PIN %s\b(.*?)^\s*END %s\b" % (rail, rail), text, re.M | re.S).group(1)
        shapes = re.search(r"LAYER %s ;(.*?)(?:LAYER|END)" % layer, body, re.S).group(1)
        pins[rail] = sorted(tuple(nm(value) for value in rect) for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", shapes))
    return pins


def tile_points(args):
    text = pathlib.Path(args.tile_lef).read_text()
    width, height = (nm(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())
    margin = nm(args.margin)
    m6 = stripes(ROOT / "flow/tile/pdn.tcl")["M6"]
    m7 = stripes(ROOT / "flow/engine/pdn.tcl")["M7"]

    # pdngen may run a strap past the core edge up to the die's (the VDD straps
    # of final-tile-8 end 30 nm past it), which moves no landing
    rows = centres(margin, height - margin, m6, m6["offset"])
    expected = {rail: sorted((y - m6["width"] // 2, y + m6["width"] // 2) for y in rows[rail]) for rail in RAILS}
    pins = lef_pins(args.tile_lef, "M6")
    spans = all(x1 == margin and width - margin <= x2 <= width for rail in RAILS for x1, _, x2, _ in pins[rail])
    if not spans or expected != {rail: sorted((y1, y2) for _, y1, _, y2 in pins[rail]) for rail in RAILS}:
        sys.exit("%s: the M6 supply pins differ from flow/tile/pdn.tcl's straps" % args.tile_lef)

    # Same rule as flow/engine/pdn.tcl: the tile's centre line lies midway
    # between a ground strap and the power strap east of it. The engine lays
    # the pattern from its core's edge, so a power strap may come first here.
    ground = width // 2 - (m7["width"] + m7["spacing"]) // 2
    columns = centres(margin, width - margin, m7, (ground - margin) % m7["pitch"] - m7["pitch"])

    return {rail: [[("M6", x, y) for x in columns[rail]] for y in rows[rail]] for rail in RAILS}


def engine_points(args):
    text = pathlib.Path(args.size).read_text()
    core = [nm(value) for value in re.search(r"CORE_AREA = (\S+) (\S+) (\S+) (\S+)", text).groups()]
    grid = stripes(ROOT / "flow/engine/pdn.tcl")
    m8, m9 = grid["M8"], grid["M9"]
    bump = nm(args.bump_pitch)
    if bump % m8["pitch"] or bump % m9["pitch"]:
        sys.exit("bump pitch %.3f um is not a whole number of M8 and M9 strap periods" % args.bump_pitch)

    # Bumps stand where a rail's M9 strap crosses its M8 strap. Of each
    # rail's straps, those a bump pitch apart are taken, in the set whose
    # mean lies nearest the die's centre.
    def spread(lines, stride, middle):
        sets = [lines[start::stride] for start in range(stride)]
        return min(sets, key=lambda chosen: abs(sum(chosen) / len(chosen) - middle))

    columns = centres(core[0], core[2], m9, m9["offset"])
    rows = centres(core[1], core[3], m8, m8["offset"])
    points = {}
    for rail in RAILS:
        xs = spread(columns[rail], bump // m9["pitch"], (core[0] + core[2]) / 2)
        ys = spread(rows[rail], bump // m8["pitch"], (core[1] + core[3]) / 2)
        points[rail] = [[("M9", x, y) for x in xs] for y in ys]
    return points


def main():
    parser = argparse.ArgumentParser()
    levels = parser.add_subparsers(dest="level", required=True)
    tile = levels.add_parser("tile", help="M7 landings on the tile's M6 supply pins, in tile coordinates")
    tile.add_argument("--tile-lef", required=True)
    tile.add_argument("--margin", type=float, default=1.08, help="tile die to core on every side (um)")
    engine = levels.add_parser("engine", help="bumps on the engine's M9 straps")
    engine.add_argument("--size", required=True, help="engine_size.mk of the engine's build")
    engine.add_argument("--bump-pitch", type=float, default=50.0, help="bump pitch of each rail in x and y (um)")
    for level in (tile, engine):
        level.add_argument("--out", required=True)
    args = parser.parse_args()

    points = tile_points(args) if args.level == "tile" else engine_points(args)

    lines = ["# generated by: python3 %s" % shlex.join(sys.argv), "[power]"]
    for rail in ("VDD", "VSS"):
        lines.append("sources.%s = [" % rail)
        for row in points[rail]:
            lines.append("  " + ", ".join('["%s", %.3f, %.3f]' % (layer, x / NM, y / NM) for layer, x, y in row) + ",")
        lines.append("]")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print("%s: %s" % (args.out, ", ".join("%d %s points" % (sum(map(len, points[rail])), rail) for rail in ("VDD", "VSS"))))


if __name__ == "__main__":
    main()
