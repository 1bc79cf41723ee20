# =============================================================================
# spares.py : spare cell groups placed after global placement
# =============================================================================

import argparse
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, sys.path[0] if sys.path[0] else ".")
import netlist_tree  # noqa: E402

PITCH = 20.0
SEARCH_STEP = 1.0

# Kind, master and count of one group
GROUP = [
    ("inv",   "INVx1_ASAP7_75t_L",   2),
    ("nand2", "NAND2x1_ASAP7_75t_L", 1),
    ("nor2",  "NOR2x1_ASAP7_75t_L",  1),
    ("or2",   "OR2x2_ASAP7_75t_L",   1),
    ("ao22",  "AO22x1_ASAP7_75t_L",  1),
    ("xor2",  "XOR2x1_ASAP7_75t_L",  1),
    ("buf",   "BUFx6f_ASAP7_75t_L",  2),
    ("delay", "BUFx2_ASAP7_75t_L",   1),
    ("tiehi", "TIEHIx1_ASAP7_75t_L", 1),
    ("tielo", "TIELOx1_ASAP7_75t_L", 1),
    ("flop",  "SDFHx1_ASAP7_75t_L",  1),
]

# Rows farther than this from every group, at the core's edges and beside
# macros, where a grid point falls on a macro, get a group of their own.
FILL_REACH = 22.0
FILL_SAMPLE = 2.0

# Control units where fixes are likeliest get a group of their own.
UNITS = ["mc_bank_arb", "mc_regs", "mc_fill_q", "mc_sched"]


class SpareError(Exception):
    pass


# =============================================================================
# Free rows
# =============================================================================
def rects(block):
    """Row segments by the row's lower edge. Rows stop at macro halos."""
    rows = {}
    height = block.getRows()[0].getSite().getHeight()
    for row in block.getRows():
        box = row.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))
    return rows, height, min(rows)


def in_rows(rows, x, y, width):
    segments, height, base = rows
    bottom = y - (y - base) % height
    return any(x0 <= x and x + width <= x1 for x0, x1 in segments.get(bottom, []))


def arb_box(block):
    """The partial blockage that keeps room for ECOs over mc_bank_arb."""
    boxes = []
    for blockage in block.getBlockages():
        if 0 < blockage.getMaxDensity() < 100:
            box = blockage.getBBox()
            boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if len(boxes) != 1:
        raise SpareError(f"expected one partial blockage over mc_bank_arb, found {len(boxes)}")
    return boxes[0]


def inside(box, x, y, margin=0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def nearest_free(rows, keep_out, x, y, width, reach, dbu):
    """The nearest point in a row, outside the kept area, within reach."""
    step = int(SEARCH_STEP * dbu)
    best = None
    for dx in range(-reach, reach + 1, step):
        for dy in range(-reach, reach + 1, step):
            px, py = x + dx, y + dy
            if inside(keep_out, px, py, width) or not in_rows(rows, px, py, width):
                continue
            distance = abs(dx) + abs(dy)
            if best is None or distance < best[0]:
                best = (distance, px, py)
    return best[1:] if best else None


def snap(block, rows, x, y):
    """Onto the row that holds y and its site grid."""
    segments, height, base = rows
    bottom = y - (y - base) % height
    site = block.getRows()[0].getSite().getWidth()
    for x0, x1 in segments.get(bottom, []):
        if x0 <= x < x1:
            return x0 + (x - x0) // site * site, bottom
    raise SpareError(f"no row at {x} {y}")


# =============================================================================
# Group sites
# =============================================================================
def grid_sites(block, rows, keep_out, width):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    pitch = int(PITCH * dbu)
    columns = max(1, round(core.dx() / pitch))
    lines = max(1, round(core.dy() / pitch))
    step_x = core.dx() / columns
    step_y = core.dy() / lines
    sites = []
    for j in range(lines):
        for i in range(columns):
            x = int(core.xMin() + (i + 0.5) * step_x)
            y = int(core.yMin() + (j + 0.5) * step_y)
            point = nearest_free(rows, keep_out, x, y, width, pitch // 2, dbu)
            if point:
                sites.append((f"g{j:02d}{i:02d}", point))
    return sites


def fill_sites(block, rows, keep_out, width, sites):
    """Groups where rows are left far from the grid."""
    dbu = block.getDbUnitsPerMicron()
    segments, height, _ = rows
    points = []
    for bottom, spans in segments.items():
        for x0, x1 in spans:
            x = x0
            while x <= x1:
                points.append((x, bottom + height // 2))
                x += int(FILL_SAMPLE * dbu)
    added = []
    centres = [point for _, point in sites]
    for index in range(32):
        distance, x, y = max((min(abs(px - cx) + abs(py - cy) for cx, cy in centres), px, py) for px, py in points)
        if distance <= FILL_REACH * dbu:
            break
        point = nearest_free(rows, keep_out, x, y, width, int(FILL_REACH * dbu / 2), dbu)
        if point is None:
            raise SpareError(f"no free row near {x / dbu:.1f} {y / dbu:.1f}")
        centres.append(point)
        added.append((f"f{index:02d}", point))
    return added


def unit_sites(block, rows, keep_out, width, children, top):
    dbu = block.getDbUnitsPerMicron()
    sites = []
    for unit in UNITS:
        paths = netlist_tree.paths_of(children, top, unit)
        if len(paths) != 1:
            raise SpareError(f"expected one {unit}, found {len(paths)}")
        if unit == "mc_bank_arb":
            # Inside the kept area, west of the arbiter's own region. Run
            # r16's group west of the kept area stood 12 to 15 um from the
            # force term's consumers, and the metal-only revision lost up to
            # 101 ps there. The group takes about 2 um2 of the area's free
            # 60 um2.
            region = block.findRegion("mc_bank_arb")
            if region is None or not list(region.getBoundaries()):
                raise SpareError("no mc_bank_arb region")
            box = list(region.getBoundaries())[0]
            x = box.xMin() - width - int(0.5 * dbu)
            y = (box.yMin() + box.yMax()) // 2
            point = nearest_free(rows, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), x, y, width,
                                 int(PITCH * dbu), dbu)
            if point is None:
                raise SpareError("no free row beside the mc_bank_arb region")
            sites.append(("bank_arb", point))
            continue
        else:
            prefix = paths[0] + "/"
            cells = [inst for inst in block.getInsts() if inst.getName().startswith(prefix)]
            if not cells:
                raise SpareError(f"no cells under {prefix}")
            x = sum(inst.getLocation()[0] for inst in cells) // len(cells)
            y = sum(inst.getLocation()[1] for inst in cells) // len(cells)
        point = nearest_free(rows, keep_out, x, y, width, int(PITCH * dbu), dbu)
        if point is None:
            raise SpareError(f"no free row near {unit}")
        sites.append((unit.replace("mc_", ""), point))
    return sites


# =============================================================================
# Cells
# =============================================================================
def nearest_enable(flops, x, y):
    """The scan enable net of the nearest scan flop, since the enable is
    buffered by now and the port net feeds only its buffer tree."""
    best = min(flops, key=lambda f: abs(f[0] - x) + abs(f[1] - y))
    return best[2]


def make_group(block, rows, label, point, clock_net, enable_net):
    db = block.getDataBase()
    x, y = snap(block, rows, *point)
    row_height = block.getRows()[0].getSite().getHeight()
    start_x = x
    created = []
    for kind, master_name, count in GROUP:
        master = db.findMaster(master_name)
        if master is None:
            raise SpareError(f"no master {master_name}")
        for index in range(count):
            name = f"spare_{label}_{kind}" + (f"_{index}" if count > 1 else "")
            if block.findInst(name):
                raise SpareError(f"{name} exists already")
            inst = odb.dbInst_create(block, master, name)
            # Two rows of cells, so that the group stays within a few um
            if x - start_x > int(2.5 * block.getDbUnitsPerMicron()):
                x = start_x
                y += row_height
            inst.setLocation(x, y)
            inst.setPlacementStatus("PLACED")
            x += master.getWidth()
            created.append((kind, inst))

    tie_low = next(inst for kind, inst in created if kind == "tielo")
    low_net = odb.dbNet_create(block, f"spare_{label}_low")
    tie_low.findITerm("L").connect(low_net)

    # Inputs to the tie cell, outputs open. The flop keeps its clock on the
    # tree and its scan pins for the stitch.
    for kind, inst in created:
        if kind == "flop":
            inst.findITerm("D").connect(low_net)
            inst.findITerm("CLK").connect(clock_net)
            inst.findITerm("SE").connect(enable_net)
            continue
        for term in inst.getITerms():
            if term.isInputSignal():
                term.connect(low_net)
    return created


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="globally placed database, changed in place")
    parser.add_argument("netlist", help="synthesized netlist, for the unit paths")
    parser.add_argument("top")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    children = netlist_tree.read_modules(args.netlist)

    if any(inst.getName().startswith("spare_") for inst in block.getInsts()):
        raise SpareError("the database has spare cells already")

    clock_net = block.findBTerm("clk").getNet()
    enable_net = block.findBTerm("scan_en").getNet()
    if clock_net is None or enable_net is None:
        raise SpareError("clk or scan_en has no net")

    rows = rects(block)
    keep_out = arb_box(block)
    width = int(2.6 * dbu)
    sites = grid_sites(block, rows, keep_out, width) + unit_sites(block, rows, keep_out, width, children, args.top)
    sites += fill_sites(block, rows, keep_out, width, sites)

    counts = {}
    created = []
    flops = []
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("SDF"):
            net = inst.findITerm("SE").getNet()
            if net is not None and net.getName() != enable_net.getName():
                flops.append((*inst.getLocation(), net))
    if not flops:
        raise SpareError("no scan flop with a buffered enable")

    for label, point in sites:
        enable = nearest_enable(flops, *point)
        for kind, inst in make_group(block, rows, label, point, clock_net, enable):
            counts[kind] = counts.get(kind, 0) + 1
            created.append((kind, inst))

    # Supplies first, since global_connect skips dont_touch cells. Flops stay
    # free, because the tree builder stops on a dont_touch sink (ODB-0370).
    design.evalTclString("global_connect")
    for kind, inst in created:
        if kind != "flop":
            inst.setDoNotTouch(True)
            net = inst.findITerm("L").getNet() if kind == "tielo" else None
            if net is not None:
                net.setDoNotTouch(True)

    total = sum(counts.values())
    print(f"spares: {len(sites)} groups, {total} cells, "
          + ", ".join(f"{counts[k]} {k}" for k, _, _ in GROUP))
    for label, point in sites:
        print(f"spares: group {label:<10} at {point[0] / dbu:8.2f} {point[1] / dbu:8.2f}")
    odb.write_db(block.getDataBase(), args.database)


if __name__ == "__main__":
    try:
        main()
    except SpareError as error:
        sys.exit(f"spares: {error}")
