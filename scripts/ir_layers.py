#!/usr/bin/env python3
"""Split the worst static IR drop of a sign-off run into its layers and via levels."""

import argparse
import heapq
import pathlib
import re
import subprocess
import sys
import tempfile
import time

import numpy as np

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    sys.exit(f"ir_layers: {message}")


def cut_count(cut):
    # a bar via counts as the cuts of its cut class, as the solver counts it
    sides = sorted((cut.xMax() - cut.xMin(), cut.yMax() - cut.yMin()))
    for rule in cut.getTechLayer().getTechLayerCutClassRules():
        if rule.isCutsValid() and sides[0] == rule.getWidth() and (not rule.isLengthValid() or sides[1] == rule.getLength()):
            return rule.getNumCuts()
    return 1


def dump_layout(odb_path, out_path, nets):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    masters = set()
    with open(out_path, "w") as out:
        out.write(f"dbu {block.getDbUnitsPerMicron()}\n")
        for layer in db.getTech().getLayers():
            if layer.getType() == "ROUTING":
                out.write(f"pitch {layer.getName()} {layer.getPitch()}\n")
        for name in nets:
            net = block.findNet(name)
            if net is None:
                continue
            for wire in net.getSWires():
                for box in wire.getWires():
                    if not box.isVia():
                        out.write(f"wire {name} {box.getTechLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()} -\n")
                        continue
                    via = box.getTechVia() or box.getBlockVia()
                    cuts = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
                    if via.getName() not in masters:
                        masters.add(via.getName())
                        for cut in cuts:
                            out.write(f"cut {via.getName()} {(cut.xMin() + cut.xMax()) // 2} {(cut.yMin() + cut.yMax()) // 2} {cut_count(cut)}\n")
                    x, y = box.getViaXY()
                    out.write(f"via {name} {cuts[0].getTechLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()} {via.getName()} {x} {y}\n")
            for term in net.getBTerms():
                for pin in term.getBPins():
                    for box in pin.getBoxes():
                        out.write(f"wire {name} {box.getTechLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()} -\n")
            # standard cell pins lie on the rails, so only macro pins are added
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if inst.getMaster().isBlock():
                    for layer, rect in iterm.getGeometries():
                        out.write(f"wire {name} {layer.getName()} {rect.xMin()} {rect.yMin()} {rect.xMax()} {rect.yMax()} {inst.getName()}\n")


def read_layout(odb_path, nets):
    with tempfile.TemporaryDirectory() as scratch:
        out_path = pathlib.Path(scratch) / "layout.txt"
        command = ["openroad", "-python", "-no_splash", __file__, "--dump", odb_path, str(out_path), *nets]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not out_path.exists():
            fail(f"reading {odb_path} failed:\n{result.stdout}{result.stderr}")
        lines = out_path.read_text().split("\n")
    layout = {"dbu": int(lines[0].split()[1]), "pitch": {}, "cuts": {}}
    for line in lines[1:-1]:
        kind, name, *values = line.split()
        if kind == "pitch":
            layout["pitch"][name] = int(values[0])
        elif kind == "cut":
            layout["cuts"].setdefault(name, []).append([int(value) for value in values])
        else:
            layout.setdefault((name, kind, values[0]), []).append([int(value) for value in values[1:5]] + values[5:])
    return layout


def read_solver_script(path):
    if not path.exists():
        fail(f"missing {path}")
    text = path.read_text()
    settings = {}
    for name in ("volts", "odb"):
        match = re.search(rf'^set ::so::{name} "([^"]+)"$', text, re.M)
        if not match:
            fail(f"{path}: no ::so::{name}")
        settings[name] = match.group(1)
    match = re.search(r'^set ::so::ohms \[list ((?:"[^"]*" ?)+)\]$', text, re.M)
    if not match:
        fail(f"{path}: no ::so::ohms")
    tokens = re.findall(r'"([^"]*)"', match.group(1))
    try:
        settings["ohms"] = {tokens[k]: float(tokens[k + 1]) for k in range(0, len(tokens), 2)}
    except (ValueError, IndexError):
        fail(f"{path}: unparsed ::so::ohms list")
    match = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not match:
        fail(f"{path}: no ::so::sources")
    pattern = r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\] ?'
    if re.sub(pattern, "", match.group(1)).strip():
        fail(f"{path}: unparsed source box in ::so::sources")
    settings["sources"] = [(layer, *map(int, box)) for layer, *box in re.findall(pattern, match.group(1))]
    return settings


def read_log(path):
    if not path.exists():
        fail(f"missing {path}")
    text = path.read_text()
    figures = {}
    for key, label in (("supply", "Supply voltage"), ("worst", "Worstcase IR drop"), ("power", "Total power"), ("resistors", "Number of resistors")):
        match = re.search(rf"^{label}\s*: (\S+)( [VW])?$", text, re.M)
        if not match:
            fail(f"{path}: no '{label}' line")
        figures[key] = float(match.group(1))
    return figures


def read_table(path, header, dtypes):
    import pandas

    if not path.exists():
        fail(f"missing {path}")
    with open(path, "rb") as stream:
        if stream.readline().decode().rstrip("\n").split(",") != header:
            fail(f"{path}: header is not {','.join(header)}")
        stream.seek(-1, 2)
        if stream.read() != b"\n":
            fail(f"{path}: truncated, the last line has no end")
    try:
        table = pandas.read_csv(path, header=0, names=list(dtypes), dtype=dtypes)
    except ValueError as error:
        fail(f"{path}: unparsed line ({error})")
    if len(table) == 0 or table.isna().any().any():
        fail(f"{path}: empty, or a line with missing fields")
    return table


def best_box(boxes, x0, y0, x1, y1, margin, prefer_wide):
    """Index of the box that holds both ends of each segment, the widest across it or, with a margin, the nearest."""
    choice = np.full(len(x0), -1)
    score = np.full(len(x0), -np.inf)
    low_x, low_y = np.minimum(x0, x1), np.minimum(y0, y1)
    along_x, along_y = np.argsort(low_x), np.argsort(low_y)
    sorted_x, sorted_y = low_x[along_x], low_y[along_y]
    for index, (left, bottom, right, top) in enumerate(boxes):
        if right - left > top - bottom:
            order, values, low, high = along_y, sorted_y, bottom, top
        else:
            order, values, low, high = along_x, sorted_x, left, right
        picks = order[np.searchsorted(values, low - margin):np.searchsorted(values, high + margin, side="right")]
        gap = np.zeros(len(picks))
        for xs, ys in ((x0[picks], y0[picks]), (x1[picks], y1[picks])):
            gap = np.maximum(gap, np.maximum(np.maximum(left - xs, xs - right), 0) + np.maximum(np.maximum(bottom - ys, ys - top), 0))
        horizontal = np.abs(x1[picks] - x0[picks]) > np.abs(y1[picks] - y0[picks])
        value = np.where(horizontal, top - bottom, right - left) if prefer_wide else -gap
        better = (gap <= margin) & (value > score[picks])
        choice[picks[better]] = index
        score[picks[better]] = value[better]
    return choice, score


def merge_keeper(points_x, points_y, keeper_x, keeper_y, rank, radius):
    """For each point, the first node in merge order whose window of +-radius holds it, or -1."""
    cells = (keeper_x // radius) * 2**22 + keeper_y // radius
    order = np.argsort(cells, kind="stable")
    cells = cells[order]
    best = np.full(len(points_x), -1)
    best_rank = np.full(len(points_x), len(rank))
    for step_x in (-1, 0, 1):
        for step_y in (-1, 0, 1):
            wanted = (points_x // radius + step_x) * 2**22 + points_y // radius + step_y
            low, high = np.searchsorted(cells, wanted), np.searchsorted(cells, wanted, side="right")
            for offset in range(int((high - low).max(initial=0))):
                keeper = order[np.minimum(low + offset, len(order) - 1)]
                hit = (low + offset < high) & (np.abs(keeper_x[keeper] - points_x) <= radius) & (np.abs(keeper_y[keeper] - points_y) <= radius)
                hit &= rank[keeper] < best_rank
                best[hit] = keeper[hit]
                best_rank[hit] = rank[keeper[hit]]
    return best


def via_cuts(rail, layout, lower, cut, upper, start, end, node_x, node_y):
    """Cuts of each via resistor, found by repeating the solver's merge of cut nodes into grid nodes."""
    dbu, pitch = layout["dbu"], layout["pitch"]
    node_pitch = {layer: min(10 * dbu, 10 * pitch[layer]) for layer in (lower, upper)}
    points_x, points_y, counts = [], [], []
    for left, bottom, right, top, name, x, y in layout.get((rail, "via", cut), []):
        offsets = np.array(layout["cuts"][name])
        if max(right - left, top - bottom) < min(node_pitch.values()):
            offsets = np.array([[0, 0, offsets[:, 2].sum()]])
        points_x.append(int(x) + offsets[:, 0])
        points_y.append(int(y) + offsets[:, 1])
        counts.append(offsets[:, 2])
    points_x, points_y, counts = np.concatenate(points_x), np.concatenate(points_y), np.concatenate(counts)

    # each layer's nodes are merged first along the centre lines of their shapes, then in order of x and y
    chosen = []
    for layer, ends in ((lower, start), (upper, end)):
        keepers = np.unique(ends)
        boxes = layout.get((rail, "wire", layer), [])
        kx, ky = node_x[keepers], node_y[keepers]
        shape, _ = best_box([box[:4] for box in boxes], kx, ky, kx, ky, 0, True)
        centres = np.array([[(box[0] + box[2]) // 2, (box[1] + box[3]) // 2] for box in boxes] + [[-1, -1]])[shape]
        rank = np.empty(len(keepers), dtype=np.int64)
        rank[np.lexsort((ky, kx, (kx != centres[:, 0]) & (ky != centres[:, 1])))] = np.arange(len(keepers))
        keeper = merge_keeper(points_x, points_y, kx, ky, rank, node_pitch[layer] // 2)
        chosen.append(np.where(keeper < 0, -1, keepers[np.maximum(keeper, 0)]))

    size = len(node_x)
    resistor_keys = start * size + end
    order = np.argsort(resistor_keys)
    wanted = chosen[0] * size + chosen[1]
    position = np.minimum(np.searchsorted(resistor_keys[order], wanted), len(order) - 1)
    found = (chosen[0] >= 0) & (chosen[1] >= 0) & (resistor_keys[order][position] == wanted)
    cuts = np.bincount(order[position[found]], counts[found], len(start))
    return cuts, counts[~found].sum() / counts.sum()


def branch_drops(rail, layout, ohms, layer0, layer1, x0, y0, x1, y1, start, end, node_x, node_y, current):
    names = list(ohms)
    dbu = layout["dbu"]
    drop = np.full(len(current), np.nan)
    label = np.empty(len(current), dtype=object)
    lost = {}
    for level in np.unique(layer0):
        layer = names[level]
        wires = np.flatnonzero((layer0 == level) & (layer1 == level))
        if len(wires):
            boxes = layout.get((rail, "wire", layer), [])
            choice, width = best_box([box[:4] for box in boxes], x0[wires], y0[wires], x1[wires], y1[wires], 0, True)
            if (choice < 0).any():
                first = wires[choice < 0][0]
                fail(f"{rail}: {(choice < 0).sum()} {layer} resistors lie in no {layer} shape, one from "
                     f"({x0[first] / dbu}, {y0[first] / dbu}) to ({x1[first] / dbu}, {y1[first] / dbu})")
            length = np.maximum(np.abs(x1[wires] - x0[wires]), np.abs(y1[wires] - y0[wires]))
            drop[wires] = current[wires] * ohms[layer] * length / width
            owners = np.array([box[4] for box in boxes], dtype=object)[choice]
            label[wires] = np.where(owners == "-", layer, layer + " pin")

        vias = np.flatnonzero((layer0 == level) & (layer1 == level + 2))
        if len(vias):
            cut = names[level + 1]
            cuts, unmatched = via_cuts(rail, layout, layer, cut, names[level + 2], start[vias], end[vias], node_x, node_y)
            empty = cuts == 0
            lost[cut] = (unmatched, empty.sum(), len(vias))
            drop[vias] = current[vias] * ohms[cut] / np.maximum(cuts, 1)
            label[vias] = cut
    if np.isnan(drop).any():
        fail(f"{rail}: {np.isnan(drop).sum()} resistors join layers that are not neighbours")
    return drop, label, lost


def node_drops(neighbours, drop, sources):
    offsets, other, branch = neighbours
    node_drop = [float("inf")] * (len(offsets) - 1)
    heap = [(0.0, node) for node in sources]
    for node in sources:
        node_drop[node] = 0.0
    while heap:
        value, node = heapq.heappop(heap)
        if value > node_drop[node]:
            continue
        for k in range(offsets[node], offsets[node + 1]):
            candidate = value + drop[branch[k]]
            if candidate < node_drop[other[k]]:
                node_drop[other[k]] = candidate
                heapq.heappush(heap, (candidate, other[k]))
    return np.array(node_drop)


def analyse(folder, rail, layout_cache, odb_override, tolerance):
    began = time.time()
    settings = read_solver_script(folder / f"{rail}.tcl")
    log = read_log(folder / f"{rail}.log")
    volts = float(settings["volts"])
    ohms = settings["ohms"]
    names = list(ohms)
    level = {name: index for index, name in enumerate(names)}

    # solver results
    voltages = read_table(folder / f"{rail}.voltage.csv", VOLTAGE_HEADER,
                          {"instance": str, "terminal": str, "layer": str, "x": float, "y": float, "voltage": float})
    ground = log["supply"] == 0.0
    worst_row = voltages.loc[voltages.voltage.idxmax() if ground else voltages.voltage.idxmin()]
    worst_instance = worst_row.instance
    instance_drop = worst_row.voltage if ground else volts - worst_row.voltage
    table = read_table(folder / f"{rail}.current.csv", CURRENT_HEADER,
                       {"layer0": str, "x0": float, "y0": float, "layer1": str, "x1": float, "y1": float, "current": float})
    if len(table) != log["resistors"]:
        fail(f"{rail}: {len(table)} resistors in {rail}.current.csv, the solver reported {log['resistors']:.0f}")
    unknown = (set(table.layer0) | set(table.layer1)) - set(names)
    if unknown:
        fail(f"{rail}: layers {sorted(unknown)} have no resistance in {rail}.tcl")

    odb_path = odb_override or settings["odb"]
    if odb_path not in layout_cache:
        layout_cache[odb_path] = read_layout(odb_path, ["VDD", "VSS"])
    layout = layout_cache[odb_path]
    dbu = layout["dbu"]
    if not any(key[0] == rail for key in layout):
        fail(f"{rail}: no such net in {odb_path}")

    # resistors, lower layer first
    layer0, layer1 = table.layer0.map(level).to_numpy(), table.layer1.map(level).to_numpy()
    swap = layer0 > layer1
    x0, y0, x1, y1 = (np.rint(table[column].to_numpy() * dbu).astype(np.int64) for column in ("x0", "y0", "x1", "y1"))
    x0, x1, y0, y1 = np.where(swap, x1, x0), np.where(swap, x0, x1), np.where(swap, y1, y0), np.where(swap, y0, y1)
    layer0, layer1 = np.minimum(layer0, layer1), np.maximum(layer0, layer1)
    current = table.current.to_numpy()
    count = len(current)
    keys = np.concatenate([(layer0 << 42) | (x0 << 21) | y0, (layer1 << 42) | (x1 << 21) | y1])
    nodes, index = np.unique(keys, return_inverse=True)
    node_layer, node_x, node_y = nodes >> 42, (nodes >> 21) & (2**21 - 1), nodes & (2**21 - 1)
    drop, label, lost = branch_drops(rail, layout, ohms, layer0, layer1, x0, y0, x1, y1, index[:count], index[count:], node_x, node_y, current)

    # resistors of each node
    order = np.argsort(index, kind="stable")
    offsets = np.searchsorted(index[order], np.arange(len(nodes) + 1))
    other = np.concatenate([index[count:], index[:count]])[order]
    neighbours = (offsets.tolist(), other.tolist(), (order % count).tolist())

    # the solver holds every grid node that touches a source box at the supply
    boxes = []
    for layer, left, bottom, right, top in settings["sources"]:
        inside = np.flatnonzero((node_layer == level[layer]) & (node_x >= left) & (node_x <= right) & (node_y >= bottom) & (node_y <= top))
        if len(inside) == 0:
            fail(f"{rail}: no grid node in the source box {layer} {left} {bottom} {right} {top}")
        boxes.append(inside)
    sources = set(np.concatenate(boxes).tolist())
    node_drop = node_drops(neighbours, drop.tolist(), sources)
    if np.isinf(node_drop).any():
        fail(f"{rail}: {np.isinf(node_drop).sum()} grid nodes are not reached from a feed point")
    node_current = np.bincount(index, np.concatenate([current, current]), len(nodes))

    # rebuilt drops against the solver's at the instance terminals that are grid nodes
    terminal_x, terminal_y = (np.rint(voltages[column].to_numpy() * dbu).astype(np.int64) for column in ("x", "y"))
    terminal_keys = (voltages.layer.map(level).fillna(0).astype(np.int64).to_numpy() << 42) | (terminal_x << 21) | terminal_y
    position = np.minimum(np.searchsorted(nodes, terminal_keys), len(nodes) - 1)
    on_grid = nodes[position] == terminal_keys
    solver_drops = voltages.voltage.to_numpy() if ground else volts - voltages.voltage.to_numpy()
    terminal_error = np.abs(node_drop[position[on_grid]] - solver_drops[on_grid])
    feeds = np.array([node_current[inside].sum() for inside in boxes])

    # A macro's current leaves the grid at the centre of each of its pin shapes, so the worst node is taken there.
    pins = [(key[2], box) for key, shapes in layout.items() if key[:2] == (rail, "wire") for box in shapes if box[4] == worst_instance]
    worst = int(np.argmax(node_drop))
    candidates = []
    for layer, pin in pins:
        inside = np.flatnonzero((node_layer == level[layer]) & (node_x >= pin[0]) & (node_x <= pin[2]) & (node_y >= pin[1]) & (node_y <= pin[3]))
        if len(inside):
            centre = np.abs(node_x[inside] - (pin[0] + pin[2]) // 2) + np.abs(node_y[inside] - (pin[1] + pin[3]) // 2)
            candidates.append(int(inside[np.argmin(centre)]))
    if candidates:
        worst = max(candidates, key=lambda node: node_drop[node])

    # path against the current up to a feed point
    path = []
    node = worst
    offsets, other, branch = neighbours
    while node not in sources:
        steps = [(current[branch[k]], branch[k], other[k]) for k in range(offsets[node], offsets[node + 1]) if node_drop[other[k]] < node_drop[node]]
        if not steps:
            break
        _, edge, node = max(steps)
        path.append(edge)
    path.reverse()
    shares = {}
    for edge in path:
        entry = shares.setdefault(label[edge], [0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += 0.0 if label[edge][0] == "V" else max(abs(x1[edge] - x0[edge]), abs(y1[edge] - y0[edge])) / dbu
        entry[2] = max(entry[2], current[edge])
        entry[3] += drop[edge]
    shares = dict(sorted(shares.items(), key=lambda item: (-level[item[0].split()[0]], item[0])))
    total = sum(entry[3] for entry in shares.values())
    feed_box = next((number for number, inside in enumerate(boxes) if node in inside), None)
    return {
        "rail": rail, "volts": volts, "resistors": count, "nodes": len(nodes), "seconds": time.time() - began,
        "instance": worst_instance, "instance_drop": instance_drop, "pins": len(pins),
        "worst_node": (names[node_layer[worst]], node_x[worst] / dbu, node_y[worst] / dbu), "shortest": node_drop[worst],
        "feed_node": (names[node_layer[node]], node_x[node] / dbu, node_y[node] / dbu), "feed_current": None if feed_box is None else feeds[feed_box],
        "feeds": feeds, "power_current": log["power"] / volts, "shares": shares, "lost": lost,
        "terminals": (int(on_grid.sum()), len(voltages), terminal_error.max(initial=0.0)),
        "total": total, "solver": log["worst"], "residual": total - log["worst"],
        "large": abs(total - log["worst"]) > tolerance * log["worst"],
    }


def print_report(report, tolerance):
    percent = 100 / report["volts"]
    print(f"{report['rail']}: {report['resistors']} resistors, {report['nodes']} nodes, {report['seconds']:.1f} s")
    print(f"  worst instance in the voltage file: {report['instance']}, {report['instance_drop'] * 1e3:.2f} mV, {report['pins']} pin shapes in the layout")
    print("  worst node: {} ({:.3f}, {:.3f}) um, least drop over all paths {:.3f} mV".format(*report["worst_node"], report["shortest"] * 1e3))
    feed = "not a feed point" if report["feed_current"] is None else f"{report['feed_current'] * 1e3:.2f} mA"
    print("  feed point of its path: {} ({:.3f}, {:.3f}) um, {}".format(*report["feed_node"], feed))
    feeds = report["feeds"]
    print(f"  {len(feeds)} feed points: {feeds.sum() * 1e3:.2f} mA in all (total power over supply {report['power_current'] * 1e3:.2f} mA), "
          f"{feeds.min() * 1e3:.3g} to {feeds.max() * 1e3:.3g} mA each")
    on_grid, terminals, error = report["terminals"]
    print(f"  rebuilt drop at the {on_grid} of {terminals} instance terminals that are grid nodes: within {error * 1e3:.4f} mV of the solver's")
    for cut, (unplaced, empty, resistors) in report["lost"].items():
        if unplaced or empty:
            print(f"  {cut}: {unplaced:.2%} of the cuts fall on no solver resistor, {empty} of {resistors} resistors get no cut (taken as one)")
    print(f"  {'layer':<8} {'resistors':>9} {'length um':>10} {'max mA':>8} {'drop mV':>8} {'% of VDD':>8}")
    for layer, (resistors, length, largest, drop) in report["shares"].items():
        print(f"  {layer:<8} {resistors:>9} {length:>10.2f} {largest * 1e3:>8.3f} {drop * 1e3:>8.3f} {drop * percent:>8.3f}")
    for name in ("total", "solver", "residual"):
        print(f"  {name:<8} {'':>9} {'':>10} {'':>8} {report[name] * 1e3:>8.3f} {report[name] * percent:>8.3f}")
    print(f"  residual is {100 * report['residual'] / report['solver']:.1f}% of the solver's worst drop")
    if report["large"]:
        print(f"  RESIDUAL LARGE: the layer shares of {report['rail']} miss the solver's worst drop by more than {tolerance:.0%}")


def write_csv(path, reports):
    with open(path, "w") as out:
        out.write("rail,layer,resistors,length_um,current_max_ma,drop_mv,percent_of_vdd\n")
        for report in reports:
            percent = 100 / report["volts"]
            for layer, (resistors, length, largest, drop) in report["shares"].items():
                out.write(f"{report['rail']},{layer},{resistors},{length:.3f},{largest * 1e3:.4f},{drop * 1e3:.4f},{drop * percent:.4f}\n")
            for name in ("total", "solver", "residual"):
                out.write(f"{report['rail']},{name},,,,{report[name] * 1e3:.4f},{report[name] * percent:.4f}\n")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--dump":
        dump_layout(sys.argv[2], sys.argv[3], sys.argv[4:])
        return
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--ir", required=True, type=pathlib.Path, help="the sign-off's ir folder")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--odb", help="database to read widths and cuts from, instead of the one named in NET.tcl")
    parser.add_argument("--csv", type=pathlib.Path, help="write the layer shares here")
    parser.add_argument("--tolerance", type=float, default=0.10, help="largest residual, as a fraction of the solver's drop")
    args = parser.parse_args()

    for rail in args.rails:
        for suffix in ("tcl", "log", "voltage.csv", "current.csv"):
            if not (args.ir / f"{rail}.{suffix}").exists():
                fail(f"missing {args.ir / f'{rail}.{suffix}'}")

    layout_cache = {}
    reports = []
    for rail in args.rails:
        reports.append(analyse(args.ir, rail, layout_cache, args.odb, args.tolerance))
        print_report(reports[-1], args.tolerance)
    if args.csv:
        write_csv(args.csv, reports)
    if any(report["large"] for report in reports):
        sys.exit(1)


if __name__ == "__main__":
    main()
