# =============================================================================
# meco_markers.py : router markers turned into the next attempt's inputs
# =============================================================================

import os
import re

MARKER = re.compile(r"violation type: (?P<type>[^\n]*)\n\s*srcs: (?P<sources>[^\n]*)\n\s*"
                    r"bbox = \((?P<x0>[-\d.]+), (?P<y0>[-\d.]+)\) - \((?P<x1>[-\d.]+), (?P<y1>[-\d.]+)\) "
                    r"on Layer (?P<layer>\S+)")

# An obstruction covers the marker and this much around it, in um, about
# one track beyond the corner spacing of M2 and M3 (0.02 um).
BLOAT = 0.05


def plain(name):
    return name.replace("\\", "")


def read(path, obstructed=None):
    """Markers of a detailed router report: type, nets, layer and box in um.
    Markers against an obstruction go to the obstructed list, if given."""
    with open(path) as handle:
        text = handle.read()
    markers = []
    for found in MARKER.finditer(text):
        nets = {plain(item[4:]) for item in found["sources"].split() if item.startswith("net:")}
        box = tuple(float(found[key]) for key in ("x0", "y0", "x1", "y1"))
        if obstructed is not None and "obstruction:" in found["sources"]:
            obstructed.append((found["layer"], box))
            continue
        markers.append((found["type"].strip(), frozenset(nets), found["layer"], box))
    if text.count("violation type:") != len(markers) + len(obstructed or []):
        raise ValueError(f"{path}: {text.count('violation type:')} markers, {len(markers)} read")
    return markers


def lift(blocks_path, obstructed, dbu):
    """Takes away the obstructions that a route ran into, since they stood
    at a pin's access or on the only way through. Returns how many."""
    with open(blocks_path) as handle:
        lines = [line for line in handle if line.strip()]
    kept = []
    for line in lines:
        fields = line.split()
        box = tuple(int(value) / dbu for value in fields[1:5])
        if any(layer == fields[0] and touches(box, other) for layer, other in obstructed):
            continue
        kept.append(line)
    with open(blocks_path, "w") as handle:
        handle.writelines(kept)
    return len(lines) - len(kept)


def touches(box, other):
    return box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]


def feedback(markers, spare_boxes, dbu, avoid_path, blocks_path, fixed=(), cell_boxes=(), seen_path=None):
    """A short on a rewired spare means that its pin cannot be reached under
    the held wires, so the next attempt takes another spare of that kind
    (never one of the fixed cells, such as the bit's flop). Any other
    marker becomes an obstruction on its layer, which keeps the next route
    off that spot, except over a cell with a pin on a rewired net, where an
    obstruction would take the pin's access away. A marker seen before at
    the same place, which the router's fixed choice of pin access brings
    back, gets an obstruction of its own size there all the same. The
    files are appended."""
    seen = set()
    if seen_path and os.path.exists(seen_path):
        with open(seen_path) as handle:
            seen = {line.strip() for line in handle if line.strip()}
    avoid = set()
    blocks = set()
    places = []
    for kind, nets, layer, box in markers:
        spares = [name for name, spare_box in spare_boxes.items() if touches(box, spare_box)]
        if kind == "Short" and any(name not in fixed for name in spares):
            avoid.update(name for name in spares if name not in fixed)
            continue
        place = " ".join([layer, *[str(round(value * dbu)) for value in box]])
        places.append(place)
        if place in seen:
            blocks.add((layer, *[round(value * dbu) for value in box]))
            continue
        bloated = tuple(value + sign * BLOAT for value, sign in zip(box, (-1, -1, 1, 1)))
        if any(touches(bloated, other) for other in (*spare_boxes.values(), *cell_boxes)):
            continue
        blocks.add((layer, *[round(value * dbu) for value in bloated]))
    if seen_path:
        with open(seen_path, "a") as handle:
            for place in places:
                handle.write(f"{place}\n")
    with open(avoid_path, "a") as handle:
        for name in sorted(avoid):
            handle.write(f"{name}\n")
    with open(blocks_path, "a") as handle:
        for block in sorted(blocks):
            handle.write(" ".join(str(value) for value in block) + "\n")
    return sorted(avoid), sorted(blocks)


def rewired_spares(block, rewired):
    """Boxes, in um, of the spare cells that drive rewired nets."""
    dbu = block.getDbUnitsPerMicron()
    boxes = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_") or inst.getMaster().getName().startswith("TIE"):
            continue
        if any(term.getNet() is not None and plain(term.getNet().getName()) in rewired
               for term in inst.getITerms() if term.isOutputSignal()):
            box = inst.getBBox()
            boxes[name] = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
    return boxes


def sanitize_def(path):
    """The DEF reader refuses the soft partial blockage over mc_bank_arb as
    the writer puts it (DEFPARS-6543), so it is written as partial alone.
    The routing session does not place, and the database keeps it as it was."""
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(text.replace("- PLACEMENT + SOFT + PARTIAL", "- PLACEMENT + PARTIAL"))


def rewired_cells(block, rewired):
    """Boxes, in um, of every cell with a pin on a rewired net."""
    dbu = block.getDbUnitsPerMicron()
    boxes = []
    for net in block.getNets():
        if plain(net.getName()) not in rewired:
            continue
        for term in net.getITerms():
            box = term.getInst().getBBox()
            boxes.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    return boxes
