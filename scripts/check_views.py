# =============================================================================
# check_views.py : read-back of the hand-off views
# =============================================================================

import argparse
import filecmp
import os
import re
import sys

import odb

# =============================================================================
# Targets
# =============================================================================
DESIGN = "sumbing_mc"
CORNERS = ("SS", "FF")
SUPPLY_LAYER = "M9"

# Die edge of each port by prefix, as the Sumbing-MC specification gives
# them in section 2, Table 1. The longest matching prefix wins.
PIN_EDGES = {
    "desc_": "west",
    "axi_": "north",
    "pred_": "east",
    "reg_": "south",
    "clk": "south",
    "rst_n": "south",
    "scan_": "south",
    "test_mode": "south",
}

# At the load that the block itself drives, the model's tables must give
# the flat figures to rounding, as must setup and hold. The model adds the
# top's load at the driver, and so misses the delay of that load through the
# block's own wire to the pin. On run r10's database, against flat timing
# with the SDC's loads, it read up to 8.3 ps short at SS and 12.0 ps at FF,
# on the AXI address outputs, whose port wires carry 8 to 15 fF and see
# 10 fF.
TOLERANCE_PS = {
    "clock_to_output_unloaded": 0.05,
    "combinational_unloaded": 0.05,
    "setup": 0.05,
    "hold": 0.05,
    "clock_to_output": 15.0,
    "combinational": 15.0,
}


class Checks:
    def __init__(self):
        self.failed = 0

    def check(self, passed, item, detail=""):
        print(f"{'PASS' if passed else 'FAIL'}  {item:<44} {detail}")
        self.failed += 0 if passed else 1


class Unparsed(Exception):
    pass


# =============================================================================
# LEF
# =============================================================================
def parse_lef(path):
    number = r"-?\d+(?:\.\d+)?"
    rect = re.compile(rf"RECT\s+({number})\s+({number})\s+({number})\s+({number})\s*;$")
    macro = {"pins": {}, "obs": {}}
    state = "top"
    pin = None
    layer = None
    with open(path) as handle:
        for line_number, raw in enumerate(handle, 1):
            line = raw.strip()
            where = f"{path}:{line_number}"
            if not line or line.startswith("#"):
                continue
            if state == "top":
                if re.fullmatch(r'(VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+") ;', line):
                    continue
                if line == "UNITS":
                    state = "units"
                    continue
                match = re.fullmatch(r"MACRO (\S+)", line)
                if match:
                    macro["name"] = match.group(1)
                    state = "macro"
                    continue
                if line == "END LIBRARY":
                    state = "done"
                    continue
            elif state == "units":
                match = re.fullmatch(r"DATABASE MICRONS (\d+) ;", line)
                if match:
                    macro["dbu"] = int(match.group(1))
                    continue
                if line == "END UNITS":
                    state = "top"
                    continue
            elif state == "macro":
                match = re.fullmatch(rf"FOREIGN (\S+) ({number}) ({number}) ;", line)
                if match:
                    macro["foreign"] = (match.group(1), float(match.group(2)), float(match.group(3)))
                    continue
                match = re.fullmatch(r"CLASS (\S+) ;", line)
                if match:
                    macro["class"] = match.group(1)
                    continue
                match = re.fullmatch(rf"SIZE ({number}) BY ({number}) ;", line)
                if match:
                    macro["size"] = (float(match.group(1)), float(match.group(2)))
                    continue
                match = re.fullmatch(r"PIN (\S+)", line)
                if match:
                    pin = {"name": match.group(1), "shapes": set()}
                    state = "pin"
                    continue
                if line == "OBS":
                    state = "obs"
                    continue
                if line == f"END {macro.get('name')}":
                    state = "top"
                    continue
            elif state == "pin":
                match = re.fullmatch(r"(DIRECTION|USE|SHAPE) (\S+) ;", line)
                if match:
                    pin[match.group(1).lower()] = match.group(2)
                    continue
                if line == "PORT":
                    state = "port"
                    continue
                if line == f"END {pin['name']}":
                    if pin["name"] in macro["pins"]:
                        raise Unparsed(f"{where}: pin {pin['name']} given twice")
                    macro["pins"][pin["name"]] = pin
                    state = "macro"
                    continue
            elif state in ("port", "obs"):
                match = re.fullmatch(r"LAYER (\S+) ;", line)
                if match:
                    layer = match.group(1)
                    continue
                match = rect.fullmatch(line)
                if match and layer:
                    box = tuple(round(float(value) * macro["dbu"]) for value in match.groups())
                    if state == "port":
                        pin["shapes"].add((layer,) + box)
                    else:
                        macro["obs"].setdefault(layer, []).append(box)
                    continue
                if line == "END":
                    state = "pin" if state == "port" else "macro"
                    layer = None
                    continue
            raise Unparsed(f"{where}: unparsed line: {line}")
    if state != "done":
        raise Unparsed(f"{path}: ends inside {state}")
    return macro


def layout_pins(block):
    pins = {}
    for bterm in block.getBTerms():
        shapes = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.add((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins[bterm.getName()] = {"direction": bterm.getIoType(), "use": bterm.getSigType(), "shapes": shapes}
    return pins


# Layers that hold a shape of the layout, and the extent of each
def layout_layers(block):
    extent = {}

    def add(layer, x0, y0, x1, y1):
        if layer.getType() == "CUT":
            return
        box = extent.get(layer.getName())
        extent[layer.getName()] = (x0, y0, x1, y1) if box is None else (
            min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))

    # Cells and macros, each layer of a master taken at the cell's outline
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in masters:
            boxes = list(master.getObstructions())
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    boxes.extend(mpin.getGeometry())
            layers = {box.getTechLayer().getName(): box.getTechLayer() for box in boxes
                      if box.getTechLayer() is not None}
            masters[master.getName()] = list(layers.values())
        outline = inst.getBBox()
        for layer in masters[master.getName()]:
            add(layer, outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax())

    # Signal wires, by the points of each path
    decoder_type = odb.dbWireDecoder
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        while True:
            opcode = decoder.next()
            if opcode == decoder_type.END_DECODE:
                break
            if opcode in (decoder_type.PATH, decoder_type.JUNCTION, decoder_type.SHORT, decoder_type.VWIRE):
                layer = decoder.getLayer()
            elif opcode == decoder_type.TECH_VIA:
                via = decoder.getTechVia()
                bottom, top = via.getBottomLayer(), via.getTopLayer()
                layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
            elif opcode in (decoder_type.POINT, decoder_type.POINT_EXT):
                point = decoder.getPoint() if opcode == decoder_type.POINT else decoder.getPoint_ext()
                if layer is not None:
                    add(layer, point[0], point[1], point[0], point[1])

    # Supply and other special wires
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    layers = [via.getBottomLayer(), via.getTopLayer()]
                else:
                    layers = [sbox.getTechLayer()]
                for layer in layers:
                    add(layer, sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())

    # Port shapes
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                add(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return extent


def pin_edge(name):
    prefixes = [prefix for prefix in PIN_EDGES if name.startswith(prefix)]
    return PIN_EDGES[max(prefixes, key=len)] if prefixes else None


def on_edge(edge, box, width, height):
    x0, y0, x1, y1 = box
    inside = 0 <= x0 <= x1 <= width and 0 <= y0 <= y1 <= height
    touches = {"west": x0 == 0, "east": x1 == width, "south": y0 == 0, "north": y1 == height}
    return inside and touches.get(edge, False)


def check_lef(checks, lef_path, block):
    try:
        lef = parse_lef(lef_path)
    except (Unparsed, ValueError, KeyError) as error:
        checks.check(False, "LEF parsed", str(error))
        return
    checks.check(True, "LEF parsed", lef_path)

    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx(), die.dy()
    size = tuple(round(value * dbu) for value in lef.get("size", (0, 0)))
    checks.check(lef.get("name") == DESIGN and lef.get("class") == "BLOCK" and lef.get("dbu") == dbu,
                 "LEF macro, class and units", f"{lef.get('name')} {lef.get('class')} {lef.get('dbu')}")
    checks.check((die.xMin(), die.yMin()) == (0, 0) and size == (width, height),
                 "LEF size equals die", f"{size[0] / dbu} x {size[1] / dbu} um")

    # Pins against the layout
    layout = layout_pins(block)
    missing = sorted(set(layout) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(layout))
    checks.check(not missing and not extra, "LEF pin names",
                 f"{len(lef['pins'])} in LEF, {len(layout)} in layout"
                 + (f", missing {missing[:5]}" if missing else "") + (f", extra {extra[:5]}" if extra else ""))

    wrong = []
    for name in sorted(set(layout) & set(lef["pins"])):
        pin, reference = lef["pins"][name], layout[name]
        if pin.get("direction") != reference["direction"] or pin.get("use") != reference["use"]:
            wrong.append(f"{name} {pin.get('direction')}/{pin.get('use')}")
        elif pin["shapes"] != reference["shapes"]:
            wrong.append(f"{name} shapes")
    shapes = sum(len(pin["shapes"]) for pin in lef["pins"].values())
    checks.check(not wrong, "LEF pin directions, layers and shapes",
                 ", ".join(wrong[:5]) or f"{shapes} shapes")

    # Edges and supply layer
    edges = {}
    off_edge = []
    for name, pin in sorted(lef["pins"].items()):
        if pin.get("use") in ("POWER", "GROUND"):
            continue
        edge = pin_edge(name)
        edges[edge] = edges.get(edge, 0) + 1
        if edge is None or not pin["shapes"] or \
           not all(on_edge(edge, shape[1:], width, height) for shape in pin["shapes"]):
            off_edge.append(f"{name} ({edge})")
    checks.check(not off_edge, "LEF signal pins on their die edge",
                 " ".join(f"{edge} {count}" for edge, count in sorted(edges.items(), key=str))
                 + (f", off: {off_edge[:5]}" if off_edge else ""))

    supplies = {name: pin for name, pin in lef["pins"].items() if pin.get("use") in ("POWER", "GROUND")}
    bad_supply = [name for name, pin in supplies.items()
                  if not pin["shapes"] or any(shape[0] != SUPPLY_LAYER for shape in pin["shapes"])]
    checks.check(len(supplies) == 2 and not bad_supply, f"LEF supply pins on {SUPPLY_LAYER}",
                 " ".join(f"{name} {len(pin['shapes'])} straps" for name, pin in sorted(supplies.items())))

    # Obstructions against the layout's layers
    extent = layout_layers(block)
    missing = sorted(set(extent) - set(lef["obs"]))
    extra = sorted(set(lef["obs"]) - set(extent))
    checks.check(not missing and not extra, "LEF obstruction layers",
                 f"{len(lef['obs'])} layers" + (f", missing {missing}" if missing else "")
                 + (f", extra {extra}" if extra else ""))
    uncovered = []
    for name in sorted(set(extent) & set(lef["obs"])):
        x0, y0, x1, y1 = extent[name]
        corners = [(x0, y0), (x0, y1), (x1, y0), (x1, y1)]
        if not all(any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in lef["obs"][name]) for x, y in corners):
            uncovered.append(name)
        if any(not (0 <= b[0] <= b[2] <= width and 0 <= b[1] <= b[3] <= height) for b in lef["obs"][name]):
            uncovered.append(f"{name} outside die")
    checks.check(not uncovered, "LEF obstructions cover the layout",
                 ", ".join(uncovered) or " ".join(sorted(set(extent) & set(lef["obs"]))))


# =============================================================================
# Liberty
# =============================================================================
LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|/\*.*?\*/|\\\n)
  | (?P<string>"[^"]*")
  | (?P<word>[A-Za-z0-9_.\-+\[\]!&|^'*]+)
  | (?P<punct>[(){}:;,])
""", re.S | re.X)


def liberty_tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Unparsed(f"{path}:{line}: unparsed text {text[position:position + 30]!r}")
        position = match.end()
        if match.lastgroup != "space":
            yield match.group(), line
        line += match.group().count("\n")


# Groups as (name, arguments, attributes, children)
def parse_liberty(path):
    with open(path) as handle:
        tokens = list(liberty_tokens(handle.read(), path))
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != value:
            found = tokens[position] if position < len(tokens) else ("end of file", "-")
            raise Unparsed(f"{path}:{found[1]}: expected {value!r}, found {found[0]!r}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while tokens[position][0] != ")":
            if tokens[position][0] != ",":
                values.append(tokens[position][0].strip('"'))
            position += 1
        position += 1
        return values

    def group():
        nonlocal position
        name = tokens[position][0]
        position += 1
        args = arguments()
        expect("{")
        attributes, children = {}, []
        while tokens[position][0] != "}":
            key = tokens[position][0]
            following = tokens[position + 1][0]
            if following == ":":
                position += 2
                attributes[key] = tokens[position][0].strip('"')
                position += 1
                # OpenSTA ends the cell's area with the line alone.
                if tokens[position][0] == ";":
                    position += 1
                elif tokens[position][1] == tokens[position - 1][1]:
                    expect(";")
            elif following == "(":
                start = position
                position += 1
                values = arguments()
                if tokens[position][0] == "{":
                    position = start
                    children.append(group())
                else:
                    attributes.setdefault(key, []).append(values)
                    if tokens[position][0] == ";":
                        position += 1
            else:
                raise Unparsed(f"{path}:{tokens[position][1]}: unparsed statement at {key!r}")
        position += 1
        return (name, args, attributes, children)

    library = group()
    if position != len(tokens):
        raise Unparsed(f"{path}:{tokens[position][1]}: text after the library")
    return library


EDGES = {"rising": "rise", "falling": "fall"}


def liberty_arcs(library):
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != [DESIGN]:
        raise Unparsed(f"expected one cell {DESIGN}")
    pins = []
    for child in cells[0][3]:
        if child[0] == "pin":
            pins.append(child)
        elif child[0] == "bus":
            pins.extend(grandchild for grandchild in child[3] if grandchild[0] == "pin")
    arcs = {}
    capacitance = {}
    for name, args, attributes, children in pins:
        port = args[0]
        capacitance[port] = float(attributes.get("capacitance", 0.0))
        for timing in (child for child in children if child[0] == "timing"):
            kind = timing[2].get("timing_type", "combinational")
            related = timing[2].get("related_pin")
            tables = {child[0]: child for child in timing[3]}
            if kind in ("setup_rising", "hold_rising", "setup_falling", "hold_falling"):
                check, clock_edge = kind.split("_")
                clock_rf = EDGES[clock_edge]
                for rf in ("rise", "fall"):
                    table = tables.get(f"{rf}_constraint")
                    if table:
                        arcs[(check, port, rf, related, clock_rf)] = ("scalar", float(table[2]["values"][0][0]))
            elif kind in ("rising_edge", "falling_edge", "combinational"):
                kind_name = "combinational" if kind == "combinational" else "clock_to_output"
                for rf in ("rise", "fall"):
                    table = tables.get(f"cell_{rf}")
                    if not table:
                        continue
                    values = [float(value) for value in table[2]["values"][0][0].split(",")]
                    index = table[2].get("index_1")
                    axis = [float(value) for value in index[0][0].split(",")] if index else []
                    if kind_name == "combinational":
                        key = (kind_name, related, port, rf)
                    else:
                        key = (kind_name, port, rf, related, EDGES[kind.split("_")[0]])
                    arcs[key] = (axis, values)
    return arcs, capacitance


def interpolate(axis, values, x):
    if not axis:
        return values[0]
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if x <= axis[index + 1] or index == len(axis) - 2:
            x0, x1 = axis[index], axis[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


# =============================================================================
# Flat timing
# =============================================================================
def parse_flat(path, corner):
    figures, loads = {}, {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != f"corner {corner}":
        raise Unparsed(f"{path}: not the flat timing of {corner}")
    if not re.fullmatch(r"end \d+", lines[-1]) or int(lines[-1].split()[1]) != len(lines) - 1:
        raise Unparsed(f"{path}: cut short")
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split()
        try:
            kind = fields[0]
            if kind in ("setup", "hold", "clock_to_output", "clock_to_output_unloaded") and len(fields) == 6:
                figures[tuple(fields[:5])] = float(fields[5])
            elif kind in ("combinational", "combinational_unloaded") and len(fields) == 5:
                figures[tuple(fields[:4])] = float(fields[4])
            elif kind in ("load", "load_unloaded") and len(fields) == 3:
                loads[(kind[len("load"):], fields[1])] = float(fields[2])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Unparsed(f"{path}:{number}: unparsed line: {line}")
    return figures, loads


def check_liberty(checks, corner, lib_path, flat_path):
    try:
        arcs, capacitance = liberty_arcs(parse_liberty(lib_path))
    except (Unparsed, ValueError, IndexError, KeyError) as error:
        checks.check(False, f"Liberty {corner} parsed", str(error))
        return
    try:
        figures, loads = parse_flat(flat_path, corner)
    except (Unparsed, OSError) as error:
        checks.check(False, f"flat timing {corner} read", str(error))
        return
    checks.check(True, f"Liberty {corner} and flat timing read", f"{len(arcs)} arcs, {len(figures)} flat figures")

    for kind, tolerance in TOLERANCE_PS.items():
        base = kind.replace("_unloaded", "")
        suffix = kind[len(base):]
        model = {(kind,) + key[1:]: value for key, value in arcs.items() if key[0] == base}
        flat = {key: value for key, value in figures.items() if key[0] == kind}
        missing = sorted(set(flat) - set(model))
        extra = sorted(set(model) - set(flat))
        worst, worst_key, model_value, flat_value = 0.0, None, None, None
        for key in sorted(set(model) & set(flat)):
            axis, values = model[key] if model[key][0] != "scalar" else ([], [model[key][1]])
            if base in ("clock_to_output", "combinational"):
                port = key[1] if base == "clock_to_output" else key[2]
                if (suffix, port) not in loads:
                    missing.append(f"load of {port}")
                    continue
                value = interpolate(axis, values, loads[(suffix, port)] + capacitance.get(port, 0.0))
            else:
                value = values[0]
            difference = value - flat[key]
            if worst_key is None or abs(difference) > abs(worst):
                worst, worst_key, model_value, flat_value = difference, key, value, flat[key]
        detail = f"{len(set(model) & set(flat))} arcs"
        if worst_key:
            detail += (f", worst {worst:+.3f} ps at {' '.join(worst_key[1:])}"
                       f" (model {model_value:.3f}, flat {flat_value:.3f})")
        if missing:
            shown = [" ".join(key[1:]) if isinstance(key, tuple) else key for key in missing[:3]]
            detail += f", {len(missing)} not in the model: {shown}"
        if extra:
            detail += f", {len(extra)} not in flat timing: {[' '.join(key[1:]) for key in extra[:3]]}"
        passed = not missing and not extra and worst_key is not None and abs(worst) <= tolerance
        checks.check(passed, f"{kind} {corner} within {tolerance} ps", detail)


# =============================================================================
# Files
# =============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("results")
    parser.add_argument("--lef", help="LEF to read in place of the view's own")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="Liberty to read in place of the view's own")
    args = parser.parse_args()
    checks = Checks()

    views = args.views
    files = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_func.sdc", f"{DESIGN}_shift.sdc"]
    for corner in CORNERS:
        files += [f"{DESIGN}_{corner}.lib", f"{DESIGN}_{corner}.spef", f"check/flat_{corner}.txt"]
    missing = [name for name in files if not os.path.isfile(os.path.join(views, name))
               or os.path.getsize(os.path.join(views, name)) == 0]
    checks.check(not missing, "view files present", ", ".join(missing) or f"{len(files)} files in {views}")
    if missing:
        print(f"views: FAIL ({checks.failed} checks)")
        return 1

    for view, result in ((f"{DESIGN}.gds", "6_final.gds"), (f"{DESIGN}.v", "6_final.v")):
        checks.check(filecmp.cmp(os.path.join(views, view), os.path.join(args.results, result), shallow=False),
                     f"{view} equals {result}")
    spefs = [os.path.join(views, f"{DESIGN}_{corner}.spef") for corner in CORNERS]
    with open(spefs[0]) as handle:
        head = handle.read(4096)
    checks.check(head.startswith("*SPEF") and f'*DESIGN "{DESIGN}"' in head
                 and filecmp.cmp(spefs[0], spefs[1], shallow=False),
                 "SPEF header, one extraction for both corners")

    db = odb.dbDatabase.create()
    odb.read_db(db, os.path.join(args.results, "6_final.odb"))
    block = db.getChip().getBlock()
    check_lef(checks, args.lef or os.path.join(views, f"{DESIGN}.lef"), block)

    replaced = dict(item.split("=", 1) for item in args.liberty)
    for corner in CORNERS:
        lib_path = replaced.get(corner, os.path.join(views, f"{DESIGN}_{corner}.lib"))
        check_liberty(checks, corner, lib_path, os.path.join(views, "check", f"flat_{corner}.txt"))

    print(f"views: {'PASS' if checks.failed == 0 else 'FAIL'} ({checks.failed} failed)")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
