# ----------------------------------------------------------------------
# layout_png.py: floorplan or routing picture of a database
# ----------------------------------------------------------------------

# Run with openroad -python for odb
import argparse
import os
import re

import klayout.db as kdb
import klayout.lay as klay
import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("picture")
parser.add_argument("--route", action="store_true")
parser.add_argument("--width", type=int, default=700)
parser.add_argument("--title", action="append", default=[])
parser.add_argument("--nets", help="file of net names: only their wires and cells are drawn, the cells enlarged")
args = parser.parse_args()
if not os.path.isfile(args.database):
    parser.error(f"no database {args.database}")

database = odb.dbDatabase.create()
odb.read_db(database, args.database)
block = database.getChip().getBlock()

layout = kdb.Layout()
layout.dbu = 1.0 / block.getDefUnits()
top = layout.create_cell(block.getName())

# Drawing order is creation order
colours = []


def new_layer(fill, frame=None):
    colours.append((fill, fill if frame is None else frame))
    return layout.layer(len(colours), 0)


def box(odb_box):
    return kdb.Box(odb_box.xMin(), odb_box.yMin(), odb_box.xMax(), odb_box.yMax())


# Write labels in the view's stroke font (font 2), because it scales with
# the text size and keeps lower case, unlike the layout's own text
# generator. Its characters are up to 0.95 of the text height wide.
def label(layer, text, x, y, height, width=None, centre=True, backing=None):
    lines = text.split("\n")
    longest = max(len(line) for line in lines)
    if width:
        height = min(height, width / (0.95 * longest))
    pitch = 1.4 * height / layout.dbu
    first = y + (len(lines) - 1) / 2.0 * pitch if centre else y
    for number, line in enumerate(lines):
        shape = kdb.Text(line, kdb.Trans(kdb.Point(x, first - number * pitch)), height / layout.dbu, 2)
        shape.halign = kdb.Text.HAlignCenter if centre else kdb.Text.HAlignLeft
        shape.valign = kdb.Text.VAlignCenter
        top.shapes(layer).insert(shape)
    if backing is not None:
        half_width = (0.475 * longest + 0.3) * height / layout.dbu
        half_height = (len(lines) / 2.0) * pitch
        top.shapes(backing).insert(kdb.Box(x - half_width, y - half_height, x + half_width, y + half_height))


# ======================================================================
# Die, spine and fences
# ======================================================================

die_layer = new_layer(0xffffff, 0x000000)
die = kdb.Polygon([kdb.Point(point.getX(), point.getY())
                   for point in block.getDieAreaPolygon().getPoints()])
top.shapes(die_layer).insert(die)
legend = []

# SRAM masters carry words x bits
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
size_pattern = re.compile(r"_(\d+x\d+)_")
partitions = [inst for inst in macros if not size_pattern.search(inst.getMaster().getName())]

# Shade the spine (between the partition rows) and the fences in the
# floorplan only, because the routing covers them.
spine = None
if partitions:
    spine_bottom = min(inst.getBBox().yMax() for inst in partitions)
    spine_top = max(inst.getBBox().yMin() for inst in partitions)
    if spine_top > spine_bottom:
        spine = kdb.Box(min(inst.getBBox().xMin() for inst in partitions), spine_bottom,
                        max(inst.getBBox().xMax() for inst in partitions), spine_top)
if spine and not args.route:
    spine_layer = new_layer(0xfff4c2)
    top.shapes(spine_layer).insert(spine)
    legend.append(("spine", spine_layer))

fence_colours = [0x9fd9a5, 0x9cc8f0, 0xf4a9c4, 0xc9b0e8, 0xffc98a, 0x9fe0dc, 0xe0e39a]
if not args.route:
    for number, region in enumerate(block.getRegions()):
        fence_layer = new_layer(fence_colours[number % len(fence_colours)])
        for boundary in region.getBoundaries():
            top.shapes(fence_layer).insert(box(boundary))
        legend.append((region.getName(), fence_layer))

# ======================================================================
# Signal routing
# ======================================================================

route_colours = {
    "Metal1": 0x6a9fd6, "Metal2": 0xd66a6a, "Metal3": 0x5fb36a,
    "Metal4": 0xd6a24a, "Metal5": 0x9a6ad6, "TopMetal1": 0x3fb0bc,
}
only = None
if args.nets:
    with open(args.nets) as handle:
        only = {line.strip() for line in handle if line.strip()}
    found = {net.getName() for net in block.getNets()} & only
    if len(found) != len(only):
        parser.error(f"{len(only) - len(found)} nets of {args.nets} are not in the database")
if args.route:
    wire_layers = {}
    for name, colour in route_colours.items():
        wire_layers[name] = new_layer(colour)
        legend.append((name, wire_layers[name]))
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial() or (only is not None and net.getName() not in only):
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            segment = odb.dbWirePathShape()
            while paths.getNextShape(segment):
                shape = segment.shape
                if not shape.isVia() and shape.getTechLayer().getName() in wire_layers:
                    top.shapes(wire_layers[shape.getTechLayer().getName()]).insert(box(shape.getBox()))

# ======================================================================
# Macros and top power straps
# ======================================================================

# Cells on the listed nets, enlarged to be seen at the die's scale
if only is not None:
    cell_layer = new_layer(0x111111)
    grow = int(6.0 / layout.dbu)
    for net in block.getNets():
        if net.getName() not in only:
            continue
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                continue
            top.shapes(cell_layer).insert(box(inst.getBBox()).enlarged(grow, grow))
    legend.append(("cells on them", cell_layer))

partition_layer = new_layer(0xd5dde6, 0x263238)
sram_layer = new_layer(0xa9bccd, 0x263238)
for inst in macros:
    is_sram = size_pattern.search(inst.getMaster().getName())
    top.shapes(sram_layer if is_sram else partition_layer).insert(box(inst.getBBox()))

# Draw only the grid's highest layer, each strap as a line on its
# centre, so that the macros and fences below stay visible.
straps = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for special in net.getSWires():
        for wire in special.getWires():
            if not wire.isVia():
                straps.setdefault(wire.getTechLayer().getRoutingLevel(), []).append(box(wire))
strap_layer = new_layer(0xd9534f)
if straps:
    level = max(straps)
    for strap in straps[level]:
        centre = strap.center()
        if strap.width() > strap.height():
            ends = [kdb.Point(strap.left, centre.y), kdb.Point(strap.right, centre.y)]
        else:
            ends = [kdb.Point(centre.x, strap.bottom), kdb.Point(centre.x, strap.top)]
        top.shapes(strap_layer).insert(kdb.Path(ends, 0))
    strap_name = database.getTech().findRoutingLayer(level).getName()
    legend.append((f"{strap_name} straps", strap_layer))

# ======================================================================
# Labels and legend
# ======================================================================

backing_layer = new_layer(0xf4f6f8, 0x90a4ae)
label_layer = new_layer(0x102030)
die_box = die.bbox()
die_width = die_box.width() * layout.dbu
for inst in macros:
    outline = box(inst.getBBox())
    name = re.sub(r"(\.u_sram)?\.u_macro$", "", inst.getName().replace("\\", ""))
    sram_size = size_pattern.search(inst.getMaster().getName())
    kind = sram_size.group(1) if sram_size else inst.getMaster().getName()
    text = f"{name}\n{kind} {inst.getOrient()}"
    label(label_layer, text, outline.center().x, outline.center().y,
          die_width * 0.02, 0.85 * outline.width() * layout.dbu, backing=backing_layer)

if spine:
    label(label_layer, "spine", spine.center().x, spine.center().y, die_width * 0.016, backing=backing_layer)

# Legend in the notch, else beside
notch = (kdb.Region(die_box) - kdb.Region(die)).merged()
if notch.is_empty():
    space = kdb.Box(die_box.right, die_box.bottom, die_box.right + die_box.width() // 2, die_box.top)
else:
    space = max(notch.each(), key=lambda polygon: polygon.area()).bbox()
step = min(die_width * 0.03 / layout.dbu, space.height() / (len(args.title) + len(legend) + 3))
x = space.left + step
y = space.top - step
for line in args.title:
    label(label_layer, line, x, y, 0.6 * step * layout.dbu, (space.width() - 2 * step) * layout.dbu, False)
    y -= step
y -= step
for name, layer in legend:
    if layer == strap_layer:
        top.shapes(layer).insert(kdb.Path([kdb.Point(x, y), kdb.Point(x + step, y)], 0))
    else:
        top.shapes(layer).insert(kdb.Box(x, y - 0.3 * step, x + step, y + 0.3 * step))
    label(label_layer, name, x + 1.4 * step, y, 0.55 * step * layout.dbu, centre=False)
    y -= step

# ======================================================================
# Render
# ======================================================================

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, (fill, frame) in enumerate(colours, start=1):
    properties = klay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

extent = (die_box + space).to_dtype(layout.dbu).enlarged(die_width * 0.02)
height = round(args.width * extent.height() / extent.width())
view.save_image_with_options(args.picture, args.width, height, 0, 2, 0, extent, False)
