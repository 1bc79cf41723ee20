# =============================================================================
# meco_splice.py : copy the new wires into the edited database
# =============================================================================

import argparse
import sys

import odb


class SpliceError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def path_shapes(wire):
    """Shapes of a wire in decoding order."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            shapes.append((item.isVia(), item.xMin(), item.yMin(), item.xMax(), item.yMax()))
    return shapes


def copy_wire(source, target, block):
    """Replay the source net's wire into the target net, in the other
    database, through the wire encoder. The decoder's getRect has no Python
    binding, so a patch's four offsets are read from the wire's own data at
    the patch's index, where the opcode is 0x0E and three operands follow."""
    tech = block.getDataBase().getTech()
    wire_in = source.getWire()
    patches = 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire_in)
    wire = odb.dbWire_create(target)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}

    def layer(item):
        found = tech.findLayer(item.getName())
        if found is None:
            raise SpliceError(f"no layer {item.getName()}")
        return found

    def term(item):
        inst = block.findInst(item.getInst().getName())
        found = inst.findITerm(item.getMTerm().getName()) if inst else None
        if found is None:
            raise SpliceError(f"no pin {item.getInst().getName()}/{item.getMTerm().getName()}")
        return found

    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            encoder.newPath(layer(decoder.getLayer()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()], layer(decoder.getLayer()),
                                 decoder.getWireType())
        elif opcode == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer(decoder.getLayer()),
                                       decoder.getWireType())
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
            else:
                x, y, extension = decoder.getPoint_ext()
                junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            if via is None:
                raise SpliceError(f"no via {decoder.getTechVia().getName()}")
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == odb.dbWireDecoder.VIA:
            original = decoder.getVia()
            via = block.findVia(original.getName()) or odb.dbVia_copy(block, original)
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            at = decoder.getJunctionId()
            codes = [wire_in.getOpcode(at + k) & 0x1F for k in range(4)]
            if codes != [0x0E, 0x0B, 0x0B, 0x0B]:
                raise SpliceError(f"{plain(source.getName())}: no patch data at {at}, opcodes {codes}")
            encoder.addRect(*[wire_in.getData(at + k) for k in range(4)])
            patches += 1
        elif opcode == odb.dbWireDecoder.ITERM:
            encoder.addITerm(term(decoder.getITerm()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            raise SpliceError(f"{plain(source.getName())}: non-default rule on a new wire")
    encoder.end()
    if sorted(path_shapes(target.getWire())) != sorted(path_shapes(wire_in)):
        raise SpliceError(f"{plain(source.getName())}: the copied wire differs from the routed one")
    return patches


def shape_layers(net):
    """Layers of a net's routed shapes, cuts included."""
    found = set()
    wire = net.getWire()
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                found |= {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                for box in via.getBoxes():
                    if box.getTechLayer() is not None:
                        found.add(box.getTechLayer().getName())
            else:
                found.add(item.getTechLayer().getName())
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited", help="database after the netlist edits, held wires intact")
    parser.add_argument("routed", help="routing session's database")
    parser.add_argument("output")
    parser.add_argument("--nets", required=True)
    parser.add_argument("--record", required=True, help="nets and layers changed, written here")
    args = parser.parse_args()

    try:
        edited = read(args.edited)
        routed = read(args.routed)
        block = edited.getChip().getBlock()
        scratch = routed.getChip().getBlock()
        with open(args.nets) as handle:
            names = [line.strip() for line in handle if line.strip()]

        removed = set()
        added = set()
        rows = []
        for name in names:
            target = block.findNet(name)
            source = scratch.findNet(name) or scratch.findNet(plain(name))
            if target is None or source is None:
                raise SpliceError(f"net {name} missing from one database")
            before = shape_layers(target)
            if target.getWire() is not None:
                odb.dbWire_destroy(target.getWire())
            after = set()
            if source.getWire() is not None:
                copy_wire(source, target, block)
                after = shape_layers(target)
            elif target.getITermCount() + target.getBTermCount() > 1:
                raise SpliceError(f"net {name} has no new wire")
            removed |= before
            added |= after
            rows.append((plain(name), sorted(before), sorted(after)))

        order = [layer.getName() for layer in edited.getTech().getLayers()]
        changed = sorted(removed | added, key=order.index)
        with open(args.record, "w") as handle:
            handle.write("# net, layers before, layers after\n")
            for name, before, after in rows:
                handle.write(f"net {name} {','.join(before) or '-'} {','.join(after) or '-'}\n")
            handle.write(f"layers {' '.join(changed)}\n")
        print(f"meco_splice: {len(rows)} nets rewired, layers changed: {' '.join(changed)}")
        odb.write_db(edited, args.output)
    except SpliceError as error:
        sys.exit(f"meco_splice: {error}")


if __name__ == "__main__":
    main()
