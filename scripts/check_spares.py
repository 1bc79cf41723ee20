# =============================================================================
# check_spares.py : spare cell count, ties and reach
# =============================================================================

import argparse
import re
import sys

import odb

# A group on a 20 um grid reaches 20 um of Manhattan distance at the far
# corner of its cell. Legalization and the rows beside macros, where a
# grid point has no row, add a few um.
REACH_LIMIT_UM = 30.0
SAMPLE_UM = 1.0

GROUP_KINDS = {"inv": 2, "nand2": 1, "nor2": 1, "or2": 1, "ao22": 1, "xor2": 1,
               "buf": 2, "delay": 1, "tiehi": 1, "tielo": 1, "flop": 1}
NAME = re.compile(r"^spare_(\w+?)_(inv|nand2|nor2|or2|ao22|xor2|buf|delay|tiehi|tielo|flop)(_\d+)?$")
TIE_PINS = {"TIEHI": "H", "TIELO": "L"}


def verdict(key, passed, detail):
    print(f"CHECK {key} {'PASS' if passed else 'FAIL'} {detail}")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def traced_to(net, port, through=("BUF", "INV")):
    """Whether a net is reached from a port through buffers or inverters."""
    for _ in range(64):
        if net is None:
            return False
        if any(b.getName() == port for b in net.getBTerms()):
            return True
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith(through):
            return False
        inputs = [t for t in drivers[0].getInst().getITerms() if t.isInputSignal()]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    return False


def tie_driven(net):
    """Whether a net is driven by a spare tie cell alone."""
    if net is None or net.getBTermCount():
        return False
    drivers = [t for t in net.getITerms() if t.isOutputSignal()]
    return (len(drivers) == 1 and drivers[0].getInst().getName().startswith("spare_")
            and drivers[0].getInst().getMaster().getName().startswith(tuple(TIE_PINS)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--used", help="spares that a metal-only ECO rewired, one name a line")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    used = set()
    if args.used:
        with open(args.used) as handle:
            used = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}

    # Groups and kinds
    groups = {}
    faults = []
    cells = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getMaster().getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        cells += 1
        if not inst.getName().startswith("spare_"):
            continue
        match = NAME.match(inst.getName())
        if not match:
            faults.append(f"{inst.getName()}: name gives no group and kind")
            continue
        groups.setdefault(match.group(1), []).append((match.group(2), inst))

    kinds = {}
    for label, members in sorted(groups.items()):
        counted = {}
        for kind, _ in members:
            counted[kind] = counted.get(kind, 0) + 1
            kinds[kind] = kinds.get(kind, 0) + 1
        if counted != GROUP_KINDS:
            faults.append(f"group {label}: {counted}")

    # Connections
    for label, members in groups.items():
        for kind, inst in members:
            name = inst.getName()
            if name in used:
                continue
            master = inst.getMaster().getName()
            for term in inst.getITerms():
                if term.getSigType() in ("POWER", "GROUND") and term.getNet() is None:
                    faults.append(f"{name}/{term.getMTerm().getName()} has no supply")
            if kind == "flop":
                if not tie_driven(inst.findITerm("D").getNet()):
                    faults.append(f"{name}/D not tied")
                if not traced_to(inst.findITerm("CLK").getNet(), "clk"):
                    faults.append(f"{name}/CLK not on the clk tree")
                if not traced_to(inst.findITerm("SE").getNet(), "scan_en", ("BUF",)):
                    faults.append(f"{name}/SE not on scan_en")
                for pin in ("SI", "QN"):
                    if inst.findITerm(pin).getNet() is None:
                        faults.append(f"{name}/{pin} not in a chain")
                if inst.isDoNotTouch():
                    faults.append(f"{name} is dont_touch, which stops the tree builder")
                continue
            if not inst.isDoNotTouch():
                faults.append(f"{name} is not dont_touch")
            for term in inst.getITerms():
                if term.isInputSignal() and not tie_driven(term.getNet()):
                    faults.append(f"{name}/{term.getMTerm().getName()} not tied")
                if term.isOutputSignal() and kind not in ("tiehi", "tielo") and term.getNet() is not None:
                    faults.append(f"{name}/{term.getMTerm().getName()} drives {term.getNet().getName()}")
            if kind == "tiehi" and inst.findITerm(TIE_PINS["TIEHI"]).getNet() is not None:
                faults.append(f"{name} drives {inst.findITerm('H').getNet().getName()}")
            if not master.startswith(("INV", "NAND", "NOR", "OR", "AO", "XOR", "BUF", "TIE")):
                faults.append(f"{name} is a {master}")

    # Reach from every row, sampled along it
    centres = []
    for label, members in groups.items():
        boxes = [inst.getBBox() for _, inst in members]
        centres.append((label,
                        um(block, sum(b.xMin() + b.xMax() for b in boxes) / 2 / len(boxes)),
                        um(block, sum(b.yMin() + b.yMax() for b in boxes) / 2 / len(boxes))))
    worst = (0.0, None, None)
    for row in block.getRows() if centres else []:
        box = row.getBBox()
        y = um(block, box.yMin() + box.yMax()) / 2
        x = um(block, box.xMin())
        while x <= um(block, box.xMax()):
            distance = min(abs(x - cx) + abs(y - cy) for _, cx, cy in centres)
            if distance > worst[0]:
                worst = (distance, x, y)
            x += SAMPLE_UM

    # Report
    total = sum(kinds.values())
    print(f"spare groups      {len(groups)}")
    print(f"spare cells       {total} of {cells} placed cells ({100 * total / max(cells, 1):.2f}%)")
    for kind in GROUP_KINDS:
        print(f"  {kind:<8} {kinds.get(kind, 0):>5}")
    print(f"rewired spares    {len(used)}")
    if worst[1] is not None:
        print(f"largest distance from a row to the nearest group {worst[0]:.1f} um, at {worst[1]:.1f} {worst[2]:.1f}")
    for fault in faults[:20]:
        print(f"FAULT {fault}")
    if len(faults) > 20:
        print(f"FAULT ... {len(faults) - 20} more")

    verdict("spare_cells", bool(groups) and not faults,
            f"{len(groups)} groups, {total} cells, {len(faults)} faults")
    verdict("spare_reach", worst[1] is not None and worst[0] <= REACH_LIMIT_UM,
            f"{worst[0]:.1f} um from a row to the nearest group, limit {REACH_LIMIT_UM:.0f} um")
    return 0 if groups and not faults and worst[0] <= REACH_LIMIT_UM else 1


if __name__ == "__main__":
    sys.exit(main())
