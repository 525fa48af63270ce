# ----------------------------------------------------------------------
# check_tm2_spacing.py: TM2.bR spacing of wide TopMetal2 lines
# ----------------------------------------------------------------------

import os
import sys

import odb

LAYER = "TopMetal2"
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

report_lines = []


def say(line):
    print(line)
    report_lines.append(line)


def finish(passed):
    say("tm2 spacing: " + ("PASS" if passed else "FAIL"))
    with open(os.environ["REPORT"], "w") as handle:
        handle.write("\n".join(report_lines) + "\n")
    # Exit through os._exit, because openroad -python turns sys.exit into
    # a traceback and status 1.
    sys.stdout.flush()
    os._exit(0 if passed else 1)


# ----------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------

path = os.environ.get("IN_DB", "")
if not os.path.isfile(path):
    say(f"FAIL  no database {path}")
    finish(False)

db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    say(f"FAIL  {path} holds no block")
    finish(False)
dbu = block.getDbUnitsPerMicron()
if block.getDataBase().getTech().findLayer(LAYER) is None:
    say(f"FAIL  the technology has no layer {LAYER}")
    finish(False)

# ----------------------------------------------------------------------
# TopMetal2 shapes
# ----------------------------------------------------------------------

# Shapes as (net, x1, y1, x2, y2, source) in database units. Blockages
# are left out, as they are not metal.
shapes = []

for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia() or wire.getTechLayer().getName() != LAYER:
                continue
            shapes.append((net.getName(), wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax(), "special"))

for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer() is not None and box.getTechLayer().getName() == LAYER:
                shapes.append((bterm.getNet().getName() if bterm.getNet() else bterm.getName(),
                               box.xMin(), box.yMin(), box.xMax(), box.yMax(), "pin"))

# Master shapes, moved to instance
for inst in block.getInsts():
    master = inst.getMaster()
    boxes = [box for box in master.getObstructions()]
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            boxes.extend(mpin.getGeometry())
    for box in boxes:
        if box.getTechLayer() is None or box.getTechLayer().getName() != LAYER:
            continue
        rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        inst.getTransform().apply(rect)
        shapes.append((inst.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), "master"))

# Signal wires on TopMetal2
signal_wires = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        # Opcodes that carry a layer
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
            layer = decoder.getLayer()
            if layer is not None and layer.getName() == LAYER:
                signal_wires += 1

# FAULT=1 adds, in this session only, a 10 um VDD line 3 um beside the
# first wide line, which must fail.
if os.environ.get("FAULT") == "1":
    wide = [shape for shape in shapes if min(shape[3] - shape[1], shape[4] - shape[2]) > WIDE_UM * dbu]
    if not wide:
        say("FAIL  FAULT=1 found no wide line to place a neighbour beside")
        finish(False)
    net, x1, y1, x2, y2, source = wide[0]
    gap = int(3.0 * dbu)
    if x2 - x1 >= y2 - y1:
        extra = ("VDD", x1, y2 + gap, x1 + 200 * dbu, y2 + gap + 10 * dbu, "fault")
    else:
        extra = ("VDD", x2 + gap, y1, x2 + gap + 10 * dbu, y1 + 200 * dbu, "fault")
    shapes.append(extra)
    say("note  FAULT=1: a 10 um VDD line 3 um beside %s at (%.2f, %.2f)" % (net, x1 / dbu, y1 / dbu))

say(f"database       {path}")
say(f"shapes         {len(shapes)} on {LAYER}, {signal_wires} signal wire segments")
if not shapes:
    say(f"FAIL  no {LAYER} shapes, so nothing was measured")
    finish(False)

# ----------------------------------------------------------------------
# Pairs
# ----------------------------------------------------------------------

# Pairs with a wide line. Touching shapes of one net form one line, and
# of two nets a short.
wide_count = 0
pairs = 0
closest = None
violations = []
for i, a in enumerate(shapes):
    a_wide = min(a[3] - a[1], a[4] - a[2]) > WIDE_UM * dbu
    wide_count += a_wide
    for b in shapes[i + 1:]:
        b_wide = min(b[3] - b[1], b[4] - b[2]) > WIDE_UM * dbu
        if not (a_wide or b_wide):
            continue
        run_x = min(a[3], b[3]) - max(a[1], b[1])
        run_y = min(a[4], b[4]) - max(a[2], b[2])
        if run_x > 0 and run_y <= 0:
            gap, run = -run_y, run_x
        elif run_y > 0 and run_x <= 0:
            gap, run = -run_x, run_y
        elif run_x > 0 and run_y > 0:
            gap, run = 0, max(run_x, run_y)
        else:
            continue
        if gap == 0:
            if a[0] != b[0]:
                violations.append((0.0, run / dbu, a, b, "short"))
            continue
        if run <= RUN_UM * dbu:
            continue
        pairs += 1
        if closest is None or gap < closest[0]:
            closest = (gap, a, b)
        if gap < SPACE_UM * dbu:
            violations.append((gap / dbu, run / dbu, a, b, "space"))


def where(shape):
    return "%s %s (%.2f, %.2f)-(%.2f, %.2f)" % (shape[0], shape[5], shape[1] / dbu, shape[2] / dbu,
                                                 shape[3] / dbu, shape[4] / dbu)


say(f"wide lines     {wide_count} wider than {WIDE_UM} um")
say(f"pairs          {pairs} with a wide line and over {RUN_UM} um side by side")
if closest is not None:
    say("closest        %.2f um (limit %.2f) between %s and %s" % (closest[0] / dbu, SPACE_UM, where(closest[1]),
                                                                   where(closest[2])))
for gap, run, a, b, kind in violations[:20]:
    say("FAIL  %s %.2f um over %.2f um: %s, %s" % (kind, gap, run, where(a), where(b)))
say(f"violations     {len(violations)}")
if pairs == 0 and wide_count == 0:
    say(f"FAIL  no wide {LAYER} line found, so the rule was never applied")
    finish(False)
finish(not violations)
