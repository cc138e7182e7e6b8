#!/usr/bin/env python3
# ==============================================================================
# layout_picture.py     PNG of a whole die from its GDS
# ==============================================================================
#
# Usage: scripts/layout_picture.py GDS PNG [--width N] [--layers M8,V8,M9]
#                                  [--nets REGEX] [--lef LEF ...]

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(prog="layout_picture.py")
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--layers", help="only these layers, such as M8,V8,M9")
parser.add_argument("--nets", help="only the routing of nets whose names match")
parser.add_argument("--lef", action="append", default=[], help="sizes of abstract macros")
args = parser.parse_args()

if not os.access(args.gds, os.R_OK):
    sys.exit(f"layout_picture.py: cannot read {args.gds}")
if args.width < 100:
    sys.exit(f"layout_picture.py: width {args.width} is too small")

platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    sys.exit(f"layout_picture.py: {error}")

if len(layout.top_cells()) != 1:
    names = ", ".join(cell.name for cell in layout.top_cells()) or "none"
    sys.exit(f"layout_picture.py: {args.gds} needs one top cell, has {names}")
top = layout.top_cell()

die_layer = layout.find_layer(235, 0)
die = top.dbbox() if die_layer is None else top.dbbox_per_layer(die_layer)
if die.empty() or die.width() <= 0 or die.height() <= 0:
    sys.exit(f"layout_picture.py: {args.gds} has no die area")

# ------------------------------------------------------------------------------
# View and layer numbers
# ------------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible",     "false")
view.set_config("text-visible",     "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()

# Layer numbers by name
view.load_layer_props(str(platform / "KLayout/asap7.lyp"))
source = {}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    match = re.fullmatch(r"\d+\s*/\s*0\s+(\S+) drawing", properties.name)
    if match:
        source[match.group(1)] = (properties.source_layer, properties.source_datatype)
    node.next()
view.clear_layers()

# Die outline and drawn macro outlines
source["DIEAREA"] = (235, 0)
source["BLOCK"]   = (1001, 0)
source["MACRO"]   = (1000, 0)
routing = [name for name in source if re.fullmatch(r"[MV]\d", name)]

# ------------------------------------------------------------------------------
# Macro outlines
# ------------------------------------------------------------------------------

# The SRAMs stream as empty cells because the platform has only their
# abstracts, so their outlines are drawn from the LEF sizes.
# Macro sizes
macro_size = {}
for lef in sorted(platform.glob("lef/fakeram*.lef")) + [Path(file) for file in args.lef]:
    macro = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            macro_size[macro] = (float(words[1]), float(words[3]))
            macro = None

# Outline every macro cell
macro_layer = layout.layer(*source["MACRO"])
block_layer = layout.layer(*source["BLOCK"])
for cell in layout.each_cell():
    if cell.parent_cells() == 0:
        continue
    if cell.is_empty() and cell.name in macro_size:
        width, height = macro_size[cell.name]
        cell.shapes(macro_layer).insert(db.DBox(0, 0, width, height))
    elif cell.is_empty():
        print(f"layout_picture.py: no size for empty cell {cell.name}", file=sys.stderr)
    elif cell.dbbox().height() > 10.0 and not cell.name.startswith("VIA"):
        cell.shapes(block_layer).insert(cell.dbbox())

# ------------------------------------------------------------------------------
# Net filter
# ------------------------------------------------------------------------------

# KLayout's DEF reader keeps the net of every routed shape as GDS property 1,
# so a group of nets such as the clock tree can be picked from the GDS alone.
# Shapes of the cell libraries carry no net and are dropped with the rest.
if args.nets:
    pattern = re.compile(args.nets)
    kept = 0
    for cell in layout.each_cell():
        for name in routing:
            index = layout.find_layer(*source[name])
            if index is None:
                continue
            shapes = cell.shapes(index)
            others = [shape for shape in shapes.each()
                      if not pattern.fullmatch(str(shape.property(1) or ""))]
            kept += shapes.size() - len(others)
            for shape in others:
                shapes.erase(shape)
    if kept == 0:
        sys.exit(f"layout_picture.py: no routing of nets matching {args.nets}")

# ------------------------------------------------------------------------------
# Layer properties
# ------------------------------------------------------------------------------

# The platform's colours are pale tints that wash out to white once every
# metal overlaps at die scale, so the picture uses stronger ones. The last
# entry is drawn on top, so the list runs up the stack.
#              name          colour     stipple
palette = [
    ("BOUNDARY", "#1c232c", 0),
    ("M1",       "#2e3f6e", 5),
    ("V1",       "#e0e0e0", 0),
    ("M2",       "#6e2e2e", 9),
    ("V2",       "#e0e0e0", 0),
    ("M3",       "#3ba84a", 5),
    ("V3",       "#e0e0e0", 0),
    ("M4",       "#d08a2a", 9),
    ("V4",       "#e0e0e0", 0),
    ("M5",       "#2ab0c8", 5),
    ("V5",       "#e0e0e0", 0),
    ("M6",       "#b04ac0", 9),
    ("V6",       "#e0e0e0", 0),
    ("M7",       "#c8c02a", 5),
    ("V7",       "#e0e0e0", 0),
    ("M8",       "#7a7ae8", 9),
    ("V8",       "#e0e0e0", 0),
    ("M9",       "#e87a9a", 5),
    ("MACRO",    "#8a949e", 2),
    ("BLOCK",    "#ffffff", 1),
    ("DIEAREA",  "#ffffff", 1),
]

# Chosen layers
if args.layers:
    shown = set(args.layers.split(","))
    unknown = shown - {name for name, colour, stipple in palette}
    if unknown:
        sys.exit(f"layout_picture.py: no such layer {', '.join(sorted(unknown))}")
else:
    shown = {"BOUNDARY", "M1", "M2", "M3", "M4", "M5", "M6", "M7"}
outlines = {"DIEAREA", "BLOCK", "MACRO"}

# Layer list for the view
drawn_layers = []
for name, colour, stipple in palette:
    if name not in shown | outlines or name not in source:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source = "{}/{}@1".format(*source[name])
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = stipple
    if name in ("DIEAREA", "BLOCK"):
        properties.width = 2
    view.insert_layer(view.end_layers(), properties)

    index = layout.find_layer(*source[name])
    if index is not None and name not in outlines:
        drawn_layers.append(index)

if not any(not top.begin_shapes_rec(index).at_end() for index in drawn_layers):
    sys.exit(f"layout_picture.py: {args.gds} has no shapes on {', '.join(sorted(shown))}")

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# Render with a small border
width = args.width
frame = die.enlarged(0.01 * die.width(), 0.01 * die.width())
height = max(1, round(width * frame.height() / frame.width()))
pixels = view.get_pixels_with_options(width, height, 0, 2, 0, frame)

# Emptiness check inside the outline
words = memoryview(pixels.to_bytes())[8:].cast("I")
margin = max(4, width // 50)
drawn = 0
for row in range(margin, height - margin):
    line = words[row * width + margin:(row + 1) * width - margin]
    drawn += sum(1 for word in line if word & 0xffffff)
inside = max(1, (width - 2 * margin) * (height - 2 * margin))
if drawn < 0.01 * inside:
    sys.exit(f"layout_picture.py: picture of {args.gds} is empty ({drawn} of {inside} pixels)")

pixels.write_png(args.png)
print(f"{args.png}: {width} x {height} px for {die.width():.1f} x {die.height():.1f} um, "
      f"{100 * drawn / inside:.0f}% drawn")
