#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_views.py: partition abstract against its layout and timing views
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys
from decimal import Decimal, InvalidOperation

import klayout.db as kdb


class ViewError(Exception):
    pass


report_lines = []
failures = 0


def result(name, ok, detail):
    global failures
    label = "note" if ok == "note" else ("ok" if ok else "FAIL")
    line = f"{label:<4}  {name:<26} {detail}"
    print(line)
    report_lines.append(line)
    if ok != "note" and not ok:
        failures += 1


def listing(items, limit=5):
    items = sorted(items)
    shown = ", ".join(str(item) for item in items[:limit])
    return shown + (f" and {len(items) - limit} more" if len(items) > limit else "")


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

LEF_TOKEN = re.compile(r'"[^"]*"|#.*|;|[^\s;]+')


class LefTokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                for token in LEF_TOKEN.findall(line):
                    if not token.startswith("#"):
                        self.items.append((token, number))
        self.index = 0

    def more(self):
        return self.index < len(self.items)

    def line(self):
        return self.items[min(self.index, len(self.items) - 1)][1] if self.items else 0

    def next(self):
        if not self.more():
            raise ViewError(f"{self.path}: ends inside a statement or block")
        token = self.items[self.index][0]
        self.index += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def fail(self, text):
        raise ViewError(f"{self.path}:{self.line()}: {text}")


# Statements read past
LEF_PIN_SKIPPED = ("SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN")
LEF_MACRO_SKIPPED = ("CLASS", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE", "FIXEDMASK")


def lef_shapes(tokens):
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return shapes
        if word == "LAYER":
            layer = tokens.statement()[0]
        elif word == "RECT":
            values = tokens.statement()
            if values[:1] == ["MASK"]:
                values = values[2:]
            if layer is None or len(values) != 4:
                tokens.fail("RECT without a layer or with other than four values")
            shapes.append((layer, values))
        elif word == "CLASS":
            tokens.statement()
        else:
            tokens.fail(f"{word} is not read by this check (only LAYER and RECT)")


def lef_pin(tokens, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                tokens.fail(f"PIN {name} ends under another name")
            return pin
        if word == "DIRECTION":
            pin["direction"] = " ".join(tokens.statement())
        elif word == "USE":
            pin["use"] = tokens.statement()[0]
        elif word == "PORT":
            pin["shapes"].extend(lef_shapes(tokens))
        elif word in LEF_PIN_SKIPPED or word.startswith("ANTENNA"):
            tokens.statement()
        else:
            tokens.fail(f"unknown statement {word} in PIN {name}")


def lef_macro(tokens, name):
    macro = {"name": name, "foreign": None, "origin": ["0", "0"], "size": None, "pins": {}, "obs": []}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                tokens.fail(f"MACRO {name} ends under another name")
            return macro
        if word == "FOREIGN":
            macro["foreign"] = tokens.statement()
        elif word == "ORIGIN":
            macro["origin"] = tokens.statement()
        elif word == "SIZE":
            values = tokens.statement()
            if len(values) != 3 or values[1] != "BY":
                tokens.fail("SIZE is not 'SIZE w BY h'")
            macro["size"] = [values[0], values[2]]
        elif word == "PIN":
            pin_name = tokens.next()
            if pin_name in macro["pins"]:
                tokens.fail(f"PIN {pin_name} given twice")
            macro["pins"][pin_name] = lef_pin(tokens, pin_name)
        elif word == "OBS":
            macro["obs"].extend(lef_shapes(tokens))
        elif word in LEF_MACRO_SKIPPED:
            tokens.statement()
        else:
            tokens.fail(f"unknown statement {word} in MACRO {name}")


def read_lef(path):
    tokens = LefTokens(path)
    macros = {}
    units = None
    ended = False
    while tokens.more():
        if ended:
            tokens.fail("text after END LIBRARY")
        word = tokens.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
            tokens.statement()
        elif word == "UNITS":
            while True:
                unit = tokens.next()
                if unit == "END":
                    if tokens.next() != "UNITS":
                        tokens.fail("UNITS ends under another name")
                    break
                values = tokens.statement()
                if unit == "DATABASE" and values[:1] == ["MICRONS"]:
                    units = values[1]
        elif word == "PROPERTYDEFINITIONS":
            while tokens.next() != "END":
                tokens.statement()
            tokens.next()
        elif word == "MACRO":
            name = tokens.next()
            macros[name] = lef_macro(tokens, name)
        elif word == "END":
            if tokens.next() != "LIBRARY":
                tokens.fail("END outside a block")
            ended = True
        else:
            tokens.fail(f"unknown statement {word}")
    if not ended:
        raise ViewError(f"{path}: no END LIBRARY, the file is cut short")
    return macros, units


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = []
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            raise ViewError(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token[1:-1] if token.startswith('"') else token, line, token.startswith('"')))
        line += token.count("\n")
        position = match.end()
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(path)
    index = 0

    def fail(text):
        line = tokens[min(index, len(tokens) - 1)][1] if tokens else 0
        raise ViewError(f"{path}:{line}: {text}")

    def take():
        nonlocal index
        if index >= len(tokens):
            fail("the file ends inside a group")
        index += 1
        return tokens[index - 1]

    def peek():
        return tokens[index][0] if index < len(tokens) and not tokens[index][2] else None

    def body(group):
        while True:
            name, _, quoted = take()
            if name == "}" and not quoted:
                return
            if quoted or name in "(){}:;,":
                fail(f"a statement starts with {name!r}")
            mark = take()[0]
            if mark == ":":
                value = take()
                group.attributes[name] = value[0]
                if peek() == ";":
                    take()
            elif mark == "(":
                args = []
                while True:
                    token, _, quoted = take()
                    if token == ")" and not quoted:
                        break
                    if token != "," or quoted:
                        args.append(token)
                if peek() == "{":
                    take()
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    group.complex.append((name, args))
                    if peek() == ";":
                        take()
            else:
                fail(f"{name} is followed by {mark!r}, not ':' or '('")

    name = take()[0]
    if name != "library" or take()[0] != "(":
        fail("the file does not start with library (")
    args = []
    while peek() != ")":
        token = take()[0]
        if token != ",":
            args.append(token)
    take()
    if take()[0] != "{":
        fail("library has no body")
    library = Group("library", args)
    body(library)
    if index != len(tokens):
        fail("text after the library group")
    return library


def scalar_values(group, kind):
    tables = group.children(kind)
    if len(tables) != 1:
        return None
    values = [args for name, args in tables[0].complex if name == "values"]
    if len(values) != 1 or len(values[0]) != 1:
        return None
    try:
        return [float(value) for value in values[0][0].replace(",", " ").split()]
    except ValueError:
        return None


def liberty_pins(library, cell_name):
    cells = [cell for cell in library.children("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise ViewError(f"{len(cells)} cells named {cell_name}")
    cell = cells[0]
    types = {group.args[0]: group for group in library.children("type") if group.args}

    scalars = {}
    buses = {}
    clocks = {}
    members = {}
    for pin in cell.children("pin"):
        scalars[pin.args[0]] = pin.attributes.get("direction")
        members[pin.args[0]] = pin
    for bus in cell.children("bus"):
        name = bus.args[0]
        bus_type = types.get(bus.attributes.get("bus_type"))
        if bus_type is None:
            raise ViewError(f"bus {name} has no type group")
        try:
            width = int(bus_type.attributes["bit_width"])
            bits = {int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"])}
        except (KeyError, ValueError):
            raise ViewError(f"type {bus_type.args[0]} lacks bit_width, bit_from or bit_to")
        indices = set()
        for pin in bus.children("pin"):
            match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin.args[0])
            if match is None:
                raise ViewError(f"bus {name} holds pin {pin.args[0]}")
            if pin.attributes.get("direction", bus.attributes.get("direction")) != bus.attributes.get("direction"):
                raise ViewError(f"{pin.args[0]} and its bus differ in direction")
            indices.add(int(match.group(1)))
            members[pin.args[0]] = pin
        if indices != set(range(min(bits), max(bits) + 1)) or len(indices) != width:
            raise ViewError(f"bus {name} holds bits {listing(indices)} against width {width}")
        buses[name] = (bus.attributes.get("direction"), width, max(bits), min(bits))

    # write_timing_model gives the clock pin its earliest and latest sink
    # as min and max clock tree path arcs.
    for name, pin in members.items():
        if pin.attributes.get("clock") != "true":
            continue
        delays = {}
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                rise = scalar_values(timing, "cell_rise")
                fall = scalar_values(timing, "cell_fall")
                if rise is None or fall is None or len(rise) != 1 or len(fall) != 1:
                    raise ViewError(f"{kind} of {name} has no scalar cell_rise and cell_fall")
                delays[kind] = (rise[0], fall[0])
        clocks[name] = delays

    supplies = {group.args[0] for group in cell.children("pg_pin")}
    return scalars, buses, clocks, supplies


# ----------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------

def read_map(path):
    pin_layers = {}
    label_layers = {}
    drawn_layers = {}
    boundary = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                raise ViewError(f"{path}:{number}: unreadable line {line!r}")
            name, purposes, layer, datatype = fields[0], set(fields[1].split(",")), int(fields[2]), int(fields[3])
            if name == "NAME":
                if fields[1].endswith("/PIN"):
                    label_layers[fields[1][:-4]] = (layer, datatype)
            elif name == "DIEAREA":
                boundary = (layer, datatype)
            elif purposes == {"PIN", "LEFPIN"}:
                pin_layers[name] = (layer, datatype)
            elif "NET" in purposes:
                drawn_layers[name] = (layer, datatype)
    if boundary is None or not pin_layers:
        raise ViewError(f"{path} gives no DIEAREA or no pin layers")
    return pin_layers, label_layers, drawn_layers, boundary


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "OUTPUT TRISTATE": "output", "INOUT": "inout"}


def to_dbu(value, scale):
    try:
        units = Decimal(value) * scale
    except InvalidOperation:
        raise ViewError(f"{value} is not a number")
    if units != units.to_integral_value():
        raise ViewError(f"{value} um is off the layout's database grid")
    return int(units)


def rect_dbu(values, scale):
    x1, y1, x2, y2 = (to_dbu(value, scale) for value in values)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def check_layout(macro, layout, cell_name, layer_map, supply_layer):
    pin_layers, label_layers, drawn_layers, boundary = layer_map
    scale = Decimal(1) / Decimal(str(layout.dbu))
    if scale != scale.to_integral_value():
        raise ViewError(f"layout database unit {layout.dbu} um is not a whole fraction of a micron")

    tops = [cell.name for cell in layout.top_cells()]
    result("gds top cell", tops == [cell_name], f"top cells: {', '.join(tops) or 'none'}")
    top = layout.cell(cell_name)
    if top is None:
        raise ViewError(f"the layout has no cell {cell_name}")

    # Outline
    foreign = macro["foreign"] or []
    result("foreign", foreign[:1] == [cell_name] and all(Decimal(v) == 0 for v in foreign[1:3]),
           "FOREIGN " + " ".join(foreign))
    origin = [Decimal(value) for value in macro["origin"]]
    if origin != [0, 0]:
        raise ViewError(f"ORIGIN {' '.join(macro['origin'])} is not read by this check")
    if macro["size"] is None:
        raise ViewError("the LEF gives no SIZE")
    outline = (0, 0, to_dbu(macro["size"][0], scale), to_dbu(macro["size"][1], scale))
    boundary_index = layout.find_layer(*boundary)
    boxes = []
    if boundary_index is not None:
        boxes = [shape.bbox() for shape in top.shapes(boundary_index).each()]
    found = [(box.left, box.bottom, box.right, box.top) for box in boxes]
    result("outline", found == [outline],
           f"LEF SIZE {macro['size'][0]} x {macro['size'][1]} um, GDS boundary {boundary[0]}/{boundary[1]}: "
           + (listing(found) if found else "no shape"))
    box = top.dbbox()
    result("bounding box", "note", f"GDS bounding box {box} um, while the outline is read from the boundary layer")

    # Pin shapes
    lef_rects = {}
    for name, pin in macro["pins"].items():
        for layer, values in pin["shapes"]:
            if layer not in pin_layers:
                raise ViewError(f"pin {name} is on {layer}, which the layer map does not know")
            lef_rects.setdefault((layer, rect_dbu(values, scale)), set()).add(name)

    gds_rects = set()
    labels = []
    odd_shapes = []
    for layer, (number, datatype) in pin_layers.items():
        index = layout.find_layer(number, datatype)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.append((layer, shape.text_string, shape.text_pos.x, shape.text_pos.y))
                    continue
                polygon = shape.polygon if not shape.is_box() else None
                if polygon is not None and not polygon.is_box():
                    odd_shapes.append(f"{layer} {shape}")
                    continue
                bbox = shape.bbox()
                gds_rects.add((layer, (bbox.left, bbox.bottom, bbox.right, bbox.top)))
        if layer in label_layers:
            index = layout.find_layer(*label_layers[layer])
            if index is not None:
                for shape in top.shapes(index).each():
                    if shape.is_text():
                        labels.append((layer, shape.text_string, shape.text_pos.x, shape.text_pos.y))

    missing = [f"{'/'.join(sorted(lef_rects[key]))} {key[0]} {key[1]}" for key in lef_rects if key not in gds_rects]
    extra = [f"{key[0]} {key[1]}" for key in gds_rects if key not in lef_rects]
    result("pin shapes", not missing and not extra and not odd_shapes,
           f"{len(lef_rects)} LEF pin rectangles, {len(gds_rects)} GDS pin shapes"
           + (f"; not in the GDS: {listing(missing)}" if missing else "")
           + (f"; not in the LEF: {listing(extra)}" if extra else "")
           + (f"; not rectangles: {listing(odd_shapes)}" if odd_shapes else ""))

    # Labels inside their own pins
    def inside(layer, x, y, name):
        return any(layer == rect_layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                   for (rect_layer, rect), names in lef_rects.items() if name in names)

    stray = [f"{text} on {layer} at ({x}, {y})" for layer, text, x, y in labels if not inside(layer, x, y, text)]
    labelled = {text for layer, text, x, y in labels if inside(layer, x, y, text)}
    unlabelled = [name for name in macro["pins"] if name not in labelled]
    result("pin labels", not stray and not unlabelled,
           f"{len(labels)} GDS labels for {len(macro['pins'])} LEF pins"
           + (f"; outside their pin: {listing(stray)}" if stray else "")
           + (f"; pins without a label: {listing(unlabelled)}" if unlabelled else ""))

    # Supply pins
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    wrong = [name for name, pin in supplies.items()
             if not pin["shapes"] or any(layer != supply_layer for layer, _ in pin["shapes"])]
    uses = {pin["use"] for pin in supplies.values()}
    described = [f"{name} ({pin['use'].lower()}, {len(pin['shapes'])} shapes)" for name, pin in sorted(supplies.items())]
    result("supply pins", not wrong and uses == {"POWER", "GROUND"},
           f"{', '.join(described) or 'none'} on {supply_layer}"
           + (f"; elsewhere or without shapes: {listing(wrong)}" if wrong else ""))

    # Drawn layers all obstructed
    blocked = {layer for layer, _ in macro["obs"]}
    unknown = blocked - set(drawn_layers)
    drawn = set()
    for layer, (number, datatype) in drawn_layers.items():
        index = layout.find_layer(number, datatype)
        if index is not None and not top.bbox(index).empty():
            drawn.add(layer)
    open_layers = drawn - blocked
    outside = []
    for layer, values in macro["obs"]:
        x1, y1, x2, y2 = rect_dbu(values, scale)
        if x1 < 0 or y1 < 0 or x2 > outline[2] or y2 > outline[3]:
            outside.append(f"{layer} {' '.join(values)}")
    result("obstructions", not open_layers and not unknown and not outside,
           f"LEF blocks {', '.join(sorted(blocked))}; GDS draws {', '.join(sorted(drawn))}"
           + (f"; drawn but not blocked: {', '.join(sorted(open_layers))}" if open_layers else "")
           + (f"; unknown layers: {', '.join(sorted(unknown))}" if unknown else "")
           + (f"; past the outline: {listing(outside)}" if outside else ""))


def lef_signals(macro):
    scalars = {}
    buses = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        direction = DIRECTIONS.get(pin["direction"])
        if direction is None:
            raise ViewError(f"pin {name} has direction {pin['direction']}")
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), {})[int(match.group(2))] = direction
        else:
            scalars[name] = direction
    summary = {}
    for name, bits in buses.items():
        directions = set(bits.values())
        if len(directions) != 1:
            raise ViewError(f"bus {name} mixes directions {listing(directions)}")
        summary[name] = (directions.pop(), len(bits), max(bits), min(bits))
        if set(bits) != set(range(min(bits), max(bits) + 1)):
            raise ViewError(f"bus {name} has gaps: {listing(bits)}")
    return scalars, summary


def bus_text(bus):
    return f"{bus[0]} [{bus[2]}:{bus[3]}]" if bus else "none"


def check_liberty(path, library, macro, cell_name):
    label = os.path.basename(path)
    scalars, buses, clocks, supplies = liberty_pins(library, cell_name)
    lef_scalars, lef_buses = lef_signals(macro)

    differences = []
    for name in sorted(set(lef_scalars) | set(scalars)):
        if lef_scalars.get(name) != scalars.get(name):
            differences.append(f"{name} LEF {lef_scalars.get(name) or 'none'} Liberty {scalars.get(name) or 'none'}")
    for name in sorted(set(lef_buses) | set(buses)):
        if lef_buses.get(name) != buses.get(name):
            differences.append(f"{name} LEF {bus_text(lef_buses.get(name))} Liberty {bus_text(buses.get(name))}")
    result(f"pins {label}", not differences,
           f"{len(scalars)} pins and {len(buses)} buses of {sum(bus[1] for bus in buses.values())} bits"
           + (f"; differ: {listing(differences)}" if differences else " agree with the LEF in name, direction and width"))

    lef_supplies = {name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if supplies:
        result(f"supplies {label}", supplies == lef_supplies,
               f"pg_pin {listing(supplies)} against LEF {listing(lef_supplies)}")
    else:
        result(f"supplies {label}", "note", "no pg_pin groups, so the LEF's supply pins are not compared")

    # Clock pin insertion delay
    corner = f"{library.attributes.get('nom_voltage', '?')} V, {library.attributes.get('nom_temperature', '?')} C"
    if not clocks:
        result(f"clock {label}", False, "no pin has clock : true")
    for name, delays in sorted(clocks.items()):
        low = delays.get("min_clock_tree_path")
        high = delays.get("max_clock_tree_path")
        ok = low is not None and high is not None and min(low) > 0 and all(a <= b for a, b in zip(low, high))
        values = (f"min {low[0]:.3f}/{low[1]:.3f} ns, max {high[0]:.3f}/{high[1]:.3f} ns (rise/fall)"
                  if low and high else f"clock tree path arcs found: {listing(delays) or 'none'}")
        result(f"clock {label}", ok, f"{name} insertion delay {values} at {corner}")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def check_views(options):
    macros, units = read_lef(options.lef)
    if options.cell not in macros:
        raise ViewError(f"{options.lef} has no MACRO {options.cell}")
    macro = macros[options.cell]
    result("lef", True, f"MACRO {options.cell}: {len(macro['pins'])} pins, {len(macro['obs'])} obstructions, "
           f"{units or 'no'} database units per um")

    layer_map = read_map(options.map)
    layout = kdb.Layout()
    layout.read(options.gds)
    check_layout(macro, layout, options.cell, layer_map, options.supply_layer)

    for path in options.lib:
        check_liberty(path, read_liberty(path), macro, options.cell)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    try:
        files = [options.lef, options.gds, options.map] + options.lib
        missing = [path for path in files if not os.path.isfile(path) or os.path.getsize(path) == 0]
        result("files", not missing, f"missing or empty: {listing(missing)}" if missing
               else f"LEF, GDS, layer map and {len(options.lib)} Liberty views")
        if not missing:
            check_views(options)
    except (ViewError, OSError, RuntimeError) as error:
        result("unread", False, str(error))

    verdict = "FAIL" if failures else "PASS"
    report_lines.append(f"view check: {verdict}")
    print(f"view check: {verdict}")
    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    with open(options.report, "w") as handle:
        handle.write("\n".join(report_lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
