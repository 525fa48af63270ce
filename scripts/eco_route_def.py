#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_route_def.py: held-net DEF for the ECO route
# ----------------------------------------------------------------------

"""Usage: eco_route_def.py TECH.lef IN.def NETS.txt OUT.def

Writes a copy of IN.def in which every routed signal net that NETS.txt
does not list becomes a special net whose wires are special wires of
the same shapes, and the listed nets lose their wires, so that the
router routes the listed nets alone.
"""

import re
import sys


def fail(message):
    print(f"eco_route_def: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    with open(path) as handle:
        return handle.read()


def section(text, name):
    found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not found:
        fail(f"no {name} section")
    return found


def entries(body):
    """Net entries of a NETS or SPECIALNETS body, in order, by name."""
    result = []
    for block in re.findall(r"^\s*- .*?;\s*$", body, re.S | re.M):
        name = block.split()[1]
        result.append((name, block))
    return result


def listed(path):
    names = [line.strip() for line in read(path).splitlines() if line.strip()]
    if not names:
        fail(f"{path} lists no net")
    return names


def widths(lef):
    result = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^\s*END \1\b", read(lef), re.S | re.M):
        if re.search(r"TYPE\s+ROUTING", body):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
            if width:
                result[name] = round(float(width.group(1)) * 1000)
    if "Metal2" not in result:
        fail(f"no routing layer widths in {lef}")
    return result


# ----------------------------------------------------------------------
# Held nets as special wiring
# ----------------------------------------------------------------------

def special_routing(routing, layer_width):
    """Special wiring of the same shapes as a regular net's ROUTED part."""
    pieces = []
    for statement in re.split(r"\s(?:\+ ROUTED|NEW)\s", " " + routing):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in layer_width:
            fail(f"unknown layer {layer} in '{statement.strip()}'")
        width = layer_width[layer]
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
        # Coordinates, with * for the previous value
        coords = []
        for point in points:
            x = coords[-1][0] if point[0] == "*" else int(point[0])
            y = coords[-1][1] if point[1] == "*" else int(point[1])
            extension = int(point[2]) if len(point) > 2 else width // 2
            coords.append((x, y, extension))
        if rect:
            x, y, _ = coords[0]
            x0, y0, x1, y1 = x + rect[0], y + rect[1], x + rect[2], y + rect[3]
            if x1 - x0 <= y1 - y0:
                middle = (x0 + x1) // 2
                pieces.append(f"{layer} {x1 - x0} ( {middle} {y0} 0 ) ( {middle} {y1} 0 )")
            else:
                middle = (y0 + y1) // 2
                pieces.append(f"{layer} {y1 - y0} ( {x0} {middle} 0 ) ( {x1} {middle} 0 )")
        elif via:
            x, y, _ = coords[0]
            pieces.append(f"{layer} 0 ( {x} {y} ) {via}")
        elif len(coords) == 2:
            (x0, y0, e0), (x1, y1, e1) = coords
            pieces.append(f"{layer} {width} ( {x0} {y0} {e0} ) ( {x1} {y1} {e1} )")
        elif len(coords) == 1:
            x, y, extension = coords[0]
            pieces.append(f"{layer} {width} ( {x} {y} {extension} ) ( {x} {y} {extension} )")
        else:
            fail(f"cannot read '{statement.strip()}'")
    return "\n      + ROUTED " + "\n      NEW ".join(pieces)


def hold(lef, path, nets_path, out):
    text = read(path)
    layer_width = widths(lef)
    changed = set(listed(nets_path))
    nets = section(text, "NETS")
    specials = section(text, "SPECIALNETS")
    kept = []
    moved = []
    seen = set()
    for name, block in entries(nets.group(2)):
        head, _, routing = block.partition("+ ROUTED")
        head = head.rstrip().rstrip(";").rstrip()
        routing = routing.rstrip().rstrip(";").rstrip()
        if name in changed:
            seen.add(name)
            kept.append(head + " ;")
        elif routing and "USE POWER" not in head and "USE GROUND" not in head:
            moved.append(head + special_routing("+ ROUTED " + routing, layer_width) + " ;")
        else:
            kept.append(block.rstrip())
    missing = changed - seen
    if missing:
        fail(f"{len(missing)} listed nets are not in {path}, first {sorted(missing)[0]}")
    special_body = specials.group(2).rstrip("\n") + "\n" + "\n".join(moved) + "\n"
    special_count = int(specials.group(1)) + len(moved)
    result = (text[:specials.start()] + f"SPECIALNETS {special_count} ;\n" + special_body + "END SPECIALNETS\n"
              + text[specials.end():nets.start()] + f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS\n"
              + text[nets.end():])
    if specials.start() > nets.start():
        fail("SPECIALNETS after NETS is not handled")
    with open(out, "w") as handle:
        handle.write(result)
    print(f"eco_route_def: {len(moved)} nets held as special wiring, {len(seen)} nets to route")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        fail(__doc__.strip())
    hold(*sys.argv[1:])
