# =============================================================================
# meco_edit.py : fill_first from spare cells, netlist edits only
# =============================================================================

import argparse
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import meco_markers  # noqa: E402


class EditError(Exception):
    pass


# =============================================================================
# Queries
# =============================================================================
def plain(name):
    return name.replace("\\", "")


def find_inst(block, prefix):
    """The one instance whose name, brackets unescaped, starts with prefix."""
    found = [inst for inst in block.getInsts() if plain(inst.getName()).startswith(prefix)]
    if len(found) != 1:
        raise EditError(f"expected one instance {prefix}*, found {len(found)}")
    return found[0]


def driver(net):
    drivers = [t for t in net.getITerms() if t.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


def source(net):
    """The net ahead of any buffers that repair put on it."""
    for _ in range(32):
        term = driver(net)
        if term is None or not term.getInst().getMaster().getName().startswith("BUF"):
            return net
        net = term.getInst().findITerm("A").getNet()
    raise EditError(f"buffer chain longer than 32 cells at {net.getName()}")


def loads(net):
    """Input pins fed by the net, through buffers."""
    found = []
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        if inst.getMaster().getName().startswith("BUF"):
            found += loads(inst.findITerm("Y").getNet())
        else:
            found.append(term)
    return found


def branches(net):
    """The net and every net below it through buffers."""
    found = [net]
    for term in net.getITerms():
        inst = term.getInst()
        if term.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
            found += branches(inst.findITerm("Y").getNet())
    return found


def top_layer(net):
    """Routing level of the highest shape of a net's wire, 0 without one."""
    wire = net.getWire()
    level = 0
    if wire is None:
        return level
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            layer = (item.getTechVia() or item.getVia()).getTopLayer() if item.isVia() else item.getTechLayer()
            level = max(level, layer.getRoutingLevel())
    return level


def inputs(inst):
    return [t for t in inst.getITerms() if t.isInputSignal()]


def support(net, depth=12):
    """Sequential cells and ports in a net's fan-in cone."""
    found = set()
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, level = stack.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for port in current.getBTerms():
            found.add(port.getName())
        term = driver(current)
        if term is None:
            continue
        inst = term.getInst()
        if inst.getMaster().getName().startswith(("SDF", "DFF")) or level >= depth:
            found.add(plain(inst.getName()))
            continue
        for pin in inputs(inst):
            stack.append((pin.getNet(), level + 1))
    return found


def centre(term):
    box = term.getInst().getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# =============================================================================
# Taps
# =============================================================================
def register_taps(block):
    """Nets of mc_regs and mc_reg_cdc that the bit reads and writes."""
    taps = {}
    strobe = find_inst(block, "u_regs/write_strobe$")
    taps["strobe_n"] = strobe.findITerm("QN").getNet()

    # The write-one-to-clear term of axi_error is the OR of the inverted
    # strobe, write data bit 0, page select and word select. Its page and
    # word inputs are told apart by the width of their address cones.
    error = find_inst(block, "u_regs/axi_error$")
    clear = None
    stack = [error.findITerm("D").getNet()]
    for _ in range(6):
        following = []
        for net in stack:
            term = driver(source(net))
            if term is None:
                continue
            inst = term.getInst()
            nets = [source(p.getNet()) for p in inputs(inst)]
            if inst.getMaster().getName().startswith("OR4") and taps["strobe_n"] in nets:
                clear = inst
            following += nets
        stack = following
    if clear is None:
        raise EditError("no OR4 with the strobe in the clear term of axi_error")
    others = [source(p.getNet()) for p in inputs(clear)]
    others = [n for n in others if n != taps["strobe_n"]]
    decodes = []
    for net in others:
        cone = support(net)
        if any("wdata" in name for name in cone):
            continue
        decodes.append((len(cone), net))
    if len(decodes) != 2:
        raise EditError(f"clear term of axi_error has {len(decodes)} address inputs")
    decodes.sort(key=lambda entry: entry[0])
    taps["word_n"] = decodes[0][1]
    taps["page_n"] = decodes[1][1]

    # Reset as the error flag takes it
    resets = [source(p.getNet()) for p in inputs(driver(error.findITerm("D").getNet()).getInst())]
    resets = [n for n in resets if "rst_n" in support(n, depth=40)]
    if len(resets) != 1:
        raise EditError(f"found {len(resets)} reset inputs at axi_error")
    taps["reset_n"] = resets[0]

    # Write data bit 2, from the core side's access register, whose
    # inverted output is turned back by an inverter
    held = find_inst(block, "u_reg_cdc/access_wdata[2]$")
    turned = [t for t in loads(held.findITerm("QN").getNet())
              if t.getInst().getMaster().getName().startswith("INV")]
    if not turned:
        raise EditError("access_wdata[2] has no inverter on its output")
    taps["wdata2"] = turned[0].getInst().findITerm("Y").getNet()

    # Read data bit 2 enters the read hold register through its load mux,
    # whose enable, from mc_regs too, is shared with bit 3.
    def mux_inputs(bit):
        read = find_inst(block, f"u_reg_cdc/read_hold[{bit}]$")
        return inputs(driver(read.findITerm("D").getNet()).getInst())
    shared = {source(p.getNet()).getId() for p in mux_inputs(3)}
    data = [p for p in mux_inputs(2)
            if source(p.getNet()).getId() not in shared and driver(source(p.getNet())) is not None
            and plain(driver(source(p.getNet())).getInst().getName()).startswith("u_regs/")]
    if len(data) != 1:
        raise EditError(f"read hold bit 2 has {len(data)} inputs from mc_regs")
    taps["rdata2_pin"] = data[0]
    return taps


def arbiter_taps(block):
    """The fill count's top bit as the force term's consumers take it."""
    taps = {}
    flops = sorted((inst for inst in block.getInsts()
                    if "loss_count" in plain(inst.getName()) and inst.getMaster().getName().startswith("SDF")),
                   key=lambda inst: plain(inst.getName()))
    if len(flops) != 2:
        raise EditError(f"expected two loss counter flops, found {len(flops)}")

    # The four consumers of the force term AND the loss count below three,
    # an OR2 of the inverted counter bits, with the fill count's terms.
    gates = {}
    for flop in flops:
        for term in loads(flop.findITerm("QN").getNet()):
            gates.setdefault(term.getInst().getName(), set()).add(flop.getName())
    either = [block.findInst(name) for name, seen in gates.items() if len(seen) == 2
              and block.findInst(name).getMaster().getName().startswith("OR2")]
    if len(either) != 1:
        raise EditError(f"expected one OR2 of both loss bits, found {len(either)}")
    consumers = {t.getInst().getName() for t in loads(either[0].findITerm("Y").getNet())}
    if not consumers:
        raise EditError("the loss term has no loads")

    # Fill count at four or more enters them through an inverter of the
    # count's top bit, whose loads are those consumers alone. The bit joins
    # the force term there, as a NOR2 in the inverter's place, because that
    # input had the most slack of the three in run r16's ECO revision.
    found = []
    for name in consumers:
        for term in inputs(block.findInst(name)):
            term_driver = driver(term.getNet())
            if term_driver is None or not term_driver.getInst().getMaster().getName().startswith("INV"):
                continue
            readers = {t.getInst().getName() for t in loads(term.getNet())}
            if readers == consumers and term.getNet() not in found:
                found.append(term.getNet())
    if len(found) != 1:
        raise EditError(f"expected one inverted input shared by the force term's consumers, found {len(found)}")
    inverter = driver(found[0]).getInst()
    taps["count_top"] = inverter.findITerm("A").getNet()
    taps["count_inverter"] = inverter
    taps["force_pins"] = loads(found[0])
    return taps


# =============================================================================
# Patch
# =============================================================================
# Output, spare kind, inputs, and where the spare is sought: by the
# register taps, by the bit's flop, or by the force term's consumers. The
# flop's QN is fill_first_n, so the flop holds the bit itself and its reset
# and load follow the RTL. The load logic sits by the flop, so that the
# strobe, data and reset take the long wires, where the cycle is free. The
# two signals that cross between mc_regs and mc_bank_arb leave through a
# spare BUFx6f, because a NOR2x1 or INVx1 on about 70 um of wire gave 292
# and 295 ps of slew in the estimate on run r16, against the 320 ps limit.
# The count's top bit comes from an INVx1 in mc_fill_q, in the AXI band. On
# run r16's ECO revision that inverter drove the long wire to the NOR2 by
# the arbiter with 284 ps of slew, and the force term missed by 84.6 ps, so
# a spare BUFx6f beside mc_fill_q now drives that wire.
GATES = [
    ("strobe_page_n",    "or2",   ["strobe_n", "page_n"],                                          "registers"),
    ("status_write",     "nor2",  ["strobe_page_n", "word_n"],                                     "registers"),
    ("status_write_far", "buf",   ["status_write"],                                                "registers"),
    ("status_read",      "nor2",  ["page_n", "word_n"],                                            "registers"),
    ("rdata2",           "ao22",  ["status_read", "fill_first_far", "rdata2_old", "rdata2_old"],   "registers"),
    ("fill_first",       "inv",   ["fill_first_n"],                                                "flop"),
    ("fill_first_far",   "buf",   ["fill_first"],                                                  "flop"),
    ("status_write_n",   "inv",   ["status_write_far"],                                            "flop"),
    ("next",             "ao22",  ["status_write_far", "wdata2", "status_write_n", "fill_first"],  "flop"),
    ("next_reset_n",     "nand2", ["reset_n", "next"],                                             "flop"),
    ("fill_first_d",     "inv",   ["next_reset_n"],                                                "flop"),
    ("count_top_far",    "buf",   ["count_top"],                                                   "count"),
    ("force_n",          "nor2",  ["count_top_far", "fill_first"],                                 "arbiter"),
]
PINS = {"inv": ["A"], "buf": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"], "or2": ["A", "B"],
        "ao22": ["A1", "A2", "B1", "B2"]}
BIT_FLOP = "spare_bank_arb_flop"


def free_spares(block, avoid):
    spares = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_") or name in avoid:
            continue
        kind = name.split("_")[-1] if not name.split("_")[-1].isdigit() else name.split("_")[-2]
        term = next((t for t in inst.getITerms() if t.isInputSignal()), None)
        tied = term is not None and term.getNet() is not None and all(
            t.getInst().getMaster().getName().startswith("TIE")
            for t in term.getNet().getITerms() if t.isOutputSignal())
        if tied and kind in PINS:
            spares.setdefault(kind, []).append(inst)
    return spares


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("output", help="edited database")
    parser.add_argument("--def", dest="def_out", help="edited layout as DEF, for the routing session")
    parser.add_argument("--nets", required=True, help="nets whose pins changed, written here")
    parser.add_argument("--spares", required=True, help="rewired spares, written here")
    parser.add_argument("--avoid", help="spares that an earlier attempt could not reach, one name a line")
    parser.add_argument("--part", choices=["registers", "all"], default="all",
                        help="registers: the bit's register paths alone, for an estimate on the base revision")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Pins of every net before the edit, and the top layer of each wire
    before = {}
    tops = {}
    for net in block.getNets():
        if not net.isSpecial():
            before[net.getName()] = sorted(f"{t.getInst().getName()}/{t.getMTerm().getName()}"
                                           for t in net.getITerms())
            tops[net.getName()] = top_layer(net)

    taps = register_taps(block)
    if args.part == "all":
        taps.update(arbiter_taps(block))
    flop = block.findInst(BIT_FLOP)
    if flop is None:
        raise EditError(f"no {BIT_FLOP}")
    taps["fill_first_n"] = flop.findITerm("QN").getNet()
    taps["rdata2_old"] = taps["rdata2_pin"].getNet()

    # Spares, nearest to where each gate is sought
    avoid = set()
    if args.avoid:
        with open(args.avoid) as handle:
            avoid = {line.strip() for line in handle if line.strip()}
    spares = free_spares(block, avoid)
    signals = {name: net for name, net in taps.items() if isinstance(net, odb.dbNet)}
    register_points = [location(driver(taps[name]).getInst()) for name in ("strobe_n", "page_n", "word_n")]
    register_points.append(location(taps["rdata2_pin"].getInst()))
    aims = {"registers": register_points, "flop": [location(flop)]}
    if args.part == "all":
        aims["arbiter"] = [location(t.getInst()) for t in taps["force_pins"]]
        aims["count"] = [location(driver(source(taps["count_top"])).getInst())]
    chosen = []
    for output, kind, names, aim in GATES:
        if aim not in aims:
            continue
        x = sum(p[0] for p in aims[aim]) // len(aims[aim])
        y = sum(p[1] for p in aims[aim]) // len(aims[aim])
        if not spares.get(kind):
            raise EditError(f"{output}: no free spare {kind}")
        spare = min(spares[kind], key=lambda inst: abs(location(inst)[0] - x) + abs(location(inst)[1] - y))
        spares[kind].remove(spare)
        chosen.append((output, kind, names, spare))

    # Rewiring. A rewired spare and its tie net lose dont_touch first,
    # since OpenDB refuses to disconnect them (ODB-0370, ODB-0372).
    for output, kind, names, spare in chosen:
        spare.setDoNotTouch(False)
        for term in spare.getITerms():
            net = term.getNet()
            if term.isInputSignal() and net is not None:
                net.setDoNotTouch(False)
                term.disconnect()
        signals[output] = odb.dbNet_create(block, f"meco_{output}")
        spare.findITerm("Y").connect(signals[output])
    # A tap that repair buffered is taken from its branch nearest the spare.
    for output, kind, names, spare in chosen:
        x, y = location(spare)
        for pin, name in zip(PINS[kind], names):
            if name not in signals:
                raise EditError(f"{output}: no signal {name}")
            net = signals[name]
            if name in taps:
                net = min(branches(source(net)), key=lambda branch: abs(location(driver(branch).getInst())[0] - x)
                          + abs(location(driver(branch).getInst())[1] - y) if driver(branch) else 1 << 60)
            spare.findITerm(pin).connect(net)

    flop.findITerm("D").getNet().setDoNotTouch(False)
    flop.findITerm("D").disconnect()
    flop.findITerm("D").connect(signals["fill_first_d"])
    taps["rdata2_pin"].disconnect()
    taps["rdata2_pin"].connect(signals["rdata2"])
    if args.part == "all":
        for term in taps["force_pins"]:
            term.disconnect()
            term.connect(signals["force_n"])

        # The old inverter of the count's top bit has no loads left. Its
        # input goes to the nearest spare tie-low cell, so that the top bit's
        # wire no longer runs to the arbiter.
        old = taps["count_inverter"]
        x, y = location(old)
        ties = [inst for inst in block.getInsts()
                if inst.getName().startswith("spare_") and inst.getMaster().getName().startswith("TIELO")]
        if not ties:
            raise EditError("no spare tie-low cell")
        tie = min(ties, key=lambda inst: abs(location(inst)[0] - x) + abs(location(inst)[1] - y))
        tie_net = next((t.getNet() for t in tie.getITerms() if t.isOutputSignal()), None)
        if tie_net is None:
            raise EditError(f"{tie.getName()} drives no net")
        tie_net.setDoNotTouch(False)
        old.findITerm("A").disconnect()
        old.findITerm("A").connect(tie_net)
        print(f"meco_edit: {old.getName()} input tied low by {tie.getName()}")

    # Nets whose pins changed
    changed = []
    for net in block.getNets():
        if net.isSpecial():
            continue
        pins = sorted(f"{t.getInst().getName()}/{t.getMTerm().getName()}" for t in net.getITerms())
        if before.get(net.getName()) != pins:
            changed.append(net.getName())

    with open(args.nets, "w") as handle:
        for name in sorted(changed):
            handle.write(f"{name}\n")

    # The old wires of the rewired nets go, so their layers change whatever
    # the new routes use. The routes may use those layers first.
    top = max([tops.get(name, 0) for name in changed] + [4])
    with open(args.nets + ".top", "w") as handle:
        handle.write(f"M{top}\n")
    print(f"meco_edit: the rewired nets' old wires reach M{top}")
    with open(args.spares, "w") as handle:
        handle.write("# spare signal x_um y_um\n")
        for output, kind, names, spare in chosen:
            x, y = location(spare)
            handle.write(f"{spare.getName()} {output} {x / dbu:.2f} {y / dbu:.2f}\n")
        x, y = location(flop)
        handle.write(f"{flop.getName()} fill_first_n {x / dbu:.2f} {y / dbu:.2f}\n")

    for output, kind, names, spare in chosen:
        x, y = location(spare)
        print(f"meco_edit: {output:<15} {kind:<6} {spare.getName():<24} at {x / dbu:7.2f} {y / dbu:7.2f}"
              f"  from {' '.join(names)}")
    print(f"meco_edit: {len(chosen)} spare gates and {BIT_FLOP} rewired, {len(changed)} nets changed")

    odb.write_db(block.getDataBase(), args.output)
    if args.def_out:
        design.evalTclString(f"write_def {args.def_out}")
        meco_markers.sanitize_def(args.def_out)


if __name__ == "__main__":
    try:
        main()
    except EditError as error:
        sys.exit(f"meco_edit: {error}")
