#!/usr/bin/env python3
"""Functional patch between two synthesised netlists, as Tcl data for the
layout ECO: the registers whose next-state logic differs, and the new
netlist's cones of logic that feed them, down to registers, ports, macros
and named tie cells.

Synthesis restructures logic far from a change, so a register whose cone
differs in structure is compared in function too, by z3 on the two cones
over the same register outputs, ports and macro outputs. Only those that
differ in function, or that z3 leaves undecided, are patched."""

import argparse
import json
import subprocess
import sys
import threading

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")


def is_sequential(cell_type):
    # macros and hardened blocks count as registers
    return cell_type.startswith(SEQUENTIAL) or "_ASAP7_75t_" not in cell_type


def is_tie(cell_type):
    return cell_type.startswith(("TIEHI", "TIELO"))


def tie_value(cell_type):
    return "1" if cell_type.startswith("TIEHI") else "0"


def is_constant_tie(name, cell_type):
    # synthesis names the ties that it maps constants to; a named tie is a
    # cell of the RTL and stands for itself
    return is_tie(cell_type) and name.startswith("_")


class CellFunctions:
    """The kit's logic cells as the AND, OR and NOT gates that Yosys reads
    from their Liberty functions, written as SMT-LIB terms."""

    def __init__(self, path):
        with open(path) as handle:
            self.modules = json.load(handle)["modules"]

    def terms(self, cell_type, inputs):
        module = self.modules[cell_type]
        terms = {"0": "false", "1": "true"}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                terms[port["bits"][0]] = inputs[name]
        gates = {gate["connections"]["Y"][0]: gate for gate in module["cells"].values()}

        def term(bit):
            if bit not in terms:
                gate = gates[bit]
                operator = {"$_NOT_": "not", "$_AND_": "and", "$_OR_": "or"}.get(gate["type"])
                if operator is None:
                    raise ValueError(f"{cell_type}: gate {gate['type']} not handled")
                operands = [term(gate["connections"][pin][0]) for pin in ("A", "B")
                            if pin in gate["connections"]]
                terms[bit] = f"({operator} {' '.join(operands)})"
            return terms[bit]

        return {name: term(port["bits"][0]) for name, port in module["ports"].items()
                if port["direction"] == "output"}


class Netlist:
    def __init__(self, path, top, tag):
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
        self.tag = tag
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"].get(pin, []):
                        self.driver[bit] = ("cell", name, pin)
        self.shape_of = {}

    def sequential(self, name):
        return is_sequential(self.cells[name]["type"])

    def inputs(self, name):
        cell = self.cells[name]
        return [(pin, bits) for pin, bits in sorted(cell["connections"].items())
                if cell["port_directions"][pin] == "input"]

    # what drives a bit: a constant, a leaf (port, register, macro or named
    # tie) or a logic cell
    def source(self, bit):
        if bit in ("0", "1"):
            return ("const", bit)
        if bit in ("x", "z"):
            return ("const", "0")
        found = self.driver.get(bit)
        if found is None:
            raise ValueError(f"{self.tag}: undriven bit {bit}")
        if found[0] == "port":
            return found
        _, name, pin = found
        cell_type = self.cells[name]["type"]
        if is_constant_tie(name, cell_type):
            return ("const", tie_value(cell_type))
        if self.sequential(name) or is_tie(cell_type):
            return ("leaf", name, pin)
        return found

    # a bit's logic as the number of its shape, shared by both netlists
    def shape(self, bit, shapes):
        if bit in self.shape_of:
            return self.shape_of[bit]
        found = self.source(bit)
        if found[0] == "cell":
            _, name, pin = found
            key = (self.cells[name]["type"], pin) + tuple(
                (input_pin,) + tuple(self.shape(b, shapes) for b in bits)
                for input_pin, bits in self.inputs(name))
        else:
            key = found
        number = shapes.setdefault(key, len(shapes))
        self.shape_of[bit] = number
        return number

    # every register and macro input, and every output port bit
    def sinks(self):
        found = {}
        for name in self.cells:
            if self.sequential(name):
                for pin, bits in self.inputs(name):
                    for index, bit in enumerate(bits):
                        found[("cell", name, pin, index)] = bit
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    found[("port", name, index)] = bit
        return found

    # SMT-LIB definitions of a bit's cone, leaves declared once for both
    def define(self, bit, functions, lines, defined, leaves):
        symbol = f"{self.tag}_{bit}"
        if symbol in defined:
            return symbol
        found = self.source(bit)
        if found[0] == "const":
            return "true" if found[1] == "1" else "false"
        if found[0] != "cell":
            leaf = "leaf_" + str(len(leaves)) if found not in leaves else leaves[found]
            if found not in leaves:
                leaves[found] = leaf
                lines.append(f"(declare-const {leaf} Bool)")
            return leaf
        _, name, pin = found
        inputs = {input_pin: self.define(bits[0], functions, lines, defined, leaves)
                  for input_pin, bits in self.inputs(name)}
        terms = functions.terms(self.cells[name]["type"], inputs)
        for output_pin, term in terms.items():
            for output_bit in self.cells[name]["connections"].get(output_pin, []):
                output_symbol = f"{self.tag}_{output_bit}"
                if output_symbol not in defined:
                    defined.add(output_symbol)
                    lines.append(f"(define-fun {output_symbol} () Bool {term})")
        return symbol


def differ_in_function(old, new, keys, old_sinks, new_sinks, functions):
    lines = []
    defined = set()
    leaves = {}
    pairs = []
    for key in keys:
        pairs.append((old.define(old_sinks[key], functions, lines, defined, leaves),
                      new.define(new_sinks[key], functions, lines, defined, leaves)))
    for old_symbol, new_symbol in pairs:
        lines.append("(push 1)")
        lines.append(f"(assert (not (= {old_symbol} {new_symbol})))")
        lines.append("(check-sat)")
        lines.append("(pop 1)")
    result = subprocess.run(["z3", "-in", "-T:600"], input="\n".join(lines) + "\n",
                            capture_output=True, text=True, check=False)
    answers = result.stdout.split()
    if len(answers) != len(keys):
        raise RuntimeError(f"z3 gave {len(answers)} answers for {len(keys)} registers: "
                           f"{result.stderr.strip() or result.stdout[-500:]}")
    # sat: a difference exists; anything but unsat is patched as changed
    return [key for key, answer in zip(keys, answers) if answer != "unsat"], answers


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()
    sys.setrecursionlimit(200000)

    old = Netlist(args.old, args.top, "old")
    new = Netlist(args.new, args.top, "new")
    functions = CellFunctions(args.cells)
    old_sinks = old.sinks()
    new_sinks = new.sinks()

    removed = sorted(set(old_sinks) - set(new_sinks))
    added = sorted(set(new_sinks) - set(old_sinks))
    if removed or added:
        print(f"eco_patch: {len(removed)} register inputs or outputs gone and {len(added)} new; "
              "only changed next-state logic of kept registers is patched", file=sys.stderr)
        for key in (removed + added)[:20]:
            print(f"  {key}", file=sys.stderr)
        return 1

    shapes = {}
    reshaped = sorted(key for key in new_sinks
                      if old.shape(old_sinks[key], shapes) != new.shape(new_sinks[key], shapes))
    changed, answers = differ_in_function(old, new, reshaped, old_sinks, new_sinks, functions)
    undecided = [key for key, answer in zip(reshaped, answers) if answer not in ("sat", "unsat")]
    print(f"eco_patch: {len(reshaped)} register inputs differ in structure, "
          f"{len(changed)} in function ({len(undecided)} undecided, patched as changed)")
    outputs = [key for key in changed if key[0] == "port"]
    if outputs:
        print(f"eco_patch: output ports changed, which the patch does not handle: {outputs[:10]}",
              file=sys.stderr)
        return 1

    # the new cells of every changed cone, and the leaves that they read
    cells = {}
    leaves = set()
    sinks = []

    def net_of(bit):
        found = new.source(bit)
        if found[0] == "const":
            return found
        if found[0] != "cell":
            leaves.add(found)
            return found
        _, name, pin = found
        if name not in cells:
            cells[name] = []
            cells[name] = [(input_pin, net_of(b)) for input_pin, bits in new.inputs(name) for b in bits]
        return ("new", name, pin)

    for key in changed:
        _, name, pin, index = key
        sinks.append((name, pin, net_of(new_sinks[key])))

    def net_word(net):
        if net[0] == "const":
            return "const " + net[1]
        if net[0] == "port":
            return f"port {tcl_word(net[1])} {net[2]}"
        if net[0] == "new":
            return f"new {tcl_word(args.prefix + net[1])} {net[2]}"
        return f"leaf {tcl_word(net[1])} {net[2]}"

    # named ties that the cones read, each with the other tie of its pair
    ties = sorted({name for kind, name, _ in (leaf for leaf in leaves if leaf[0] == "leaf")
                   if is_tie(new.cells[name]["type"])})
    pairs = []
    for name in ties:
        group = name.rsplit(".", 1)[0]
        partners = [other for other in sorted(new.cells) if other != name
                    and other.rsplit(".", 1)[0] == group and is_tie(new.cells[other]["type"])]
        pairs.append((name, partners))

    with open(args.out, "w") as out:
        out.write(f"# generated by flow/eco_patch.py from {args.old} and {args.new}\n")
        out.write("set eco_cells {\n")
        for name in sorted(cells):
            out.write(f"  {{{tcl_word(args.prefix + name)} {new.cells[name]['type']}}}\n")
        out.write("}\n")
        out.write("set eco_ties {\n")
        for name, partners in pairs:
            out.write(f"  {{{tcl_word(name)} {new.cells[name]['type']} {{"
                      + " ".join(f"{{{tcl_word(p)} {new.cells[p]['type']}}}" for p in partners) + "}}\n")
        out.write("}\n")
        out.write("set eco_pins {\n")
        for name in sorted(cells):
            for pin, net in cells[name]:
                out.write(f"  {{{tcl_word(args.prefix + name)} {pin} {{{net_word(net)}}}}}\n")
        out.write("}\n")
        out.write("set eco_sinks {\n")
        for name, pin, net in sinks:
            out.write(f"  {{{tcl_word(name)} {pin} {{{net_word(net)}}}}}\n")
        out.write("}\n")
    print(f"eco_patch: {len({name for name, _, _ in sinks})} registers patched, "
          f"{len(cells)} logic cells in their cones, {len(ties)} named ties with their pairs")
    return 0


if __name__ == "__main__":
    # deep cones recurse far past the default stack
    threading.stack_size(512 * 1024 * 1024)
    status = []
    worker = threading.Thread(target=lambda: status.append(main()))
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)
