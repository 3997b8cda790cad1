#!/usr/bin/env python3
"""Hold the engine's LEF abstract to its floorplan: every pin on the side and layer that flow/engine/pins.tcl
gives its group, and at the place where the placed database has it.

Run inside OpenROAD: openroad -python -exit scripts/check_lef_pins.py --lef ... --odb ... --size ...
"""

import argparse
import re
import sys

import odb

# Both files hold positions on the 1 nm database grid, so a pin that is off
# by more than one grid step has moved.
TOLERANCE = 0.001

SIDE_LAYERS = {"west": ("M4", "M6"), "east": ("M4", "M6"), "south": ("M5",)}
SUPPLY_LAYER = "M9"


def planned_side(name):
    if name.startswith("s_axis_fiber_"):
        return "west"
    if name.startswith("m_axis_result_"):
        return "east"
    return "south"


def read_lef(path):
    """The macro's size and its pins: direction, use and the (layer, rectangle) shapes of each."""
    size = None
    pins = {}
    pin = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": [], "vias": 0})
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in pins:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
        elif pin is not None and words[0] == "VIA":
            pin["vias"] += 1
    return size, pins


def side_of(box, width, height):
    x0, y0, x1, y1 = box
    if abs(x0) <= TOLERANCE:
        return "west"
    if abs(x1 - width) <= TOLERANCE:
        return "east"
    if abs(y0) <= TOLERANCE:
        return "south"
    if abs(y1 - height) <= TOLERANCE:
        return "north"
    return None


def band(path, height):
    text = open(path).read()
    found = re.search(r"SPGEMM_BAND\s*=\s*([\d.]+)", text)
    if not found:
        raise SystemExit("FAIL no SPGEMM_BAND in %s" % path)
    bottom = (height - float(found.group(1))) / 2
    return bottom, bottom + float(found.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--odb", required=True, help="placed or final database of the engine")
    parser.add_argument("--size", required=True, help="the engine's floorplan sizes (engine_size.mk)")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = (die.xMax() - die.xMin()) / unit
    height = (die.yMax() - die.yMin()) / unit
    band_bottom, band_top = band(args.size, height)

    size, pins = read_lef(args.lef)
    failures = []
    if size is None or abs(size[0] - width) > TOLERANCE or abs(size[1] - height) > TOLERANCE:
        failures.append("macro size %s against the die %.3f x %.3f um" % (size, width, height))

    placed = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            placed[bterm.getName()] = (bterm, [box for bpin in bterm.getBPins() for box in bpin.getBoxes()])
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(placed) - signals)
    extra = sorted(signals - set(placed))
    if missing:
        failures.append("%d pins of the database not in the LEF, for example %s" % (len(missing), " ".join(missing[:3])))
    if extra:
        failures.append("%d pins of the LEF not in the database, for example %s" % (len(extra), " ".join(extra[:3])))

    # The engine's grid has no supply terminals, so the abstract takes its
    # supply pins from the special wiring of the supply nets.
    supplies = {net.getName(): net.getSigType() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}
    for name, use in sorted(supplies.items()):
        pin = pins.get(name)
        layers = {layer for layer, _ in pin["shapes"]} if pin else set()
        if pin is None or pin["use"] != use:
            failures.append("supply net %s has no LEF pin of USE %s" % (name, use))
        elif SUPPLY_LAYER not in layers:
            failures.append("%s has no %s shape, where the engine is fed (layers %s)" % (name, SUPPLY_LAYER, " ".join(sorted(layers))))
    for name in sorted(set(pins) - signals - set(supplies)):
        failures.append("LEF supply pin %s is no supply net of the database" % name)

    counts = {}
    worst = (0.0, None)
    for name in sorted(set(placed) & signals):
        bterm, boxes = placed[name]
        pin = pins[name]
        if pin["direction"] != bterm.getIoType():
            failures.append("%s is %s in the LEF and %s in the database" % (name, pin["direction"], bterm.getIoType()))
        if len(pin["shapes"]) != 1 or len(boxes) != 1:
            failures.append("%s has %d LEF shapes and %d database shapes, one each planned" % (name, len(pin["shapes"]), len(boxes)))
            continue
        layer, rect = pin["shapes"][0]
        box = boxes[0]
        side = side_of(rect, width, height)
        wanted = planned_side(name)
        counts[side] = counts.get(side, 0) + 1
        if side != wanted:
            failures.append("%s on the %s side, planned %s" % (name, side, wanted))
        if layer not in SIDE_LAYERS.get(wanted, ()):
            failures.append("%s on %s, planned %s" % (name, layer, " or ".join(SIDE_LAYERS[wanted])))
        if layer != box.getTechLayer().getName():
            failures.append("%s on %s in the LEF and %s in the database" % (name, layer, box.getTechLayer().getName()))
        if wanted in ("west", "east") and not (band_bottom <= (rect[1] + rect[3]) / 2 <= band_top):
            failures.append("%s at y %.3f um, outside the band (%.3f to %.3f um)" % (name, (rect[1] + rect[3]) / 2, band_bottom, band_top))
        database = ((box.xMin() - die.xMin()) / unit, (box.yMin() - die.yMin()) / unit,
                    (box.xMax() - die.xMin()) / unit, (box.yMax() - die.yMin()) / unit)
        offset = max(abs(a - b) for a, b in zip(rect, database))
        if offset > worst[0]:
            worst = (offset, name)
        if offset > TOLERANCE:
            failures.append("%s at %s in the LEF and %s in the database, %.3f um apart" % (
                name, " ".join("%.3f" % value for value in rect), " ".join("%.3f" % value for value in database), offset))

    print("%s against %s: %d signal pins (%s), supply pins %s" % (
        args.lef, args.odb, sum(counts.values()), ", ".join("%d %s" % (count, side) for side, count in sorted(counts.items(), key=str)),
        " ".join(sorted(set(pins) - signals))))
    print("largest offset from the database %.3f um%s, tolerance %.3f um" % (worst[0], " (%s)" % worst[1] if worst[1] else "", TOLERANCE))
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("FAIL %d misses" % len(failures))
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
