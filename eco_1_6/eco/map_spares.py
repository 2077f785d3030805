#!/usr/bin/env python3
# Spare cells for a patch

import argparse
import collections
import json
import re
import sys

parser = argparse.ArgumentParser(description="Place a derived patch on the base layout's free spare cells.")
parser.add_argument("--patch", required=True, help="patch from eco/derive_patch.py (JSON)")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the base layout")
parser.add_argument("--prefix", default="spare_", help="name prefix of the spare cells")
parser.add_argument("--net-prefix", default="", help="name prefix for the patch's new nets")
parser.add_argument("--edits", required=True, help="edit script to write (Tcl, for flow/metal_eco.tcl)")
parser.add_argument("--report", required=True, help="assignment report to write")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give the cells' pin directions")
parser.add_argument("--max-fanout", type=int, default=8, help="the kit's fan-out limit")
parser.add_argument("--buffer", default="sg13g2_buf_1", help="spare cell that splits a net over the limit")
parser.add_argument("--endpoint-slack", help="setup slack of each register of the base (flow/endpoint_slack.tcl)")
parser.add_argument("--slack-span", type=float, default=3.0, help="base slack in ns below which a gate's wiring counts more")
parser.add_argument("--slack-weight", type=float, default=10.0, help="extra weight of a gate that feeds a register with no slack")
args = parser.parse_args()


def say(message):
    print(f"map_spares: {message}", flush=True)


def fail(message):
    print(f"map_spares: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def tcl_word(name):
    if "{" in name or "}" in name:
        fail(f"name {name} cannot be quoted for Tcl")
    return "{" + name + "}"


# Read the placed cells and the nets' pins from the DEF
with open(args.def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components_text = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
cells = {}
for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components_text, re.M | re.S):
    name, master, rest = match.groups()
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
    if place:
        cells[plain(name)] = {"def": name, "master": master,
                              "x": int(place.group(1)) / units, "y": int(place.group(2)) / units}
nets_text = text[text.index("\nNETS"):text.index("END NETS")]
net_pins = {}
net_spelling = {}
pin_net = {}
for match in re.finditer(r"^\s*- (\S+)(.*?);", nets_text, re.M | re.S):
    name, body = match.groups()
    body = body.split("+ ROUTED")[0].split("+ USE")[0]
    pins = re.findall(r"\( (\S+) (\S+) \)", body)
    key = plain(name)
    net_spelling[key] = name
    net_pins[key] = [(plain(inst), pin) for inst, pin in pins]
    for inst, pin in net_pins[key]:
        pin_net[(inst, pin)] = key
say(f"{len(cells)} cells and {len(net_pins)} nets in {args.def_file}")

# Read the pin directions of every cell and the ports' directions
directions = {}
for path in args.lef:
    macro = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
            elif macro and pin and words[:1] == ["DIRECTION"]:
                directions[(macro, pin)] = words[1]
pins_text = text[text.index("\nPINS"):text.index("END PINS")]
port_direction = {plain(name): direction for name, direction in
                  re.findall(r"^\s*- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+)", pins_text, re.M | re.S)}


def loads_of(net):
    loads = []
    for inst, pin in net_pins.get(net, []):
        if inst == "PIN":
            if port_direction.get(plain(pin)) == "OUTPUT":
                loads.append((inst, pin))
            continue
        direction = directions.get((cells[inst]["master"], pin))
        if direction is None:
            fail(f"no direction for pin {pin} of {cells[inst]['master']}")
        if direction == "INPUT":
            loads.append((inst, pin))
    return loads

with open(args.patch) as handle:
    patch = json.load(handle)
gates = patch["gates"]
moves = patch["moves"]
say(f"patch of {len(gates)} gates and {len(moves)} moved pins")

# Find the free spares: a spare is taken once its output drives a net
outputs = {args.buffer: "X"}
for gate in gates:
    outputs.setdefault(gate["master"], gate["output"])
free = {}
for name, cell in cells.items():
    if not name.startswith(args.prefix):
        continue
    output = outputs.get(cell["master"])
    if output is None:
        continue
    if (name, output) in pin_net:
        continue
    free.setdefault(cell["master"], []).append(name)
for master in sorted({gate["master"] for gate in gates}):
    needed = sum(1 for gate in gates if gate["master"] == master)
    have = len(free.get(master, []))
    say(f"{master:22s} {needed:3d} needed, {have:3d} free")
    if have < needed:
        fail(f"the base holds {have} free {master}, the patch needs {needed}")


# Anchor each gate at the base pins that it connects to
def net_place(net):
    places = [(cells[inst]["x"], cells[inst]["y"]) for inst, pin in net_pins.get(net, []) if inst in cells]
    if not places:
        return None
    return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))


anchors = {gate["name"]: [] for gate in gates}
driver_of = {gate["connections"][gate["output"]]["patch"]: gate["name"] for gate in gates}
for gate in gates:
    for pin, connection in gate["connections"].items():
        if "base" in connection:
            if connection["base"] not in net_pins:
                fail(f"{gate['name']}.{pin} names {connection['base']}, which is no net of the base")
            place = net_place(connection["base"])
            if place:
                anchors[gate["name"]].append(place)
for move in moves:
    if move["instance"] == "port":
        fail(f"the patch moves port {move['pin']}, which this stage does not do")
    if move["instance"] not in cells:
        fail(f"the patch moves a pin of {move['instance']}, which is no cell of the base")
    if "patch" in move["to"]:
        anchors[driver_of[move["to"]["patch"]]].append((cells[move["instance"]]["x"], cells[move["instance"]]["y"]))

# Spread the places along the patch's own nets, then give each gate the
# nearest free spare of its master, the gates with the least base slack
# first and then the most constrained masters
places = {}
for gate in gates:
    own = anchors[gate["name"]]
    places[gate["name"]] = (sum(x for x, _ in own) / len(own), sum(y for _, y in own) / len(own)) if own else None
for _ in range(20):
    for gate in gates:
        neighbours = list(anchors[gate["name"]])
        for connection in gate["connections"].values():
            if "patch" in connection and connection["patch"] in driver_of:
                other = driver_of[connection["patch"]]
                if other != gate["name"] and places[other]:
                    neighbours.append(places[other])
        for other in gates:
            if other is gate:
                continue
            for connection in other["connections"].values():
                if connection.get("patch") == gate["connections"][gate["output"]].get("patch") and places[other["name"]]:
                    neighbours.append(places[other["name"]])
        if neighbours:
            places[gate["name"]] = (sum(x for x, _ in neighbours) / len(neighbours),
                                    sum(y for _, y in neighbours) / len(neighbours))
unplaced = [name for name, place in places.items() if place is None]
if unplaced:
    fail(f"gates with no base connection anywhere: {', '.join(unplaced)}")

# Weigh each gate by the least base slack of the registers that it feeds
gate_weight = {gate["name"]: 1.0 for gate in gates}
if args.endpoint_slack:
    slack_of = {}
    with open(args.endpoint_slack) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if len(words) == 2:
                slack_of[plain(words[0])] = float(words[1])
    if not slack_of:
        fail(f"no register slack in {args.endpoint_slack}")
    loads_of_patch = collections.defaultdict(list)
    for gate in gates:
        for pin, connection in gate["connections"].items():
            if "patch" in connection and pin != gate["output"]:
                loads_of_patch[connection["patch"]].append(gate["name"])
    moved_to = collections.defaultdict(list)
    for move in moves:
        if "patch" in move["to"]:
            moved_to[move["to"]["patch"]].append(plain(move["instance"]))
    gate_by_name = {gate["name"]: gate for gate in gates}
    least = {}

    def least_slack(name, trail=()):
        if name in least:
            return least[name]
        if name in trail:
            return float("inf")
        output = gate_by_name[name]["connections"][gate_by_name[name]["output"]]
        found = float("inf")
        if "patch" in output:
            for instance in moved_to.get(output["patch"], []):
                found = min(found, slack_of.get(instance, float("inf")))
            for load in loads_of_patch.get(output["patch"], []):
                found = min(found, least_slack(load, trail + (name,)))
        least[name] = found
        return found

    for gate in gates:
        slack = least_slack(gate["name"])
        if slack < float("inf"):
            gate_weight[gate["name"]] = 1.0 + args.slack_weight * max(0.0, args.slack_span - slack) / args.slack_span
    heavy = sum(1 for weight in gate_weight.values() if weight > 1.0)
    say(f"{heavy} gates feed registers with under {args.slack_span} ns of base slack ({args.endpoint_slack})")

assignment = {}
order = sorted(gates, key=lambda gate: (-gate_weight[gate["name"]], len(free[gate["master"]]), gate["name"]))
for gate in order:
    x, y = places[gate["name"]]
    candidates = free[gate["master"]]
    best = min(candidates, key=lambda name: (abs(cells[name]["x"] - x) + abs(cells[name]["y"] - y), name))
    candidates.remove(best)
    assignment[gate["name"]] = best

# Shorten the patch's wiring: move each gate to a free spare of its master,
# or swap it with a gate of the same master, wherever that lowers the
# half-perimeter of its nets. A greedy pick of the nearest spare strings a
# chain of gates across clusters, a few hundred microns a stage. A gate
# that feeds a register with little slack in the base weighs more, so that
# it takes the nearest spares: a net counts with the largest weight of the
# gates on it.
net_fixed = {}
net_gates = collections.defaultdict(set)
gate_nets = collections.defaultdict(set)
for gate in gates:
    for pin, connection in gate["connections"].items():
        for kind in ("base", "patch"):
            if kind in connection:
                key = (kind, connection[kind])
                net_gates[key].add(gate["name"])
                gate_nets[gate["name"]].add(key)
for key in net_gates:
    points = []
    if key[0] == "base":
        points = [(cells[inst]["x"], cells[inst]["y"]) for inst, pin in net_pins.get(key[1], []) if inst in cells]
    net_fixed[key] = points
for move in moves:
    for kind in ("base", "patch"):
        if kind in move["to"]:
            key = (kind, move["to"][kind])
            net_fixed.setdefault(key, []).append((cells[move["instance"]]["x"], cells[move["instance"]]["y"]))


def fixed_box(key):
    points = net_fixed.get(key, [])
    if not points:
        return None
    return (min(x for x, _ in points), max(x for x, _ in points), min(y for _, y in points), max(y for _, y in points))


fixed_boxes = {key: fixed_box(key) for key in net_gates}

def net_length(key, where):
    box = fixed_boxes[key]
    xs = [cells[where[name]]["x"] for name in net_gates[key]]
    ys = [cells[where[name]]["y"] for name in net_gates[key]]
    if box:
        xs += [box[0], box[1]]
        ys += [box[2], box[3]]
    weight = max(gate_weight[name] for name in net_gates[key])
    return weight * (max(xs) - min(xs) + max(ys) - min(ys))


def length_of(names, where):
    keys = set()
    for name in names:
        keys |= gate_nets[name]
    return sum(net_length(key, where) for key in keys)


before = length_of([gate["name"] for gate in gates], assignment)
by_master = collections.defaultdict(list)
for gate in gates:
    by_master[gate["master"]].append(gate["name"])
for sweep in range(20):
    moved = 0
    for gate in sorted(gates, key=lambda gate: gate["name"]):
        name = gate["name"]
        master = gate["master"]
        current = length_of([name], assignment)
        best = None
        for spare in sorted(free[master]):
            trial = dict(assignment)
            trial[name] = spare
            gain = current - length_of([name], trial)
            if gain > 0.01 and (best is None or gain > best[0]):
                best = (gain, spare, None)
        for other in by_master[master]:
            if other == name:
                continue
            pair = [name, other]
            trial = dict(assignment)
            trial[name], trial[other] = assignment[other], assignment[name]
            gain = length_of(pair, assignment) - length_of(pair, trial)
            if gain > 0.01 and (best is None or gain > best[0]):
                best = (gain, None, other)
        if best is None:
            continue
        gain, spare, other = best
        if spare:
            free[master].remove(spare)
            free[master].append(assignment[name])
            assignment[name] = spare
        else:
            assignment[name], assignment[other] = assignment[other], assignment[name]
        moved += 1
    if not moved:
        break
after = length_of([gate["name"] for gate in gates], assignment)
say(f"patch wiring {before:,.0f} um as first placed, {after:,.0f} um after {sweep + 1} sweeps of moves and swaps")


def cluster_of(spare):
    return spare[len(args.prefix):].split("_")[0]


# Split every base net that the patch would take over the fan-out limit:
# a spare buffer takes the patch's pins on it and the existing loads
# nearest to that buffer
new_loads = collections.Counter()
lost_loads = collections.Counter()
for gate in gates:
    for pin, connection in gate["connections"].items():
        if "base" in connection and pin != gate["output"]:
            new_loads[connection["base"]] += 1
for move in moves:
    if "base" in move["to"]:
        new_loads[move["to"]["base"]] += 1
    if move.get("from"):
        lost_loads[move["from"]] += 1
moved_pins = {(move["instance"], move["pin"]) for move in moves}
redirect = {}
split_lines = []
buffers = []
for net in sorted(new_loads):
    existing = [load for load in loads_of(net) if load not in moved_pins]
    if len(existing) + new_loads[net] <= args.max_fanout:
        continue
    users = [(cells[assignment[gate["name"]]]["x"], cells[assignment[gate["name"]]]["y"])
             for gate in gates for pin, connection in gate["connections"].items()
             if connection.get("base") == net and pin != gate["output"]]
    x = sum(p[0] for p in users) / len(users) if users else cells[existing[0][0]]["x"]
    y = sum(p[1] for p in users) / len(users) if users else cells[existing[0][0]]["y"]
    candidates = free.get(args.buffer, [])
    if not candidates:
        fail(f"{net} would drive {len(existing) + new_loads[net]} loads and no spare {args.buffer} is free")
    buffer = min(candidates, key=lambda name: (abs(cells[name]["x"] - x) + abs(cells[name]["y"] - y), name))
    candidates.remove(buffer)
    taken = len(existing) + 1 - args.max_fanout
    cell_loads = [load for load in existing if load[0] != "PIN"]
    cell_loads.sort(key=lambda load: (abs(cells[load[0]]["x"] - cells[buffer]["x"]) + abs(cells[load[0]]["y"] - cells[buffer]["y"]), load))
    split = re.sub(r"[^A-Za-z0-9_]", "_", plain(net)) + "_split"
    redirect[net] = split
    split_lines.append(f"# {net} splits behind {buffer}: {len(existing)} loads and {new_loads[net]} new")
    split_lines.append(f"patch_net {tcl_word(split)}")
    split_lines.append(f"patch_connect {tcl_word(cells[buffer]['def'])} A {tcl_word(net_spelling[net])}")
    split_lines.append(f"patch_connect {tcl_word(cells[buffer]['def'])} X {tcl_word(split)}")
    for inst, pin in cell_loads[:max(taken, 0)]:
        split_lines.append(f"patch_connect {tcl_word(cells[inst]['def'])} {pin} {tcl_word(split)}")
    say(f"{net} would drive {len(existing) + new_loads[net]} loads: {buffer} takes the {new_loads[net]} new "
        f"and {max(taken, 0)} existing")
    buffers.append(buffer)

# Split every patch net over the fan-out limit the same way: a spare buffer
# near the far loads takes as many of them as needed
patch_loads = collections.defaultdict(list)
for gate in gates:
    for pin, connection in gate["connections"].items():
        if "patch" in connection and pin != gate["output"]:
            spare = cells[assignment[gate["name"]]]
            patch_loads[connection["patch"]].append(((spare["x"], spare["y"]), connection))
for move in moves:
    if "patch" in move["to"]:
        cell = cells[move["instance"]]
        patch_loads[move["to"]["patch"]].append(((cell["x"], cell["y"]), move["to"]))
for net, loads in sorted(patch_loads.items()):
    if len(loads) <= args.max_fanout:
        continue
    driver = cells[assignment[driver_of[net]]]
    loads.sort(key=lambda load: -(abs(load[0][0] - driver["x"]) + abs(load[0][1] - driver["y"])))
    taken = loads[:len(loads) + 1 - args.max_fanout]
    x = sum(place[0] for place, _ in taken) / len(taken)
    y = sum(place[1] for place, _ in taken) / len(taken)
    candidates = free.get(args.buffer, [])
    if not candidates:
        fail(f"patch net {net} has {len(loads)} loads and no spare {args.buffer} is free")
    buffer = min(candidates, key=lambda name: (abs(cells[name]["x"] - x) + abs(cells[name]["y"] - y), name))
    candidates.remove(buffer)
    split = f"{net}_split"
    gates.append({"name": f"{net}_split_buffer", "master": args.buffer, "output": "X",
                  "connections": {"A": {"patch": net}, "X": {"patch": split}}})
    assignment[f"{net}_split_buffer"] = buffer
    places[f"{net}_split_buffer"] = (cells[buffer]["x"], cells[buffer]["y"])
    for _, connection in taken:
        connection["patch"] = split
    say(f"patch net {net} has {len(loads)} loads: {buffer} takes {len(taken)} of them")

# Write the edits: new nets, gate pins and the moved pins
net_names = {}


def net_for(connection, near):
    if "base" in connection and connection["base"] in redirect:
        return redirect[connection["base"]]
    if "base" in connection:
        return net_spelling[connection["base"]]
    if "patch" in connection:
        return net_names[connection["patch"]]
    polarity = "hi" if connection["constant"] else "lo"
    return f"{args.prefix}{cluster_of(near)}_{polarity}"


lines = ["# Edits of the patch, written by eco/map_spares.py from " + args.patch.split("/")[-1], ""]
for gate in gates:
    patch_net = gate["connections"][gate["output"]]["patch"]
    net_names[patch_net] = args.net_prefix + re.sub(r"[^A-Za-z0-9_]", "_", patch_net)
lines.extend(split_lines)
lines.append("")
lines.append("# nets of the patch")
for patch_net in sorted(net_names.values()):
    lines.append(f"patch_net {tcl_word(patch_net)}")
lines.append("")
report = []
for gate in gates:
    spare = assignment[gate["name"]]
    cell = cells[spare]
    x, y = places[gate["name"]]
    lines.append(f"# {gate['name']} on {spare}")
    for pin, connection in sorted(gate["connections"].items()):
        # keep a spare flip-flop on the clock leaf it was placed on
        if "clock" in connection:
            if (spare, pin) not in pin_net:
                fail(f"{spare}.{pin} is on no clock net, so {gate['name']} cannot take it")
            continue
        net = net_for(connection, spare)
        if "constant" in connection and connection["constant"] == 0 and pin_net.get((spare, pin)) == plain(net):
            continue
        lines.append(f"patch_connect {tcl_word(cell['def'])} {pin} {tcl_word(net)}")
    report.append(f"{gate['name']:12s} {gate['master']:22s} {spare:28s} at ({cell['x']:7.1f}, {cell['y']:7.1f}) um, "
                  f"{abs(cell['x'] - x) + abs(cell['y'] - y):6.1f} um from its place")
lines.append("")
lines.append("# register pins")
for move in moves:
    cell = cells[move["instance"]]
    nearest = min(assignment.values(), key=lambda name: abs(cells[name]["x"] - cell["x"]) + abs(cells[name]["y"] - cell["y"])) \
        if assignment else None
    if "constant" in move["to"] and nearest is None:
        fail(f"{move['instance']}.{move['pin']} goes to a constant and the patch has no spare to tie it")
    net = net_for(move["to"], nearest)
    lines.append(f"patch_connect {tcl_word(cell['def'])} {move['pin']} {tcl_word(net)}")
    report.append(f"moved {move['instance']}.{move['pin']} from {move.get('from')} to {plain(net)}")

for buffer in buffers:
    report.append(f"{'split':12s} {args.buffer:22s} {buffer:28s} at ({cells[buffer]['x']:7.1f}, {cells[buffer]['y']:7.1f}) um")
with open(args.edits, "w") as handle:
    handle.write("\n".join(lines) + "\n")
with open(args.report, "w") as handle:
    handle.write("\n".join(report) + "\n")
for line in report:
    print("  " + line)
used = list(assignment.values()) + buffers
clusters = sorted({cluster_of(spare) for spare in used})
say(f"{len(used)} spares used ({len(buffers)} of them to split nets) in clusters {', '.join(clusters) or 'none'}, "
    f"{len(moves)} pins moved")
say(f"wrote {args.edits} and {args.report}")
