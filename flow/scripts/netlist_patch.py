#!/usr/bin/env python3
"""Functional patch of a routed database from two synthesized netlists.

Reads the Yosys JSON of one module in the netlist that the layout was built
from (base) and in the netlist of the current RTL (new). Both are simulated
on the same random values of their registers, inputs and outputs, and every
register input or module output whose values differ gets the new netlist's
cone. A signal whose values a base signal already carries is taken from the
database, so only the changed logic is built. Register names match between
the netlists up to Yosys's mapping suffix; gate and net names do not.

The output is a Tcl script of odb edits for flow/scripts/top_patch.tcl. The
random simulation picks what to patch; the equivalence of the patched layout
with the new netlist is left to sign-off.
"""

import argparse
import gzip
import json
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1


def base_name(cell):
    return cell.split("$", 1)[0]


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    if re.search(r"[^\sA-Za-z0-9_()~&|^]", expression):
        sys.exit(f"netlist_patch: cannot read the function '{text}'")
    return expression


class Netlist:
    def __init__(self, design, module):
        if module not in design:
            sys.exit(f"netlist_patch: a netlist holds no module {module}")
        self.module = design[module]
        self.submodules = {name for name in design if name != module and design[name].get("cells")}
        self.cells = self.module["cells"]
        self.driver = {}
        self.readers = {}
        self.endpoints = {}
        self.leaves = {}
        for name, port in self.module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.leaves[bit] = ("in", name, index)
                else:
                    self.endpoints[("out", name, index)] = bit
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                sys.exit(f"netlist_patch: cell {name} of type {cell['type']} has no pin directions")
            register = SEQUENTIAL.match(cell["type"])
            boundary = register or cell["type"] in self.submodules
            key = base_name(name) if register else name
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if directions[pin] == "output":
                        self.driver[bit] = (name, pin, index)
                        if boundary:
                            self.leaves[bit] = ("reg" if register else "sub", key, pin, index)
                    else:
                        self.readers.setdefault(bit, []).append((name, pin, index))
                        if boundary:
                            self.endpoints[("reg" if register else "sub", key, pin, index)] = bit
        # a module output that internal logic reads is a cut point, so that
        # its readers keep their cones when only its driver changes
        self.output_cut = {bit: ("out",) + key[1:] for key, bit in self.endpoints.items() if key[0] == "out"}

    def simulate(self, functions, leaf_value):
        values = {}
        sys.setrecursionlimit(100000)

        def value(bit, top):
            if isinstance(bit, str):
                return MASK if bit == "1" else 0
            if not top and bit in self.output_cut:
                return leaf_value(self.output_cut[bit])
            if bit in self.leaves:
                return leaf_value(self.leaves[bit])
            if (bit, top) in values:
                return values[(bit, top)]
            driver = self.driver.get(bit)
            if driver is None:
                sys.exit(f"netlist_patch: bit {bit} has no driver")
            name, out_pin, _ = driver
            cell = self.cells[name]
            function = functions.get(cell["type"], {}).get(out_pin)
            if function is None:
                sys.exit(f"netlist_patch: no function for {cell['type']} pin {out_pin}")
            scope = {pin: value(bits[0], False) for pin, bits in cell["connections"].items()
                     if cell["port_directions"][pin] == "input"}
            result = eval(function, {}, scope) & MASK
            values[(bit, top)] = result
            return result

        self.value = {bit: value(bit, False) for bit in self.driver if bit not in self.output_cut or True}
        self.endpoint_value = {key: value(bit, True) for key, bit in self.endpoints.items()}
        self.top_value = {bit: value(bit, True) for bit in self.driver}


def cone(netlist, bit, cells):
    """Combinational cells in the fan-in of bit, up to registers and ports."""
    stack = [bit]
    top = True
    while stack:
        bit = stack.pop()
        if isinstance(bit, str) or bit in netlist.leaves or (not top and bit in netlist.output_cut):
            top = False
            continue
        top = False
        driver = netlist.driver.get(bit)
        if driver is None or driver[0] in cells:
            continue
        cells.add(driver[0])
        cell = netlist.cells[driver[0]]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                stack.extend(bits)


def tcl_word(text):
    return "{" + text + "}"


def module_shape(module):
    cells = {name: (cell["type"], json.dumps(cell["connections"], sort_keys=True)) for name, cell in module.get("cells", {}).items()}
    ports = {name: (port["direction"], port["bits"]) for name, port in module.get("ports", {}).items()}
    return cells, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--module", action="append", required=True,
                        help="NAME:INSTANCE, a module of both netlists and its instance path in the database")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = {cell: {pin: compile_function(text) for pin, text in pins.items()}
                 for cell, pins in read_functions(args.liberty).items()}
    base_design = json.load(open(args.base))["modules"]
    new_design = json.load(open(args.new))["modules"]
    patched = dict(entry.rsplit(":", 1) for entry in args.module)

    # every other module must be the same in both netlists
    for name in sorted(set(base_design) | set(new_design)):
        if name in patched:
            continue
        if name not in base_design or name not in new_design:
            sys.exit(f"netlist_patch: module {name} is in one netlist only")
        if module_shape(base_design[name]) != module_shape(new_design[name]):
            sys.exit(f"netlist_patch: module {name} differs between the netlists and is not patched")

    lines = ["# generated by flow/scripts/netlist_patch.py", ""]
    sweep = []
    for module, instance in patched.items():
        module_lines, module_sweep = patch_module(base_design, new_design, module, instance, functions)
        lines += module_lines
        sweep += module_sweep
    lines.append("patch_sweep [list " + " ".join(tcl_word(name) for name in sweep) + "]")
    open(args.out, "w").write("\n".join(lines) + "\n")


def patch_module(base_design, new_design, module, instance, functions):
    base = Netlist(base_design, module)
    new = Netlist(new_design, module)

    generator = random.Random(1)
    leaf_values = {}

    def leaf_value(key):
        if key not in leaf_values:
            leaf_values[key] = generator.getrandbits(WIDTH)
        return leaf_values[key]

    base.simulate(functions, leaf_value)
    new.simulate(functions, leaf_value)
    prefix = instance + "/"

    changed = sorted((key for key in new.endpoints if base.endpoint_value.get(key) != new.endpoint_value[key]), key=str)
    removed = sorted({key[1] for key in base.endpoints if key[0] == "reg" and key not in new.endpoints})
    added = sorted({key[1] for key in new.endpoints if key[0] == "reg" and key not in base.endpoints})
    if added:
        sys.exit(f"netlist_patch: registers added, which a patch cannot place: {added}")
    if any(key[0] == "sub" for key in changed):
        sys.exit(f"netlist_patch: submodule inputs changed, which a patch does not reach: {changed}")

    # base signals by their values, drivers first, so that a new cone takes
    # every signal that the database already carries
    by_value = {}
    for bit in list(base.leaves) + list(base.driver):
        if bit in base.output_cut:
            continue
        by_value.setdefault(base.value[bit] if bit in base.value else leaf_value(base.leaves[bit]), bit)
    for bit, key in base.output_cut.items():
        by_value.setdefault(leaf_value(key), bit)

    # A cone that replaces an old one reads each signal where the old cone
    # read it, so that the delay cells that hold repair put there stay in
    # the path.
    preferred = set()

    def base_pins(bit):
        """Pins that carry a base bit in the database, best first."""
        pins = [f"{prefix}{name} {pin}" for name, pin, _ in base.readers.get(bit, []) if name in preferred]
        driver = base.driver.get(bit)
        if driver is not None and base.cells[driver[0]]["type"] not in base.submodules:
            pins.append(f"{prefix}{driver[0]} {driver[1]}")
        for name, pin, _ in base.readers.get(bit, []):
            if base.cells[name]["type"] not in base.submodules:
                pins.append(f"{prefix}{name} {pin}")
        if not pins:
            sys.exit(f"netlist_patch: base bit {bit} has no pin to find it by")
        return pins

    created = {}
    new_cells = []

    def build(bit, top=False):
        """Database signal of a new bit: an existing one or new cells."""
        if isinstance(bit, str):
            sys.exit(f"netlist_patch: constant {bit} in a patched cone")
        if top:
            wanted = new.top_value[bit]
        elif bit in new.output_cut:
            wanted = leaf_value(new.output_cut[bit])
        elif bit in new.leaves:
            wanted = leaf_value(new.leaves[bit])
        else:
            wanted = new.value[bit]
        found = by_value.get(wanted)
        if found is not None and not (top and found in base.output_cut):
            return ("pins", base_pins(found))
        if bit in created:
            return created[bit]
        driver = new.driver.get(bit)
        if driver is None or (bit in new.leaves and not top):
            sys.exit(f"netlist_patch: new bit {bit} ({new.leaves.get(bit)}) has no counterpart in the base")
        name, out_pin, _ = driver
        cell = new.cells[name]
        net_name = f"{prefix}patch_net_{len(created)}"
        created[bit] = ("net", net_name)
        inputs = [(pin, build(bits[0])) for pin, bits in cell["connections"].items()
                  if cell["port_directions"][pin] == "input"]
        new_cells.append((f"{prefix}patch_{len(new_cells)}", cell["type"], out_pin, net_name, inputs))
        return created[bit]

    def signal(ref):
        kind, value = ref
        if kind == "net":
            return f"[patch_net {tcl_word(value)}]"
        return "[patch_signal {" + " ".join(tcl_word(pin) for pin in value) + "}]"

    roots = []
    swept = set()
    for key in changed:
        preferred = set()
        if key in base.endpoints:
            cone(base, base.endpoints[key], preferred)
        roots.append((key, build(new.endpoints[key], True)))
        swept |= preferred
    for register in removed:
        for key, bit in base.endpoints.items():
            if key[0] == "reg" and key[1] == register:
                cone(base, bit, swept)

    lines = [f"# {module}"]
    lines.append(f"# {len(changed)} changed endpoints, {len(new_cells)} new cells, {len(removed)} registers removed")
    for name, master, out_pin, net_name, inputs in new_cells:
        connections = " ".join(f"{pin} {signal(ref)}" for pin, ref in inputs)
        lines.append(f"patch_cell {tcl_word(name)} {master} {out_pin} [patch_net {tcl_word(net_name)}] [list {connections}]")
    for key, ref in roots:
        if key[0] == "reg":
            old = [name for name in base.cells if base_name(name) == key[1] and SEQUENTIAL.match(base.cells[name]["type"])]
            now = [name for name in new.cells if base_name(name) == key[1] and SEQUENTIAL.match(new.cells[name]["type"])]
            if len(old) != 1 or len(now) != 1:
                sys.exit(f"netlist_patch: register {key[1]} is not one cell in each netlist")
            lines.append(f"patch_register_input {tcl_word(prefix + old[0])} {tcl_word(prefix + now[0])} {key[2]} {signal(ref)}")
        else:
            target = "{" + " ".join(tcl_word(pin) for pin in base_pins(base.endpoints[key])) + "}"
            lines.append(f"patch_output {target} {signal(ref)}")
    for register in removed:
        for name in base.cells:
            if base_name(name) == register and SEQUENTIAL.match(base.cells[name]["type"]):
                lines.append(f"patch_remove_register {tcl_word(prefix + name)}")
    # registers that keep their cones may still carry a new mapping suffix
    for name in base.cells:
        if SEQUENTIAL.match(base.cells[name]["type"]):
            now = [other for other in new.cells if base_name(other) == base_name(name) and SEQUENTIAL.match(new.cells[other]["type"])]
            if len(now) == 1 and now[0] != name and not any(k[0] == "reg" and k[1] == base_name(name) for k in changed):
                lines.append(f"patch_rename {tcl_word(prefix + name)} {tcl_word(prefix + now[0])}")
    print(f"netlist_patch: {module}: {len(changed)} changed endpoints {[k[:2] for k in changed]}, {len(new_cells)} new cells, "
          f"{len(removed)} registers removed {removed}, {len(swept)} base cells swept where unloaded")
    return lines, [prefix + name for name in sorted(swept)]


if __name__ == "__main__":
    main()
