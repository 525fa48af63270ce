# ----------------------------------------------------------------------
# check_spares.py: spare clusters, ties, pin clearance and keep-outs
# ----------------------------------------------------------------------

import math
import os
import re
import sys
from collections import defaultdict

import odb

# One cluster, by kind without the sg13g2_ prefix
CLUSTER = {
    "inv_1":         2,
    "nand2_1":       2,
    "nor2_1":        2,
    "and2_1":        1,
    "or2_1":         1,
    "a21oi_1":       1,
    "a21o_1":        1,
    "o21ai_1":       1,
    "mux2_1":        1,
    "xor2_1":        1,
    "xnor2_1":       1,
    "sdfrbpq_1":     2,
    "buf_4":         1,
    "buf_8":         1,
    "dlygate4sd3_1": 1,
    "antennanp":     2,
}

REACH_UM      = 200.0
TIE_LOADS_MAX = 8
BIN_UM        = 10.0
SHOW          = 10
DIODE         = "antennanp"
TIE           = "tielo"
PIN_LAYER     = "Metal1"
COVER_LAYERS  = ("Metal1", "Metal2")
NOT_LOGIC     = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp", "sg13g2_tiehi", "sg13g2_tielo")
REGISTER_FILE = ("u_ahb/enable", "u_ahb/reverse", "u_ahb/encoder_errors", "u_ahb/link_errors")

# Names spare_cNN_KIND_X, tie cells spare_cNN_tielo_X driving spare_cNN_tie_X
SPARE_NAME = re.compile(r"^spare_c([0-9]{2})_([a-z0-9_]+)_([a-z]+)$")

report_lines = []
failures = []


def say(line):
    print(line)
    report_lines.append(line)


def rule(name, passed, detail, offenders=()):
    say("%-4s  %-9s %s" % ("ok" if passed else "FAIL", name, detail))
    for offender in list(offenders)[:SHOW]:
        say("      %-9s %s" % ("", offender))
    if len(offenders) > SHOW:
        say("      %-9s and %d more" % ("", len(offenders) - SHOW))
    if not passed:
        failures.append(name)


def finish():
    say("spares: " + ("FAIL (%s)" % ", ".join(failures) if failures else "PASS"))
    with open(os.environ["REPORT"], "w") as handle:
        handle.write("\n".join(report_lines) + "\n")
    # Exit through os._exit, because openroad -python turns sys.exit into
    # a traceback and status 1.
    sys.stdout.flush()
    os._exit(1 if failures else 0)


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def bins_of(box):
    for bx in range(box[0] // bin_size, box[2] // bin_size + 1):
        for by in range(box[1] // bin_size, box[3] // bin_size + 1):
            yield bx, by


def where(box):
    return "(%.2f, %.2f)-(%.2f, %.2f)" % tuple(value / dbu for value in box)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


# Clusters that hold every kind, as centres by kind and a bounding box
def complete_clusters(entries):
    members = defaultdict(lambda: defaultdict(list))
    for cluster, kind, index, inst in entries:
        members[cluster][kind].append(centre(inst))
    found = []
    for cluster in sorted(members):
        if any(kind not in members[cluster] for kind in CLUSTER):
            continue
        points = {kind: members[cluster][kind] for kind in CLUSTER}
        xs = [x for places in points.values() for x, y in places]
        ys = [y for places in points.values() for x, y in places]
        found.append((cluster, points, (min(xs), min(ys), max(xs), max(ys))))
    return found


# A cluster reaches a point as far as its farthest kind, taking the
# nearest spare of each kind, centre to centre. The box gives a lower
# bound.
def bound(x, y, box):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


def reach(x, y, points):
    return max(min(math.hypot(px - x, py - y) for px, py in places) for places in points.values())


# ----------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------

path = os.environ.get("IN_DB", "")
if not os.path.isfile(path):
    rule("database", False, "no database %s" % path)
    finish()

db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    rule("database", False, "%s holds no block" % path)
    finish()
dbu = block.getDbUnitsPerMicron()
bin_size = int(BIN_UM * dbu)
say("database  %s" % path)

# ----------------------------------------------------------------------
# Logic cells and spares
# ----------------------------------------------------------------------

# Logic cells are the top's standard cells less fill, decap, diodes, ties,
# taps and spares. Partitions and SRAMs are blocks, so they drop out.
logic = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() != "CORE" or inst.getName().startswith("spare_"):
        continue
    if master.getName().startswith(NOT_LOGIC) or "tap" in master.getName():
        continue
    logic.append((inst.getName(), centre(inst)))

spares = []
ties = []
misnamed = []
for inst in block.getInsts():
    name = inst.getName()
    if not name.startswith("spare_"):
        continue
    match = SPARE_NAME.match(name)
    if match is None:
        misnamed.append("%s does not read as spare_cNN_KIND_X" % name)
        continue
    cluster, kind, index = match.groups()
    if inst.getMaster().getName() != "sg13g2_" + kind:
        misnamed.append("%s is a %s" % (name, inst.getMaster().getName()))
        continue
    (ties if kind == TIE else spares).append((cluster, kind, index, inst))

if not spares:
    rule("spares", False, "no spare instance (spare_cNN_KIND_X) in the database")
    finish()

# Seeded faults, in this session only
fault = os.environ.get("FAULT", "")
if fault == "cluster":
    # Of the clusters that alone cover some logic cell, the one nearest
    # the CTRL register and the error counters
    registers = [centre(inst) for inst in block.getInsts() if inst.getName().startswith(REGISTER_FILE)]
    if not registers:
        rule("fault", False, "FAULT=cluster found no register of the AHB register file")
        finish()
    target = (sum(x for x, y in registers) / len(registers), sum(y for x, y in registers) / len(registers))
    candidates = complete_clusters(spares)
    alone = set()
    for name, (x, y) in logic:
        near = [cluster for cluster, points, box in candidates
                if bound(x, y, box) <= REACH_UM and reach(x, y, points) <= REACH_UM]
        if len(near) == 1:
            alone.add(near[0])
    if not alone:
        rule("fault", False, "FAULT=cluster found no cluster that alone covers a logic cell")
        finish()
    middle = {cluster: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for cluster, points, box in candidates}
    removed = min(alone, key=lambda cluster: math.dist(target, middle[cluster]))
    gone = [entry for entry in spares + ties if entry[0] == removed]
    for entry in gone:
        odb.dbInst.destroy(entry[3])
    spares = [entry for entry in spares if entry[0] != removed]
    ties = [entry for entry in ties if entry[0] != removed]
    say("note      FAULT=cluster: cluster %s at (%.1f, %.1f) removed (%d cells), %.1f um from the AHB register file"
        % (removed, *middle[removed], len(gone), math.dist(target, middle[removed])))
elif fault == "wire":
    # Metal2 across the first tied input pin, on the nearest logic cell's output net
    layer = db.getTech().findLayer("Metal2")
    victim = None
    for cluster, kind, index, inst in sorted(spares, key=lambda entry: entry[3].getName()):
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                victim = iterm
                break
        if victim is not None:
            break
    if victim is None:
        rule("fault", False, "FAULT=wire found no tied spare input")
        finish()
    box = [rect for layer, rect in victim.getGeometries() if layer.getName() == PIN_LAYER][0]
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    nets = []
    for inst in block.getInsts():
        if inst.getName().startswith("spare_") or inst.getMaster().getType() != "CORE":
            continue
        output = inst.getFirstOutput()
        if output is not None and output.getNet() is not None and output.getNet().getWire() is not None:
            nets.append((math.dist((x, y), (inst.getLocation()[0], inst.getLocation()[1])), output.getNet()))
    intruder = min(nets, key=lambda item: item[0])[1]
    encoder = odb.dbWireEncoder()
    encoder.append(intruder.getWire())
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, y - int(1.0 * dbu))
    encoder.addPoint(x, y + int(1.0 * dbu))
    encoder.end()
    say("note      FAULT=wire: Metal2 of net %s added across %s/%s at (%.2f, %.2f)"
        % (intruder.getName(), victim.getInst().getName(), victim.getMTerm().getName(), x / dbu, y / dbu))
elif fault:
    rule("fault", False, "unknown FAULT=%s" % fault)
    finish()

# Spares that a metal change has taken, from its list. Each must have
# left its ties, and the rules below judge the free spares alone.
used_names = set()
used_path = os.environ.get("USED_SPARES", "")
if used_path:
    if not os.path.isfile(used_path):
        rule("used", False, "no list of used spares %s" % used_path)
        finish()
    with open(used_path) as handle:
        used_names = {line.split()[0] for line in handle if line.strip()}
    if not used_names:
        rule("used", False, "%s names no spare" % used_path)
        finish()
    known = {inst.getName(): (cluster, inst) for cluster, kind, index, inst in spares}
    unused = []
    for name in sorted(used_names):
        if name not in known:
            unused.append("%s is not a spare of the database" % name)
            continue
        cluster, inst = known[name]
        nets = {iterm.getNet().getName() for iterm in inst.getITerms()
                if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")}
        if not any(not net.startswith("spare_c%s_tie_" % cluster) for net in nets):
            unused.append("%s is on no net of the design" % name)
    rule("used", not unused, "%d spares used, each on nets of the design" % len(used_names)
         if not unused else "%d of %d listed spares not in use" % (len(unused), len(used_names)), unused)
all_spares = spares
spares = [entry for entry in spares if entry[3].getName() not in used_names]

clusters = defaultdict(lambda: defaultdict(list))
for cluster, kind, index, inst in all_spares:
    clusters[cluster][kind].append(inst)
tie_count = defaultdict(int)
for cluster, kind, index, inst in ties:
    tie_count[cluster] += 1

say("spares    %d in %d clusters, %d of them used, %d tie cells"
    % (len(all_spares), len(clusters), len(used_names), len(ties)))

# Contents against the list
contents = list(misnamed)
for cluster in sorted(clusters):
    for kind, count in CLUSTER.items():
        held = len(clusters[cluster].get(kind, []))
        if held != count:
            contents.append("cluster %s holds %d %s, the list %d" % (cluster, held, kind, count))
    for kind in sorted(set(clusters[cluster]) - set(CLUSTER)):
        contents.append("cluster %s holds %s, which is not on the list" % (cluster, kind))
    if tie_count[cluster] == 0:
        contents.append("cluster %s has no tie cell" % cluster)
for cluster in sorted(set(tie_count) - set(clusters)):
    contents.append("tie cells of cluster %s, which has no spare" % cluster)
rule("clusters", not contents,
     "%d clusters of %d kinds and %d cells each" % (len(clusters), len(CLUSTER), sum(CLUSTER.values()))
     if not contents else "%d departures from the list" % len(contents), contents)

# ----------------------------------------------------------------------
# Reach of the logic
# ----------------------------------------------------------------------

complete = complete_clusters(spares)
far = []
worst = (0.0, None, None)
for name, (x, y) in logic:
    best = (math.inf, None)
    for cluster, points, box in complete:
        if bound(x, y, box) >= best[0]:
            continue
        distance = reach(x, y, points)
        if distance < best[0]:
            best = (distance, cluster)
    if best[0] > worst[0]:
        worst = (best[0], name, best[1])
    if best[0] > REACH_UM:
        far.append((best[0], "%s at (%.1f, %.1f), %.1f um" % (name, x, y, best[0])))

far.sort(reverse=True)
if not logic or not complete:
    rule("cover", False, "%d logic cells, %d complete clusters, nothing to judge" % (len(logic), len(complete)))
else:
    figures = "worst %.1f um (%s, cluster %s)" % worst if worst[1] else "worst 0.0 um"
    # With spares used, the clusters that gave one up are no longer
    # complete, so the reach rule of the placement is reported and not
    # judged.
    if used_names:
        say("skip  %-9s not judged with spares used: %d of %d logic cells beyond %.0f um of one of %d complete"
            " clusters of free spares, %s" % ("cover", len(far), len(logic), REACH_UM, len(complete), figures))
    else:
        rule("cover", not far,
             "%d of %d logic cells beyond %.0f um of a complete cluster, %s"
             % (len(far), len(logic), REACH_UM, figures) if far else
             "%d logic cells within %.0f um of one of %d complete clusters, %s"
             % (len(logic), REACH_UM, len(complete), figures),
             [text for distance, text in far])

# ----------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------

# Every spare input except a diode's sits on a tie net of its own
# cluster, and every spare output is open. A diode has no gate, so its
# pin stays open.
tie_offenders = []
tied_inputs = 0
open_diodes = 0
for cluster, kind, index, inst in spares:
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = "%s/%s" % (inst.getName(), iterm.getMTerm().getName())
        net = iterm.getNet()
        if kind == DIODE:
            if net is None:
                open_diodes += 1
            else:
                tie_offenders.append("%s is on net %s, a spare diode stays open" % (pin, net.getName()))
            continue
        if iterm.getIoType() != "INPUT":
            if net is not None:
                tie_offenders.append("%s is on net %s, a spare output stays open" % (pin, net.getName()))
            continue
        if net is None:
            tie_offenders.append("%s is open" % pin)
            continue
        drivers = [other.getInst().getName() for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].startswith("spare_c%s_%s_" % (cluster, TIE)):
            tie_offenders.append("%s is on net %s, driven by %s"
                                 % (pin, net.getName(), ", ".join(drivers) or "nothing"))
            continue
        tied_inputs += 1

most_loads = 0
for cluster, kind, index, inst in ties:
    output = inst.getFirstOutput()
    net = output.getNet() if output is not None else None
    if net is None:
        tie_offenders.append("%s drives no net" % inst.getName())
        continue
    if net.getName() != "spare_c%s_tie_%s" % (cluster, index):
        tie_offenders.append("%s drives net %s, not spare_c%s_tie_%s"
                             % (inst.getName(), net.getName(), cluster, index))
    loads = [other for other in net.getITerms() if other.getInst() != inst]
    most_loads = max(most_loads, len(loads))
    if len(loads) > TIE_LOADS_MAX:
        tie_offenders.append("%s drives %d loads" % (inst.getName(), len(loads)))
    for other in loads:
        if not other.getInst().getName().startswith("spare_c%s_" % cluster):
            tie_offenders.append("%s drives %s/%s" % (inst.getName(), other.getInst().getName(),
                                                       other.getMTerm().getName()))
    if net.getBTerms():
        tie_offenders.append("%s drives a port" % inst.getName())

if not tied_inputs or not ties:
    rule("ties", False, "%d tied inputs and %d tie cells, nothing to judge" % (tied_inputs, len(ties)), tie_offenders)
else:
    figures = "%d spare inputs tied by %d tie cells, at most %d loads each (limit %d), %d diode pins open" \
        % (tied_inputs, len(ties), most_loads, TIE_LOADS_MAX, open_diodes)
    rule("ties", not tie_offenders, "%d faults, %s" % (len(tie_offenders), figures) if tie_offenders else
         figures + ", outputs open", tie_offenders)

# ----------------------------------------------------------------------
# Pin clearance
# ----------------------------------------------------------------------

# Metal1 pin shapes of every spare and tie cell, binned. An open pin has
# no net of its own, so any shape over it counts.
pins = defaultdict(list)
pin_count = 0
for cluster, kind, index, inst in spares + ties:
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        own = iterm.getNet().getName() if iterm.getNet() is not None else None
        label = "%s/%s" % (inst.getName(), iterm.getMTerm().getName())
        pin_count += 1
        for layer, rect in iterm.getGeometries():
            if layer.getName() != PIN_LAYER:
                continue
            box = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            for key in bins_of(box):
                pins[key].append((box, label, own))

covered = {}
examined = 0


def judge(net_name, layer, box, source):
    global examined
    examined += 1
    for key in bins_of(box):
        for pin_box, label, own in pins.get(key, ()):
            if own != net_name and (label, net_name) not in covered and overlaps(pin_box, box):
                covered[(label, net_name)] = "%s under %s %s of net %s at %s" % (label, layer, source, net_name,
                                                                                where(box))


def via_shapes(net_name, via, x, y, source):
    for shape in via.getBoxes():
        layer = shape.getTechLayer()
        if layer is not None and layer.getName() in COVER_LAYERS:
            judge(net_name, layer.getName(), (x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax()),
                  source)


# Routed wires. The path iterator leaves out patches (RECT), and the
# Python decoder cannot return their offsets, so each patch takes its
# offsets from the wire's raw opcodes (RECT then three operands) and its
# layer and origin from the decoder. The two counts must agree.
RAW_RECT = 14
walker = odb.dbWirePathItr()
wire_path = odb.dbWirePath()
segment = odb.dbWirePathShape()
decoder = odb.dbWireDecoder()
patches = 0
unread = []
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    walker.begin(wire)
    while walker.getNextPath(wire_path):
        while walker.getNextShape(segment):
            shape = segment.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                via_shapes(net.getName(), via, segment.point.getX(), segment.point.getY(), "via")
            elif shape.getTechLayer().getName() in COVER_LAYERS:
                judge(net.getName(), shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(),
                                                                      shape.yMax()), "wire")

    offsets = [[wire.getData(index + step) for step in range(4)]
               for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == RAW_RECT]
    if not offsets:
        continue
    decoder.begin(wire)
    found = 0
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()
        elif opcode == odb.dbWireDecoder.RECT and found < len(offsets) and point is not None:
            x1, y1, x2, y2 = offsets[found]
            found += 1
            layer = decoder.getLayer().getName()
            if layer in COVER_LAYERS:
                judge(net.getName(), layer, (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2), "patch")
        elif opcode == odb.dbWireDecoder.RECT:
            found = -1
            break
    patches += max(found, 0)
    if found != len(offsets):
        unread.append("net %s: %d patches in the wire, %d decoded" % (net.getName(), len(offsets), found))

# Special wires
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                via = shape.getTechVia() or shape.getBlockVia()
                x, y = shape.getViaXY()
                via_shapes(net.getName(), via, x, y, "special via")
            elif shape.getTechLayer().getName() in COVER_LAYERS:
                judge(net.getName(), shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(),
                                                                      shape.yMax()), "special wire")

if not pins:
    rule("pins", False, "no %s pin shape on a spare or tie cell, nothing to judge" % PIN_LAYER)
elif unread:
    rule("pins", False, "%d nets with patches that could not be read" % len(unread), unread)
else:
    shapes = "%d shapes, %d of them patches" % (examined, patches)
    if covered:
        detail = "%d of %d signal pins under another net's %s or %s (%s)" \
            % (len({label for label, net in covered}), pin_count, *COVER_LAYERS, shapes)
    else:
        detail = "%d signal pins of %d spares and %d tie cells clear of other nets' %s and %s (%s)" \
            % (pin_count, len(spares), len(ties), *COVER_LAYERS, shapes)
    rule("pins", not covered, detail, [covered[key] for key in sorted(covered)])

# ----------------------------------------------------------------------
# Fences and keep-outs
# ----------------------------------------------------------------------

# Fences are the regions, keep-outs the placement blockages and the boxes
# of the partitions and SRAMs.
keepouts = []
for region in block.getRegions():
    for boundary in region.getBoundaries():
        keepouts.append(("fence " + region.getName(),
                         (boundary.xMin(), boundary.yMin(), boundary.xMax(), boundary.yMax())))
for blockage in block.getBlockages():
    box = blockage.getBBox()
    keepouts.append(("placement blockage", (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        keepouts.append((inst.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        if inst.getHalo() is not None:
            halo = inst.getTransformedHalo()
            keepouts.append((inst.getName() + " halo", (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())))

inside = []
for cluster, kind, index, inst in all_spares + ties:
    box = inst.getBBox()
    box = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if not inst.isPlaced():
        inside.append("%s is not placed" % inst.getName())
        continue
    for name, keepout in keepouts:
        if overlaps(box, keepout):
            inside.append("%s %s inside %s %s" % (inst.getName(), where(box), name, where(keepout)))

if not keepouts:
    rule("keepout", False, "no fence, blockage or block found, nothing to judge")
else:
    rule("keepout", not inside,
         "%d spare and tie cells inside a fence or keep-out" % len(inside) if inside else
         "%d spare and tie cells outside %d fences and keep-outs" % (len(all_spares) + len(ties), len(keepouts)),
         inside)

finish()
