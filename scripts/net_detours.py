#!/usr/bin/env python3
"""List the routed signal nets of a database that run far round their pins.

A net is listed when its routed wire is longer than RATIO times (the half
perimeter of its pins' box + 20 um), the measure by which the route stage's
ECO replaces a global route's guides (flow/common/eco_guides.tcl). Exits 1
when a net is listed, and 2 when the database has no routed signal net.

Run inside OpenROAD: openroad -python -exit scripts/net_detours.py DB [--ratio 3]
[--names FILE], where FILE receives every listed net's name, one a line.
"""

import argparse
import sys

import odb

ALLOWANCE_UM = 20.0


def pin_box(net):
    xs = []
    ys = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        xs += [box.xMin(), box.xMax()]
        ys += [box.yMin(), box.yMax()]
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        xs += [box.xMin(), box.xMax()]
        ys += [box.yMin(), box.yMax()]
    if not xs:
        return None
    return min(xs), min(ys), max(xs), max(ys)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("--ratio", type=float, default=3.0)
    parser.add_argument("--show", type=int, default=30, help="listed nets at most")
    parser.add_argument("--names", help="file for the listed nets' names")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    routed = 0
    listed = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        wire = net.getWire()
        box = pin_box(net)
        if wire is None or box is None:
            continue
        routed += 1
        half_perimeter = (box[2] - box[0] + box[3] - box[1]) / dbu
        length = wire.getLength() / dbu
        if length > args.ratio * (half_perimeter + ALLOWANCE_UM):
            listed.append((length, half_perimeter, net.getName(), box))

    if routed == 0:
        print(f"net_detours: no routed signal net in {args.database}")
        sys.exit(2)
    listed.sort(reverse=True)
    if args.names:
        with open(args.names, "w") as names:
            names.writelines(f"{name}\n" for _, _, name, _ in listed)
    for length, half_perimeter, name, box in listed[: args.show]:
        print(
            f"  {name}: routed {length:.1f} um, pins {half_perimeter:.1f} um apart "
            f"(x {box[0] / dbu:.1f} to {box[2] / dbu:.1f}, y {box[1] / dbu:.1f} to {box[3] / dbu:.1f} um)"
        )
    print(f"net_detours: {len(listed)} of {routed} routed signal nets over {args.ratio:g} times "
          f"their pins' half perimeter + {ALLOWANCE_UM:g} um")
    sys.exit(1 if listed else 0)


main()
