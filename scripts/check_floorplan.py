#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets.

Run inside OpenROAD: openroad -python -exit scripts/check_floorplan.py --level tile ...
"""

import argparse
import re
import sys

import odb

# orientation of every macro, by instance name pattern
TILE_MACROS = {
    r"u_bank_a0\.": "MY",
    r"u_bank_a1\.": "R0",
    r"u_bank_b1\.": "MY",
    r"u_bank_b0\.": "R0",
    r"u_fence_a0\.": "MY",
    r"u_fence_a1\.": "R0",
    r"u_fence_b1\.": "MY",
    r"u_fence_b0\.": "R0",
    r"u_result_0\.": "MY",
    r"u_result_1\.": "R0",
}
ENGINE_MACROS = {r"g_tile\\?\[[0-3]\\?\]": "R0", r"g_tile\\?\[[4-7]\\?\]": "MX"}
MACRO_COUNT = {"tile": 10, "engine": 8}

TOP_LAYER = {"tile": "M6", "engine": "M7"}
UTILIZATION = 0.52
SLVT_SHARE = 0.28


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        print("%s  %s" % ("pass" if condition else "FAIL", text))
        if not condition:
            self.failures += 1


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def settings(path):
    values = {}
    for line in open(path):
        name, _, value = line.partition(":")
        values[name.strip()] = value.strip()
    return values


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def check_utilization(check, block):
    core = block.getCoreArea()
    used = sum(area(block, inst.getMaster()) for inst in block.getInsts() if not is_physical(inst.getMaster()))
    share = used / (microns(block, core.dx()) * microns(block, core.dy()))
    check.expect(abs(share - UTILIZATION) <= 0.01, "starting utilization %.1f%% over cells and macros (%.0f%% planned)" % (100 * share, 100 * UTILIZATION))


def check_macros(check, block, level, values):
    plan = TILE_MACROS if level == "tile" else ENGINE_MACROS
    core = block.getCoreArea()
    site = block.getRows()[0].getSite()
    halo_x = float(values["MACRO_ROWS_HALO_X"])
    halo_y = float(values["MACRO_ROWS_HALO_Y"])
    check.expect(halo_x >= 1.0 and halo_y >= 0.5, "macro keep-outs of %.2f um beside and %.2f um above and below" % (halo_x, halo_y))
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check.expect(len(macros) == MACRO_COUNT[level], "%d macros placed (%d planned)" % (len(macros), MACRO_COUNT[level]))
    for inst in macros:
        name = inst.getName()
        wanted = [orient for pattern, orient in plan.items() if re.search(pattern, name)]
        box = inst.getBBox()
        check.expect(len(wanted) == 1 and inst.getOrient() == wanted[0], "%s is %s (planned %s)" % (name, inst.getOrient(), "/".join(wanted) or "none"))
        on_grid = (box.xMin() - core.xMin()) % site.getWidth() == 0 and (box.yMin() - core.yMin()) % site.getHeight() == 0
        check.expect(on_grid and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), "%s fixed on the site and row grid" % name)
        keep_x = int(halo_x * block.getDbUnitsPerMicron()) - 1
        keep_y = int(halo_y * block.getDbUnitsPerMicron()) - 1
        rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), box, keep_x, keep_y)]
        check.expect(not rows, "%s keep-out holds no row%s" % (name, (" (%s)" % rows[0]) if rows else ""))


def overlaps(box, other, grow_x, grow_y):
    return (box.xMin() < other.xMax() + grow_x and box.xMax() > other.xMin() - grow_x
            and box.yMin() < other.yMax() + grow_y and box.yMax() > other.yMin() - grow_y)


def pin_side(block, bterm, values):
    """The edge that a pin lies on, and whether it lies within the engine's band."""
    die = block.getDieArea()
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return None, False
    box = boxes[0]
    side = ("north" if box.yMax() == die.yMax() else "south" if box.yMin() == die.yMin()
            else "west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax() else None)
    band = float(values.get("SPGEMM_BAND") or 0) * block.getDbUnitsPerMicron()
    middle = (die.yMin() + die.yMax()) / 2
    return side, abs((box.yMin() + box.yMax()) / 2 - middle) <= band / 2


def check_pins(check, block, level, values):
    top = TOP_LAYER[level]
    die = block.getDieArea()
    misplaced = []
    for bterm in block.getBTerms():
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            if level == "tile":
                check.expect(boxes and all(box.getTechLayer().getName() == top for box in boxes),
                             "supply pins of %s on %s" % (bterm.getName(), top))
            continue
        name = bterm.getName()
        side, in_band = pin_side(block, bterm, values)
        if level == "tile":
            wanted = side == "north"
        elif name.startswith("s_axis_fiber_"):
            wanted = side == "west" and in_band
        elif name.startswith("m_axis_result_"):
            wanted = side == "east" and in_band
        else:
            wanted = side == "south"
        if not wanted or any(layer_number(box.getTechLayer().getName()) > layer_number(top) for box in boxes):
            misplaced.append(name)
    where = ("on the north edge" if level == "tile" else
             "on its side (fiber west and results east in the band, the rest south)")
    check.expect(not misplaced, "every signal pin %s, at or below %s%s" % (where, top, (" (not: %s)" % " ".join(misplaced[:5])) if misplaced else ""))

    clock = block.findBTerm("clk").getBPins()[0].getBoxes()[0]
    offset = abs((clock.xMin() + clock.xMax()) / 2 - (die.xMin() + die.xMax()) / 2) / block.getDbUnitsPerMicron()
    check.expect(offset <= 0.02 * microns(block, die.dx()), "clk pin %.1f um from the middle of its edge" % offset)


def layer_number(name):
    return int(name[1:]) if re.match(r"M\d+$", name) else 0


def check_layers(check, values, level):
    top = TOP_LAYER[level]
    check.expect(values.get("MAX_ROUTING_LAYER") == top, "signal routing up to %s (MAX_ROUTING_LAYER %s)" % (top, values.get("MAX_ROUTING_LAYER")))
    check.expect(layer_number(values.get("MIN_ROUTING_LAYER", "M0")) in (1, 2), "lowest signal routing layer %s, with M1 inside the cells" % values.get("MIN_ROUTING_LAYER"))


def check_scan(check, block, chains):
    flops = [inst for inst in block.getInsts() if re.match(r"(DFF|SDF|DHL|DLL)", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    check.expect(flops and not plain, "%d flops, every one a scan flop%s" % (len(flops), (" (not: %s)" % plain[0]) if plain else ""))

    on_chain = set()
    for chain in chains:
        length = trace(block, chain, on_chain)
        check.expect(length > 0, "scan chain %d from scan_in[%d] to scan_out[%d]: %d flops" % (chain, chain, chain, length))
    check.expect(len(on_chain) == len(flops), "%d of %d flops on the %d chains" % (len(on_chain), len(flops), len(chains)))


def trace(block, chain, on_chain):
    """Follow one chain from its input port through buffers and scan flops; return its length, or 0 if it breaks."""
    port = "scan_out[%d]" % chain
    net = block.findBTerm("scan_in[%d]" % chain).getNet()
    length = 0
    while net is not None:
        found = next_on_chain(net, port, 8)
        if found == "port":
            return length
        if found is None or found.getName() in on_chain:
            return 0
        on_chain.add(found.getName())
        length += 1
        net = found.findITerm("QN").getNet()
    return 0


def next_on_chain(net, port, depth):
    """The scan flop whose SI the net reaches, through buffers and inverters, or "port" for the chain's output."""
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return "port"
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI" and iterm.getInst().getMaster().getName().startswith("SDF"):
            return iterm.getInst()
    if depth == 0:
        return None
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found = next_on_chain(output.getNet(), port, depth - 1)
                    if found is not None:
                        return found
    return None


def check_vt(check, block):
    cells = [inst.getMaster().getName() for inst in block.getInsts() if not inst.getMaster().isBlock() and not is_physical(inst.getMaster())]
    slvt = sum(1 for name in cells if name.endswith("_SL"))
    share = slvt / max(1, len(cells))
    check.expect(share <= SLVT_SHARE, "SLVT %.1f%% of %d cells (at most %.0f%%)" % (100 * share, len(cells), 100 * SLVT_SHARE))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("tile", "engine"), required=True)
    parser.add_argument("--floorplan", required=True, help="database after the floorplan step, before taps")
    parser.add_argument("--placed", required=True, help="placed database")
    parser.add_argument("--settings", required=True, help="flow variables, one 'NAME: value' a line")
    parser.add_argument("--chains", type=int, nargs="+", default=[0, 1, 2, 3], help="scan chains stitched at this level")
    args = parser.parse_args()

    check = Check()
    values = settings(args.settings)
    check_layers(check, values, args.level)

    _, start = load(args.floorplan)
    if args.level == "tile":
        check_utilization(check, start)
    else:
        die = start.getDieArea()
        check.expect(abs(die.dx() - 2 * die.dy()) <= 0.001 * die.dx(), "die %.2f x %.2f um, 2:1" % (microns(start, die.dx()), microns(start, die.dy())))

    _, block = load(args.placed)
    check_macros(check, block, args.level, values)
    check_pins(check, block, args.level, values)
    check_scan(check, block, args.chains)
    check_vt(check, block)

    print("%s: %d failed" % (args.placed, check.failures))
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
