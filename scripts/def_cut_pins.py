#!/usr/bin/env python3
# ----------------------------------------------------------------------
# def_cut_pins.py: cut wire branches off disconnected pins
# ----------------------------------------------------------------------

"""Usage: def_cut_pins.py TECH.lef IN.def PINS.txt OUT.def COVERED.txt

PINS.txt holds lines "NET keep|cut PIN LAYER x0 y0 x1 y1" (DEF units),
one for each shape of each pin of a changed net. For each net, the
wiring statements that lead from its cut pins towards the pins that it
keeps are removed, from the pin up to the first statement that the kept
pins need to stay joined, and a net that keeps one pin loses all of its
wiring. Every other statement stays as it is. OUT.def
is IN.def with those nets' wiring reduced, and a line for each net gives
the statements removed by layer. A cut pin that a remaining Metal1 or
Metal2 shape of its net still covers cannot take a new connection, and
COVERED.txt lists each such pin with its net.
"""

import re
import sys
from collections import defaultdict


def fail(message):
    print(f"def_cut_pins: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    with open(path) as handle:
        return handle.read()


# ----------------------------------------------------------------------
# Layers and vias
# ----------------------------------------------------------------------

def lef_layers(text):
    widths = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^\s*END \1\b", text, re.S | re.M):
        if re.search(r"TYPE\s+ROUTING", body):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
            if width:
                widths[name] = round(float(width.group(1)) * 1000)
    if "Metal2" not in widths:
        fail("no routing layer widths in the technology LEF")
    return widths


def lef_vias(text, widths):
    """Rectangles of each via on its routing layers, about its origin."""
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^\s*END \1\b", text, re.S | re.M | re.I):
        rects = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found and layer in widths:
                rects.append((layer, *[round(float(value) * 1000) for value in found.groups()]))
        vias[name] = rects
    return vias


def def_vias(text, widths, vias):
    found = re.search(r"^VIAS (\d+) ;\n(.*?)^END VIAS", text, re.S | re.M)
    if not found:
        return
    for block in re.findall(r"^\s*- .*?;", found.group(2), re.S | re.M):
        name = block.split()[1]
        rects = []
        for layer, *values in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            if layer in widths:
                rects.append((layer, *[int(value) for value in values]))
        if "+ VIARULE" in block:
            size = re.search(r"\+ CUTSIZE (\d+) (\d+)", block)
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", block)
            enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", block)
            spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", block)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", block)
            if not (size and layers and enclosure):
                fail(f"cannot read via {name}")
            rows, cols = (int(value) for value in rowcol.groups()) if rowcol else (1, 1)
            space_x, space_y = (int(value) for value in spacing.groups()) if spacing else (0, 0)
            cut_x = cols * int(size.group(1)) + (cols - 1) * space_x
            cut_y = rows * int(size.group(2)) + (rows - 1) * space_y
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in enclosure.groups())
            rects.append((layers.group(1), -cut_x // 2 - bottom_x, -cut_y // 2 - bottom_y,
                          cut_x // 2 + bottom_x, cut_y // 2 + bottom_y))
            rects.append((layers.group(3), -cut_x // 2 - top_x, -cut_y // 2 - top_y,
                          cut_x // 2 + top_x, cut_y // 2 + top_y))
        vias[name] = rects


# ----------------------------------------------------------------------
# Wiring statements
# ----------------------------------------------------------------------

def statements(routing):
    """Statements of a ROUTED part, each with its shapes on routing layers."""
    result = []
    for text in re.split(r"\s(?:\+ ROUTED|NEW)\s", " " + routing):
        if text.strip():
            result.append(text.strip())
    return result


def shapes(statement, widths, vias):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    if layer not in widths:
        fail(f"unknown layer in '{statement}'")
    width = widths[layer]
    points = []
    via = None
    rect = None
    index = 1
    while index < len(tokens):
        if tokens[index] == "(":
            close = tokens.index(")", index)
            points.append(tokens[index + 1:close])
            index = close + 1
        elif tokens[index] == "RECT":
            close = tokens.index(")", index)
            rect = [int(value) for value in tokens[index + 2:close]]
            index = close + 1
        else:
            via = tokens[index]
            index += 1
    coords = []
    for point in points:
        x = coords[-1][0] if point[0] == "*" else int(point[0])
        y = coords[-1][1] if point[1] == "*" else int(point[1])
        extension = int(point[2]) if len(point) > 2 else width // 2
        coords.append((x, y, extension))
    if rect:
        x, y, _ = coords[0]
        return [(layer, x + rect[0], y + rect[1], x + rect[2], y + rect[3])]
    if via:
        if via not in vias:
            fail(f"unknown via {via} in '{statement}'")
        x, y, _ = coords[0]
        return [(name, x + x0, y + y0, x + x1, y + y1) for name, x0, y0, x1, y1 in vias[via]]
    if len(coords) == 1:
        coords.append(coords[0])
    (x0, y0, e0), (x1, y1, e1) = coords[0], coords[-1]
    half = width // 2
    if y0 == y1:
        low, high = (x0, e0), (x1, e1)
        if x1 < x0:
            low, high = high, low
        return [(layer, low[0] - low[1], y0 - half, high[0] + high[1], y0 + half)]
    low, high = (y0, e0), (y1, e1)
    if y1 < y0:
        low, high = high, low
    return [(layer, x0 - half, low[0] - low[1], x0 + half, high[0] + high[1])]


# Cut layer of a via by its bottom routing layer
CUT_LAYERS = {"Metal1": "Via1", "Metal2": "Via2", "Metal3": "Via3", "Metal4": "Via4",
              "Metal5": "TopVia1", "TopMetal1": "TopVia2"}


def touch(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def touches(shapes_a, shapes_b):
    return any(touch(a, b) for a in shapes_a for b in shapes_b)


# ----------------------------------------------------------------------
# Branch cut
# ----------------------------------------------------------------------

def joined(nodes, edges, groups):
    """True if every group touches one component of the nodes."""
    if len(groups) < 2:
        return True
    seen = set()
    start = next((node for node in groups[0] if node in nodes), None)
    if start is None:
        return False
    stack = [start]
    while stack:
        node = stack.pop()
        if node in seen:
            continue
        seen.add(node)
        stack.extend(other for other in edges[node] if other in nodes and other not in seen)
    return all(any(node in seen for node in group) for group in groups)


def cut_net(name, routing, pins, widths, vias):
    items = statements(routing)
    geometry = [shapes(item, widths, vias) for item in items]
    edges = defaultdict(set)
    for first in range(len(items)):
        for second in range(first + 1, len(items)):
            if touches(geometry[first], geometry[second]):
                edges[first].add(second)
                edges[second].add(first)

    # Statements on each pin, by kind
    kept = []
    cut = []
    for (kind, pin), rects in sorted(pins.items()):
        on_pin = {index for index, found in enumerate(geometry) if touches(found, rects)}
        if kind == "keep":
            if not on_pin:
                fail(f"{name}: kept pin {pin} has no wire on it")
            kept.append(on_pin)
        else:
            cut.append((pin, on_pin))
    nodes = set(range(len(items)))
    if not joined(nodes, edges, kept):
        fail(f"{name}: the kept pins are not joined by the wiring before the cut")

    # A net left with one pin needs no wire, and a via kept on that pin
    # alone would break the minimum area of its landing.
    if len(kept) < 2:
        for pin, on_pin in cut:
            if not on_pin:
                fail(f"{name}: cut pin {pin} has no wire on it")
        return [], len(items), count_layers(items, geometry, nodes), []

    # From each cut pin outwards, a statement goes as long as the kept
    # pins stay joined without it and it lies on no kept pin.
    on_kept = set().union(*kept) if kept else set()
    removed = set()
    for pin, on_pin in cut:
        if not on_pin:
            fail(f"{name}: cut pin {pin} has no wire on it")
        queue = sorted(on_pin)
        while queue:
            index = queue.pop(0)
            if index in removed or index in on_kept:
                continue
            if not joined(nodes - removed - {index}, edges, kept):
                continue
            removed.add(index)
            queue.extend(sorted(edges[index] - removed))
    if not removed:
        fail(f"{name}: nothing to cut")

    # A patch stays with the via or wire end on its layer that it pads,
    # since the branch search reaches it from the removed side as well.
    points = set()
    for index in nodes - removed:
        if " RECT " in items[index]:
            continue
        layers = {shape[0] for shape in geometry[index]}
        points.update((layer, point) for point in statement_points(items[index]) for layer in layers)
    for index in sorted(removed):
        if " RECT " in items[index] and (items[index].split()[0], statement_points(items[index])[0]) in points:
            removed.discard(index)
    remaining = [item for index, item in enumerate(items) if index not in removed]
    covered = []
    for pin, _ in cut:
        rects = pins[("cut", pin)]
        for index in set(range(len(items))) - removed:
            if any(shape[0] in ("Metal1", "Metal2") and rect[1] < shape[3] and shape[1] < rect[3]
                   and rect[2] < shape[4] and shape[2] < rect[4] for shape in geometry[index] for rect in rects):
                covered.append(pin)
                break
    return remaining, len(removed), count_layers(items, geometry, removed), covered


def count_layers(items, geometry, indices):
    layers = defaultdict(int)
    for index in indices:
        layer = items[index].split()[0]
        layers[layer if len(geometry[index]) == 1 else CUT_LAYERS[layer]] += 1
    return dict(layers)


def statement_points(statement):
    """Points of a statement, with * filled from the point before."""
    result = []
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
        x = result[-1][0] if x == "*" else int(x)
        y = result[-1][1] if y == "*" else int(y)
        result.append((x, y))
    return result


def main():
    if len(sys.argv) != 6:
        fail(__doc__.strip())
    lef, source, pins_path, out, covered_path = sys.argv[1:]
    tech = read(lef)
    widths = lef_layers(tech)
    vias = lef_vias(tech, widths)
    text = read(source)
    def_vias(text, widths, vias)

    pins = defaultdict(lambda: defaultdict(list))
    for line in read(pins_path).splitlines():
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 8 or fields[1] not in ("keep", "cut"):
            fail(f"{pins_path}: cannot read '{line}'")
        net, kind, pin, layer = fields[:4]
        pins[net][(kind, pin)].append((layer, *[int(value) for value in fields[4:]]))
    if not pins:
        fail(f"{pins_path} names no net")

    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not nets:
        fail(f"{source} has no NETS section")
    done = set()
    blocks = []
    covered = []
    for block in re.findall(r"^\s*- .*?;\s*$\n?", nets.group(2), re.S | re.M):
        name = block.split()[1]
        if name in pins:
            head, _, routing = block.partition("+ ROUTED")
            if not routing:
                fail(f"{name} has no wiring")
            routing = routing.rstrip().rstrip(";").rstrip()
            properties = ""
            tail = re.search(r"\s(\+ (?:USE|WEIGHT|SOURCE|PROPERTY)\b.*)$", routing, re.S)
            if tail:
                properties = " " + tail.group(1)
                routing = routing[:tail.start()]
            remaining, count, layers, under = cut_net(name, "+ ROUTED " + routing, pins[name], widths, vias)
            covered.extend(f"{pin} {name}" for pin in under)
            print(f"def_cut_pins: {name} {count} statements cut " + " ".join(f"{key}:{value}" for key, value in sorted(layers.items())))
            if remaining:
                block = head.rstrip() + "\n      + ROUTED " + "\n      NEW ".join(remaining) + properties + " ;\n"
            else:
                block = head.rstrip() + properties + " ;\n"
            done.add(name)
        blocks.append(block)
    missing = set(pins) - done
    if missing:
        fail(f"{len(missing)} nets are not in {source}, first {sorted(missing)[0]}")
    with open(out, "w") as handle:
        handle.write(text[:nets.start(2)] + "".join(blocks) + text[nets.end(2):])
    with open(covered_path, "w") as handle:
        handle.write("".join(line + "\n" for line in covered))
    if covered:
        print(f"def_cut_pins: {len(covered)} cut pins stay covered by their net's wires, first {covered[0]}")


if __name__ == "__main__":
    main()
