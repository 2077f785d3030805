#!/usr/bin/env python3
"""Liberty views against the routed design's own port timing."""

import argparse
import bisect
import csv
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path


class CheckError(Exception):
    pass


# Liberty reading

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokenize(text):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise CheckError(f"Liberty: cannot read at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        comment, string, punct, _, word = match.groups()
        if comment is not None or (string is None and punct is None and word is None):
            continue
        if string is not None:
            tokens.append(("str", string[1:-1]))
        elif punct is not None:
            tokens.append(("punct", punct))
        else:
            tokens.append(("word", word))
    return tokens


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    tokens = tokenize(text)
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][1] != value:
            found = tokens[index][1] if index < len(tokens) else "end of file"
            raise CheckError(f"Liberty: expected '{value}', found '{found}' at token {index}")
        index += 1

    def statement(parent):
        nonlocal index
        kind, name = tokens[index]
        if kind != "word":
            raise CheckError(f"Liberty: unexpected '{name}' at token {index}")
        index += 1
        following = tokens[index][1]
        if following == ":":
            index += 1
            value = tokens[index][1]
            index += 1
            if index < len(tokens) and tokens[index][1] == ";":
                index += 1
            parent.attributes[name] = value
            return
        if following != "(":
            raise CheckError(f"Liberty: '{name}' is followed by '{following}'")
        index += 1
        args = []
        while tokens[index][1] != ")":
            if tokens[index][1] != ",":
                args.append(tokens[index][1])
            index += 1
        index += 1
        if index < len(tokens) and tokens[index][1] == "{":
            index += 1
            group = Group(name, args)
            while tokens[index][1] != "}":
                statement(group)
            index += 1
            parent.groups.append(group)
        else:
            if index < len(tokens) and tokens[index][1] == ";":
                index += 1
            parent.complex[name].append(args)

    root = Group("root", [])
    while index < len(tokens):
        statement(root)
    return root


def numbers(args):
    values = []
    for arg in args:
        values.extend(float(item) for item in arg.replace(" ", "").split(",") if item)
    return values


class Table:
    def __init__(self, group, templates):
        name = group.args[0] if group.args else "scalar"
        template = templates.get(name)
        if name != "scalar" and template is None:
            raise CheckError(f"Liberty: table template {name} is not defined")
        self.variables = []
        self.indices = []
        for axis in (1, 2, 3):
            variable = template.attributes.get(f"variable_{axis}") if template else None
            if variable is None:
                break
            index_args = group.complex.get(f"index_{axis}") or template.complex.get(f"index_{axis}")
            if not index_args:
                raise CheckError(f"Liberty: template {name} has no index_{axis}")
            self.variables.append(variable)
            self.indices.append(numbers(index_args[0]))
        rows = [numbers([arg]) for arg in group.complex["values"][0]]
        if len(self.variables) <= 1:
            self.values = [value for row in rows for value in row]
        else:
            self.values = rows
        if len(self.variables) == 0 and len(self.values) != 1:
            raise CheckError(f"Liberty: scalar table {name} holds {len(self.values)} values")

    def lookup(self, **point):
        coordinates = []
        for variable in self.variables:
            if variable not in point:
                raise CheckError(f"Liberty: no value for table variable {variable}")
            coordinates.append(point[variable])
        if not self.variables:
            return self.values[0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values, coordinates[0])
        column = [interpolate(self.indices[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indices[0], column, coordinates[0])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    x0, x1 = axis[upper - 1], axis[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


# Liberty arcs

CHECK_TYPES = {
    "setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
    "recovery_rising": ("setup", "rise"), "recovery_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
    "removal_rising": ("hold", "rise"), "removal_falling": ("hold", "fall"),
}
EDGE_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
TREE_TYPES = {"max_clock_tree_path": "max", "min_clock_tree_path": "min"}
UNCOMPARED_TYPES = {"min_pulse_width", "minimum_period"}


def liberty_arcs(path, cell_name):
    root = parse_liberty(Path(path).read_text())
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: expected one library, found {len(libraries)}")
    library = libraries[0]
    time_unit = library.attributes.get("time_unit", "1ns")
    if time_unit != "1ns":
        raise CheckError(f"{path}: time unit {time_unit}, expected 1ns")
    load_unit = library.complex.get("capacitive_load_unit")
    if not load_unit or [item.lower() for item in load_unit[0]] != ["1", "pf"]:
        raise CheckError(f"{path}: capacitive load unit {load_unit}, expected 1 pF")
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cells = [cell for cell in library.children("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise CheckError(f"{path}: no single cell {cell_name}")

    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.children("pin"))

    arcs = {}
    capacitance = {}
    input_capacitance = {}
    uncompared = defaultdict(int)
    for pin in pins:
        pin_name = pin.args[0]
        direction = pin.attributes.get("direction")
        if direction == "output":
            capacitance[pin_name] = float(pin.attributes.get("capacitance", 0.0))
        elif direction == "input":
            total = pin.attributes.get("capacitance")
            rise = pin.attributes.get("rise_capacitance", total)
            fall = pin.attributes.get("fall_capacitance", total)
            if rise is None or fall is None:
                raise CheckError(f"{path}: input {pin_name} has no capacitance")
            input_capacitance[pin_name] = (float(rise), float(fall))
        for timing in pin.children("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", pin_name)
            # The writer puts early delays in groups of their own, marked by an
            # sdf_cond. A model with one group an arc serves both sides.
            side = "early" if "sdf_cond" in timing.attributes else "late"
            if timing_type in UNCOMPARED_TYPES:
                uncompared[timing_type] += 1
                continue
            if timing_type in CHECK_TYPES:
                check, edge = CHECK_TYPES[timing_type]
                for table_kind, data_edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    for table in timing.children(table_kind):
                        key = (check, pin_name, related, edge, data_edge, "-")
                        add_arc(arcs, key, Table(table, templates))
            elif timing_type in EDGE_TYPES:
                edge = EDGE_TYPES[timing_type]
                for table_kind, out_edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    for table in timing.children(table_kind):
                        key = ("clock_to_output", pin_name, related, edge, out_edge, side)
                        add_arc(arcs, key, Table(table, templates))
                for table_kind, out_edge in (("rise_transition", "rise"), ("fall_transition", "fall")):
                    for table in timing.children(table_kind):
                        key = ("transition", pin_name, related, edge, out_edge, side)
                        add_arc(arcs, key, Table(table, templates))
            elif timing_type in TREE_TYPES:
                bound = TREE_TYPES[timing_type]
                for table_kind, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    for table in timing.children(table_kind):
                        key = ("clock_tree", pin_name, pin_name, edge, "-", bound)
                        add_arc(arcs, key, Table(table, templates))
            elif timing_type == "combinational":
                for table_kind, out_edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    for table in timing.children(table_kind):
                        key = ("combinational", pin_name, related, "-", out_edge, side)
                        add_arc(arcs, key, Table(table, templates))
                for table_kind, out_edge in (("rise_transition", "rise"), ("fall_transition", "fall")):
                    for table in timing.children(table_kind):
                        key = ("transition", pin_name, related, "-", out_edge, side)
                        add_arc(arcs, key, Table(table, templates))
            else:
                raise CheckError(f"{path}: pin {pin_name} has a timing type {timing_type} that the check cannot compare")
    return arcs, capacitance, input_capacitance, dict(uncompared)


def add_arc(arcs, key, table):
    if key in arcs:
        raise CheckError(f"Liberty: arc {key} stands twice")
    arcs[key] = table


# Design timing

def json_documents(path):
    text = Path(path).read_text()
    decoder = json.JSONDecoder()
    position = 0
    documents = []
    while True:
        start = text.find("{", position)
        if start < 0:
            rest = text[position:].strip()
            if rest:
                raise CheckError(f"{path}: cannot read {rest[:60]!r}")
            break
        for line in text[position:start].splitlines():
            line = line.strip()
            if line and line != "No paths found." and not WARNING.match(line):
                raise CheckError(f"{path}: cannot read {line[:60]!r}")
        document, position = decoder.raw_decode(text, start)
        if "checks" not in document:
            raise CheckError(f"{path}: a report without checks")
        documents.append(document)
    return documents


NS = 1e9
WARNING = re.compile(r"^\[WARNING [A-Z]+-\d+\] ")


def read_clock_pins(path, gates=False):
    ports = {}
    sinks = defaultdict(dict)
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise CheckError(f"{path}: no clock pins")

    def value(row, column):
        text = row[column]
        return None if text == "-" else float(text)

    for row in rows:
        times = {(edge, bound): value(row, f"{edge}_{bound}_ns") for edge in ("rise", "fall") for bound in ("max", "min")}
        if row["port"] == "1":
            ports[row["clock"]] = {
                "port": row["pin"], "times": times,
                "slew": {"rise": float(row["rise_slew_ns"]), "fall": float(row["fall_slew_ns"])},
            }
        elif row["port"] == "2":
            # a clock gate's clock pin, which only the ends of paths into
            # its enable look up
            if gates:
                sinks[row["clock"]][row["instance"]] = times
        else:
            sinks[row["clock"]][row["instance"]] = times
    for clock in sinks:
        if clock not in ports:
            raise CheckError(f"{path}: clock {clock} has sinks but no port row")
    return ports, sinks


def merge(reference, key, value, slews, largest=True):
    old = reference.get(key)
    if old is None or (value > old[0] if largest else value < old[0]):
        reference[key] = (value, slews)


def design_arcs(directory, load, pin_capacitance):
    directory = Path(directory)
    reference = {}
    skipped = defaultdict(int)

    # Inputs to registers
    ports, sinks = read_clock_pins(directory / "clock_pins_derated.tsv", gates=True)
    port_of_clock = {clock: entry["port"] for clock, entry in ports.items()}
    instance_clock = {}
    for clock, instances in sinks.items():
        for instance in instances:
            instance_clock.setdefault(instance, clock)
    path = directory / "from_inputs.tsv"
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise CheckError(f"{path}: no paths from the inputs")

    for row in rows:
        start = row["port"]
        data_edge = row["data_edge"]
        data = float(row["data_ns"])
        data_slew = float(row["data_slew_ns"])
        late = row["bound"] == "max"
        margin = float(row["margin_ns"])
        if row["type"] == "check" and row["clock_port"] != "-":
            clock_port = row["clock_port"]
            latency = float(row["latency_ns"])
            clock_slew = float(row["clock_slew_ns"])
            edge = row["clock_edge"]
        elif row["type"] == "path_delay":
            # A max_delay that ignores the clock tree leaves the capture
            # latency out of the path, so the endpoint's clock pin is looked up.
            if not late:
                raise CheckError(f"{path}: a min_delay from {start} is not handled")
            instance = row["endpoint"].rsplit("/", 1)[0]
            clock = instance_clock.get(instance)
            if clock is None:
                skipped["path_delay to a pin without a clock"] += 1
                continue
            bound = "min" if late else "max"
            clock_port = port_of_clock[clock]
            sink_time = sinks[clock][instance][("rise", bound)]
            port_time = ports[clock]["times"][("rise", bound)]
            if sink_time is None or port_time is None:
                raise CheckError(f"{instance}: no {bound} arrival of {clock}")
            latency = sink_time - port_time
            clock_slew = ports[clock]["slew"]["rise"]
            edge = "rise"
        elif row["type"] == "output_delay":
            skipped["input to output, timed from the output side"] += 1
            continue
        else:
            raise CheckError(f"{path}: path {start} to {row['endpoint']} of type {row['type']} is not understood")

        # Timers differ in the sign that they give a hold margin, so the hold
        # time is taken from the required time, which holds no uncertainty
        # here, and the margin only tells which sign is meant.
        if late:
            value = data - latency + margin
            key = ("setup", start, clock_port, edge, data_edge, "-")
        else:
            if row["crpr_ns"] != "-" and float(row["crpr_ns"]):
                raise CheckError(f"hold from {start}: a reconvergence credit on a path from a port")
            if row["hold_ns"] == "-":
                raise CheckError(f"hold from {start} to {row['endpoint']}: no capture clock path")
            hold = float(row["hold_ns"])
            if min(abs(hold - margin), abs(hold + margin)) > 0.0005:
                raise CheckError(f"hold from {start} to {row['endpoint']}: required time "
                                 f"and margin disagree ({hold:.4f} against {margin:.4f} ns)")
            value = latency - data + hold
            key = ("hold", start, clock_port, edge, data_edge, "-")
        merge(reference, key, value, {"related_pin_transition": clock_slew,
                                      "constrained_pin_transition": data_slew})

    # Registers and inputs to outputs
    # The model's output tables count the port's own wire and buffer pin,
    # which it gives as the pin's capacitance, into the load.
    for out_edge in ("rise", "fall"):
        for document in json_documents(directory / f"to_{out_edge}.json"):
            for path in document["checks"]:
                source = path["source_path"]
                late = path["path_type"] == "max"
                side = "late" if late else "early"
                end = source[-1]
                if end.get("instance") != "" or end["pin"] != path["endpoint"]:
                    raise CheckError(f"to_{out_edge}: path to {path['endpoint']} does not end at the port")
                total_load = load + pin_capacitance.get(path["endpoint"], 0.0)
                clock_path = path.get("source_clock_path") or []
                if source[0].get("instance") == "":
                    value = (end["arrival"] - source[0]["arrival"]) * NS
                    key = ("combinational", path["endpoint"], source[0]["pin"], "-", out_edge, side)
                    slews = {"input_net_transition": source[0]["slew"] * NS,
                             "total_output_net_capacitance": total_load}
                elif clock_path:
                    value = (end["arrival"] - clock_path[0]["arrival"]) * NS
                    key = ("clock_to_output", path["endpoint"], clock_path[0]["pin"],
                           path["source_clock_edge"], out_edge, side)
                    slews = {"input_net_transition": clock_path[0]["slew"] * NS,
                             "total_output_net_capacitance": total_load}
                else:
                    raise CheckError(f"to_{out_edge}: path from {path['startpoint']} has no clock path")
                merge(reference, key, value, slews, largest=late)
                merge(reference, ("transition",) + key[1:], end["slew"] * NS, slews, largest=late)

    # Clock insertion delay
    ports, sinks = read_clock_pins(directory / "clock_pins.tsv")
    for clock, instances in sinks.items():
        entry = ports[clock]
        for edge in ("rise", "fall"):
            for bound in ("max", "min"):
                times = [times[(edge, bound)] for times in instances.values() if times[(edge, bound)] is not None]
                if not times:
                    raise CheckError(f"clock {clock}: no {edge} {bound} arrival at its registers")
                extreme = max(times) if bound == "max" else min(times)
                value = extreme - entry["times"][(edge, bound)]
                key = ("clock_tree", entry["port"], entry["port"], edge, "-", bound)
                reference[key] = (value, {"input_net_transition": entry["slew"][edge]})
    return reference, dict(skipped)


def read_points(directory):
    path = Path(directory) / "points.tsv"
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise CheckError(f"{path}: no points")
    points = []
    for row in rows:
        if not (Path(directory) / row["point"]).is_dir():
            raise CheckError(f"{path}: point {row['point']} has no folder")
        points.append((row["point"], float(row["load_pf"])))
    return points


def read_input_caps(directory):
    path = Path(directory) / "input_caps.tsv"
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise CheckError(f"{path}: no inputs")
    return {row["port"]: (float(row["min_pf"]), float(row["max_pf"])) for row in rows}


# Comparison

def describe(key):
    kind, pin, related, edge, data_edge, side = key
    if kind in ("setup", "hold"):
        return f"{kind} {pin} {data_edge} to {related} {edge}"
    if kind == "clock_to_output":
        return f"{related} {edge} to {pin} {data_edge} ({side})"
    if kind == "transition":
        start = related if edge == "-" else f"{related} {edge}"
        return f"{start} to {pin} {data_edge} transition ({side})"
    if kind == "combinational":
        return f"{related} to {pin} {data_edge} ({side})"
    if kind == "capacitance":
        return f"{pin} capacitance ({side})"
    return f"{pin} insertion {edge} ({side})"


def compare_point(arcs, reference):
    compared = {}
    for key in reference:
        if key in arcs:
            compared[key] = arcs[key]
        elif key[5] == "early" and key[:5] + ("late",) in arcs and key[:5] + ("early",) not in arcs:
            compared[key] = arcs[key[:5] + ("late",)]
    for key in arcs:
        if key not in reference:
            compared[key] = arcs[key]
    results = []
    for key in sorted(compared, key=lambda item: tuple(str(part) for part in item)):
        if key not in reference:
            results.append((key, None, None, "no such path on the design"))
            continue
        design, point = reference[key]
        results.append((key, compared[key].lookup(**point), design, None))
    missing = [key for key in reference if key not in compared]
    for key in sorted(missing, key=lambda item: tuple(str(part) for part in item)):
        results.append((key, None, reference[key][0], "no such arc in the Liberty"))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--reference", required=True, help="folder written by flow/check_views.tcl")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--limit-percent", type=float, required=True)
    parser.add_argument("--limit-cap-ff", type=float, required=True,
                        help="smallest allowed capacitance difference, below the percentage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []

    def say(text):
        print(text)
        lines.append(text)

    rows = []
    skipped_total = defaultdict(int)
    try:
        print(f"check_views: reading {args.liberty}")
        arcs, pin_capacitance, input_capacitance, uncompared = liberty_arcs(args.liberty, args.cell)
        points = read_points(args.reference)
        for point, load in points:
            print(f"check_views: reading point {point}, load {load * 1000:g} fF")
            reference, skipped = design_arcs(Path(args.reference) / point, load, pin_capacitance)
            for reason, count in skipped.items():
                skipped_total[reason] += count
            for key, model, design, problem in compare_point(arcs, reference):
                rows.append((point, key, model, design, problem, args.limit_ps / 1000.0))

        # Input capacitance, the larger of rise and fall against the larger
        # of the net's own, and the smaller against the smaller
        design_caps = read_input_caps(args.reference)
        for port in sorted(set(design_caps) | set(input_capacitance)):
            for side, pick, index in (("max", max, 1), ("min", min, 0)):
                key = ("capacitance", port, port, "-", "-", side)
                if port not in input_capacitance:
                    rows.append(("-", key, None, design_caps[port][index], "no such input in the Liberty", 0.0))
                elif port not in design_caps:
                    rows.append(("-", key, pick(input_capacitance[port]), None, "no such input on the design", 0.0))
                else:
                    rows.append(("-", key, pick(input_capacitance[port]), design_caps[port][index], None,
                                 args.limit_cap_ff / 1000.0))
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"check_views: FAIL {args.corner}: {error}")
        Path(args.report).write_text(f"# {args.corner}: FAIL, {error}\n")
        return 1

    say(f"# {args.corner}: {args.liberty} against {args.reference}")
    say(f"# limit: {args.limit_ps:g} ps or {args.limit_percent:g}% per arc, {args.limit_cap_ff:g} fF "
        f"or {args.limit_percent:g}% per input capacitance, whichever is larger")
    say(f"# points: {len(points)}, " + ", ".join(f"{point}" for point, _ in points))
    say(f"{'point':<28} {'arc':<64} {'liberty':>9} {'design':>9} {'diff':>8}  verdict")
    failures = 0
    by_kind = defaultdict(lambda: [0, 0.0, None])
    by_point = defaultdict(lambda: [0, 0, 0.0])
    worst = None
    for point, key, model, design, problem, floor in rows:
        unit = 1000.0
        model_text = "-" if model is None else f"{model:.5f}"
        design_text = "-" if design is None else f"{design:.5f}"
        if problem:
            verdict = f"FAIL {problem}"
            difference_text = "-"
        else:
            difference = model - design
            allowed = max(floor, abs(design) * args.limit_percent / 100.0)
            verdict = "pass" if abs(difference) <= allowed else "FAIL"
            difference_text = f"{difference * unit:.1f}"
            entry = by_kind[key[0]]
            entry[0] += 1
            if entry[2] is None or abs(difference) > entry[1]:
                entry[1] = abs(difference)
                entry[2] = (point, key, design)
            if key[0] != "capacitance":
                share = abs(difference) / allowed
                if worst is None or share > worst[0]:
                    worst = (share, point, key, difference, design)
                by_point[point][2] = max(by_point[point][2], abs(difference))
        if verdict != "pass":
            failures += 1
            by_point[point][1] += 1
        by_point[point][0] += 1
        say(f"{point:<28} {describe(key):<64} {model_text:>9} {design_text:>9} {difference_text:>8}  {verdict}")

    for kind, (count, largest, where) in sorted(by_kind.items()):
        unit = "fF" if kind == "capacitance" else "ps"
        place = f", {describe(where[1])} at point {where[0]}" if where else ""
        say(f"# {kind}: {count} comparisons, largest difference {largest * 1000:.1f} {unit}{place}")
    for point, _ in points:
        count, failed, largest = by_point[point]
        say(f"# point {point}: {count} arcs, {failed} failures, largest difference {largest * 1000:.1f} ps")
    for kind, count in sorted(uncompared.items()):
        say(f"# not compared: {count} {kind} groups, which are limits of the clock pins rather than arcs")
    for reason, count in sorted(skipped_total.items()):
        say(f"# design paths left out: {count} over all points, {reason}")
    if worst:
        share, point, key, difference, design = worst
        percent = abs(difference) / abs(design) * 100 if design else math.inf
        say(f"# worst against its limit: {describe(key)} at point {point}, {difference * 1000:.1f} ps "
            f"({percent:.1f}%, {share * 100:.0f}% of the limit)")
    verdict = "PASS" if failures == 0 and rows else "FAIL"
    say(f"# {args.corner}: {len(rows)} comparisons at {len(points)} points, {failures} failures, {verdict}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
