# =============================================================================
# meco_markers.py : router markers turned into the next attempt's inputs
# =============================================================================

import re

MARKER = re.compile(r"violation type: (?P<type>[^\n]*)\n\s*srcs: (?P<sources>[^\n]*)\n\s*"
                    r"bbox = \((?P<x0>[-\d.]+), (?P<y0>[-\d.]+)\) - \((?P<x1>[-\d.]+), (?P<y1>[-\d.]+)\) "
                    r"on Layer (?P<layer>\S+)")

# An obstruction covers the marker and this much around it, in um, about
# one track beyond the corner spacing of M2 and M3 (0.02 um).
BLOAT = 0.05


def plain(name):
    return name.replace("\\", "")


def read(path):
    """Markers of a detailed router report: type, nets, layer and box in um."""
    with open(path) as handle:
        text = handle.read()
    markers = []
    for found in MARKER.finditer(text):
        nets = {plain(item[4:]) for item in found["sources"].split() if item.startswith("net:")}
        box = tuple(float(found[key]) for key in ("x0", "y0", "x1", "y1"))
        markers.append((found["type"].strip(), frozenset(nets), found["layer"], box))
    if text.count("violation type:") != len(markers):
        raise ValueError(f"{path}: {text.count('violation type:')} markers, {len(markers)} read")
    return markers


def touches(box, other):
    return box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]


def feedback(markers, spare_boxes, dbu, avoid_path, blocks_path):
    """A short on a rewired spare means that its pin cannot be reached under
    the held wires, so the next attempt takes another spare of that kind.
    Any other marker becomes an obstruction on its layer, which keeps the
    next route off that spot. Both files are appended."""
    avoid = set()
    blocks = set()
    for kind, nets, layer, box in markers:
        spares = [name for name, spare_box in spare_boxes.items() if touches(box, spare_box)]
        if kind == "Short" and spares:
            avoid.update(spares)
            continue
        blocks.add((layer, *[round((value + sign * BLOAT) * dbu) for value, sign in zip(box, (-1, -1, 1, 1))]))
    with open(avoid_path, "a") as handle:
        for name in sorted(avoid):
            handle.write(f"{name}\n")
    with open(blocks_path, "a") as handle:
        for block in sorted(blocks):
            handle.write(" ".join(str(value) for value in block) + "\n")
    return sorted(avoid), sorted(blocks)


def rewired_spares(block, rewired, keep):
    """Boxes, in um, of the spare gates that drive rewired nets, the named
    cell (the bit's flop, which has no alternative) left out."""
    dbu = block.getDbUnitsPerMicron()
    boxes = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_") or name == keep or inst.getMaster().getName().startswith("TIE"):
            continue
        if any(term.getNet() is not None and plain(term.getNet().getName()) in rewired
               for term in inst.getITerms() if term.isOutputSignal()):
            box = inst.getBBox()
            boxes[name] = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
    return boxes
