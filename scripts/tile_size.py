#!/usr/bin/env python3
"""Size the tile's core from its synthesized netlist, for a starting utilization over cells and macros."""

import argparse
import collections
import math
import pathlib
import re

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def netlist_masters(path):
    masters = collections.Counter()
    text = pathlib.Path(path).read_text()
    body = text.split("endmodule")[0]
    for master in re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", body, re.M):
        if master not in ("module", "input", "output", "wire", "assign", "inout"):
            masters[master] += 1
    return masters


def up(value, step):
    return math.ceil(round(value / step, 6)) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--band", type=float, default=38.0, help="engine band between the tile rows (um)")
    parser.add_argument("--channel", type=float, default=12.0, help="engine channel between tiles (um)")
    parser.add_argument("--edge", type=float, default=4.0, help="engine edge gap (um)")
    parser.add_argument("--margin", type=float, default=1.08, help="tile die to core on every side (um)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    masters = netlist_masters(args.netlist)

    cells = macros = scan = 0.0
    flops = 0
    for master, count in masters.items():
        width, height = sizes[master]
        if height > 2 * ROW_HEIGHT:
            macros += count * width * height
            continue
        cells += count * width * height
        flop = re.match(r"DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$", master)
        if flop:
            twin = sizes["SDF%sx%s_%s" % flop.groups()]
            scan += count * (twin[0] * twin[1] - width * height)
            flops += count

    # The engine outline is 2:1 with the tiles in two rows of four, so
    # 4 W + 3 channels + 2 edges = 2 (2 H + band + 2 edges) sets W - H.
    core = (cells + scan + macros) / args.utilization
    aspect = (2 * args.band + 2 * args.edge - 3 * args.channel) / 4
    height = (-aspect + math.sqrt(aspect * aspect + 4 * core)) / 2
    height = up(height, 2 * ROW_HEIGHT)
    width = up(height + aspect, SITE_WIDTH)
    margin = args.margin

    lines = [
        "# %d cells (%d flops) of %.0f um2, %.0f um2 more as scan flops, %.0f um2 of macros"
        % (sum(n for m, n in masters.items() if sizes[m][1] <= 2 * ROW_HEIGHT), flops, cells, scan, macros),
        "# %.2f x %.2f um core, %.1f%% utilization over cells and macros"
        % (width, height, 100 * (cells + scan + macros) / (width * height)),
        "export CORE_AREA = %.3f %.3f %.3f %.3f" % (margin, margin, margin + width, margin + height),
        "export DIE_AREA = 0 0 %.3f %.3f" % (width + 2 * margin, height + 2 * margin),
    ]
    text = "\n".join(lines) + "\n"
    out = pathlib.Path(args.out)
    if not out.exists() or out.read_text() != text:
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
