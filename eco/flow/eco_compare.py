#!/usr/bin/env python3
# =============================================================================
# eco_compare.py : random comparison of the patched netlist with synthesis
# =============================================================================

import argparse
import gzip
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_diff  # noqa: E402

WIDTH = 1024
ROUNDS = 4
MASK = (1 << WIDTH) - 1
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_")
CLOCK_PINS = {"CLK", "clk"}
HELD_LOW = ("scan_en", "test_mode")
TWIN_ROUNDS = 4


class CompareError(Exception):
    pass


# =============================================================================
# Cell functions
# =============================================================================
def read_functions():
    """Output functions of the combinational cells, from their Liberty, as
    Python expressions over the input pins."""
    library = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    files = sorted(os.listdir(library)) if os.path.isdir(library) else []
    functions = {}
    for group in netlist_diff.LIBRARY_GROUPS:
        for threshold in netlist_diff.THRESHOLDS:
            names = [n for n in files if n.startswith(f"asap7sc7p5t_{group}_{threshold}_SS_")]
            if len(names) != 1:
                raise CompareError(f"no single {group} {threshold} SS Liberty in {library}")
            path = os.path.join(library, names[0])
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                cell = pin = None
                for line in handle:
                    match = re.match(r"^\s*cell\s*\(\s*(\S+?)\s*\)", line)
                    if match:
                        cell, pin = match.group(1), None
                        continue
                    match = re.match(r"^\s*pin\s*\(\s*(\S+?)\s*\)", line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r'^\s*function\s*:\s*"(.*)"', line)
                    if match and cell and pin:
                        functions.setdefault(cell, {})[pin] = translate(match.group(1))
    if not functions:
        raise CompareError(f"no cell functions read from {library}")
    return functions


def translate(text):
    text = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    body = re.sub(r"[A-Za-z_]\w*", lambda m: f"p['{m.group(0)}']", text)
    if text.strip() in ("0", "1"):
        body = "MASK" if text.strip() == "1" else "0"
    return compile(f"({body}) & MASK", "<liberty>", "eval"), names


# =============================================================================
# Evaluation
# =============================================================================
class Evaluator:
    def __init__(self, netlist, functions, inputs, states, macros):
        self.netlist = netlist
        self.functions = functions
        self.inputs = inputs
        self.states = states
        self.macros = macros
        self.values = {}

    def bit(self, bit):
        if isinstance(bit, str):
            return MASK if bit == "1" else 0
        if bit in self.values:
            return self.values[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                raise CompareError(f"bit {current} has no driver")
            if driver[0] == "port":
                self.values[current] = self.inputs[driver[1]]
                stack.pop()
                continue
            name, pin = driver[1], driver[2]
            cell = self.netlist.cells[name]
            kind = cell["type"]
            if SEQUENTIAL.match(kind):
                self.values[current] = ~self.states[name] & MASK if pin == "QN" else self.states[name]
                stack.pop()
                continue
            if kind not in self.functions:
                self.values[current] = self.macros.setdefault((name, pin), random.getrandbits(WIDTH))
                stack.pop()
                continue
            code, names = self.functions[kind][pin]
            pending = [cell["pins"][n] for n in names
                       if not isinstance(cell["pins"][n], str) and cell["pins"][n] not in self.values]
            if pending:
                stack.extend(pending)
                continue
            values = {n: self.bit(cell["pins"][n]) for n in names}
            self.values[current] = eval(code, {"MASK": MASK}, {"p": values})
            stack.pop()
        return self.values[bit]

    def points(self, names):
        """Next state of each sequential cell, and every input of a macro,
        by the cell names given."""
        result = {}
        for name, label in names.items():
            cell = self.netlist.cells[name]
            pins = cell["pins"]
            if SCAN_FLOP.match(cell["type"]):
                enable = self.bit(pins["SE"])
                result[(label, "next")] = (enable & self.bit(pins["SI"])) | (~enable & self.bit(pins["D"]) & MASK)
                continue
            for pin, direction in cell["directions"].items():
                if direction == "input" and pin not in CLOCK_PINS:
                    result[(label, pin)] = self.bit(pins[pin])
            if SEQUENTIAL.match(cell["type"]) and "D" in pins:
                result[(label, "next")] = result.pop((label, "D"))
        return result


def gate_netlist(path, work, label="gate"):
    """The database's flat netlist as a Netlist, cells without pins left out."""
    if not os.path.isfile(path):
        raise CompareError(f"no netlist {path}")
    cleaned = os.path.join(work, f"{label}.v")
    with open(path) as reader, open(cleaned, "w") as writer:
        for line in reader:
            if not re.match(r"^\s*\w+\s+\\?\S+\s*\(\);\s*$", line):
                writer.write(line)
    return netlist_diff.flatten(cleaned, "sumbing_mc", work, label)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synth", help="synthesized netlist of the ECO revision")
    parser.add_argument("gate", help="flat netlist written from the patched database")
    parser.add_argument("--patch", required=True, help="patch file, for the names of the new flops")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--layout-gold", action="store_true",
                        help="the first netlist is a layout's, written from a database")
    parser.add_argument("--hold", metavar="REGISTER", action="append", default=[],
                        help="a register held at 0 in both netlists, whose next state is not compared")
    parser.add_argument("--flip", metavar="CELL/PIN",
                        help="tie one input of the gate netlist low, to see the check fail")
    args = parser.parse_args()

    random.seed(args.seed)
    try:
        os.makedirs(args.work, exist_ok=True)
        functions = read_functions()
        if args.layout_gold:
            gold = gate_netlist(args.synth, args.work, "gold")
        else:
            gold = netlist_diff.flatten(args.synth, "sumbing_mc", args.work, "gold")
        gate = gate_netlist(args.gate, args.work)
        if args.flip:
            name, _, pin = args.flip.rpartition("/")
            if name not in gate.cells or pin not in gate.cells[name]["pins"]:
                raise CompareError(f"no pin {args.flip} in the gate netlist")
            gate.cells[name]["pins"][pin] = "0"
            print(f"eco_compare: {args.flip} tied low on purpose")

        for label in args.hold:
            if label not in gold.cells or label not in gate.cells:
                raise CompareError(f"held register {label} is not in both netlists")
        renamed = {}
        with open(args.patch) as handle:
            for line in handle:
                fields = line.split()
                if fields and fields[0] == "add":
                    renamed[fields[1]] = fields[3]

        def registers(netlist, names):
            return {name: names.get(name, name) for name, cell in netlist.cells.items()
                    if SEQUENTIAL.match(cell["type"]) or cell["type"] not in functions}

        gold_points = registers(gold, {})
        gate_points = registers(gate, renamed)

        # Spare flops are state that no RTL has. One whose data input is
        # tied holds a constant in functional mode, with the scan enable
        # held low, so it is left free in the database netlist and not
        # compared. A spare whose data input is driven is compared like
        # any other register, and fails here.
        spares = {}
        for name in list(gate_points):
            cell = gate.cells[name]
            if not name.startswith("spare_") or not SEQUENTIAL.match(cell["type"]):
                continue
            source = gate.source(cell["pins"].get("D", "x"))
            if source[0] == "cell" and gate.cells[source[1]]["type"].startswith(("TIELO", "TIEHI")):
                spares[name] = gate_points.pop(name)
            elif source[0] == "const" and source[1] in ("0", "1"):
                spares[name] = gate_points.pop(name)
        print(f"eco_compare: {len(spares)} spare flops with tied data inputs left free")
        gold_labels = set(gold_points.values())
        gate_labels = set(gate_points.values())
        # Synthesis keeps some registers that the flow later finds without
        # loads and removes. They stay free inputs of the synthesized side.
        only_gate = sorted(gate_labels - gold_labels)
        only_gold = sorted(gold_labels - gate_labels)
        gold_points = {n: l for n, l in gold_points.items() if l in gate_labels}
        outputs = sorted(label for label in gold.output_ports.values() if not label.startswith("scan_out"))
        inputs = sorted({driver[1] for driver in list(gold.driver.values()) + list(gate.driver.values())
                         if driver[0] == "port"})

        # A synthesis of other RTL can keep another copy of a register that
        # exists several times over, such as the kept copies of mc_tags's
        # column picks. A database register that the synthesis lacks takes
        # the state of a synthesis register of the same name but for its
        # indices, if with that state their next states agree in every one
        # of a few rounds. It fails when no such register exists.
        twins = {}
        if only_gate:
            gate_only = {n: l for n, l in gate_points.items() if l in only_gate}
            for name in gate_only:
                gate_points.pop(name)
            rounds = []
            for _ in range(TWIN_ROUNDS):
                values = {label: 0 if label in HELD_LOW else random.getrandbits(WIDTH) for label in inputs}
                states = {label: random.getrandbits(WIDTH) for label in gold_labels}
                rounds.append((values, states, {}))
            base = lambda name: re.sub(r"\[\d+\]", "", name)
            for name in gate_only:
                candidates = sorted(n for n, cell in gold.cells.items()
                                    if SEQUENTIAL.match(cell["type"]) and base(n) == base(name))
                for candidate in candidates:
                    agree = True
                    for values, states, macros in rounds:
                        gold_eval = Evaluator(gold, functions, values,
                                              {n: states[l] for n, l in registers(gold, {}).items()}, macros)
                        gate_free = {n: states[l] for n, l in gate_points.items()}
                        gate_free.update({n: 0 for n in list(spares) + list(gate_only)})
                        gate_free[name] = states[candidate]
                        gate_eval = Evaluator(gate, functions, values, gate_free, macros)
                        if (gold_eval.points({candidate: candidate})[(candidate, "next")]
                                != gate_eval.points({name: name})[(name, "next")]):
                            agree = False
                            break
                    if agree:
                        twins[name] = candidate
                        break
                if name not in twins:
                    raise CompareError(f"state element {name} only in the database, and no synthesis register "
                                       f"of its name agrees with it ({len(candidates)} tried)")
            print(f"eco_compare: {len(twins)} database registers take the state of a synthesis register "
                  f"with the same next state, {', '.join(f'{n} as {t}' for n, t in sorted(twins.items())[:4])}")

        mismatches = {}
        checked = 0
        for _ in range(ROUNDS):
            values = {label: 0 if label in HELD_LOW else random.getrandbits(WIDTH) for label in inputs}
            states = {label: random.getrandbits(WIDTH) for label in gold_labels}
            states.update({label: 0 for label in args.hold})
            free = {n: states[l] for n, l in registers(gold, {}).items()}
            # Macro outputs take the same random values in both netlists.
            macros = {}
            gold_eval = Evaluator(gold, functions, values, free, macros)
            gate_free = {n: states[l] for n, l in gate_points.items()}
            gate_free.update({n: random.getrandbits(WIDTH) for n in spares})
            gate_free.update({n: states[t] for n, t in twins.items()})
            gate_eval = Evaluator(gate, functions, values, gate_free, macros)
            expected = gold_eval.points(gold_points)
            found = gate_eval.points(gate_points)
            for bit_label in outputs:
                bit = [b for b, l in gold.output_ports.items() if l == bit_label][0]
                gate_bit = [b for b, l in gate.output_ports.items() if l == bit_label]
                if not gate_bit:
                    raise CompareError(f"output {bit_label} is not in the database netlist")
                expected[("port", bit_label)] = gold_eval.bit(bit)
                found[("port", bit_label)] = gate_eval.bit(gate_bit[0])
            if set(expected) != set(found):
                missing = sorted(set(expected) ^ set(found))
                raise CompareError(f"{len(missing)} compare points in one netlist only, {missing[:3]}")
            for label in args.hold:
                expected.pop((label, "next"), None)
                found.pop((label, "next"), None)
            for key, value in expected.items():
                if value != found[key]:
                    mismatches[key] = mismatches.get(key, 0) + bin(value ^ found[key]).count("1")
            checked = len(expected)
    except (CompareError, netlist_diff.DiffError) as error:
        print(f"COMPARE FAIL {error}")
        sys.exit(1)

    print(f"eco_compare: {len(only_gold)} registers of synthesis not in the database, left free")
    print(f"eco_compare: {len(gold_points)} state elements and macros matched by name, "
          f"{checked} compare points, {ROUNDS * WIDTH} random patterns, "
          f"{', '.join(HELD_LOW)} held low")
    for key in sorted(mismatches)[:20]:
        print(f"eco_compare: mismatch at {key[0]} {key[1]} in {mismatches[key]} patterns")
    if mismatches:
        print(f"COMPARE FAIL {len(mismatches)} compare points differ")
        sys.exit(1)
    print("COMPARE PASS")


if __name__ == "__main__":
    main()
