#!/usr/bin/env python3
# Layers that differ between two GDS files of one block

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Compare the top cells of two GDS files layer by layer.")
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--top", default="kippen_pcd")
parser.add_argument("--via-prefix", default="VIA_", help="name prefix of the via cells")
parser.add_argument("--names", help="layer map of the flow: lines 'NAME PURPOSES LAYER DATATYPE'")
args = parser.parse_args()


def top_cell(path):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(args.top)
    if cell is None:
        sys.exit(f"gds_layer_diff: no cell {args.top} in {path}")
    return layout, cell


names = {}
if args.names:
    with open(args.names) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and not line.startswith("#") and words[2].isdigit() and words[3].isdigit():
                names.setdefault((int(words[2]), int(words[3])), words[0])

before, before_top = top_cell(args.before)
after, after_top = top_cell(args.after)
print(f"gds_layer_diff: {args.before} against {args.after}, top cell {args.top}")

# Compare the placed cells: name, place and orientation of every instance
# but the vias, which the DEF's wiring places as cells of their own. The
# placed cells are then taken out, so that the layers below hold the
# wiring alone.
def instances(layout, cell):
    placed = []
    for inst in list(cell.each_inst()):
        name = layout.cell(inst.cell_index).name
        if name.startswith(args.via_prefix):
            continue
        placed.append((name, str(inst.trans)))
        inst.delete()
    return sorted(placed)


placed_before = instances(before, before_top)
placed_after = instances(after, after_top)
same_cells = placed_before == placed_after
print(f"gds_layer_diff: {len(placed_before)} and {len(placed_after)} placed cells, "
      f"{'the same' if same_cells else 'DIFFERENT'}")

# Compare the top cell's own shapes on every layer
layers = {}
for layout in (before, after):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = True
changed = []
for key in sorted(layers):
    regions = []
    for layout, cell in ((before, before_top), (after, after_top)):
        index = layout.find_layer(key[0], key[1])
        region = db.Region()
        if index is not None:
            region = db.Region(cell.begin_shapes_rec(index))
        regions.append(region)
    difference = regions[0] ^ regions[1]
    name = names.get(key, "")
    if difference.is_empty():
        continue
    area = difference.area() * before.dbu * before.dbu
    changed.append(key)
    print(f"gds_layer_diff: layer {key[0]}/{key[1]} {name}: {difference.count()} polygons differ, {area:.1f} um2")
print(f"gds_layer_diff: {len(changed)} of {len(layers)} layers differ in the wiring: "
      f"{', '.join(names.get(key, f'{key[0]}/{key[1]}') for key in changed) or 'none'}")
sys.exit(0 if same_cells else 1)
