#!/usr/bin/env python3
# Layout picture for the README

import argparse
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

# Function of each SRAM master, with the tag that the floorplan uses
FUNCTIONS = {
    "RM_IHPSG13_2P_256x32_c2_bm_bist": ("W", "work buffer {index}"),
    "RM_IHPSG13_1P_256x48_c2_bm_bist": ("R", "replica RAM"),
    "RM_IHPSG13_1P_512x64_c2_bm_bist": ("C", "corner-turn bank {index}"),
}

# Colors
BACKGROUND = "#ffffff"
OUTLINE_COLOR = "#404040"
CELL_COLOR = "#8fb487"
STRAP_COLOR = "#d6d6e2"
TEXT_COLOR = "#202020"
MACRO_TEXT_COLOR = "#ffffff"
BACKING_COLOR = "#f4f4ec"
MACRO_COLORS = {"W": "#3b6fb6", "R": "#d0792b", "C": "#7a4fa0"}
SPARE_COLOR = "#d0202a"

# A gap between two macros of a column wider than this is a channel. Macros
# that stand back to back are closer.
CHANNEL_MIN_GAP = 50.0

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=640)
parser.add_argument("--spares", help="name prefix of spare cells, drawn and framed by cluster")
parser.add_argument("--mark", help="regular expression of cell names to draw in the marked color")
parser.add_argument("--mark-label", default="marked cells", help="legend of the marked cells")
args = parser.parse_args()
start = time.time()


def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


# Read the class and size of every LEF macro
masters = {}
for path in args.lef:
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "size": None}
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif name and words[0] == "SIZE" and masters[name]["size"] is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
print(f"picture: {len(masters)} masters from {len(args.lef)} LEF files")

# Read placement and power straps from the DEF
# The reader warns about every layer purpose that is switched off below, so
# its warnings are silenced.
options = db.LoadLayoutOptions()
options.warn_level = 0
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.produce_routing = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_via_geometry = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_special_routing = True
config.special_routing_suffix = ".SPNET"
config.instance_property_name = "name"
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
dbu = layout.dbu
outline = layout.find_layer("OUTLINE")
if outline is None or top.shapes(outline).is_empty():
    fail(f"no die area in {args.def_file}")
die = db.Region(top.shapes(outline)).bbox().to_dtype(dbu)
print(f"picture: read {args.def_file}, die {die.width():.1f} x {die.height():.1f} um")


def placed_box(instance):
    width, height = masters[instance.cell.name]["size"]
    return db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)


# Sort the instances into SRAMs and logic cells
srams = []
cells = db.Region()
spares = db.Region()
marked = db.Region()
mark = re.compile(args.mark) if args.mark else None
clusters = {}
skipped = 0
for instance in top.each_inst():
    master = masters.get(instance.cell.name)
    if master is None:
        continue
    name = instance.property("name") or ""
    if master["class"] == "BLOCK":
        srams.append((name, instance.cell.name, placed_box(instance)))
    elif master["class"] == "CORE" and args.spares and name.startswith(args.spares):
        box = placed_box(instance)
        spares.insert(box.to_itype(dbu))
        cluster = name[len(args.spares):].split("_")[0]
        clusters[cluster] = clusters[cluster] + box if cluster in clusters else box
    elif master["class"] == "CORE" and mark and mark.search(name):
        marked.insert(placed_box(instance).to_itype(dbu))
    elif master["class"] == "CORE":
        cells.insert(placed_box(instance).to_itype(dbu))
    else:
        skipped += 1
if not srams:
    fail("no instance of a BLOCK master in the DEF")
top.clear_insts()
print(f"picture: {len(srams)} SRAMs, {cells.count()} logic cells, {skipped} fill and other cells left out")
if args.spares:
    if not clusters:
        fail(f"no cell named {args.spares}* in the DEF")
    print(f"picture: {spares.count()} spare cells in {len(clusters)} clusters")
if mark:
    if marked.is_empty():
        fail(f"no cell name matches {args.mark}")
    print(f"picture: {marked.count()} {args.mark_label}")


def short_name(name):
    # Keep the wrapper's last two levels and drop the macro inside it
    levels = re.split(r"(?<!\\)\.", name.replace("\\[", "[").replace("\\]", "]"))
    return ".".join(levels[-3:-1])


# Name each SRAM by function, in the order of its instance name
labelled = []
counts = {}
for name, master, box in sorted(srams):
    if master not in FUNCTIONS:
        fail(f"{name} has master {master}, which has no function in the picture")
    tag, function = FUNCTIONS[master]
    index = counts.get(tag, 0)
    counts[tag] = index + 1
    labelled.append({"name": name, "tag": tag, "index": index, "box": box,
                     "label": f"{tag}{index if tag != 'R' else ''}  {function.format(index=index)}",
                     "short": short_name(name)})
    print(f"picture: {labelled[-1]['label']:<28} {name}")

# Find the channels between the macros of each column, west first
west_column = [m["box"] for m in labelled if m["box"].center().x < die.center().x]
east_column = [m["box"] for m in labelled if m["box"].center().x >= die.center().x]
if not west_column or not east_column:
    fail("the SRAMs do not form a west and an east column")
channels = []
for column in (west_column, east_column):
    column.sort(key=lambda box: -box.top)
    for upper, lower in zip(column, column[1:]):
        if upper.bottom - lower.top > CHANNEL_MIN_GAP:
            channels.append(db.DBox(min(upper.left, lower.left), lower.top, max(upper.right, lower.right), upper.bottom))
print(f"picture: {len(channels)} channels")


def add_layer(name, shapes, color, pattern=0, frame=None, width=1):
    index = layout.layer(db.LayerInfo(name))
    target = top.shapes(index)
    for shape in shapes:
        target.insert(shape)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{name}@1"
    properties.name = name
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int((frame or color)[1:], 16)
    properties.dither_pattern = pattern
    properties.width = width
    return properties


# Copy the straps of the two top metals
straps = db.Region()
for name in ("TopMetal1.SPNET", "TopMetal2.SPNET"):
    index = layout.find_layer(db.LayerInfo(name))
    if index is not None:
        straps.insert(top.shapes(index))
if straps.is_empty():
    print("picture: no TopMetal1 or TopMetal2 straps in the DEF, drawn without them")

# Label the macros, channels and spine
label_size = 30.0
macro_texts = []
area_texts = []
backings = []


def add_text(texts, string, x, y, size, halign=db.HAlign.HAlignCenter):
    text = db.DText(string, db.DTrans(x, y), size, 2)
    text.halign = halign
    text.valign = db.VAlign.VAlignCenter
    texts.append(text.to_itype(dbu))


# Set a label on a pale box, so that it reads over the cells
def add_backed_text(string, x, y, size):
    add_text(area_texts, string, x, y, size)
    half_width = 0.42 * size * len(string) + 0.5 * size
    backings.append(db.DBox(x - half_width, y - 0.9 * size, x + half_width, y + 0.7 * size).to_itype(dbu))


for macro in labelled:
    center = macro["box"].center()
    add_text(macro_texts, macro["label"], center.x, center.y + 0.55 * label_size, label_size)
    add_text(macro_texts, macro["short"], center.x, center.y - 0.75 * label_size, 0.8 * label_size)
for letter, box in zip("ABCDEFGH", channels):
    center = box.center()
    add_backed_text(f"channel {letter}", center.x, center.y, label_size)
spine = 0.5 * (max(box.right for box in west_column) + min(box.left for box in east_column))
add_backed_text("spine", spine, die.center().y, label_size)

# Add a legend below the die
legend_top = die.bottom - 25.0
swatch = db.DBox(0, -50.0, 70.0, 0)
legend_boxes = {}
x = die.left
legend = ["standard cells", "TopMetal1 and TopMetal2 straps"] + (["spare cells"] if args.spares else []) \
    + ([args.mark_label] if mark else [])
strap_label = "straps" if args.spares or mark else "TopMetal1 and TopMetal2 straps"
legend[1] = strap_label
for string in legend:
    legend_boxes[string] = swatch.moved(x, legend_top)
    add_text(area_texts, string, x + swatch.width() + 20.0, legend_top + swatch.center().y, label_size,
             db.HAlign.HAlignLeft)
    x += swatch.width() + 60.0 + 0.8 * label_size * len(string)
add_text(area_texts, f"die {die.width() / 1000:.3f} x {die.height() / 1000:.3f} mm", die.right - label_size,
         legend_top + swatch.center().y, label_size, db.HAlign.HAlignRight)

# Stack the layers, the last on top
straps.insert(legend_boxes[strap_label].to_itype(dbu))
cells.insert(legend_boxes["standard cells"].to_itype(dbu))
stack = [add_layer("picture_straps", straps.each(), STRAP_COLOR)]
stack.append(add_layer("picture_cells", cells.each(), CELL_COLOR))
for tag in ("W", "R", "C"):
    boxes = [m["box"].to_itype(dbu) for m in labelled if m["tag"] == tag]
    stack.append(add_layer(f"picture_sram_{tag}", boxes, MACRO_COLORS[tag], frame=OUTLINE_COLOR))
if args.spares:
    spares.insert(legend_boxes["spare cells"].to_itype(dbu))
    frames = [box.enlarged(20.0, 20.0).to_itype(dbu) for box in clusters.values()]
    stack.append(add_layer("picture_spares", spares.each(), SPARE_COLOR))
    stack.append(add_layer("picture_clusters", frames, SPARE_COLOR, pattern=1, width=2))
if mark:
    marked.insert(legend_boxes[args.mark_label].to_itype(dbu))
    stack.append(add_layer("picture_marked", marked.each(), SPARE_COLOR))
stack.append(add_layer("picture_die", [die.to_itype(dbu)], OUTLINE_COLOR, pattern=1, width=2))
stack.append(add_layer("picture_backing", backings, BACKING_COLOR))
stack.append(add_layer("picture_macro_text", macro_texts, MACRO_TEXT_COLOR))
stack.append(add_layer("picture_area_text", area_texts, TEXT_COLOR))

# Draw the picture
view = lay.LayoutView()
view.set_config("background-color", BACKGROUND)
view.set_config("grid-visible", "false")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.clear_layers()
for properties in stack:
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
margin = 0.01 * die.width()
frame = db.DBox(die.left - margin, legend_top + swatch.bottom - margin, die.right + margin, die.top + margin)
height = round(args.width * frame.height() / frame.width())
view.save_image_with_options(args.png, args.width, height, 0, 3, 0, frame, False)
print(f"picture: wrote {args.png} ({args.width} x {height} px) in {time.time() - start:.1f} s")
