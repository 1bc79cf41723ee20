# =============================================================================
# check_floorplan.py : placed design against the floorplan and scan targets
# =============================================================================

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, sys.path[0] if sys.path[0] else ".")
import netlist_tree  # noqa: E402

# =============================================================================
# Targets
# =============================================================================
UTILIZATION = (0.48, 0.52)
ASPECT = (4.0 / 3.0, 0.05)
BAND_STACK = 12.0 + 2.0 + 42.0 + 2.0 + 15.0 + 84.0 + 2.0
BANK_ROW_FROM_TOP = (56.0, 1.5)
CHANNEL = 10.0
HALO = 2.0
ROW_MIN = 14.0
ARB_DENSITY = (70.0, 90.0)
ARB_INSIDE = 0.9
CLOCK_FROM_MIDDLE = 5.0
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
TOLERANCE = 0.01

ORIENTATION = {**{f"bank{j}": "MY" for j in range(4)}, **{f"bank{j}": "R0" for j in range(4, 8)},
               "buf0": "MY", "buf1": "R0", "buf2": "MY", "buf3": "R0", "mask": "MY"}

PIN_SIDES = [
    ("desc_", "west"),
    ("axi_ar", "north-west"),
    ("axi_r", "north"),
    ("pred_", "east"),
    ("reg_", "south"),
    ("rst_n", "south"),
    ("scan_", "south"),
    ("test_mode", "south"),
    ("clk", "south"),
]


class Checks:
    def __init__(self):
        self.failed = 0

    def check(self, passed, item, detail="", key=None):
        verdict = "PASS" if passed else "FAIL"
        if key:
            print(f"CHECK {key} {verdict} {detail}")
        else:
            print(f"{verdict}  {item:<44} {detail}")
        self.failed += 0 if passed else 1


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area_um2(block, master):
    return um(block, master.getWidth()) * um(block, master.getHeight())


def read_block(path):
    if not os.path.isfile(path):
        sys.exit(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def read_settings(config):
    settings = {}
    for line in open(config):
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def macro_roles(block):
    roles = {}
    patterns = [("fakeram_256x64", r"(?:^|/)u_bank([0-7])/", "bank"),
                ("fakeram_256x64", r"(?:^|/)(?:u_buf|g_macro\\?\[)([0-3])(?:\\?\]\.u_buf)?/", "buf"),
                ("fakeram_256x128", r"(?:^|/)u_mask_store/()", "mask")]
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for master, pattern, role in patterns:
            match = re.search(pattern, inst.getName())
            if inst.getMaster().getName() == master and match:
                roles[role + match.group(1)] = inst
                break
        else:
            roles[f"unplanned:{inst.getName()}"] = inst
    return roles


# =============================================================================
# Outline and utilization
# =============================================================================
def check_outline(checks, block, synth_block):
    core = block.getCoreArea()
    width, height = um(block, core.dx()), um(block, core.dy())
    core_area = width * height
    cells = sum(area_um2(synth_block, inst.getMaster()) for inst in synth_block.getInsts()
                if not inst.getMaster().isBlock())
    macros = sum(area_um2(synth_block, inst.getMaster()) for inst in synth_block.getInsts()
                 if inst.getMaster().isBlock())
    start = (cells + macros) / core_area
    checks.check(UTILIZATION[0] <= start <= UTILIZATION[1], "starting utilization",
                 f"{100 * start:.1f}% ({cells:.0f} + {macros:.0f} um2 over {core_area:.0f} um2, "
                 f"held to {100 * UTILIZATION[0]:.0f} to {100 * UTILIZATION[1]:.0f}%)", key="utilization")
    aspect = width / height
    checks.check(abs(aspect / ASPECT[0] - 1) <= ASPECT[1], "core aspect near 4:3",
                 f"{aspect:.3f} ({width:.2f} x {height:.2f} um, 4:3 within {100 * ASPECT[1]:.0f}%)",
                 key="aspect")
    checks.check(height >= BAND_STACK - TOLERANCE, "core height holds the bands",
                 f"{height:.2f} um, stack {BAND_STACK:.0f} um")


# =============================================================================
# Macros, halos and keep-outs
# =============================================================================
def check_macros(checks, block, roles):
    core = block.getCoreArea()
    x0, y0, x1, y1 = (um(block, v) for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
    unplanned = [role for role in roles if role.startswith("unplanned:")]
    checks.check(not unplanned and len(roles) == 13, "thirteen macros, each in its slot",
                 ", ".join(unplanned) or f"{len(roles)} found")
    missing = [role for role in ORIENTATION if role not in roles]
    if missing:
        checks.check(False, "every macro role present", ", ".join(missing))
        return None

    grid = block.getDb().getTech().getManufacturingGrid()
    boxes = {}
    for role, expected in ORIENTATION.items():
        inst = roles[role]
        box = inst.getBBox()
        boxes[role] = tuple(um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        orient = inst.getOrient()
        checks.check(orient == expected, f"{role} orientation", f"{orient}, wants {expected}")
        location = inst.getLocation()
        on_grid = grid <= 0 or all(v % grid == 0 for v in location)
        checks.check(on_grid and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"{role} fixed on the grid", f"{inst.getPlacementStatus()} at "
                     f"{um(block, location[0]):.3f}, {um(block, location[1]):.3f}")
        halo = inst.getHalo()
        sides = [um(block, v) for v in (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())] if halo else []
        checks.check(len(sides) == 4 and min(sides) >= HALO - TOLERANCE, f"{role} halo",
                     " ".join(f"{v:.2f}" for v in sides) or "none")

    # Reference banks: one row below the AXI band, facing pairs, back to back
    bank_y = {round(boxes[f"bank{j}"][1], 3) for j in range(8)}
    from_top = y1 - max(boxes[f"bank{j}"][3] for j in range(8))
    checks.check(len(bank_y) == 1 and abs(from_top + 42.0 - BANK_ROW_FROM_TOP[0]) <= BANK_ROW_FROM_TOP[1],
                 "banks in one row under the AXI band", f"top edge {from_top:.2f} um below the core")
    for j in range(4):
        gap = boxes[f"bank{j + 4}"][0] - boxes[f"bank{j}"][2]
        checks.check(abs(gap - CHANNEL) <= TOLERANCE, f"bank{j} faces bank{j + 4}", f"channel {gap:.3f} um")
    for j in range(3):
        gap = boxes[f"bank{j + 1}"][0] - boxes[f"bank{j + 4}"][2]
        checks.check(abs(gap) <= TOLERANCE, f"bank{j + 4} back to back with bank{j + 1}", f"gap {gap:.3f} um")
    span = boxes["bank7"][2] - boxes["bank0"][0]
    checks.check(span <= 176.0 + TOLERANCE and boxes["bank0"][0] >= x0 and boxes["bank7"][2] <= x1,
                 "bank row span", f"{span:.2f} um")

    # Prediction buffer and mask store on the south edge
    for role in ("buf0", "buf1", "buf2", "buf3", "mask"):
        checks.check(abs(boxes[role][1] - y0) <= TOLERANCE, f"{role} flush with the south edge",
                     f"{boxes[role][1] - y0:.3f} um")
    for west, east in (("buf0", "buf1"), ("buf2", "buf3")):
        gap = boxes[east][0] - boxes[west][2]
        checks.check(abs(gap - CHANNEL) <= TOLERANCE, f"{west} faces {east}", f"channel {gap:.3f} um")
    checks.check(boxes["mask"][0] >= boxes["buf3"][2] - TOLERANCE, "mask store east of the buffer",
                 f"x {boxes['mask'][0]:.2f} um")
    return boxes


def check_keepouts(checks, block, boxes, arb_prefix):
    soft = []
    partial = []
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        rect = tuple(um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if 0 < blockage.getMaxDensity() < 100:
            partial.append((rect, blockage.getMaxDensity()))
        elif blockage.isSoft():
            soft.append(rect)

    def overlaps(a, b):
        return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]

    pairs = [(f"bank{j}", f"bank{j + 4}") for j in range(4)] + [("buf0", "buf1"), ("buf2", "buf3")]
    for west, east in pairs:
        left, right = boxes[west][2], boxes[east][0]
        top, bottom = boxes[west][3], boxes[west][1]
        mouths = [r for r in soft if r[0] < right and left < r[2] and (r[1] >= top or r[3] <= bottom)]
        checks.check(len(mouths) >= 1, f"soft blockage at the {west}/{east} channel", f"{len(mouths)} found")

    rotation = (boxes["bank0"][1] - HALO - 15.0 - 1.0, boxes["bank0"][1] - HALO)
    core = block.getCoreArea()
    middle = um(block, core.xMin() + core.xMax()) / 2.0
    arb_blockages = [(r, d) for r, d in partial if r[0] <= middle <= r[2]
                     and rotation[0] <= r[1] and r[3] <= rotation[1] + TOLERANCE]
    checks.check(any(ARB_DENSITY[0] <= d <= ARB_DENSITY[1] for _, d in arb_blockages),
                 "partial blockage over mc_bank_arb", ", ".join(f"{d:.0f}%" for _, d in arb_blockages) or "none")

    # The arbiter's own region, inside its blockage
    region = block.findRegion("mc_bank_arb")
    boundaries = list(region.getBoundaries()) if region else []
    inner = [tuple(um(block, v) for v in (b.xMin(), b.yMin(), b.xMax(), b.yMax())) for b in boundaries]
    inside_blockage = bool(inner) and bool(arb_blockages) and all(
        arb_blockages[0][0][0] <= r[0] and r[2] <= arb_blockages[0][0][2] and
        arb_blockages[0][0][1] <= r[1] and r[3] <= arb_blockages[0][0][3] for r in inner)
    checks.check(region is not None and region.getRegionType() == "INCLUSIVE" and inside_blockage,
                 "mc_bank_arb region inside its blockage",
                 " ".join(f"{r[0]:.2f} {r[1]:.2f} {r[2]:.2f} {r[3]:.2f}" for r in inner) or "none")

    # Cells of mc_bank_arb placed where the blockage stands
    cells = [i for i in block.getInsts() if arb_prefix and i.getName().startswith(arb_prefix)]
    if arb_blockages and cells:
        box = arb_blockages[0][0]
        inside = 0
        for inst in cells:
            x, y = (um(block, v) for v in inst.getLocation())
            inside += box[0] - 1 <= x <= box[2] + 1 and box[1] - 1 <= y <= box[3] + 1
        share = inside / len(cells)
        checks.check(share >= ARB_INSIDE, "mc_bank_arb cells in its area",
                     f"{inside} of {len(cells)} ({100 * share:.0f}%)")
    else:
        checks.check(False, "mc_bank_arb cells in its area", f"{len(cells)} cells under {arb_prefix!r}")

    short = [row.getName() for row in block.getRows() if um(block, row.getBBox().dx()) < ROW_MIN - TOLERANCE]
    checks.check(not short, "no row shorter than 14 um", f"{len(short)} found")


# =============================================================================
# Pins and layers
# =============================================================================
def check_pins(checks, block, settings):
    die = block.getDieArea()
    x0, y0, x1, y1 = (um(block, v) for v in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    middle = (x0 + x1) / 2.0
    wrong = {prefix: [] for prefix, _ in PIN_SIDES}
    layers = set()
    unplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if not pins or not any(p.getPlacementStatus() != "NONE" for p in pins):
            unplaced.append(name)
            continue
        shape = pins[0].getBoxes()[0]
        layers.add(shape.getTechLayer().getName())
        cx = um(block, (shape.xMin() + shape.xMax()) / 2)
        cy = um(block, (shape.yMin() + shape.yMax()) / 2)
        side = {"west": abs(cx - x0), "east": abs(x1 - cx), "south": abs(cy - y0), "north": abs(y1 - cy)}
        edge = min(side, key=side.get)
        for prefix, wanted in PIN_SIDES:
            if name == prefix or (prefix.endswith("_") and name.startswith(prefix)) or \
               (prefix in ("axi_ar", "axi_r", "scan_") and name.startswith(prefix)):
                ok = edge == wanted.split("-")[0]
                if wanted == "north-west":
                    ok = ok and cx <= middle + TOLERANCE
                if name == "clk":
                    ok = ok and abs(cx - middle) <= CLOCK_FROM_MIDDLE
                if not ok:
                    wrong[prefix].append(f"{name}@{edge}")
                break
        else:
            wrong.setdefault("(unlisted)", []).append(name)
    checks.check(not unplaced, "every signal pin placed", ", ".join(unplaced[:5]))
    for prefix, names in wrong.items():
        checks.check(not names, f"pins {prefix}* on their edge", ", ".join(names[:5]))
    checks.check(layers <= SIGNAL_LAYERS, "pin layers within M1 to M7", " ".join(sorted(layers)))

    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        value = settings.get(key)
        checks.check(value in SIGNAL_LAYERS, f"setting {key} within M1 to M7", str(value))
    trunk = (settings.get("MIN_CLK_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    checks.check(trunk == ("M6", "M7"), "clock trunk and H-tree on M6 to M7", "-".join(str(v) for v in trunk))


# =============================================================================
# Scan
# =============================================================================
def check_scan(checks, block, sync_prefixes):
    enable = block.findBTerm("scan_en")
    enable_net = enable.getNet() if enable else None
    plain = []
    scan = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            scan.append(inst)
        elif master.startswith("DFF") and not any(inst.getName().startswith(p) for p in sync_prefixes):
            plain.append(inst.getName())
    checks.check(not plain and scan, "every flop a scan flop, synchronisers aside",
                 f"{len(scan)} scan, {len(plain)} plain" + (f" ({plain[0]} ...)" if plain else ""))
    # The enable reaches the flops through the buffer tree that repair builds,
    # so each SE net is traced up through buffers to the port.
    def from_enable(net):
        for _ in range(32):
            if net is None:
                return False
            if net == enable_net:
                return True
            drivers = [t for t in net.getITerms() if t.isOutputSignal()]
            if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
                return False
            inputs = [t for t in drivers[0].getInst().getITerms() if t.isInputSignal()]
            net = inputs[0].getNet() if len(inputs) == 1 else None
        return False

    off_enable = [i.getName() for i in scan if enable_net is None or not from_enable(i.findITerm("SE").getNet())]
    checks.check(not off_enable, "scan enables on scan_en", f"{len(off_enable)} elsewhere")

    # Chains run from scan_in[n] to scan_out[n]. Until they are stitched no
    # scan input port reaches a flop.
    stitched = 0
    for index in range(16):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        stitched += net is not None and any(t.isInputSignal() for t in net.getITerms())
    if stitched == 0:
        print(f"NOTE  chains not stitched yet: no scan_in port drives a cell")
        return
    lengths = []
    for index in range(16):
        length, net = 0, block.findBTerm(f"scan_in[{index}]").getNet()
        seen = set()
        while net is not None and net.getId() not in seen:
            seen.add(net.getId())
            sinks = [t for t in net.getITerms() if t.isInputSignal()]
            stage = [t for t in sinks if t.getMTerm().getName() == "SI"]
            through = [t for t in sinks if t.getInst().getMaster().getName().startswith(("BUF", "INV", "HB"))]
            if stage:
                length += 1
                net = stage[0].getInst().findITerm("QN").getNet()
            elif through:
                net = through[0].getInst().getFirstOutput().getNet()
            else:
                net = None
            if net is not None and any(b.getName() == f"scan_out[{index}]" for b in net.getBTerms()):
                break
        lengths.append(length)
    checks.check(sum(lengths) == len(scan), "chains reach every scan flop",
                 f"{sum(lengths)} of {len(scan)}, lengths {min(lengths)} to {max(lengths)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="placed database")
    parser.add_argument("--synth", required=True, help="synthesized database, for the starting area")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the hierarchy")
    parser.add_argument("--config", required=True, help="flow settings")
    parser.add_argument("--top", default="sumbing_mc")
    parser.add_argument("--only", choices=["outline"], help="run the outline checks alone")
    args = parser.parse_args()

    checks = Checks()
    _, block = read_block(args.database)
    _, synth_block = read_block(args.synth)
    if args.only == "outline":
        check_outline(checks, block, synth_block)
        print(f"outline check: {checks.failed} failed")
        sys.exit(1 if checks.failed else 0)

    children = netlist_tree.read_modules(args.netlist)
    arb_paths = netlist_tree.paths_of(children, args.top, "mc_bank_arb")
    sync_prefixes = [p + "/" for p in netlist_tree.paths_of(children, args.top, "mc_reset_sync")]

    check_outline(checks, block, synth_block)
    boxes = check_macros(checks, block, macro_roles(block))
    if boxes:
        checks.check(len(arb_paths) == 1, "one mc_bank_arb instance", " ".join(arb_paths))
        check_keepouts(checks, block, boxes, arb_paths[0] + "/" if len(arb_paths) == 1 else "")
    check_pins(checks, block, read_settings(args.config))
    check_scan(checks, block, sync_prefixes)

    print(f"floorplan check: {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
