# =============================================================================
# fault_spares.py : copy of a database with one spare input floating
# =============================================================================

import sys

import odb


def main(source, target):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    spare = next(inst for inst in block.getInsts()
                 if inst.getName().startswith("spare_") and inst.getMaster().getName().startswith("NAND2"))
    term = next(t for t in spare.getITerms() if t.isInputSignal())
    net = term.getNet()
    spare.setDoNotTouch(False)
    net.setDoNotTouch(False)
    term.disconnect()
    net.setDoNotTouch(True)
    spare.setDoNotTouch(True)
    print(f"fault_spares: {spare.getName()}/{term.getMTerm().getName()} left floating")
    odb.write_db(db, target)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: fault_spares.py SOURCE TARGET")
    main(*sys.argv[1:])
