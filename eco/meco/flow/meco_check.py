# =============================================================================
# meco_check.py : router rules around the spliced routes
# =============================================================================

import os
import sys
import tempfile

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import meco_markers  # noqa: E402

# The routing session holds every other net as special wiring, and its
# router does not weigh corner spacing against special wiring (run r16: 20
# such markers at sign-off). So the spliced database, where every net is a
# plain routed net again, is checked around each rewired net's wire.
PAD = 0.5


def wire_box(wire):
    xs = []
    ys = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape.getBox()
            xs += [box.xMin(), box.xMax()]
            ys += [box.yMin(), box.yMax()]
    return min(xs), min(ys), max(xs), max(ys)


def main():
    database = os.environ["MECO_SPLICED"]
    net_list = os.environ["MECO_NETS"]
    report = os.environ["MECO_CHECK"]
    threads = os.environ.get("NUM_CORES", "4")

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    design.evalTclString(f"set_thread_count {threads}")

    with open(net_list) as handle:
        rewired = {meco_markers.plain(line.strip()) for line in handle if line.strip()}

    markers = set()
    checked = 0
    pad = round(PAD * dbu)
    with tempfile.TemporaryDirectory() as work:
        for net in block.getNets():
            if meco_markers.plain(net.getName()) not in rewired or net.getWire() is None:
                continue
            x0, y0, x1, y1 = wire_box(net.getWire())
            output = os.path.join(work, f"net{checked}.rpt")
            design.evalTclString(f"drt::check_drc -box {{{x0 - pad} {y0 - pad} {x1 + pad} {y1 + pad}}} "
                                 f"-output_file {output} -marker_name meco_check{checked}")
            if not os.path.exists(output):
                sys.exit(f"meco_check: no marker report for {net.getName()}")
            markers.update(marker for marker in meco_markers.read(output) if marker[1] & rewired)
            checked += 1
    if checked == 0:
        sys.exit("meco_check: no routed rewired net found")

    with open(report, "w") as handle:
        for kind, nets, layer, box in sorted(markers, key=lambda marker: (marker[2], marker[3])):
            handle.write(f"{kind}/{layer}: {' and '.join(sorted(nets))} at "
                         f"{box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} um\n")
    print(f"meco_check: {checked} rewired nets checked, {len(markers)} markers on them")

    # The rewired nets in the markers are routed again in the next attempt,
    # from this database, where every other rewired net keeps its route.
    by_plain = {meco_markers.plain(net.getName()): net.getName() for net in block.getNets()
                if meco_markers.plain(net.getName()) in rewired}
    again = sorted({by_plain[name] for _, nets, _, _ in markers for name in nets if name in by_plain})
    if os.environ.get("MECO_AGAIN"):
        with open(os.environ["MECO_AGAIN"], "w") as handle:
            for name in again:
                handle.write(f"{name}\n")
    if again and os.environ.get("MECO_NEXT_DEF"):
        design.evalTclString(f"write_def {os.environ['MECO_NEXT_DEF']}")
        meco_markers.sanitize_def(os.environ["MECO_NEXT_DEF"])
    if markers and os.environ.get("MECO_BLOCKS"):
        avoid, added = meco_markers.feedback(
            sorted(markers), meco_markers.rewired_spares(block, rewired), dbu,
            os.environ["MECO_AVOID"], os.environ["MECO_BLOCKS"], fixed=("spare_bank_arb_flop",),
            cell_boxes=meco_markers.rewired_cells(block, rewired), seen_path=os.environ.get("MECO_SEEN"))
        print(f"meco_check: next attempt avoids {len(avoid)} spares {' '.join(avoid)}, "
              f"adds {len(added)} obstructions")


if __name__ == "__main__":
    main()
