#!/usr/bin/env python3
"""Current density of the power grid against the technology LEF's limits."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20.0
TOLERANCE_UM = 0.002

# The solver puts nodes no closer than ten pitches, and at most 10 um,
# apart. A via larger than that is split into single cuts, and any node
# may move by up to that distance when close nodes are merged.
NODE_PITCHES = 10
NODE_PITCH_UM = 10.0


class CheckError(Exception):
    pass


# Technology

def read_tech(path):
    layers = []
    limits = {}
    kinds = {}
    pitches = {}
    vias = {}
    current = None
    via = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and current is None and via is None and len(words) == 2:
            current = words[1]
            layers.append(current)
        elif words[0] == "VIA" and current is None and via is None:
            via = {"name": words[1], "layer": None, "cuts": defaultdict(int), "cut_area": {}}
        elif words[0] == "END" and current is not None and words[1:] == [current]:
            current = None
        elif words[0] == "END" and via is not None and words[1:] == [via["name"]]:
            vias[via["name"]] = via
            via = None
        elif current is not None and words[0] == "TYPE":
            kinds[current] = words[1]
        elif current is not None and words[0] == "PITCH":
            pitches[current] = float(words[1])
        elif current is not None and words[0] == "DCCURRENTDENSITY":
            if len(words) != 3 or words[1] != "AVERAGE":
                raise CheckError(f"{path}:{number}: cannot read '{line}'")
            limits[current] = float(words[2])
        elif via is not None and words[0] == "LAYER":
            via["layer"] = words[1]
        elif via is not None and words[0] == "RECT" and via["layer"] is not None:
            x0, y0, x1, y1 = map(float, words[1:5])
            via["cuts"][via["layer"]] += 1
            via["cut_area"][via["layer"]] = abs((x1 - x0) * (y1 - y0))
    routing = [layer for layer in layers if kinds.get(layer) == "ROUTING"]
    cut_between = {}
    for index, layer in enumerate(layers):
        if kinds.get(layer) != "CUT" or index == 0:
            continue
        below = [name for name in layers[:index] if kinds.get(name) == "ROUTING"]
        above = [name for name in layers[index + 1:] if kinds.get(name) == "ROUTING"]
        if below and above:
            cut_between[(below[-1], above[0])] = layer
    return {"routing": routing, "limits": limits, "cut_between": cut_between, "vias": vias, "pitches": pitches}


# Cell supply pins

def read_cell_lefs(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        shapes = []
        layer = None
        supply = False
        for raw in Path(path).read_text().splitlines():
            words = raw.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = {"size": None, "pins": {}}
                cells[words[1]] = cell
            elif cell is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, shapes, supply = words[1], [], False
            elif pin is None:
                continue
            elif words[0] == "USE":
                supply = words[1] in ("POWER", "GROUND")
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                x0, y0, x1, y1 = map(float, words[1:5])
                shapes.append((layer, x0, y0, x1, y1))
            elif words[0] == "POLYGON" and supply:
                raise CheckError(f"{path}: supply pin {pin} has a polygon, which is not handled")
            elif words[0] == "END" and words[1:] == [pin]:
                if supply:
                    cell["pins"][pin] = shapes
                pin = None
    return cells


def place(rect, origin, orient, size):
    x0, y0, x1, y1 = rect
    x, y = origin
    width, height = size
    if orient == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orient == "FS":
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    if orient == "S":
        return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    if orient == "FN":
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    raise CheckError(f"macro orientation {orient} is not handled")


# Layout

def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []
    if buffer and " ".join(buffer).strip():
        yield " ".join(buffer)


def read_def(path, tech, cells):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise CheckError(f"{path}: no {name} section")
        return match.group(1).splitlines()

    # Via definitions
    via_defs = {}
    for statement in statements(section("VIAS")):
        words = statement.replace(";", " ").split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        fields = {}
        rects = []
        position = 2
        while position < len(words):
            if words[position] == "+":
                key = words[position + 1]
                if key == "RECT":
                    layer = words[position + 2]
                    numbers = [float(word) for word in words[position + 3:position + 11] if word not in "()"]
                    rects.append((layer, numbers))
                    position += 9
                    continue
                values = []
                position += 2
                while position < len(words) and words[position] != "+":
                    values.append(words[position])
                    position += 1
                fields[key] = values
            else:
                position += 1
        if "LAYERS" in fields:
            bottom, cut, top = fields["LAYERS"]
            cut_x, cut_y = (float(value) / scale for value in fields["CUTSIZE"])
            space_x, space_y = (float(value) / scale for value in fields["CUTSPACING"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            enclosure = [float(value) / scale for value in fields["ENCLOSURE"]]
            for key in ("ORIGIN", "OFFSET"):
                if key in fields and any(float(value) != 0 for value in fields[key]):
                    raise CheckError(f"{path}: via {name} has a {key}, which is not handled")
            array_x = columns * cut_x + (columns - 1) * space_x
            array_y = rows * cut_y + (rows - 1) * space_y
            half_x = array_x / 2 + max(enclosure[0], enclosure[2])
            half_y = array_y / 2 + max(enclosure[1], enclosure[3])
            via_defs[name] = {"cut": cut, "cuts": rows * columns, "cut_area": cut_x * cut_y,
                              "half": (half_x, half_y)}
        elif rects:
            cut_rects = [numbers for layer, numbers in rects if layer not in tech["routing"]]
            cut_layers = {layer for layer, numbers in rects if layer not in tech["routing"]}
            if len(cut_layers) != 1:
                raise CheckError(f"{path}: via {name} has cut layers {sorted(cut_layers)}")
            xs = [value / scale for _, numbers in rects for value in numbers[0::2]]
            ys = [value / scale for _, numbers in rects for value in numbers[1::2]]
            first = cut_rects[0]
            via_defs[name] = {"cut": cut_layers.pop(), "cuts": len(cut_rects),
                              "cut_area": abs((first[2] - first[0]) * (first[3] - first[1])) / scale ** 2,
                              "half": (max(map(abs, xs)), max(map(abs, ys)))}
        else:
            raise CheckError(f"{path}: cannot read via {name}")

    def via_def(name):
        if name in via_defs:
            return via_defs[name]
        tech_via = tech["vias"].get(name)
        if tech_via is None or len(tech_via["cuts"]) != 1:
            raise CheckError(f"{path}: via {name} is not defined")
        cut, count = next(iter(tech_via["cuts"].items()))
        return {"cut": cut, "cuts": count, "cut_area": tech_via["cut_area"][cut], "half": (0.0, 0.0)}

    # Cells with supply pins
    instances = []
    for statement in statements(section("COMPONENTS")):
        words = statement.replace(";", " ").split()
        if len(words) < 3 or words[0] != "-":
            continue
        if words[2] not in cells:
            raise CheckError(f"{path}: no LEF for {words[2]}")
        if not cells[words[2]]["pins"]:
            continue
        try:
            at = words.index("(")
            origin = (float(words[at + 1]) / scale, float(words[at + 2]) / scale)
            orient = words[at + 4]
        except (ValueError, IndexError):
            raise CheckError(f"{path}: cannot read the placement of {words[1]}")
        instances.append((words[2], origin, orient))

    # Supply wires and vias
    shapes = defaultdict(list)
    vias = defaultdict(list)
    supply_pins = defaultdict(set)
    for statement in statements(section("SPECIALNETS")):
        words = statement.replace(";", " ").split()
        if not words or words[0] != "-":
            continue
        net = words[1]
        position = 2
        while position < len(words) and words[position] == "(":
            if words[position + 1] == "*":
                supply_pins[net].add(words[position + 2])
            position += 4
        layer = None
        width = 0.0
        last = None
        while position < len(words):
            word = words[position]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[position + 1]
                width = float(words[position + 2]) / scale
                last = None
                position += 3
            elif word == "+":
                key = words[position + 1]
                if key in ("SHAPE", "STYLE", "MASK"):
                    position += 3
                elif key == "USE":
                    position += 3
                elif key in ("ROUTED", "FIXED", "COVER"):
                    position += 1
                elif key == "RECT":
                    numbers = [float(value) / scale for value in words[position + 3:position + 11] if value not in "()"]
                    shapes[(net, words[position + 2])].append(tuple(numbers))
                    position += 11
                else:
                    raise CheckError(f"{path}: net {net}: '+ {key}' is not handled")
            elif word == "(":
                x = last[0] if words[position + 1] == "*" else float(words[position + 1]) / scale
                y = last[1] if words[position + 2] == "*" else float(words[position + 2]) / scale
                close = words.index(")", position)
                if last is not None and width > 0:
                    extend = width / 2
                    if x == last[0]:
                        shapes[(net, layer)].append((x - extend, min(y, last[1]) - extend,
                                                     x + extend, max(y, last[1]) + extend))
                    elif y == last[1]:
                        shapes[(net, layer)].append((min(x, last[0]) - extend, y - extend,
                                                     max(x, last[0]) + extend, y + extend))
                    else:
                        raise CheckError(f"{path}: net {net} has a diagonal wire on {layer}")
                last = (x, y)
                position = close + 1
            else:
                definition = via_def(word)
                if last is None:
                    raise CheckError(f"{path}: net {net}: via {word} without a point")
                vias[(net, definition["cut"])].append((last[0], last[1], definition))
                position += 1

    net_of_pin = {pin: net for net, pins in supply_pins.items() for pin in pins}
    for master, origin, orient in instances:
        cell = cells[master]
        for pin, pin_shapes in cell["pins"].items():
            net = net_of_pin.get(pin)
            if net is None:
                continue
            for layer, *rect in pin_shapes:
                shapes[(net, layer)].append(place(rect, origin, orient, cell["size"]))
    return shapes, vias


class Index:
    def __init__(self, rects):
        self.rects = rects
        self.buckets = defaultdict(list)
        for number, (x0, y0, x1, y1) in enumerate(rects):
            for i in range(int(math.floor(x0 / BUCKET_UM)), int(math.floor(x1 / BUCKET_UM)) + 1):
                for j in range(int(math.floor(y0 / BUCKET_UM)), int(math.floor(y1 / BUCKET_UM)) + 1):
                    self.buckets[(i, j)].append(number)

    def containing(self, x, y):
        found = []
        for number in self.buckets.get((int(math.floor(x / BUCKET_UM)), int(math.floor(y / BUCKET_UM))), []):
            x0, y0, x1, y1 = self.rects[number]
            if x0 - TOLERANCE_UM <= x <= x1 + TOLERANCE_UM and y0 - TOLERANCE_UM <= y <= y1 + TOLERANCE_UM:
                found.append(self.rects[number])
        return found


def across(rect, horizontal, vertical):
    x0, y0, x1, y1 = rect
    if horizontal:
        return y1 - y0
    if vertical:
        return x1 - x0
    return min(x1 - x0, y1 - y0)


# Check

def node_pitch(tech, layer):
    return min(NODE_PITCH_UM, NODE_PITCHES * tech["pitches"].get(layer, NODE_PITCH_UM))


def check_net(net, path, tech, shapes, vias, worst, counts, failures):
    indexes = {}
    via_points = {}
    for (shape_net, layer), rects in shapes.items():
        if shape_net == net:
            indexes[layer] = Index(rects)
    for (via_net, cut), placed in vias.items():
        if via_net != net:
            continue
        points = defaultdict(list)
        near = defaultdict(list)
        for x, y, definition in placed:
            points[(round(x * 1000), round(y * 1000))].append(definition)
            near[(int(math.floor(x / BUCKET_UM)), int(math.floor(y / BUCKET_UM)))].append((x, y, definition))
        via_points[cut] = (points, near)

    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise CheckError(f"{path}: unexpected header {header}")
        rows = 0
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                raise CheckError(f"{path}:{number}: {len(row)} columns")
            layer0, layer1 = row[0], row[3]
            try:
                x0, y0, x1, y1, current = (float(row[index]) for index in (1, 2, 4, 5, 6))
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read {row}")
            if not all(math.isfinite(value) for value in (x0, y0, x1, y1, current)):
                raise CheckError(f"{path}:{number}: a value is not finite")
            current_ma = abs(current) * 1000.0
            rows += 1

            if layer0 == layer1:
                layer = layer0
                if layer not in tech["limits"]:
                    raise CheckError(f"{path}:{number}: {layer} has no current limit")
                index = indexes.get(layer)
                if index is None:
                    raise CheckError(f"{path}:{number}: {net} has no shapes on {layer}")
                horizontal, vertical = y0 == y1, x0 == x1
                first = index.containing(x0, y0)
                second = index.containing(x1, y1)
                if not first or not second:
                    raise CheckError(f"{path}:{number}: segment on {layer} lies outside the {net} shapes")
                # The solver merges a layer's shapes, so a segment gets the
                # widest shape that holds both of its ends.
                common = [rect for rect in first if rect in second]
                if common:
                    width = max(across(rect, horizontal, vertical) for rect in common)
                else:
                    width = min(max(across(rect, horizontal, vertical) for rect in first),
                                max(across(rect, horizontal, vertical) for rect in second))
                limit = tech["limits"][layer] * width
                detail = f"width {width:.3f} um"
                area_use = None
            else:
                pair = (layer0, layer1) if (layer0, layer1) in tech["cut_between"] else (layer1, layer0)
                layer = tech["cut_between"].get(pair)
                if layer is None:
                    raise CheckError(f"{path}:{number}: no cut layer between {layer0} and {layer1}")
                if layer not in tech["limits"]:
                    raise CheckError(f"{path}:{number}: {layer} has no current limit")
                points, near = via_points.get(layer, ({}, {}))
                found = points.get((round(x0 * 1000), round(y0 * 1000))) or points.get((round(x1 * 1000), round(y1 * 1000)))
                if not found:
                    # Merged nodes move a via's ends off its centre, so the
                    # nearest via within a node pitch is taken.
                    reach = max(node_pitch(tech, layer0), node_pitch(tech, layer1))
                    best = None
                    for px, py in ((x0, y0), (x1, y1)):
                        i, j = int(math.floor(px / BUCKET_UM)), int(math.floor(py / BUCKET_UM))
                        for di in (-1, 0, 1):
                            for dj in (-1, 0, 1):
                                for x, y, definition in near.get((i + di, j + dj), []):
                                    gap = math.hypot(max(abs(px - x) - definition["half"][0], 0.0),
                                                     max(abs(py - y) - definition["half"][1], 0.0))
                                    if gap <= reach and (best is None or gap < best[0]):
                                        best = (gap, definition)
                    found = [best[1]] if best else []
                if not found:
                    raise CheckError(f"{path}:{number}: no {layer} via of {net} near ({x0}, {y0})")

                # A via that the solver splits into cuts is held to one cut,
                # since the row may carry any share of it.
                split = min(node_pitch(tech, layer0), node_pitch(tech, layer1))
                cuts = 0
                area = 0.0
                for definition in found:
                    whole = 2 * max(definition["half"]) < split
                    cuts += definition["cuts"] if whole else 1
                    area += (definition["cuts"] if whole else 1) * definition["cut_area"]
                limit = tech["limits"][layer] * cuts
                detail = f"{cuts} cuts"
                area_use = current_ma / (tech["limits"][layer] * area) if area > 0 else None

            use = current_ma / limit if limit > 0 else math.inf
            key = (net, layer)
            counts[key] += 1
            if key not in worst or use > worst[key]["use"]:
                worst[key] = {"use": use, "current_ma": current_ma, "limit_ma": limit, "detail": detail,
                              "at": f"({x0:.3f}, {y0:.3f}) {layer0} to ({x1:.3f}, {y1:.3f}) {layer1}",
                              "area_use": area_use}
            if area_use is not None:
                worst[key]["area_use_max"] = max(worst[key].get("area_use_max") or 0.0, area_use)
            if use > 1.0:
                failures.append(
                    f"{net} {layer} {current_ma:.4g} mA over {limit:.4g} mA ({detail}) at line {number}")
        if rows == 0:
            raise CheckError(f"{path}: no segments")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-dir", required=True, help="sign-off output folder with ir/NET.current.csv")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True, help="standard cell and macro LEFs")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []

    def say(text):
        print(text)
        lines.append(text)

    worst = {}
    counts = defaultdict(int)
    failures = []
    try:
        print(f"check_em: reading {args.tech_lef}")
        tech = read_tech(args.tech_lef)
        cells = read_cell_lefs(args.cell_lef)
        print(f"check_em: reading the supply wires and cells of {args.def_file}")
        shapes, vias = read_def(args.def_file, tech, cells)
        for net in args.nets:
            path = Path(args.signoff_dir) / "ir" / f"{net}.current.csv"
            print(f"check_em: checking {path}")
            rows = check_net(net, path, tech, shapes, vias, worst, counts, failures)
            print(f"check_em: {net}, {rows} segments")
    except (CheckError, OSError, StopIteration) as error:
        say(f"check_em: FAIL, {error}")
        Path(args.report).write_text("\n".join(lines) + "\n")
        return 1

    say(f"# current density of {', '.join(args.nets)} in {args.signoff_dir}")
    say("# limits: DCCURRENTDENSITY AVERAGE of the technology LEF, mA per um of width or mA per cut")
    say(f"{'net':<5} {'layer':<10} {'segments':>8} {'worst_mA':>10} {'limit_mA':>10} {'use_%':>8} {'margin_%':>9}  where")
    for (net, layer) in sorted(counts, key=lambda key: (key[0], tech["routing"].index(key[1]) * 2
                                                       if key[1] in tech["routing"] else 99)):
        entry = worst[(net, layer)]
        say(f"{net:<5} {layer:<10} {counts[(net, layer)]:>8} {entry['current_ma']:>10.4g} {entry['limit_ma']:>10.4g} "
            f"{entry['use'] * 100:>8.3f} {(1 - entry['use']) * 100:>9.3f}  {entry['at']}, {entry['detail']}")
    area_uses = [entry["area_use_max"] for entry in worst.values() if entry.get("area_use_max") is not None]
    if area_uses:
        say(f"# read as mA per um2 of cut area instead, the worst via would use {max(area_uses) * 100:.2f}% of its limit")
    for failure in failures[:20]:
        say(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    say(f"# {sum(counts.values())} segments, {len(failures)} over their limit, {verdict}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
