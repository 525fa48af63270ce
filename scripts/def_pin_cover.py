#!/usr/bin/env python3
# ----------------------------------------------------------------------
# def_pin_cover.py: cover open pins with a held special net
# ----------------------------------------------------------------------

"""Usage: def_pin_cover.py IN.def COVERS.txt LAYER NET OUT.def

Writes a copy of IN.def with one more special net, NET, whose special
wiring is a rectangle on LAYER for each line (x0 y0 x1 y1, DEF units) of
COVERS.txt. In the held-net route the router keeps other nets off those
rectangles as off any held net. The net exists in the scratch session
only.
"""

import re
import sys


def fail(message):
    print(f"def_pin_cover: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 6:
        fail(__doc__)
    source, covers_path, layer, net, out = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    specials = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", text, re.S | re.M)
    if not specials:
        fail(f"{source} has no SPECIALNETS section")

    pieces = []
    with open(covers_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4:
                fail(f"{covers_path}: cannot read '{line.strip()}'")
            x0, y0, x1, y1 = (int(value) for value in fields)
            if x1 - x0 <= y1 - y0:
                middle = (x0 + x1) // 2
                pieces.append(f"{layer} {x1 - x0} ( {middle} {y0} 0 ) ( {middle} {y1} 0 )")
            else:
                middle = (y0 + y1) // 2
                pieces.append(f"{layer} {y1 - y0} ( {x0} {middle} 0 ) ( {x1} {middle} 0 )")
    if not pieces:
        fail(f"{covers_path} holds no rectangle")

    entry = f"    - {net}\n      + ROUTED " + "\n      NEW ".join(pieces) + "\n      + USE SIGNAL ;\n"
    count = int(specials.group(1)) + 1
    result = (text[:specials.start()] + f"SPECIALNETS {count} ;\n" + specials.group(2) + entry
              + "END SPECIALNETS\n" + text[specials.end():])
    with open(out, "w") as handle:
        handle.write(result)
    print(f"def_pin_cover: {len(pieces)} rectangles on {layer} as special net {net}")


if __name__ == "__main__":
    main()
