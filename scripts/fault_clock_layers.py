# =============================================================================
# fault_clock_layers.py : copy of a database with the H-tree on M4
# =============================================================================

import sys

import odb


def feeds_buffers_only(net):
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    return bool(loads) and all(iterm.getInst().getMaster().getName().startswith(("BUF", "INV")) for iterm in loads)


def main(source, target):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    m4 = db.getTech().findLayer("M4")

    # Every trunk net is redrawn as L-shaped M4 runs from its driver to each
    # load, as if the clock layer range had been left at M4 and up.
    redrawn = 0
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or not feeds_buffers_only(net) or net.getWire() is None:
            continue
        driver = next((t for t in net.getITerms() if t.isOutputSignal()), None)
        if driver is None:
            continue
        x0, y0 = driver.getInst().getLocation()
        odb.dbWire_destroy(net.getWire())
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire_create(net))
        for load in net.getITerms():
            if not load.isInputSignal():
                continue
            x1, y1 = load.getInst().getLocation()
            encoder.newPath(m4, "ROUTED")
            encoder.addPoint(x0, y0)
            encoder.addPoint(x1, y0)
            encoder.addPoint(x1, y1)
        encoder.end()
        redrawn += 1
    print(f"fault_clock_layers: {redrawn} trunk nets redrawn on M4")
    odb.write_db(db, target)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: fault_clock_layers.py SOURCE TARGET")
    main(*sys.argv[1:])
