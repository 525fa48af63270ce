# ----------------------------------------------------------------------
# check_gds_xor.py: layer XOR of two top GDS streams
# ----------------------------------------------------------------------

"""Usage: check_gds_xor.py --before A.gds --after B.gds --top CELL --layers LYP
                         --masks NAME,... --report OUT.txt

Every cell that the top places must be the same in both streams, with
its own hierarchy. The top cell's own shapes and instances are then
matched, and the two layouts are XORed on each layer wherever one of
them differs. A layer whose XOR is not empty and whose mask (the layer
name before its purpose) is not in --masks fails.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--layers", required=True)
parser.add_argument("--masks", required=True)
parser.add_argument("--report", required=True)
options = parser.parse_args()

lines = []


def say(line):
    print(line)
    lines.append(line)


def finish(passed):
    say(f"gds xor: {'PASS' if passed else 'FAIL'}")
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# Layer names from the kit's layer properties, by layer and datatype
names = {}
with open(options.layers) as handle:
    for block in re.findall(r"<properties>(.*?)</properties>", handle.read(), re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
if not names:
    say(f"FAIL  no layer names in {options.layers}")
    finish(False)
masks = {mask for mask in options.masks.split(",") if mask}

layouts = []
for path in (options.before, options.after):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        say(f"FAIL  cannot read {path}: {error}")
        finish(False)
    if not layout.has_cell(options.top):
        say(f"FAIL  {path} has no cell {options.top}")
        finish(False)
    layouts.append(layout)
before, after = layouts
say(f"note  before {options.before}")
say(f"note  after  {options.after}")


def layer_name(info):
    return names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


def mask_of(info):
    return layer_name(info).split(".")[0]


# ----------------------------------------------------------------------
# Cells under the top
# ----------------------------------------------------------------------

passed = True
top_before = before.cell(options.top)
top_after = after.cell(options.top)
children = defaultdict(set)
for layout, top in ((before, top_before), (after, top_after)):
    for index in top.each_child_cell():
        children[layout.cell(index).name].add(id(layout))
different = []
for name in sorted(children):
    if len(children[name]) != 2:
        continue
    if not db.LayoutDiff().compare(before.cell(name), after.cell(name), db.LayoutDiff.Silent):
        different.append(name)
only = sorted(name for name, seen in children.items() if len(seen) != 2)
if different:
    passed = False
    say(f"FAIL  cells that differ under the top: {len(different)}, first {different[0]}")
say(f"note  cells under the top: {len(children)}, in one stream only: {len(only)}")

# ----------------------------------------------------------------------
# Top cell
# ----------------------------------------------------------------------

# Own shapes and instances of the top that one stream has and the other
# lacks, as boxes on each layer where they can change the layout
layers = {}
for layout in layouts:
    for index in layout.layer_indexes():
        layers.setdefault((layout.get_info(index).layer, layout.get_info(index).datatype), layout.get_info(index))


def layer_index(layout, info):
    found = layout.find_layer(info)
    return found if found is not None and found >= 0 else None


changes = defaultdict(list)
for key, info in sorted(layers.items()):
    shapes = []
    for layout, top in ((before, top_before), (after, top_after)):
        index = layer_index(layout, info)
        found = Counter()
        if index is not None:
            for shape in top.shapes(index).each():
                found[str(shape.polygon) if shape.polygon else str(shape)] += 1
        shapes.append(found)
    for text in (shapes[0] - shapes[1]) + (shapes[1] - shapes[0]):
        changes[key].append(db.Polygon.from_s(text).bbox() if text.startswith("(") else None)


def instances(layout, top):
    found = Counter()
    for instance in top.each_inst():
        found[(layout.cell(instance.cell_index).name, str(instance.trans), instance.size())] += 1
    return found


counts = [instances(before, top_before), instances(after, top_after)]
moved = 0
for side, (layout, top) in enumerate(((before, top_before), (after, top_after))):
    extra = counts[side] - counts[1 - side]
    moved += sum(extra.values())
    for instance in top.each_inst():
        key = (layout.cell(instance.cell_index).name, str(instance.trans), instance.size())
        if key not in extra:
            continue
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            box = instance.bbox_per_layer(index)
            if not box.empty():
                changes[(info.layer, info.datatype)].append(box)
say(f"note  top instances in one stream only: {moved}")

# ----------------------------------------------------------------------
# XOR where the top differs
# ----------------------------------------------------------------------

changed = {}
for key, boxes in sorted(changes.items()):
    if any(box is None for box in boxes):
        passed = False
        say(f"FAIL  {layer_name(layers[key])}: a shape of the top that is not a polygon differs")
        continue
    window = db.Region()
    for box in boxes:
        window.insert(box.enlarged(100, 100))
    window.merge()
    regions = []
    for layout, top in ((before, top_before), (after, top_after)):
        index = layer_index(layout, layers[key])
        region = db.Region()
        if index is not None:
            for part in window.each():
                iterator = db.RecursiveShapeIterator(layout, top, index, part.bbox(), False)
                region.insert(iterator)
        regions.append(region & window)
    xor = regions[0] ^ regions[1]
    if not xor.is_empty():
        changed[key] = xor.area() * before.dbu * before.dbu

by_mask = defaultdict(float)
for key, area in changed.items():
    by_mask[mask_of(layers[key])] += area
for key, area in sorted(changed.items()):
    inside = mask_of(layers[key]) in masks
    if not inside:
        passed = False
    say(f"{'ok   ' if inside else 'FAIL '} {layer_name(layers[key]):<22} {key[0]:>3}/{key[1]:<3} XOR {area:12.3f} um2")
unused = sorted(masks - set(by_mask))
say(f"note  masks that differ: {', '.join(sorted(by_mask)) or 'none'}")
if unused:
    say(f"note  derived masks without a difference: {', '.join(unused)}")
finish(passed)
