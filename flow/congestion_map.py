#!/usr/bin/env python3
"""Congestion map of a global route, drawn from its route guides."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np


def read_layers(tech_lef):
    """Direction and pitch of each routing layer."""
    layers = {}
    name = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            layers[name] = {"routing": False}
        elif name and words[0] == "TYPE":
            layers[name]["routing"] = words[1] == "ROUTING"
        elif name and words[0] == "DIRECTION":
            layers[name]["direction"] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return layers


def read_def(def_file):
    text = Path(def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return units, die


def read_macros(def_file, macro_sizes, units):
    boxes = []
    text = Path(def_file).read_text()
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        if master in macro_sizes:
            width, height = macro_sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((int(x), int(y), int(x) + round(width * units), int(y) + round(height * units)))
    return boxes


def read_macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_guides(guide_file):
    boxes = []
    for line in Path(guide_file).read_text().splitlines():
        words = line.split()
        if len(words) == 5:
            boxes.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
    return boxes


def ramp(value):
    """Blue through green and yellow to red, for 0 to 1."""
    stops = [(0.0, (40, 40, 140)), (0.5, (40, 170, 80)), (0.8, (230, 210, 40)), (1.0, (220, 30, 30))]
    value = min(max(value, 0.0), 1.0)
    for (low, low_color), (high, high_color) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_color, high_color))
    return stops[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lefs", nargs="*", default=[])
    parser.add_argument("--layers", default="Metal2 Metal3 Metal4 Metal5")
    parser.add_argument("--adjustment", type=float, default=0.3)
    parser.add_argument("--x-pitch", type=float, default=0.48, help="track pitch of vertical layers, um")
    parser.add_argument("--y-pitch", type=float, default=0.42, help="track pitch of horizontal layers, um")
    parser.add_argument("--png", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--scale", type=int, default=4, help="pixels per gcell")
    args = parser.parse_args()

    layers = read_layers(args.tech_lef)
    units, die = read_def(args.def_file)
    guides = read_guides(args.guides)
    if not guides:
        sys.exit(f"congestion_map: {args.guides} holds no guide")
    macros = read_macros(args.def_file, read_macro_sizes(args.macro_lefs), units)
    print(f"congestion_map: {len(guides)} guides, {len(macros)} macros")

    # The guides lie on the router's gcell grid; its pitch is the smallest guide.
    gcell = min(min(g[2] - g[0], g[3] - g[1]) for g in guides)
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell
    names = args.layers.split()
    usage = np.zeros((len(names), rows, columns))
    capacity = np.zeros((len(names), rows, columns))

    blocked = np.zeros((rows, columns), dtype=bool)
    for x0, y0, x1, y1 in macros:
        blocked[(y0 - die[1]) // gcell:(y1 - die[1]) // gcell, (x0 - die[0]) // gcell:(x1 - die[0]) // gcell] = True

    # Tracks that cross a gcell in each layer's direction, less the share that
    # the global route keeps free. Macros block every layer but the top one.
    for index, name in enumerate(names):
        step = args.x_pitch if layers[name]["direction"] == "VERTICAL" else args.y_pitch
        tracks = gcell / units / step * (1.0 - args.adjustment)
        capacity[index] = tracks
        if index < len(names) - 1:
            capacity[index][blocked] = 0.0

    # Count one track for each gcell that a wire of a guide crosses. Guides
    # of one gcell only reach pins or change layers, and are left out.
    for x0, y0, x1, y1, name in guides:
        if name not in names or (x1 - x0 <= gcell and y1 - y0 <= gcell):
            continue
        index = names.index(name)
        usage[index, (y0 - die[1]) // gcell:(y1 - die[1]) // gcell, (x0 - die[0]) // gcell:(x1 - die[0]) // gcell] += 1

    supply = capacity.sum(axis=0)
    demand = usage.sum(axis=0)
    share = np.divide(demand, supply, out=np.zeros_like(demand), where=supply > 0)
    per_layer = np.divide(usage, capacity, out=np.zeros_like(usage), where=capacity > 0)
    worst_layer = per_layer.max(axis=0)

    # Draw north up, gcells past their layer's supply in red
    pixels = np.zeros((rows * args.scale, columns * args.scale, 3))
    for row in range(rows):
        for column in range(columns):
            if blocked[row, column]:
                color = (90, 90, 90) if worst_layer[row, column] < 1.0 else ramp(1.0)
            else:
                color = ramp(worst_layer[row, column])
            top = (rows - 1 - row) * args.scale
            pixels[top:top + args.scale, column * args.scale:(column + 1) * args.scale] = color
    write_png(args.png, pixels)

    over = int((worst_layer > 1.0).sum())
    lines = [
        f"gcell {gcell / units:.2f} um, {columns} x {rows} gcells, layers {' '.join(names)}, adjustment {args.adjustment}",
        "use counts every gcell that a guide of a wire covers, which is more than the router's own count of its edges",
        f"mean use of the supply {100 * share[supply > 0].mean():.1f}%, "
        f"gcells with a layer past its supply {over}",
    ]
    for index, name in enumerate(names):
        valid = capacity[index] > 0
        lines.append(f"{name}: mean {100 * per_layer[index][valid].mean():.1f}%, "
                     f"gcells over 90% {int((per_layer[index] > 0.9).sum())}, over 100% {int((per_layer[index] > 1.0).sum())}")
    order = np.dstack(np.unravel_index(np.argsort(-worst_layer, axis=None)[:10], worst_layer.shape))[0]
    lines.append("tightest gcells (x, y in um, worst layer use):")
    for row, column in order:
        lines.append(f"  ({(die[0] + column * gcell) / units:8.1f}, {(die[1] + row * gcell) / units:8.1f})"
                     f"  {100 * worst_layer[row, column]:.0f}%")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"congestion_map: wrote {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
