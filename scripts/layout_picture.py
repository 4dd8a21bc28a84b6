# ----------------------------------------------------------------------------
# layout_picture.py : small PNG picture of a routed GDS
# ----------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=IN.gds -rd output=OUT.png
#         -rd width=PIXELS [-rd layers="Active M3 M4 ... MACRO DIEAREA"]
# Layer names are those of the platform's layer map under
# $FLOW_HOME/platforms/asap7, read where it lies, and MACRO for the outlines
# of macros merged without layout. The last layer named lies on top.
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as xml

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


settings = {name: globals().get(name) for name in ("gds", "output", "width")}
for name, value in settings.items():
    if not value:
        fail(f"missing -rd {name}=...")
gds_path, png_path, width = settings.values()
if not os.path.isfile(gds_path):
    fail(f"no GDS {gds_path}")
if not width.isdigit() or not 16 <= int(width) <= 1000:
    fail(f"width {width} is no number of pixels from 16 to 1000")
width = int(width)
if not os.path.isdir(os.path.dirname(os.path.abspath(png_path))):
    fail(f"no folder for {png_path}")
if not os.environ.get("FLOW_HOME"):
    fail("FLOW_HOME is not set")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ============================================================================
# Layer map
# ============================================================================
# The DEF layer map of the technology file names the routing layers and the
# die area; the layer properties file it points at names the cells' layers.
technology_path = os.path.join(platform_dir, "KLayout", "asap7.lyt")
if not os.path.isfile(technology_path):
    fail(f"no technology file {technology_path}")
technology = db.Technology()
technology.load(technology_path)

numbers = {}
properties_path = os.path.join(os.path.dirname(technology_path), technology.layer_properties_file)
if not os.path.isfile(properties_path):
    fail(f"no layer properties file {properties_path}")
for entry in xml.parse(properties_path).getroot().iter("properties"):
    words = (entry.findtext("name") or "").split()
    source = entry.findtext("source") or ""
    if len(words) >= 2 and words[-1] == "drawing" and "/" in source:
        layer, datatype = source.split("@")[0].split("/")
        numbers[words[-2]] = (int(layer), int(datatype))

# The options are held in names of their own: KLayout frees a temporary
# before its layer map can be read.
reader_options = technology.load_layout_options
def_options = reader_options.lefdef_config
for line in def_options.layer_map.to_string().splitlines():
    name, _, source = (part.strip() for part in line.partition(":"))
    if "." not in name and "/" in source:
        layer, datatype = source.split("/")
        numbers[name] = (int(layer), int(datatype))

# ============================================================================
# Layers and colours
# ============================================================================
# Active stands for the placement: the fillers carry boundary, M1 and M2
# rails and dummy gates as the logic cells do, but no active area. M2 is
# left out, as its rails cover every row; M8 and M9 are the supply straps.
# The gain multiplies a layer's share of a pixel before the opacity, since
# the active area fills only about a third of a cell.
styles = {
    "Active": ("#303030", 0.75, 3.0),
    "M2": ("#a6cee3", 0.1, 1.0),
    "M3": ("#e41a1c", 0.12, 2.0),
    "M4": ("#33a02c", 0.12, 2.0),
    "M5": ("#1f78b4", 0.35, 1.5),
    "M6": ("#ff7f00", 0.35, 1.5),
    "M7": ("#984ea3", 0.4, 1.5),
    "M8": ("#b15928", 0.15, 1.0),
    "M9": ("#e7298a", 0.15, 1.0),
    "MACRO": ("#000000", 1.0, 1.0),
    "DIEAREA": ("#000000", 1.0, 1.0),
}
outlines = {"DIEAREA", "MACRO"}
spare_colours = ["#6a3d9a", "#b2df8a", "#fb9a99", "#fdbf6f", "#cab2d6", "#8dd3c7"]
default_layers = "Active M3 M4 M5 M6 M7 MACRO DIEAREA"

chosen = globals().get("layers", default_layers).split()
unknown = [name for name in chosen if name not in numbers and name != "MACRO"]
if unknown:
    fail(f"the layer map names no layer {unknown[0]}, only {' '.join(sorted(numbers))}")

# ============================================================================
# Layout
# ============================================================================
started = time.time()
layout = db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail(f"cannot read {gds_path}: {error}")

tops = layout.top_cells()
if not tops:
    fail(f"{gds_path} holds no top cell")
top = max(tops, key=lambda cell: cell.bbox().area())
if len(tops) > 1:
    print(f"layout_picture: {len(tops)} top cells, drawing the largest, {top.name}")
if top.bbox().empty():
    fail(f"the top cell {top.name} of {gds_path} is empty")
box = top.dbbox()

for name in chosen:
    if name in numbers and layout.find_layer(db.LayerInfo(*numbers[name])) is None:
        print(f"layout_picture: {gds_path} has nothing on {name}")

# black boxes
# A macro merged without layout (an SRAM) is an empty cell. It gets the
# outline of the platform's LEF for its name, drawn in the cell, so that the
# placed instances carry it with their own orientation.
black_boxes = [layout.cell(index) for index in top.called_cells()
               if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0]
macro_layer = layout.layer(db.LayerInfo("MACRO"))
lef_paths = sorted(glob.glob(os.path.join(platform_dir, "lef", "*.lef"))) if black_boxes else []
for path in lef_paths:
    with open(path) as lef:
        text = lef.read()
    for cell in black_boxes:
        match = re.search(rf"^\s*MACRO\s+{re.escape(cell.name)}\s*$.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text,
                          re.MULTILINE | re.DOTALL)
        if match and cell.is_empty():
            cell.shapes(macro_layer).insert(db.DBox(0, 0, float(match.group(1)), float(match.group(2))))
            print(f"layout_picture: black box {cell.name} drawn from {path}")
for cell in black_boxes:
    if cell.is_empty():
        print(f"layout_picture: black box {cell.name} has no LEF in the platform and stays unseen")

height = max(1, round(width * box.height() / box.width()))
print(f"layout_picture: read {top.name} ({box.width():.1f} x {box.height():.1f} um) in {time.time() - started:.0f} s")

# ============================================================================
# Picture
# ============================================================================
# Each layer is drawn alone in black and oversampled, which gives its share
# of each pixel. The shares are laid over one another with the layer's
# opacity: drawn directly, the wires on the lower layers, far below a pixel
# apart, would fill every pixel and hide the layers beneath.
view = lay.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                   ("text-visible", "false"), ("inst-visible", "false"),
                   ("ghost-cells-visible", "false"), ("drawing-workers", "2")):
    view.set_config(key, value)
view.show_layout(layout, False)
view.active_cellview().cell = top
view.max_hier()

red = [255.0] * (width * height)
green = list(red)
blue = list(red)
for index, name in enumerate(chosen):
    colour, opacity, gain = styles.get(name, (spare_colours[index % len(spare_colours)], 0.4, 1.0))
    node = lay.LayerPropertiesNode()
    node.source = f"{name}@1" if name == "MACRO" else "{}/{}@1".format(*numbers[name])
    node.fill_color = 0
    node.frame_color = 0
    node.dither_pattern = 1 if name in outlines else 0
    node.width = 3 if name in outlines else 0
    view.clear_layers()
    view.insert_layer(view.end_layers(), node)
    pixels = view.get_pixels_with_options(width, height, 1, 3, 0, box)

    value = int(colour[1:], 16)
    layer_red, layer_green, layer_blue = value >> 16, (value >> 8) & 255, value & 255
    for y in range(height):
        row = y * width
        for x in range(width):
            share = 1.0 - (pixels.pixel(x, y) & 255) / 255.0
            if share > 0.0:
                alpha = min(1.0, share * gain) * opacity
                i = row + x
                red[i] += (layer_red - red[i]) * alpha
                green[i] += (layer_green - green[i]) * alpha
                blue[i] += (layer_blue - blue[i]) * alpha
    print(f"layout_picture: {name} drawn at {time.time() - started:.0f} s")

picture = lay.PixelBuffer(width, height)
for y in range(height):
    for x in range(width):
        i = y * width + x
        picture.set_pixel(x, y, 0xff000000 | round(red[i]) << 16 | round(green[i]) << 8 | round(blue[i]))
picture.write_png(png_path)
print(f"layout_picture: wrote {png_path} ({width} x {height}) in {time.time() - started:.0f} s")
