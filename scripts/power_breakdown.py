#!/usr/bin/env python3
# Power breakdown of a signed-off layout

import argparse
import collections
import csv
import glob
import json
import os
import re
import sys

STANDARD_LIBERTY = "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

# Flip-flop pins that belong to reset and scan rather than to the function.
INFRASTRUCTURE_PINS = {"RESET_B", "SET_B", "SCD", "SCE"}

TOP_LEVEL = "top level and port buffers"
RESET_AND_SCAN = "reset and scan nets"
CLOCK_TREE = "clock tree"
SPARES = "spares"
NO_LOAD = "cells with no load"

# Fixed units, matched in order on the hierarchical instance name.
# Range transform units are matched apart, so that any number of them
# gets its own row.
UNIT_PATTERNS = [
    (r"u_work_banks\..*\.u_macro$", "work banks, SRAM macros"),
    (r"u_work_banks\.", "work banks, wrapper registers"),
    (r"u_replica_ram\.", "replica RAM"),
    (r"u_ct_writer\.", "corner-turn writer"),
    (r"u_ct_banks\..*\.u_macro$", "corner-turn banks, SRAM macros"),
    (r"u_ct_banks\.", "corner-turn banks, wrapper registers"),
    (r"u_doppler\.", "Doppler engine"),
    (r"u_cfar\.", "CFAR detector"),
    (r"u_sequencer\.", "sequencer"),
    (r"(u_regs|u_cfg_port)\.", "register port"),
    (r"u_loader\.", "sample loader"),
    (r"spare_", SPARES),
    (r"(u_timing_bus|u_rst_sync|u_reg_rst_sync)\.", TOP_LEVEL),
]

# Logic in front of a macro counts with the macro's wrapper.
WRAPPER_OF = {
    "work banks, SRAM macros": "work banks, wrapper registers",
    "corner-turn banks, SRAM macros": "corner-turn banks, wrapper registers",
}

MACROS_OF = {
    "work banks, wrapper registers": ["W0", "W1", "W2"],
    "corner-turn banks, wrapper registers": ["C0", "C1", "C2", "C3"],
    "replica RAM": ["R"],
}

RANGE_UNIT = re.compile(r"(?:g_unit\d+\.)?u_rtu(\d+)\.")

# SRAMs of the monitor: instance prefix, macro width and the bits that each
# consumer takes of a read word (unit 0 or multiply, unit 1 or host,
# corner-turn writer, Doppler engine, CFAR).
SRAMS = [
    ("W0", "u_work_banks.u_w0.u_macro", 32, (32, 32, 32, 0, 0)),
    ("W1", "u_work_banks.u_w1.u_macro", 32, (32, 32, 32, 0, 0)),
    ("W2", "u_work_banks.u_w2.u_macro", 32, (32, 32, 32, 0, 0)),
    ("R", "u_replica_ram.u_ram.u_macro", 48, (24, 24, 0, 0, 0)),
    ("C0", "u_ct_banks.g_bank[0].u_sram.u_macro", 64, (0, 0, 32, 64, 16)),
    ("C1", "u_ct_banks.g_bank[1].u_sram.u_macro", 64, (0, 0, 32, 64, 16)),
    ("C2", "u_ct_banks.g_bank[2].u_sram.u_macro", 64, (0, 0, 32, 64, 16)),
    ("C3", "u_ct_banks.g_bank[3].u_sram.u_macro", 64, (0, 0, 32, 64, 16)),
]
CONSUMERS = ["unit 0", "unit 1", "corner-turn writer", "Doppler engine", "CFAR"]
REPLICA_CONSUMERS = ["multiply", "host"]


def progress(message):
    print(f"power: {message}", file=sys.stderr, flush=True)


def fail(message):
    print(f"power: FAILED: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.functions = {}
        self.flop = False
        self.clock_gate = False
        self.macro = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def is_buffer(self):
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return False
        function = self.functions.get(outputs[0], "").replace(" ", "").strip("()")
        return function in (inputs[0], "!" + inputs[0])


LIBERTY_TOKEN = re.compile(
    r"(?P<open>(?P<group>\w+)\s*\((?P<gname>[^)]*)\)\s*\{)"
    r"|(?P<close>\})"
    r"|(?P<attr>(?P<key>\w+)\s*:\s*\"?(?P<value>[^\";]*)\"?\s*;)")


def read_liberty(path, cells):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("open"):
            group = match.group("group")
            name = match.group("gname").strip().strip('"')
            stack.append((group, name))
            if group == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, Cell(name))
            elif cell is not None and group in ("ff", "ff_bank"):
                cell.flop = True
            elif cell is not None and group == "memory":
                cell.macro = True
        elif match.group("close"):
            if stack:
                group, _ = stack.pop()
                if group == "cell" and len(stack) == 1:
                    cell = None
        elif cell is not None and stack:
            key = match.group("key")
            value = match.group("value").strip()
            group, name = stack[-1]
            if key == "clock_gating_integrated_cell":
                cell.clock_gate = True
            # Pins inside a bus take the bus's direction, so only the
            # outermost pin or bus group names the pin.
            if group in ("pin", "bus") and stack[-2][0] == "cell":
                pin = base_pin(name)
                if key == "direction":
                    cell.directions[pin] = value
                elif key == "clock" and value == "true":
                    cell.clock_pins.add(pin)
                elif key == "function":
                    cell.functions[pin] = value
    return cells


# DEF

class Net:
    __slots__ = ("name", "pins", "ports", "use", "length")

    def __init__(self, name):
        self.name = name
        self.pins = []
        self.ports = []
        self.use = "SIGNAL"
        self.length = 0.0


def route_length(text, database_units):
    total = 0
    for path in re.split(r"\bNEW\b|\+\s*ROUTED\b|\+\s*FIXED\b|\+\s*COVER\b", text)[1:]:
        tokens = re.findall(r"\(|\)|[^\s()]+", path)
        previous = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "RECT":
                index = tokens.index(")", index) + 1
                continue
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                index = end + 1
                if len(values) < 2:
                    continue
                x = previous[0] if values[0] == "*" and previous else int(values[0])
                y = previous[1] if values[1] == "*" and previous else int(values[1])
                if previous is not None:
                    total += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
                continue
            index += 1
    return total / database_units


def read_def(path):
    components = {}
    ports = {}
    nets = {}
    database_units = 1000
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    database_units = int(stripped.split()[3])
                for name in ("COMPONENTS", "PINS", "NETS"):
                    if stripped.startswith(name + " "):
                        section = name
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                fields = text.split()
                components[unescape(fields[1])] = fields[2]
            elif section == "PINS":
                fields = text.split()
                direction = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
                use = re.search(r"\+\s*USE\s+(\w+)", text)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                ports[unescape(fields[1])] = direction.group(1) if direction else "INPUT"
            elif section == "NETS":
                head, _, rest = text.partition(" + ")
                fields = head.split(None, 2)
                net = Net(unescape(fields[1]))
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", fields[2] if len(fields) > 2 else ""):
                    if instance == "PIN":
                        net.ports.append(unescape(pin))
                    else:
                        net.pins.append((unescape(instance), pin))
                use = re.search(r"\bUSE\s+(\w+)", rest)
                if use:
                    net.use = use.group(1)
                if "ROUTED" in rest:
                    net.length = route_length("+ " + rest, database_units)
                nets[net.name] = net
    return components, ports, nets


# sign-off outputs

def read_instances(path):
    power = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            power[row["instance"]] = {
                "cell": row["cell"],
                "internal": float(row["internal_w"]) * 1e3,
                "switching": float(row["switching_w"]) * 1e3,
                "leakage": float(row["leakage_w"]) * 1e3,
                "total": float(row["total_w"]) * 1e3,
            }
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}')
    # The file ends in the loop that applies the table, which is skipped here.
    with open(path) as handle:
        for line in handle:
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line)
            if not match:
                fail(f"{path}: unparsed line: {line.strip()}")
            activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity or "reg_clk" not in activity:
        fail(f"{path}: no activity on the clock ports")
    return activity


def read_cycles(path):
    cycles = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and fields[:2] == ["SIGNOFF", "clock"]:
            cycles[fields[2]] = int(fields[4])
    if "clk" not in cycles:
        fail(f"{path}: no 'SIGNOFF clock clk' line")
    return cycles


def read_counts(path):
    counts = {"gates": {}, "srams": {}}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0] != "POWER":
            continue
        if fields[1] == "cycles":
            counts["cycles"] = int(fields[3])
        elif fields[1] == "gate":
            counts["gates"][fields[2]] = int(fields[4])
        elif fields[1] == "sram":
            values = dict(zip(fields[3:13:2], map(int, fields[4:13:2])))
            values["by"] = [int(value) for value in fields[14:19]]
            if len(values["by"]) != 5:
                fail(f"{path}: unparsed line: {line.strip()}")
            counts["srams"][fields[2]] = values
        else:
            fail(f"{path}: unparsed line: {line.strip()}")
    if "cycles" not in counts or len(counts["srams"]) != len(SRAMS):
        fail(f"{path}: the monitor's counts are incomplete")
    return counts


# reStructuredText

def table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(value))
    lines.append("")
    return lines


def milliwatts(value):
    return f"{value:.3f}"


def percent(value):
    if 0 < value < 0.001:
        return f"{100 * value:.4f}%"
    return f"{100 * value:.1f}%"


def count(value):
    return f"{value:,}"


# netlist

class Design:
    def __init__(self, components, ports, nets, cells):
        self.components = components
        self.ports = ports
        self.nets = nets
        self.cells = cells
        self.driver = {}
        self.input_nets = collections.defaultdict(list)
        self.output_nets = collections.defaultdict(list)
        self.connected = set()
        missing = set()
        for net in nets.values():
            for instance, pin in net.pins:
                cell = cells.get(components.get(instance))
                if cell is None:
                    missing.add(components.get(instance, instance))
                    continue
                self.connected.add(instance)
                direction = cell.directions.get(base_pin(pin))
                if direction == "output":
                    self.driver[net.name] = (instance, pin)
                    self.output_nets[instance].append(net.name)
                elif direction in ("input", "inout"):
                    self.input_nets[instance].append((net.name, pin))
        if missing:
            fail("no Liberty for the cells " + ", ".join(sorted(missing)))

    def cell(self, instance):
        return self.cells[self.components[instance]]


def named_unit(instance, cell):
    if cell.clock_gate:
        return CLOCK_TREE
    match = RANGE_UNIT.match(instance)
    if match:
        return f"range transform unit {match.group(1)}"
    for pattern, unit in UNIT_PATTERNS:
        if re.match(pattern, instance):
            return unit
    return None


def trace_clocks(design):
    """Walk each clock port through buffers and gates to its sinks."""
    sinks = {}
    clock_cells = {}
    clock_nets = {}
    loads = collections.Counter()
    for root in ("clk", "reg_clk"):
        start = [net.name for net in design.nets.values() if root in net.ports]
        if not start:
            fail(f"no net on the clock port {root}")
        frontier = [(start[0], 0, None, None)]
        while frontier:
            net_name, level, gate, driver = frontier.pop()
            clock_nets[net_name] = root
            for instance, pin in design.nets[net_name].pins:
                cell = design.cell(instance)
                if cell.directions.get(base_pin(pin)) != "input":
                    continue
                loads[driver] += 1
                if cell.clock_gate and base_pin(pin) in cell.clock_pins:
                    clock_cells[instance] = (root, level + 1, gate)
                    for output in design.output_nets[instance]:
                        frontier.append((output, level + 1, instance, instance))
                elif base_pin(pin) in cell.clock_pins:
                    sinks[(instance, pin)] = (root, level, gate, driver)
                elif cell.is_buffer():
                    clock_cells[instance] = (root, level + 1, gate)
                    for output in design.output_nets[instance]:
                        frontier.append((output, level + 1, gate, instance))
                else:
                    sinks[(instance, pin)] = (root, level, gate, driver)
    return sinks, clock_cells, clock_nets, loads


def attribute_units(design, clock_cells):
    """Give every connected instance a unit."""
    units = {}
    for instance in design.connected:
        cell = design.cell(instance)
        if instance in clock_cells:
            units[instance] = CLOCK_TREE
            continue
        unit = named_unit(instance, cell)
        if unit is None and cell.is_buffer():
            nets = [net for net, _ in design.input_nets[instance]] + design.output_nets[instance]
            if any(design.nets[net].ports for net in nets):
                unit = TOP_LEVEL
        if unit is not None:
            units[instance] = unit

    # index the endpoints
    endpoint_names = sorted(units)
    endpoint_bit = {name: 1 << index for index, name in enumerate(endpoint_names)}
    output_ports = sorted(port for port, direction in design.ports.items() if direction == "OUTPUT")
    port_bit = {port: 1 << (len(endpoint_names) + index) for index, port in enumerate(output_ports)}
    unit_masks = collections.defaultdict(int)
    for name in endpoint_names:
        unit_masks[WRAPPER_OF.get(units[name], units[name])] |= endpoint_bit[name]
    for port in output_ports:
        unit_masks[TOP_LEVEL] |= port_bit[port]

    # Follow each anonymous cell's outputs forward through other anonymous
    # cells, and collect the named instances and output ports that they feed.
    functional = {}
    infrastructure = {}

    def cones(instance):
        stack = [(instance, False)]
        while stack:
            current, expanded = stack.pop()
            if current in functional:
                continue
            children = []
            for net_name in design.output_nets[current]:
                for sink, pin in design.nets[net_name].pins:
                    if sink == current or sink not in design.connected:
                        continue
                    if design.cell(sink).directions.get(base_pin(pin)) != "input":
                        continue
                    children.append((sink, pin))
            if not expanded:
                stack.append((current, True))
                for sink, _ in children:
                    if sink not in endpoint_bit and sink not in functional:
                        stack.append((sink, False))
                continue
            function_mask = 0
            infrastructure_mask = 0
            for net_name in design.output_nets[current]:
                for port in design.nets[net_name].ports:
                    function_mask |= port_bit.get(port, 0)
            for sink, pin in children:
                if sink in endpoint_bit:
                    if base_pin(pin) in INFRASTRUCTURE_PINS:
                        infrastructure_mask |= endpoint_bit[sink]
                    else:
                        function_mask |= endpoint_bit[sink]
                else:
                    function_mask |= functional.get(sink, 0)
                    infrastructure_mask |= infrastructure.get(sink, 0)
            functional[current] = function_mask
            infrastructure[current] = infrastructure_mask

    order = sorted(unit_masks)
    shared = 0
    ties = 0
    for instance in sorted(design.connected):
        if instance in endpoint_bit:
            continue
        cones(instance)
        function_mask = functional[instance]
        if function_mask:
            reached = {unit: (function_mask & unit_masks[unit]).bit_count() for unit in order}
            best = max(reached.values())
            leaders = [unit for unit in order if reached[unit] == best]
            shared += sum(1 for value in reached.values() if value) > 1
            # A tie is shared equally among the units that lead it.
            if len(leaders) > 1:
                ties += 1
                units[instance] = tuple(leaders)
            else:
                units[instance] = leaders[0]
        elif infrastructure[instance]:
            units[instance] = RESET_AND_SCAN
        else:
            units[instance] = NO_LOAD
    progress(f"{len(functional)} anonymous cells attributed, {shared} of them reach more than one unit "
             f"and {ties} are ties")
    return units


# report sections

def section_groups(report, label):
    figures = report["figures"]
    groups = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"]
    rows = [[group, milliwatts(figures[f"{group}_power_mw"]), percent(figures[f"{group}_power_mw"] / figures["power_mw"])]
            for group in groups]
    rows.append(["total", milliwatts(figures["power_mw"]), "100.0%"])
    lines = table(f"Power groups at the typical corner, from {label}", ["Group", "mW", "Share"], rows)
    lines.append(f"The workload lasts {figures['workload_ns']:,.1f} ns. The first three groups split the total by "
                 "kind and the last four by cell class, and each set adds up to the total.")
    lines.append("")
    return lines


def section_units(design, units, power, clock_cells, label, report):
    rows = collections.defaultdict(lambda: {"cells": 0, "flops": 0, "sequential": 0.0, "clock": 0.0,
                                            "combinational": 0.0, "macro": 0.0, "total": 0.0})
    unmatched = 0.0
    for instance, values in power.items():
        if instance not in units:
            unmatched += values["total"]
            continue
        cell = design.cell(instance)
        shared = units[instance] if isinstance(units[instance], tuple) else (units[instance],)
        for unit in shared:
            row = rows[unit]
            part = 1 / len(shared)
            row["cells"] += part
            row["total"] += values["total"] * part
            if cell.macro:
                row["macro"] += values["total"] * part
            elif instance in clock_cells:
                row["clock"] += values["total"] * part
            elif cell.flop:
                row["flops"] += part
                row["sequential"] += values["total"] * part
            else:
                row["combinational"] += values["total"] * part
    if unmatched > 1e-6:
        fail(f"{unmatched:.6f} mW of the power table lies on instances with no connection in the DEF")
    total = sum(row["total"] for row in rows.values())
    body = []
    for unit, row in sorted(rows.items(), key=lambda item: -item[1]["total"]):
        body.append([unit, count(round(row["cells"])), count(round(row["flops"])), milliwatts(row["sequential"]),
                     milliwatts(row["clock"]), milliwatts(row["combinational"]), milliwatts(row["macro"]),
                     milliwatts(row["total"]), percent(row["total"] / total)])
    body.append(["total", count(round(sum(row["cells"] for row in rows.values()))),
                 count(round(sum(row["flops"] for row in rows.values()))),
                 milliwatts(sum(row["sequential"] for row in rows.values())),
                 milliwatts(sum(row["clock"] for row in rows.values())),
                 milliwatts(sum(row["combinational"] for row in rows.values())),
                 milliwatts(sum(row["macro"] for row in rows.values())), milliwatts(total), "100.0%"])
    lines = table(f"Power by unit, from {label}",
                  ["Unit", "Cells", "Flip-flops", "Sequential mW", "Clock mW", "Combinational mW", "Macro mW",
                   "Total mW", "Share"], body)
    figures = report["figures"]
    checks = [("sequential", "sequential"), ("clock", "clock"), ("combinational", "combinational"),
              ("macro", "macro"), ("total", "power")]
    for column, figure in checks:
        key = f"{figure}_power_mw" if figure != "power" else "power_mw"
        measured = sum(row[column] for row in rows.values())
        if abs(measured - figures[key]) > 0.005:
            fail(f"the {column} column adds up to {measured:.4f} mW against {figures[key]:.4f} mW in the report")
    lines.append("Every column adds up to its group in the report within 5 uW.")
    lines.append("")
    return lines


def leaf_power(sinks, loads, power):
    """Share each clock buffer's power among the loads on its output."""
    shares = collections.defaultdict(float)
    for (instance, pin), (root, level, gate, driver) in sinks.items():
        if driver is not None:
            shares[instance] += power[driver]["total"] / loads[driver]
    return shares


def section_gates(design, sinks, clock_cells, power, activity, counts, cycles, label, simulation):
    clock_rate = activity["clk"][0]
    behind = collections.defaultdict(set)
    tree = collections.defaultdict(float)
    for (instance, pin), (root, level, gate, driver) in sinks.items():
        cell = design.cell(instance)
        if cell.macro or cell.flop:
            behind[gate or root].add(instance)
    for instance, (root, level, gate) in clock_cells.items():
        tree[gate or root] += power[instance]["total"]
    rows = []
    gates = sorted(instance for instance in clock_cells if design.cell(instance).clock_gate)
    if counts:
        unknown = set(counts["gates"]) - {gate.removesuffix(".u_cell") for gate in gates}
        if unknown:
            fail("the monitor counts gates that the layout lacks: " + ", ".join(sorted(unknown)))
    for gate in gates:
        rate = activity.get(gate + ".GCLK")
        if rate is None:
            fail(f"no activity on {gate}.GCLK")
        share = rate[0] / clock_rate
        name = gate.removesuffix(".u_cell")
        measured = counts["gates"].get(name) if counts else None
        if measured is not None and abs(measured - share * cycles) > 2:
            fail(f"{name}: {measured} enabled cycles in the simulation against {share * cycles:.0f} in the activity")
        flops = [instance for instance in behind[gate] if design.cell(instance).flop]
        macros = [instance for instance in behind[gate] if design.cell(instance).macro]
        rows.append([f"``{name}``", percent(share), count(round(share * cycles)),
                     count(measured) if measured is not None else "not monitored", count(len(flops)),
                     count(len(macros)),
                     milliwatts(sum(power[instance]["total"] for instance in behind[gate])),
                     milliwatts(tree[gate] + power[gate]["total"])])
    for root in ("clk", "reg_clk"):
        flops = [instance for instance in behind[root] if design.cell(instance).flop]
        macros = [instance for instance in behind[root] if design.cell(instance).macro]
        rows.append([f"none ({root})", "100.0%", count(cycles) if root == "clk" else "", "", count(len(flops)),
                     count(len(macros)), milliwatts(sum(power[instance]["total"] for instance in behind[root])),
                     milliwatts(tree[root])])
    lines = table(f"Clock gates, from {label}, with the simulated count from {simulation}",
                  ["Gate", "Enabled", "Cycles (activity)", "Cycles (simulation)", "Flip-flops behind",
                   "Macros behind", "Their mW", "Gate and tree mW"], rows)
    lines.append(f"The share is the gate's GCLK rate over the clk rate, of {cycles:,} clk cycles. A flip-flop or "
                 "macro is counted behind the gate that its clock pin reaches through buffers, or behind the port. "
                 "The last column holds the buffers behind the gate, or on the port's side of every gate.")
    lines.append("")
    return lines


def ungated_registers(design, sinks, power, activity, leaf, cycles_per_root):
    groups = collections.defaultdict(lambda: {"flops": 0, "power": 0.0, "leaf": 0.0, "toggles": 0.0,
                                              "instance": None})
    for (instance, pin), (root, level, gate, driver) in sinks.items():
        cell = design.cell(instance)
        if gate is not None or not cell.flop:
            continue
        outputs = cell.outputs()
        output = "Q" if "Q" in outputs else outputs[0]
        rate = activity.get(f"{instance}.{output}")
        if rate is None:
            fail(f"no activity on {instance}.{output}")
        name = re.sub(r"\$.*$", "", instance)
        name = re.sub(r"\[\d+\]$", "", name)
        group = groups[(root, name)]
        group["instance"] = instance
        group["flops"] += 1
        group["power"] += power[instance]["total"]
        group["leaf"] += leaf[instance]
        group["toggles"] += rate[0] / cycles_per_root[root]
    return groups


def ungated_by_unit(groups, units):
    by_unit = collections.defaultdict(lambda: {"flops": 0, "power": 0.0, "leaf": 0.0, "toggles": 0.0})
    for (root, name), group in groups.items():
        row = by_unit[(root, units[group["instance"]])]
        for key in ("flops", "power", "leaf", "toggles"):
            row[key] += group[key]
    return by_unit


def section_ungated(groups, by_unit, label, limit):
    rows = [[root, unit, count(row["flops"]), milliwatts(row["power"]), milliwatts(row["leaf"]),
             f"{row['toggles'] / row['flops']:.3f}"]
            for (root, unit), row in sorted(by_unit.items(), key=lambda item: -item[1]["power"])]
    rows.append(["all", "", count(sum(row["flops"] for row in by_unit.values())),
                 milliwatts(sum(row["power"] for row in by_unit.values())),
                 milliwatts(sum(row["leaf"] for row in by_unit.values())), ""])
    lines = table(f"Flip-flops on the ungated clocks by unit, from {label}",
                  ["Clock", "Unit", "Flip-flops", "mW", "Leaf buffers mW", "Q toggles per cycle"], rows)
    rows = [[root, f"``{name}``", count(group["flops"]), milliwatts(group["power"]), milliwatts(group["leaf"]),
             f"{group['toggles'] / group['flops']:.3f}"]
            for (root, name), group in sorted(groups.items(), key=lambda item: -item[1]["power"])[:limit]]
    lines += table(f"Largest ungated registers, from {label}",
                   ["Clock", "Register", "Flip-flops", "mW", "Leaf buffers mW", "Q toggles per cycle"], rows)
    lines.append("The toggle rate is the mean over the register's bits of Q transitions per cycle of its own "
                 "clock. The power is the flip-flops' own, clock pin included. The leaf buffers' power is shared "
                 "out equally among the loads of each buffer that drives the register.")
    lines.append("")
    return lines


def section_srams(power, activity, counts, cycles, label, simulation):
    rows = []
    use_rows = []
    enabled_share = {}
    for name, prefix, width, consumer_bits in SRAMS:
        instance = prefix
        if instance not in power:
            fail(f"the power table has no SRAM {instance}")
        two_port = f"{instance}.B_MEN" in activity
        if two_port:
            reads = activity[f"{instance}.A_MEN"][1] * cycles
            writes = activity[f"{instance}.B_MEN"][1] * cycles
            enabled = None
        else:
            enabled = activity[f"{instance}.A_MEN"][1] * cycles
            reads = activity[f"{instance}.A_REN"][1] * cycles
            writes = activity[f"{instance}.A_WEN"][1] * cycles
        simulated = counts["srams"][name] if counts else None
        if simulated:
            for key, value in (("reads", reads), ("writes", writes), ("enabled", enabled)):
                if value is not None and abs(simulated[key] - value) > 2:
                    fail(f"{name}: {simulated[key]} {key} in the simulation against {value:.0f} in the activity")
        if enabled is not None:
            enabled_text = count(round(enabled))
            enabled_share[name] = enabled / cycles
        elif simulated:
            enabled_text = count(simulated["enabled"]) + " (simulation)"
            enabled_share[name] = simulated["enabled"] / cycles
        else:
            enabled_text = "not measured"
        rows.append([name, "two-port" if two_port else "single-port", enabled_text,
                     count(round(reads)), count(round(writes)), milliwatts(power[instance]["total"])])
        if simulated:
            bits = sum(used * taken for used, taken in zip(simulated["by"], consumer_bits))
            consumers = CONSUMERS if name != "R" else REPLICA_CONSUMERS + CONSUMERS[2:]
            by = ", ".join(f"{consumers[index]} {count(value)}" for index, value in enumerate(simulated["by"]) if value)
            use_rows.append([name, count(simulated["enabled"]), count(simulated["reads"]), count(simulated["used"]),
                             by or "none", count(simulated["rereads"]),
                             percent(bits / (simulated["reads"] * width)) if simulated["reads"] else "no reads"])
    lines = table(f"SRAM accesses, from the activity of {label}",
                  ["SRAM", "Kind", "Cycles enabled", "Read cycles", "Write cycles", "Macro mW"], rows)
    lines.append(f"Cycles are the duty of the macro's enables times {cycles:,} clk cycles. A two-port macro reads "
                 "on port A and writes on port B, and the cycles in which either port is enabled come from the "
                 "simulation.")
    lines.append("")
    if counts:
        lines += table(f"SRAM read data used, from {simulation}",
                       ["SRAM", "Cycles enabled", "Reads", "Reads used", "Used by", "Re-reads", "Read bits used"],
                       use_rows)
        lines.append("A read is used when the consumer's register loads its data two edges after the macro "
                     "read, with the consumer's clock gate open. A re-read fetches a word that was read before "
                     "and not written since. The bits used are those that the consumer keeps of the word.")
        lines.append("")
    return lines, enabled_share


def section_clock_tree(design, sinks, clock_cells, clock_nets, power, label):
    by_type = collections.defaultdict(lambda: [0, 0.0])
    by_level = collections.defaultdict(lambda: [0, 0.0])
    for instance, (root, level, gate) in clock_cells.items():
        cell_type = design.components[instance]
        by_type[(root, cell_type)][0] += 1
        by_type[(root, cell_type)][1] += power[instance]["total"]
        by_level[(root, level)][0] += 1
        by_level[(root, level)][1] += power[instance]["total"]
    rows = [[root, f"``{cell_type}``", count(value[0]), milliwatts(value[1])]
            for (root, cell_type), value in sorted(by_type.items(), key=lambda item: (item[0][0], -item[1][1]))]
    rows.append(["all", "", count(sum(value[0] for value in by_type.values())),
                 milliwatts(sum(value[1] for value in by_type.values()))])
    lines = table(f"Clock tree cells by type, from {label}", ["Clock", "Cell", "Count", "mW"], rows)
    rows = [[root, str(level), count(value[0]), milliwatts(value[1])]
            for (root, level), value in sorted(by_level.items())]
    lines += table(f"Clock tree cells by level from the port, from {label}", ["Clock", "Level", "Count", "mW"], rows)
    summary = []
    for root in ("clk", "reg_clk"):
        levels = [level for (instance, pin), (sink_root, level, gate, driver) in sinks.items()
                  if sink_root == root and (design.cell(instance).flop or design.cell(instance).macro)]
        nets = [net for net, net_root in clock_nets.items() if net_root == root]
        length = sum(design.nets[net].length for net in nets)
        summary.append([root, count(len(levels)), str(min(levels)), str(max(levels)), count(len(nets)),
                        f"{length:,.0f}"])
    lines += table(f"Clock tree depth and wire, from {label}",
                   ["Clock", "Sink pins", "Fewest cells to a sink", "Most cells to a sink", "Nets", "Wire um"],
                   summary)
    tagged = {name for name, net in design.nets.items() if net.use == "CLOCK"}
    if tagged == set(clock_nets):
        marked = "These are exactly the nets that the layout marks as clock nets."
    else:
        marked = (f"The layout marks {len(tagged)} nets as clock nets, of which {len(tagged - set(clock_nets))} "
                  f"are not on the traced tree, and {len(set(clock_nets) - tagged)} traced nets are not marked.")
    lines.append("A level counts the buffers and gates from the port to the cell, that cell included. A two-port "
                 "macro has two clock pins. The wire is the routed length of every net from the port to the sinks. "
                 + marked)
    lines.append("")
    return lines


def section_waste(by_unit, counts, power, enabled_share, label, simulation, limit):
    rows = []
    for (root, unit), row in by_unit.items():
        toggles = row["toggles"] / row["flops"]
        evidence = f"clocked every cycle, Q toggles {toggles:.3f} per cycle"
        macros = [name for name in MACROS_OF.get(unit, []) if name in enabled_share]
        if macros:
            share = sum(enabled_share[name] for name in macros) / len(macros)
            evidence += f", macros enabled in {percent(share)} of cycles"
        rows.append((row["power"] + row["leaf"], f"{unit}, flip-flops on {root} ({count(row['flops'])})",
                     evidence, label))
    if counts:
        for name, prefix, width, consumer_bits in SRAMS:
            simulated = counts["srams"][name]
            unused = simulated["reads"] - simulated["used"]
            if unused:
                rows.append((power[prefix]["total"] * unused / simulated["enabled"], f"SRAM {name}, unused reads",
                             f"{count(unused)} of {count(simulated['reads'])} reads not loaded", simulation))
            if simulated["rereads"]:
                rows.append((power[prefix]["total"] * simulated["rereads"] / simulated["enabled"],
                             f"SRAM {name}, re-reads",
                             f"{count(simulated['rereads'])} of {count(simulated['reads'])} reads fetch an unchanged "
                             "word again", simulation))
    rows.sort(key=lambda row: -row[0])
    body = [[description, milliwatts(value), evidence, source] for value, description, evidence, source in rows[:limit]]
    lines = table("Largest consumers that do no useful work", ["Consumer", "mW", "Why", "From"], body)
    lines.append("A register group's figure is the flip-flops' own power and their share of the leaf buffers, of "
                 "which a gate or an enable saves the part spent in the cycles that load nothing new. An SRAM's "
                 "figure is its macro power times the share of its enabled cycles spent on those reads, an estimate.")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a signed-off layout")
    parser.add_argument("signoff", help="sign-off output folder of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout as DEF")
    parser.add_argument("--liberty", action="append", help="Liberty files (default: typical cells and the "
                                                           "sign-off's macro models)")
    parser.add_argument("--counts", help="log of the workload run with the power monitor")
    parser.add_argument("--run", default="the sign-off run", help="name of the sign-off run in the captions")
    parser.add_argument("--simulation", default="the monitored workload run", help="name of the simulation")
    parser.add_argument("--limit", type=int, default=12, help="rows in the lists")
    parser.add_argument("--out", help="output file (default: standard output)")
    arguments = parser.parse_args()

    signoff = arguments.signoff
    paths = {
        "report": os.path.join(signoff, "report.json"),
        "instances": os.path.join(signoff, "power", "instances.tsv"),
        "activity": os.path.join(signoff, "activity", "activity.tcl"),
        "run": os.path.join(signoff, "activity", "run.log"),
    }
    for path in list(paths.values()) + [arguments.def_file] + ([arguments.counts] if arguments.counts else []):
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    # read the inputs
    libraries = arguments.liberty or [STANDARD_LIBERTY] + sorted(glob.glob(os.path.join(signoff, "power", "macro*.lib")))
    cells = {}
    for path in libraries:
        progress(f"reading {path}")
        read_liberty(path, cells)
    progress(f"reading {arguments.def_file}")
    components, ports, nets = read_def(arguments.def_file)
    progress("reading the sign-off outputs")
    report = json.load(open(paths["report"]))
    power = read_instances(paths["instances"])
    activity = read_activity(paths["activity"])
    cycles = read_cycles(paths["run"])
    counts = read_counts(arguments.counts) if arguments.counts else None
    if counts and abs(counts["cycles"] - cycles["clk"]) > 1:
        fail(f"the simulation ran {counts['cycles']} clk cycles against {cycles['clk']} in the sign-off's activity")
    for instance, values in power.items():
        if components.get(instance, values["cell"]) != values["cell"]:
            fail(f"{instance} is a {values['cell']} in the power table and a {components[instance]} in the DEF")
    missing = [instance for instance in power if instance not in components]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the DEF, such as {missing[0]}")

    # trace the netlist
    progress("tracing the clocks")
    design = Design(components, ports, nets, cells)
    sinks, clock_cells, clock_nets, loads = trace_clocks(design)
    progress("attributing cells to units")
    units = attribute_units(design, clock_cells)
    cycles_per_root = {root: activity[root][0] / 2 for root in ("clk", "reg_clk")}

    # write the tables
    label = arguments.run
    simulation = arguments.simulation
    lines = section_groups(report, label)
    lines += section_units(design, units, power, clock_cells, label, report)
    lines += section_gates(design, sinks, clock_cells, power, activity, counts, cycles["clk"], label, simulation)
    leaf = leaf_power(sinks, loads, power)
    groups = ungated_registers(design, sinks, power, activity, leaf, cycles_per_root)
    by_unit = ungated_by_unit(groups, units)
    lines += section_ungated(groups, by_unit, label, arguments.limit)
    sram_lines, enabled_share = section_srams(power, activity, counts, cycles["clk"], label, simulation)
    lines += sram_lines
    lines += section_clock_tree(design, sinks, clock_cells, clock_nets, power, label)
    lines += section_waste(by_unit, counts, power, enabled_share, label, simulation, arguments.limit)

    text = "\n".join(lines)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
        progress(f"wrote {arguments.out}")
    else:
        print(text)


if __name__ == "__main__":
    main()
