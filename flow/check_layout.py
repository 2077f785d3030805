#!/usr/bin/env python3
"""Floorplan and scan check of a placed layout."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

FLOW_DIR = Path(__file__).resolve().parent
PROJECT_DIR = FLOW_DIR.parent

# Floorplan targets
UTILIZATION_START = 53.0
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.05
# Scan swap, tie cells, repair buffers and the clock tree add area after the
# start. Past this the rows are too full to route.
UTILIZATION_PLACED_MAX = 65.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
MACRO_ORIENTATIONS = {"N": "R0", "FS": "MX"}
WEST_MACROS = {"RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"}
EAST_MACROS = {"RM_IHPSG13_1P_512x64_c2_bm_bist"}
CHAIN_CLOCKS = {**{number: "clk" for number in range(8)}, 8: "reg_clk"}

# Cells that a scan path or a clock path passes through, with input and output
SCAN_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
CLOCK_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate|slgcp|lgcp)")

failures = []


def check(condition, message):
    print(("  ok    " if condition else "  FAIL  ") + message)
    if not condition:
        failures.append(message)


def make_variables(config, names, platform_dir):
    """Values of the settings as make sees them."""
    rule = "show-%:\n\t@echo '$*=$($*)'\n"
    command = ["make", "-s", "--no-print-directory", "-f", str(config), "-f", "-",
               f"PLATFORM_DIR={platform_dir}"] + [f"show-{name}" for name in names]
    result = subprocess.run(command, input=rule, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        sys.exit(f"check_layout: make could not read {config}:\n{result.stderr}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value.strip()
    for name in names:
        if name not in values:
            sys.exit(f"check_layout: {config} gives no value for {name}")
    return values


def read_lef(paths):
    """Size and output pins of each cell."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": None, "outputs": set(), "class": None}
            elif name and words[0] == "CLASS" and cells[name]["class"] is None and pin is None:
                cells[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                cells[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return cells


def statements(text):
    return [part.strip() for part in text.split(";") if part.strip()]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"check_layout: the DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, (y + max(count_y - 1, 0) * step_y) / units))

    components = {}
    for statement in statements(section(text, "COMPONENTS")):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for statement in statements(section(text, "PINS")):
        match = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not layer or not place:
            pins[match.group(1)] = None
            continue
        x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
        x, y = int(place.group(1)), int(place.group(2))
        pins[match.group(1)] = {
            "layer": layer.group(1),
            "box": ((x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units),
        }

    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for statement in statements(match.group(1) if match else ""):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if statement.startswith("- PLACEMENT") and rect:
            blockages.append({
                "soft": "+ SOFT" in statement,
                "component": "+ COMPONENT" in statement,
                "box": tuple(int(v) / units for v in rect.groups()),
            })

    nets = {}
    for statement in statements(section(text, "NETS")):
        match = re.match(r"- (\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, rest = match.groups()
        body, _, wiring = rest.partition("+ ")
        connections = re.findall(r"\( (\S+) (\S+) \)", body)
        layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", rest))
        nets[name] = {"connections": connections, "layers": layers}
    return die, rows, components, pins, blockages, nets


def read_pin_order(path):
    groups = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] in ("north", "south", "east", "west"):
            groups.append({"edge": words[0], "layer": words[1], "pins": []})
            continue
        if not groups:
            sys.exit(f"check_layout: {path}:{number}: pin before any group")
        partner = words[2] if len(words) == 3 and words[1] == "at" else None
        bus = re.match(r"^(\S+)\[(\d+):(\d+)\]$", words[0])
        if bus:
            base, high, low = bus.group(1), int(bus.group(2)), int(bus.group(3))
            step = -1 if high >= low else 1
            names = [f"{base}[{bit}]" for bit in range(high, low + step, step)]
        else:
            names = [words[0]]
        groups[-1]["pins"] += [(name, partner) for name in names]
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--config", default=str(FLOW_DIR / "config.mk"))
    parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2"))
    args = parser.parse_args()

    print(f"check_layout: settings from {args.config}")
    settings = make_variables(args.config, [
        "START_UTILIZATION", "CORE_ASPECT_RATIO", "MACRO_PLACE_HALO", "MIN_ROUTING_LAYER",
        "MAX_ROUTING_LAYER", "PIN_ORDER_FILE", "ADDITIONAL_LEFS"], args.platform_dir)
    lefs = [os.path.join(args.platform_dir, "lef", "sg13g2_stdcell.lef")] + settings["ADDITIONAL_LEFS"].split()
    for lef in lefs:
        if not Path(lef).is_file():
            sys.exit(f"check_layout: LEF {lef} not found")
    cells = read_lef(lefs)
    print(f"check_layout: reading {args.def_file}")
    die, rows, components, pins, blockages, nets = read_def(args.def_file)
    if not rows:
        sys.exit("check_layout: the DEF has no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[3] for r in rows) + cells_row_height(cells))
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    print("check_layout: outline and utilization")
    check(abs(float(settings["START_UTILIZATION"]) - UTILIZATION_START) < 0.5,
          f"START_UTILIZATION is {settings['START_UTILIZATION']}% (start {UTILIZATION_START}%)")
    ratio = core_width / core_height
    check(abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE,
          f"core {core_width:.1f} x {core_height:.1f} um, width over height {ratio:.3f} (about {ASPECT_RATIO})")
    check(abs(1.0 / float(settings["CORE_ASPECT_RATIO"]) - ASPECT_RATIO) <= ASPECT_TOLERANCE,
          f"CORE_ASPECT_RATIO is {settings['CORE_ASPECT_RATIO']} (height over width)")
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in cells})
    check(not unknown, f"every cell has a LEF view{': missing ' + ', '.join(unknown[:5]) if unknown else ''}")
    cell_area = 0.0
    for component in components.values():
        master = cells.get(component["master"])
        if master and master["size"] and not re.match(r"sg13g2_(fill|decap)", component["master"]):
            cell_area += master["size"][0] * master["size"][1]
    utilization = 100.0 * cell_area / (core_width * core_height)
    check(UTILIZATION_START <= utilization + 0.5 and utilization <= UTILIZATION_PLACED_MAX,
          f"cells and macros fill {utilization:.1f}% of the core ({UTILIZATION_START}% at the start, {UTILIZATION_PLACED_MAX}% at most)")

    print("check_layout: macros")
    halo = float(settings["MACRO_PLACE_HALO"].split()[0])
    middle = (core[0] + core[2]) / 2
    macros = {name: c for name, c in components.items() if cells.get(c["master"], {}).get("class") == "BLOCK"}
    check(len(macros) == 8, f"{len(macros)} SRAM macros (8 planned)")
    west_width = max((cells[m]["size"][0] for m in WEST_MACROS if m in cells), default=0.0)
    east_width = max((cells[m]["size"][0] for m in EAST_MACROS if m in cells), default=0.0)
    for name, macro in sorted(macros.items()):
        width, height = cells[macro["master"]]["size"]
        orient = macro["orient"]
        check(macro["status"] in ("FIXED", "FIRM") and orient in MACRO_ORIENTATIONS,
              f"{name} {macro['status']} {MACRO_ORIENTATIONS.get(orient, orient)}")
        if orient in ("N", "FS", "S", "FN"):
            box = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
        else:
            box = (macro["x"], macro["y"], macro["x"] + height, macro["y"] + width)
        inside = core[0] - 0.01 <= box[0] and box[2] <= core[2] + 0.01 and core[1] - 0.01 <= box[1] and box[3] <= core[3] + 0.01
        if macro["master"] in WEST_MACROS:
            column = "west"
            inside = inside and box[2] <= core[0] + west_width + 0.01 and box[2] < middle
        elif macro["master"] in EAST_MACROS:
            column = "east"
            inside = inside and box[0] >= core[2] - east_width - 0.01 and box[0] > middle
        else:
            column = "no"
            inside = False
        check(inside, f"{name} lies in the {column} column at ({box[0]:.2f}, {box[1]:.2f})")
        expected = (max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                    min(box[2] + halo, core[2]), min(box[3] + halo, core[3]))
        kept = any(not b["soft"] and b["box"][0] <= expected[0] + 0.5 and b["box"][1] <= expected[1] + 0.5
                   and b["box"][2] >= expected[2] - 0.5 and b["box"][3] >= expected[3] - 0.5 for b in blockages)
        check(kept, f"{name} has a keep-out of at least {halo} um")

    print("check_layout: pins")
    groups = read_pin_order(settings["PIN_ORDER_FILE"])
    listed = set()
    for group in groups:
        for name, partner in group["pins"]:
            listed.add(name)
            pin = pins.get(name)
            if pin is None:
                check(False, f"{name} is placed")
                continue
            x0, y0, x1, y1 = pin["box"]
            edge = {"north": abs(y1 - die[3]) < 0.01, "south": abs(y0 - die[1]) < 0.01,
                    "west": abs(x0 - die[0]) < 0.01, "east": abs(x1 - die[2]) < 0.01}[group["edge"]]
            if not (edge and pin["layer"] == group["layer"]):
                check(False, f"{name} on the {group['edge']} edge on {group['layer']} (found {pin['layer']} at {x0:.2f}, {y0:.2f})")
            if partner:
                other = pins.get(partner)
                check(other is not None and other["layer"] == pin["layer"]
                      and abs(other["box"][0] - x0) < 0.001 and abs(other["box"][2] - x1) < 0.001,
                      f"{name} at the x offset and layer of {partner} ({(x0 + x1) / 2:.3f} um, {pin['layer']})")
    signal_pins = {name for name, pin in pins.items() if name not in ("VDD", "VSS")}
    check(signal_pins <= listed, f"{len(listed)} pins of the pin-order file on their edges and layers"
          + (f"; not listed: {', '.join(sorted(signal_pins - listed)[:5])}" if signal_pins - listed else ""))

    print("check_layout: routing layers")
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    check(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high),
          f"signals route on {low} to {high}")
    routed = [name for name, net in nets.items() if net["layers"]]
    high_nets = [name for name in routed if nets[name]["layers"] - set(SIGNAL_LAYERS) - {f"Via{i}" for i in range(1, 5)}]
    if routed:
        check(not high_nets, f"{len(routed)} routed signal nets stay on Metal1 to Metal5"
              + (f"; above: {', '.join(high_nets[:5])}" if high_nets else ""))
    else:
        print("  note  the DEF is not routed, so only the settings were checked")

    print("check_layout: scan chains")
    check_chains(components, cells, nets)

    if failures:
        print(f"check_layout: FAIL, {len(failures)} checks failed")
        return 1
    print("check_layout: pass")
    return 0


def cells_row_height(cells):
    return cells["sg13g2_buf_1"]["size"][1] if "sg13g2_buf_1" in cells else 3.78


def check_chains(components, cells, nets):
    net_of = {}
    loads = {}
    driver = {}
    for name, net in nets.items():
        for inst, pin in net["connections"]:
            net_of[(inst, pin)] = name
            master = components.get(inst, {}).get("master") if inst != "PIN" else None
            if inst != "PIN" and pin in cells.get(master, {}).get("outputs", set()):
                driver[name] = (inst, pin)
            else:
                loads.setdefault(name, []).append((inst, pin))

    def master_of(inst):
        return components[inst]["master"] if inst in components else ""

    def output_net(inst):
        for pin in cells.get(master_of(inst), {}).get("outputs", ()):
            if (inst, pin) in net_of:
                return net_of[(inst, pin)]
        return None

    def next_stages(net):
        found = []
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SCD":
                    found.append((inst, pin))
                elif SCAN_THROUGH.match(master_of(inst)):
                    todo.append(output_net(inst))
        return found

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(100):
            if net is None or net not in nets:
                return None
            ports = [pin for i, pin in nets[net]["connections"] if i == "PIN"]
            if ports:
                return ports[0]
            source = driver.get(net)
            if source is None or not CLOCK_THROUGH.match(master_of(source[0])):
                return None
            inputs = [pin for pin in ("A", "CLK") if (source[0], pin) in net_of]
            if not inputs:
                return None
            net = net_of[(source[0], inputs[0])]
        return None

    scan_flops = {name for name, c in components.items() if (name, "SCD") in net_of or re.match(r"sg13g2_sdf", c["master"])}
    on_chain = {}
    for number, clock in sorted(CHAIN_CLOCKS.items()):
        port = f"scan_in[{number}]"
        start = next((name for name, net in nets.items() if ("PIN", port) in net["connections"]), None)
        if start is None:
            check(False, f"chain {number}: {port} has no net")
            continue
        chain = []
        stages = next_stages(start)
        end = None
        while True:
            flops = [s for s in stages if s[0] != "PIN"]
            ports = [s for s in stages if s[0] == "PIN"]
            if len(flops) == 1 and not ports:
                inst = flops[0][0]
                if inst in on_chain or inst in chain:
                    end = f"a loop at {inst}"
                    break
                chain.append(inst)
                stages = next_stages(output_net_q(inst, net_of))
                continue
            if len(ports) == 1 and not flops:
                end = ports[0][1]
            else:
                end = f"{len(flops)} scan inputs and {len(ports)} ports after {chain[-1] if chain else port}"
            break
        clocks = {clock_of(inst) for inst in chain}
        for inst in chain:
            on_chain[inst] = number
        check(end == f"scan_out[{number}]" and len(chain) > 0,
              f"chain {number}: {port} through {len(chain)} flip-flops to {end}")
        check(clocks == {clock}, f"chain {number} shifts on {', '.join(sorted(str(c) for c in clocks)) or 'no clock'} ({clock} planned)")
    missing = scan_flops - set(on_chain)
    check(not missing, f"{len(on_chain)} of {len(scan_flops)} scan flip-flops on the 9 chains"
          + (f"; off: {', '.join(sorted(missing)[:3])}" if missing else ""))


def output_net_q(inst, net_of):
    return net_of.get((inst, "Q"))


if __name__ == "__main__":
    sys.exit(main())
