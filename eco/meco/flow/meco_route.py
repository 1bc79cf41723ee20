# =============================================================================
# meco_route.py : route the rewired nets with every other net held
# =============================================================================

import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import meco_markers  # noqa: E402


def plain(name):
    return name.replace("\\", "")


def hold(net):
    """Turn a routed net into special wiring, which the routers keep."""
    wire = net.getWire()
    shapes = 0
    if wire is not None:
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    x, y = item.getViaXY()
                    odb.dbSBox_create(swire, via, x, y, "NONE")
                else:
                    odb.dbSBox_create(swire, item.getTechLayer(), item.xMin(), item.yMin(),
                                      item.xMax(), item.yMax(), "NONE")
                shapes += 1
        odb.dbWire_destroy(wire)
    net.setSpecial()
    return shapes


def blockages(block, path):
    """Obstructions where an earlier attempt left a marker."""
    tech = block.getDataBase().getTech()
    count = 0
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            layer = tech.findLayer(fields[0])
            if layer is None:
                sys.exit(f"meco_route: no layer {fields[0]} in {path}")
            odb.dbObstruction_create(block, layer, *[int(value) for value in fields[1:5]])
            count += 1
    return count


def main():
    edited_def = os.environ["MECO_DEF"]
    net_list = os.environ["MECO_NETS"]
    output = os.environ["MECO_ROUTED"]
    drc_report = os.environ["MECO_DRC"]
    layers = os.environ["MECO_LAYERS"]
    threads = os.environ.get("NUM_CORES", "4")

    tech = Tech()
    design = Design(tech)
    for lef in [os.environ["TECH_LEF"], *os.environ["SC_LEF"].split(), *os.environ.get("ADDITIONAL_LEFS", "").split()]:
        design.evalTclString(f"read_lef {lef}")
    design.evalTclString(f"read_def {edited_def}")
    block = design.getBlock()

    with open(net_list) as handle:
        rewired = {plain(line.strip()) for line in handle if line.strip()}

    # Held nets become special, and the rewired ones lose their wires.
    held = 0
    shapes = 0
    found = set()
    for net in block.getNets():
        if net.isSpecial():
            continue
        if plain(net.getName()) in rewired:
            found.add(plain(net.getName()))
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            continue
        shapes += hold(net)
        held += 1
    missing = rewired - found
    if missing:
        sys.exit(f"meco_route: {len(missing)} rewired nets not in the DEF, {sorted(missing)[:3]}")
    print(f"meco_route: {held} nets held as special wiring ({shapes} shapes), {len(found)} nets to route")
    blocks = os.environ.get("MECO_BLOCKS", "")
    if blocks:
        print(f"meco_route: {blockages(block, blocks)} obstructions from earlier attempts")

    design.evalTclString(f"set_thread_count {threads}")
    design.evalTclString(f"set_routing_layers -signal {layers}")
    design.evalTclString("global_route -allow_congestion -verbose")
    design.evalTclString(f"detailed_route -output_drc {drc_report} -verbose 1")

    if not os.path.exists(drc_report):
        sys.exit("meco_route: detailed routing wrote no marker report")
    with open(drc_report) as handle:
        markers = len(re.findall(r"violation type:", handle.read()))
    if markers and blocks:
        dbu = block.getDbUnitsPerMicron()
        obstructed = []
        found_markers = meco_markers.read(drc_report, obstructed)
        lifted = meco_markers.lift(blocks, obstructed, dbu)
        avoid, added = meco_markers.feedback(
            found_markers, meco_markers.rewired_spares(block, rewired), dbu, os.environ["MECO_AVOID"], blocks,
            fixed=("spare_bank_arb_flop",), cell_boxes=meco_markers.rewired_cells(block, rewired),
            seen_path=os.environ.get("MECO_SEEN"))
        print(f"meco_route: next attempt avoids {len(avoid)} spares {' '.join(avoid)}, "
              f"lifts {lifted} obstructions, adds {len(added)}")
    unrouted = [plain(n.getName()) for n in block.getNets()
                if plain(n.getName()) in rewired and n.getWire() is None and n.getITermCount() > 1]
    print(f"meco_route: {markers} router markers, {len(unrouted)} rewired nets without a wire")
    odb.write_db(block.getDataBase(), output)
    if unrouted:
        sys.exit(f"meco_route: unrouted {unrouted[:3]}")


if __name__ == "__main__":
    main()
