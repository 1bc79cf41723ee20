#!/usr/bin/env python3
# =============================================================================
# netlist_diff.py : functional patch from two synthesized netlists
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("LVT", "SLVT")
MACROS = ("fakeram_256x64", "fakeram_256x128")
MASTER = re.compile(r"^([A-Za-z0-9]+?)(x\d+\w*|xp\d+\w*)_ASAP7_75t_(L|SL|R)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
FLOP = re.compile(r"^DFF\w*_ASAP7_75t_")


class DiffError(Exception):
    pass


# =============================================================================
# Flat netlists
# =============================================================================
def flatten(netlist, top, work, label):
    """Flat JSON of a hierarchical netlist, with '/' between levels as the
    database names them."""
    if not os.path.isfile(netlist):
        raise DiffError(f"no netlist {netlist}")
    library = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    files = sorted(os.listdir(library)) if os.path.isdir(library) else []
    reads = []
    for group in LIBRARY_GROUPS:
        for threshold in THRESHOLDS:
            names = [n for n in files if n.startswith(f"asap7sc7p5t_{group}_{threshold}_SS_")]
            if len(names) != 1:
                raise DiffError(f"no single {group} {threshold} SS Liberty in {library}")
            reads.append(f"read_liberty -lib {os.path.join(library, names[0])}")
    for macro in MACROS:
        reads.append(f"read_liberty -lib {os.path.join(library, macro + '.lib')}")
    output = os.path.join(work, f"{label}.json")
    script = reads + [
        f"read_verilog {netlist}",
        f"hierarchy -top {top}",
        "setattr -mod -unset keep_hierarchy",
        "setattr -unset keep_hierarchy",
        "flatten -noscopeinfo -separator /",
        f"write_json {output}",
    ]
    log = os.path.join(work, f"{label}.log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise DiffError(f"yosys could not flatten {netlist}, log in {log}")
    with open(output) as handle:
        design = json.load(handle)
    if top not in design["modules"]:
        raise DiffError(f"no module {top} in {output}")
    return Netlist(design["modules"][top])


class Netlist:
    def __init__(self, module):
        self.cells = {}
        self.driver = {}
        self.readers = {}
        self.output_ports = {}
        self.names = {name: net["bits"] for name, net in module["netnames"].items()}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input" and not isinstance(bit, str):
                    self.driver[bit] = ("port", label)
                elif port["direction"] == "output":
                    self.output_ports[bit] = label
        for name, cell in module["cells"].items():
            directions = cell.get("port_directions", {})
            if not directions:
                raise DiffError(f"cell {name} of type {cell['type']} has no pin directions")
            pins = {}
            pin_directions = {}
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    pin = port if len(bits) == 1 else f"{port}[{index}]"
                    pins[pin] = bit
                    pin_directions[pin] = directions[port]
                    if directions[port] == "output" and not isinstance(bit, str):
                        if bit in self.driver:
                            raise DiffError(f"bit {bit} has two drivers, {name}/{pin} second")
                        self.driver[bit] = ("cell", name, pin)
                    elif directions[port] == "input":
                        self.readers.setdefault(bit, []).append((name, pin))
            self.cells[name] = {"type": cell["type"], "pins": pins, "directions": pin_directions}

    def source(self, bit):
        """Driver of a bit, followed through buffers, which the flow
        removes or adds at will."""
        for _ in range(256):
            if isinstance(bit, str):
                return ("const", bit)
            driver = self.driver.get(bit)
            if driver is None:
                return ("const", "x")
            if driver[0] == "port":
                return driver
            cell = self.cells[driver[1]]
            if not BUFFER.match(cell["type"]):
                return driver
            bit = cell["pins"]["A"]
        raise DiffError("buffer chain longer than 256 cells")


def function(master):
    match = MASTER.match(master)
    return match.group(1) if match else master


# =============================================================================
# Patch
# =============================================================================
def new_name(name):
    return "eco_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def module_ports(netlist, top, scope):
    """Port names and directions of the module at instance path scope,
    from the hierarchical netlist, where the module's name ends in the
    path with dots."""
    suffix = "$" + ".".join([top] + scope.split("/"))
    ports = {}
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].endswith(suffix)
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = re.match(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?\\?(\S+);", line)
                if match:
                    direction, _, high, low, name = match.groups()
                    if high is None:
                        ports[name] = (direction, [name])
                    else:
                        width = abs(int(high) - int(low)) + 1
                        ports[name] = (direction, [f"{name}[{i}]" for i in range(width)])
    if not ports:
        raise DiffError(f"no module for instance {scope} in {netlist}")
    return ports


class Scope:
    """One netlist seen from the boundary of the changed instance."""

    def __init__(self, netlist, names, prefix, ports):
        self.netlist = netlist
        self.prefix = prefix
        self.inputs = {}
        self.outputs = {}
        for port, (direction, labels) in ports.items():
            bits = names.get(prefix + port)
            if bits is None or len(bits) != len(labels):
                raise DiffError(f"no wire {prefix}{port} of {len(labels)} bits in the flat netlist")
            for label, bit in zip(labels, bits):
                (self.inputs if direction == "input" else self.outputs)[label] = bit
        self.input_of = {bit: label for label, bit in self.inputs.items() if not isinstance(bit, str)}

    def inside(self, name):
        return name.startswith(self.prefix)

    def source(self, bit):
        """Driver of a bit inside the instance, or the instance's input that
        carries it."""
        for _ in range(256):
            if bit in self.input_of:
                return ("input", self.input_of[bit])
            if isinstance(bit, str):
                return ("const", bit)
            driver = self.netlist.driver.get(bit)
            if driver is None or driver[0] == "port" or not self.inside(driver[1]):
                raise DiffError(f"bit {bit} inside {self.prefix} is driven from outside but not by an input")
            cell = self.netlist.cells[driver[1]]
            if not BUFFER.match(cell["type"]):
                return driver
            bit = cell["pins"]["A"]
        raise DiffError("buffer chain longer than 256 cells")

    def loads(self, bit):
        """Input pins outside the instance that read a bit, through buffers."""
        found = []
        pending = [bit]
        while pending:
            current = pending.pop()
            for name, pin in self.netlist.readers.get(current, []):
                cell = self.netlist.cells[name]
                if self.inside(name):
                    continue
                if BUFFER.match(cell["type"]):
                    pending.append(cell["pins"]["Y"])
                else:
                    found.append((name, pin))
            if current in self.netlist.output_ports:
                found.append(("port", self.netlist.output_ports[current]))
        return found


def diff(base, eco, base_scope, eco_scope):
    """The changed instance is rebuilt from the ECO netlist. Its cells
    stay where the same name has the same function and the same sources,
    found as a fixed point. Its inputs are read from the base netlist's own
    drivers, and the loads of every output whose driver changed are the
    base netlist's, so gates outside the instance are named as the base
    synthesized them."""
    kept = set()
    for name, cell in eco.cells.items():
        old = base.cells.get(name)
        if eco_scope.inside(name) and not BUFFER.match(cell["type"]) and old \
                and not BUFFER.match(old["type"]) and function(old["type"]) == function(cell["type"]):
            kept.add(name)
    while True:
        stable = set()
        for name in kept:
            cell, old = eco.cells[name], base.cells[name]
            good = True
            for pin, direction in cell["directions"].items():
                if direction != "input":
                    continue
                source = eco_scope.source(cell["pins"][pin])
                if source != base_scope.source(old["pins"].get(pin, "x")):
                    good = False
                elif source[0] == "cell" and source[1] not in kept:
                    good = False
            if good:
                stable.add(name)
        if stable == kept:
            break
        kept = stable

    def spell(source):
        if source[0] == "cell":
            if source[1] in kept:
                return f"cell {source[1]} {source[2]}"
            return f"new {new_name(source[1])} {source[2]}"
        if source[0] == "input":
            outer = base.source(base_scope.inputs[source[1]])
            if outer[0] == "cell":
                return f"cell {outer[1]} {outer[2]}"
            if outer[0] == "port":
                return f"port {outer[1]}"
            source = outer
        if source[1] not in ("0", "1"):
            raise DiffError(f"undriven or unknown constant {source[1]} at the instance")
        return f"const {source[1]}"

    added = []
    connects = []
    for name in sorted(eco.cells):
        cell = eco.cells[name]
        if not eco_scope.inside(name) or BUFFER.match(cell["type"]) or name in kept:
            continue
        added.append(f"add {new_name(name)} {cell['type']} {name}")
        for pin, direction in sorted(cell["directions"].items()):
            if direction == "input":
                connects.append(f"connect new {new_name(name)} {pin} {spell(eco_scope.source(cell['pins'][pin]))}")
            else:
                connects.append(f"output {new_name(name)} {pin}")

    changed_outputs = []
    for label, bit in sorted(eco_scope.outputs.items()):
        source = eco_scope.source(bit)
        old_bit = base_scope.outputs.get(label)
        if old_bit is None:
            raise DiffError(f"output {label} of the instance is not in the base netlist")
        if source == base_scope.source(old_bit) and (source[0] != "cell" or source[1] in kept):
            continue
        changed_outputs.append(label)
        was = base_scope.source(old_bit)
        if was[0] == "input":
            was = base.source(base_scope.inputs[was[1]])
        if was[0] == "cell":
            was = f"cell {was[1]} {was[2]}" if was[1] in kept or not base_scope.inside(was[1]) else "removed"
        else:
            was = " ".join(str(part) for part in was)
        for name, pin in base_scope.loads(old_bit):
            if name == "port":
                raise DiffError(f"output {label} of the instance drives port {pin}, which is not patched")
            connects.append(f"connect cell {name} {pin} {spell(source)}")
            connects.append(f"was cell {name} {pin} {was}")

    removed = sorted(f"remove {name}" for name, cell in base.cells.items()
                     if base_scope.inside(name) and not BUFFER.match(cell["type"]) and name not in kept)
    return kept, removed, added, connects, changed_outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="synthesized netlist of the base revision")
    parser.add_argument("eco", help="synthesized netlist of the ECO revision")
    parser.add_argument("--top", default="sumbing_mc")
    parser.add_argument("--scope", required=True, help="instance whose RTL changed, such as u_cache/u_bank_arb")
    parser.add_argument("--work", required=True, help="folder for the flat netlists")
    parser.add_argument("--out", required=True, help="patch file")
    args = parser.parse_args()

    prefix = args.scope.rstrip("/") + "/"
    try:
        os.makedirs(args.work, exist_ok=True)
        base = flatten(args.base, args.top, args.work, "base")
        eco = flatten(args.eco, args.top, args.work, "eco")
        base_scope = Scope(base, base.names, prefix, module_ports(args.base, args.top, args.scope))
        eco_scope = Scope(eco, eco.names, prefix, module_ports(args.eco, args.top, args.scope))
        if set(base_scope.inputs) != set(eco_scope.inputs) or set(base_scope.outputs) != set(eco_scope.outputs):
            raise DiffError(f"{args.scope} has other ports in the ECO netlist")
        kept, removed, added, connects, outputs = diff(base, eco, base_scope, eco_scope)
    except DiffError as error:
        sys.exit(f"netlist_diff: {error}")

    flops = [line for line in added if FLOP.match(line.split()[2])]
    loads = [line for line in connects if line.startswith("connect cell")]
    with open(args.out, "w") as handle:
        handle.write("# generated by eco/flow/netlist_diff.py from\n")
        handle.write(f"# {args.base}\n# {args.eco}\n")
        for line in removed + added + connects:
            handle.write(line + "\n")
    print(f"netlist_diff: {args.scope}: {len(kept)} cells kept, {len(removed)} removed, "
          f"{len(added)} added ({len(flops)} flops)")
    print(f"netlist_diff: {len(outputs)} outputs with a new driver, {len(loads)} pins outside reconnected")
    for line in flops:
        print(f"netlist_diff: new flop {line.split()[3]}")


if __name__ == "__main__":
    main()
