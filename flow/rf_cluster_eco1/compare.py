#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare.py  Registers and logic cones that the ECO changes
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import hashlib
import json
import os
import random
import re
import subprocess
import sys

PARTITION = "rf_part"


def fail(message):
    print("compare: " + message, file=sys.stderr)
    sys.exit(1)


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

def statements(path):
    text = open(path).read()
    return re.findall(r"^  (\S+) (\S+)\s+\(", text, re.M)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Synthesis:
    """One synthesis of the top: its final netlist and its registers' names."""

    def __init__(self, folder):
        names = os.path.join(folder, "names")
        netlist = json.load(open(os.path.join(names, "netlist.json")))["modules"]
        generic = json.load(open(os.path.join(names, "generic.json")))["modules"]
        self.module = netlist["rf_cluster"]
        self.part_ports = netlist[PARTITION]["ports"]

        # The netlist and the one written without renaming hold the same
        # cells in the same order
        final = [s for s in statements(os.path.join(folder, "1_synth.v")) if s[0] not in ("module", "input", "output", "wire")]
        internal = [s for s in statements(os.path.join(names, "internal_names.v")) if s[0] not in ("module", "input", "output", "wire")]
        if len(final) != len(internal):
            fail("%s: %d cells against %d written without renaming" % (folder, len(final), len(internal)))
        self.final_name = {}
        for (final_type, final_name), (internal_type, internal_name) in zip(final, internal):
            if final_type != internal_type:
                fail("%s: cell order differs (%s against %s)" % (folder, final_type, internal_type))
            self.final_name[unescape(internal_name)] = unescape(final_name)

        self.cells = {}
        for name, cell in self.module["cells"].items():
            if name not in self.final_name:
                fail("%s: cell %s is not in the netlist" % (folder, name))
            self.cells[self.final_name[name]] = cell

        # Every register's RTL names: the signals that its output drives in
        # the generic design, where no name has been dropped yet
        rtl = generic["rf_cluster"]
        bit_names = {}
        for name, net in rtl["netnames"].items():
            if net.get("hide_name") and "\\" not in name:
                continue
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                position = net.get("offset", 0) + (width - 1 - index if net.get("upto") else index)
                bit_names.setdefault(bit, set()).add("%s[%d]" % (name, position) if width > 1 else name)
        self.registers = {}
        for name, cell in rtl["cells"].items():
            if cell["type"].startswith("$_") and "FF" in cell["type"]:
                final_name = self.final_name.get(name)
                if final_name is None or not self.cells[final_name]["type"].startswith("DFF"):
                    fail("%s: generic register %s is no flip-flop of the netlist" % (folder, name))
                names = bit_names.get(cell["connections"]["Q"][0], set())
                if not names:
                    fail("%s: register %s drives no named signal" % (folder, final_name))
                self.registers[final_name] = names
        for name, cell in self.cells.items():
            if cell["type"].startswith("DFF") and name not in self.registers:
                # Flip-flops instantiated by the RTL keep their instance names
                self.registers[name] = {"instance " + name}

        self.driver = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = (name, pin, index)
        self.port_bit = {}
        for name, port in self.module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                self.port_bit[bit] = (name, index, len(port["bits"]), port["direction"])
        self.register_key = {}

    def cut_key(self, name, pin, index):
        if self.cells[name]["type"] == PARTITION:
            return "pin.%s.%s.%d" % (name, pin, index)
        return "%s.%s.%d" % (self.register_key[name], pin, index)


# -----------------------------------------------------------------------------
# Register matching
# -----------------------------------------------------------------------------

def match_registers(release, eco, new_patterns):
    by_name = {}
    for register, names in release.registers.items():
        for name in names:
            by_name.setdefault(name, set()).add(register)
    matched = {}
    new = []
    errors = []
    for register, names in sorted(eco.registers.items()):
        hits = set()
        for name in names:
            hits |= by_name.get(name, set())
        if len(hits) > 1:
            errors.append("register %s (%s) matches %d release registers: %s" % (
                register, ", ".join(sorted(names)), len(hits), ", ".join(sorted(hits))))
        elif hits:
            matched[register] = hits.pop()
        elif any(fnmatch.fnmatchcase(name, pattern) for name in names for pattern in new_patterns):
            new.append(register)
        else:
            errors.append("register %s (%s) is unmatched and is not a new register of the ECO" % (
                register, ", ".join(sorted(names))))
    twice = {}
    for register, release_register in matched.items():
        twice.setdefault(release_register, []).append(register)
    for release_register, registers in sorted(twice.items()):
        if len(registers) > 1:
            errors.append("release register %s is matched twice, by %s" % (release_register, ", ".join(registers)))
    lost = sorted(set(release.registers) - set(matched.values()))
    for register in lost:
        errors.append("release register %s (%s) is unmatched" % (register, ", ".join(sorted(release.registers[register]))))
    if errors:
        for error in errors:
            print("compare: " + error, file=sys.stderr)
        fail("%d registers unmatched or matched twice" % len(errors))
    return matched, new


# -----------------------------------------------------------------------------
# Next-state comparison
# -----------------------------------------------------------------------------

def identifier(text):
    return "\\" + text + " "


def combinational(design, module_name, prefix, compare_points):
    """The netlist with every register and partition cut out: their outputs
    become inputs and their inputs outputs, named so that both sides agree."""
    ports = []
    body = []
    net = {}
    for bit, (name, index, width, direction) in design.port_bit.items():
        net[bit] = "%s[%d]" % (name, index) if width > 1 else name
    for name, port in design.module["ports"].items():
        width = len(port["bits"])
        ports.append((port["direction"], "[%d:0] " % (width - 1) if width > 1 else "", name))
    cut_inputs = []
    for name, cell in sorted(design.cells.items()):
        if cell["type"].startswith("DFF") or cell["type"] == PARTITION:
            for pin, bits in sorted(cell["connections"].items()):
                for index, bit in enumerate(bits):
                    port_name = design.cut_key(name, pin, index)
                    if cell["port_directions"][pin] == "output":
                        net[bit] = identifier("q." + port_name)
                        ports.append(("input", "", identifier("q." + port_name)))
                    else:
                        cut_inputs.append((identifier("d." + port_name), bit))
    def reference(bit):
        if isinstance(bit, str):
            return {"0": "1'b0", "1": "1'b1"}.get(bit, "1'bx")
        return net.get(bit, "%s%d" % (prefix, bit))
    wires = set()
    for name, cell in sorted(design.cells.items()):
        if cell["type"].startswith("DFF") or cell["type"] == PARTITION:
            continue
        connections = []
        for pin, bits in sorted(cell["connections"].items()):
            refs = [reference(bit) for bit in bits]
            for bit in bits:
                if not isinstance(bit, str) and bit not in net:
                    wires.add(bit)
            connections.append(".%s(%s)" % (pin, refs[0] if len(refs) == 1 else "{" + ", ".join(reversed(refs)) + "}"))
        body.append("  %s %s (%s);" % (cell["type"], identifier(prefix + "." + name), ", ".join(connections)))
    cut_inputs += [(identifier("c." + point), bit) for point, bit in compare_points]
    for port_name, bit in cut_inputs:
        ports.append(("output", "", port_name))
        if not isinstance(bit, str) and bit not in net:
            wires.add(bit)
        body.append("  assign %s = %s;" % (port_name, reference(bit)))
    for name, port in design.module["ports"].items():
        if port["direction"] == "output":
            for index, bit in enumerate(port["bits"]):
                target = "%s[%d]" % (name, index) if len(port["bits"]) > 1 else name
                if reference(bit) != target:
                    if not isinstance(bit, str) and bit not in net:
                        wires.add(bit)
                    body.append("  assign %s = %s;" % (target, reference(bit)))
    return module_name, ports, ["  wire %s%d;" % (prefix, bit) for bit in sorted(wires)] + body


def write_module(path, module_name, ports, body, extra_ports):
    ports = ports + extra_ports
    with open(path, "w") as out:
        out.write("module %s (%s);\n" % (module_name, ", ".join(p[2] for p in ports)))
        for direction, width, name in ports:
            out.write("  %s %s%s;\n" % (direction, width, name))
        out.write("\n".join(body) + "\n")
        for direction, width, name in extra_ports:
            if direction == "output":
                out.write("  assign %s = 1'b0;\n" % name)
        out.write("endmodule\n")


def prove(release, eco, liberty, out, points):
    os.makedirs(out, exist_ok=True)
    """Proves the register and partition inputs of both syntheses equal,
    and each named pair of nets; returns the points left unproven."""
    gold = combinational(release, "gold", "g", [(name, release_bit) for name, release_bit, eco_bit in points])
    gate = combinational(eco, "gate", "e", [(name, eco_bit) for name, release_bit, eco_bit in points])
    gold_ports = {p[2] for p in gold[1]}
    gate_ports = {p[2] for p in gate[1]}
    write_module(os.path.join(out, "gold.v"), *gold, [p for p in gate[1] if p[2] not in gold_ports])
    write_module(os.path.join(out, "gate.v"), *gate, [p for p in gold[1] if p[2] not in gate_ports])

    script = os.path.join(out, "equiv.ys")
    with open(script, "w") as out_script:
        for lib in liberty:
            out_script.write("read_liberty -ignore_miss_func %s\n" % lib)
        out_script.write("read_verilog %s\nread_verilog %s\n" % (os.path.join(out, "gold.v"), os.path.join(out, "gate.v")))
        out_script.write("hierarchy -check\nflatten gold gate\nopt_clean\n")
        out_script.write("equiv_make gold gate equiv\nhierarchy -top equiv\nequiv_simple\nequiv_status\n")
    log = os.path.join(out, "equiv.log")
    result = subprocess.run(["yosys", "-q", "-l", log, script], stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    text = open(log).read() if os.path.exists(log) else ""
    total = re.search(r"Found a total of (\d+) unproven \$equiv cells", text)
    if result.returncode != 0 or (total is None and "Equivalence successfully proven" not in text):
        fail("the equivalence run failed, see %s" % log)
    unproven = set(re.findall(r"Unproven \$equiv \S+: \\(\S+)_gold", text))
    if total and int(total.group(1)) != len(re.findall(r"Unproven \$equiv", text)):
        fail("the equivalence log lists fewer points than it counts")
    return unproven


# -----------------------------------------------------------------------------
# Random simulation, to find release nets that a changed cone can reuse
# -----------------------------------------------------------------------------

def cell_functions(liberty):
    functions = {}
    for lib in liberty:
        for chunk in re.split(r"\n\s*cell\s*\(", open(lib).read())[1:]:
            name = chunk[:chunk.index(")")].strip().strip('"')
            pins = {}
            starts = [m for m in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", chunk)]
            for index, start in enumerate(starts):
                end = starts[index + 1].start() if index + 1 < len(starts) else len(chunk)
                found = re.search(r"(?<![\w_])function\s*:\s*\"([^\"]*)\"", chunk[start.end():end])
                if found:
                    pins[start.group(1)] = found.group(1)
            functions[name] = pins
    return functions


def python_expression(function):
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def simulate(design, functions, cut_value, mask):
    """Bit-parallel values of every net, from random values at the ports
    and at the outputs of registers and partitions."""
    value = {}
    for bit, (name, index, width, direction) in design.port_bit.items():
        if direction == "input":
            value[bit] = cut_value("port.%s.%d" % (name, index))
    pending = {}
    readers = {}
    for name, cell in design.cells.items():
        if cell["type"].startswith("DFF") or cell["type"] == PARTITION:
            continue
        inputs = [b for p, bits in cell["connections"].items() if cell["port_directions"][p] == "input" for b in bits]
        pending[name] = 0
        for bit in inputs:
            if not isinstance(bit, str) and bit not in value:
                driver = design.driver.get(bit)
                if driver and not (design.cells[driver[0]]["type"].startswith("DFF") or design.cells[driver[0]]["type"] == PARTITION):
                    pending[name] += 1
                    readers.setdefault(bit, []).append(name)
    for name, cell in design.cells.items():
        if cell["type"].startswith("DFF") or cell["type"] == PARTITION:
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    for index, bit in enumerate(bits):
                        value[bit] = cut_value(design.cut_key(name, pin, index))
    ready = [name for name, count in pending.items() if count == 0]
    compiled = {}
    while ready:
        name = ready.pop()
        cell = design.cells[name]
        env = {}
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                bit = bits[0]
                env[pin] = (0 if bit == "0" else mask) if isinstance(bit, str) else value[bit]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "output":
                continue
            function = functions.get(cell["type"], {}).get(pin)
            if function is None:
                fail("no function for %s pin %s" % (cell["type"], pin))
            key = (cell["type"], pin)
            if key not in compiled:
                compiled[key] = compile(python_expression(function), key[0], "eval")
            value[bits[0]] = eval(compiled[key], {}, env) & mask
            for reader in readers.get(bits[0], []):
                pending[reader] -= 1
                if pending[reader] == 0:
                    ready.append(reader)
    left = [name for name, count in pending.items() if count > 0]
    if left:
        fail("%d cells left unevaluated (a combinational loop?), first %s" % (len(left), left[0]))
    return value


def cut_values(width):
    cache = {}
    def cut_value(key):
        if key not in cache:
            digest = hashlib.sha256(key.encode()).digest()
            generator = random.Random(digest)
            cache[key] = generator.getrandbits(width)
        return cache[key]
    return cut_value

# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------

def cone(eco, matched, new_names, endpoints, anchors):
    """Every combinational cell of the changed synthesis behind the endpoints,
    with each input named as a net of the start database or of the ECO. A
    net that equals a release net (anchors) is taken from the release."""
    cells = {}
    used = set()
    def source(bit):
        if isinstance(bit, str):
            if bit not in ("0", "1"):
                fail("an undefined constant feeds a changed cone")
            return ["tie", bit]
        if bit in eco.port_bit:
            name, index, width, direction = eco.port_bit[bit]
            return ["port", "%s[%d]" % (name, index) if width > 1 else name]
        driver = eco.driver.get(bit)
        if driver is None:
            fail("net %s of a changed cone has no driver" % bit)
        name, pin, index = driver
        cell = eco.cells[name]
        if cell["type"] == PARTITION:
            width = len(eco.part_ports[pin]["bits"])
            return ["pin", name, "%s[%d]" % (pin, index) if width > 1 else pin]
        if cell["type"].startswith("DFF"):
            if name in matched:
                return ["register", matched[name], pin]
            return ["new", new_names[name], pin]
        if bit in anchors:
            used.add(bit)
            return ["release"] + list(anchors[bit])
        stack.append(name)
        return ["net", "eco1_net_%d" % bit]
    stack = []
    roots = {}
    for endpoint, bit in endpoints:
        roots[endpoint] = source(bit)
    while stack:
        name = stack.pop()
        if name in cells:
            continue
        cell = eco.cells[name]
        connections = []
        for pin, bits in sorted(cell["connections"].items()):
            if len(bits) != 1:
                fail("cell %s pin %s is a bus" % (name, pin))
            if cell["port_directions"][pin] == "output":
                connections.append([pin, ["net", "eco1_net_%d" % bits[0]]])
            else:
                connections.append([pin, source(bits[0])])
        cells[name] = {"master": cell["type"], "pins": connections}
    return cells, roots, used


def cone_of_release(release, roots):
    """The release cells that only the given release endpoints read: what
    the ECO may remove once those inputs are connected anew."""
    loads = {}
    for name, cell in release.cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "output":
                for bit in bits:
                    loads.setdefault(bit, set()).add((name, pin))
    removed = set()
    cut = set(roots)
    changed = True
    candidates = set()
    for name, pin in roots:
        for bit in release.cells[name]["connections"][pin]:
            driver = release.driver.get(bit)
            if driver:
                candidates.add(driver[0])
    while candidates:
        name = candidates.pop()
        cell = release.cells[name]
        if name in removed or cell["type"].startswith("DFF") or cell["type"] == PARTITION:
            continue
        outputs = [b for p, bits in cell["connections"].items() if cell["port_directions"][p] == "output" for b in bits]
        if any(b in release.port_bit for b in outputs):
            continue
        readers = set()
        for bit in outputs:
            readers |= loads.get(bit, set())
        if all(reader in cut or reader[0] in removed for reader in readers):
            removed.add(name)
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "output":
                    for bit in bits:
                        driver = release.driver.get(bit)
                        if driver:
                            candidates.add(driver[0])
    return removed


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="register_names.tcl folder of the release's synthesis")
    parser.add_argument("--eco", required=True, help="register_names.tcl folder of the changed synthesis")
    parser.add_argument("--start-cells", required=True, help="cell names and masters of the start database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--new", nargs="+", default=[], help="RTL names of the ECO's new registers (* wildcards)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    release = Synthesis(args.release)
    eco = Synthesis(args.eco)
    matched, new = match_registers(release, eco, args.new)
    print("compare: %d release registers, %d matched by name, %d new" % (len(release.registers), len(matched), len(new)))
    for register in release.registers:
        release.register_key[register] = "r." + register
    for register in eco.registers:
        eco.register_key[register] = "r." + matched[register] if register in matched else "new." + register
    eco_register = {key: register for register, key in eco.register_key.items()}
    new_names = {register: "eco1." + min(eco.registers[register]) for register in new}

    start_cells = {}
    for line in open(args.start_cells):
        name, master = line.split()
        start_cells[name] = master
    missing = [register for register in release.registers if register not in start_cells]
    if missing:
        fail("%d release registers are not in the start database, first %s" % (len(missing), missing[0]))

    # Random simulation of both netlists from the same values at the cuts
    width = 512
    mask = (1 << width) - 1
    functions = cell_functions(args.liberty)
    cut_value = cut_values(width)
    release_value = simulate(release, functions, cut_value, mask)
    eco_value = simulate(eco, functions, cut_value, mask)

    def combinational_driver(design, bit):
        driver = design.driver.get(bit)
        if driver is None:
            return None
        master = design.cells[driver[0]]["type"]
        if master == PARTITION or master.startswith("DFF"):
            return None
        return driver

    # A release net is reused through its driver, which the start database
    # must still hold with the same function
    def kept_driver(name, pin):
        master = start_cells.get(name)
        if master is None:
            return False
        function = functions.get(master, {}).get(pin)
        return function is not None and function == functions.get(release.cells[name]["type"], {}).get(pin)

    by_value = {}
    for bit, value in release_value.items():
        driver = combinational_driver(release, bit)
        if driver is None or value in (0, mask) or not kept_driver(driver[0], driver[1]):
            continue
        buffer = release.cells[driver[0]]["type"].startswith(("BUF", "HB"))
        by_value.setdefault(value, []).append((buffer, driver[0], driver[1], bit))
    candidates = {}
    for bit, value in eco_value.items():
        if combinational_driver(eco, bit) and value in by_value:
            buffer, name, pin, release_bit = min(by_value[value])
            candidates[bit] = (name, pin, release_bit)

    # Inputs of registers and partitions that simulation finds changed
    def input_points(design, name):
        cell = design.cells[name]
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] == "input":
                for index, bit in enumerate(bits):
                    yield design.cut_key(name, pin, index), pin, index, bit
    release_inputs = {}
    for name, cell in release.cells.items():
        if cell["type"].startswith("DFF") or cell["type"] == PARTITION:
            for key, pin, index, bit in input_points(release, name):
                release_inputs[key] = bit
    def value_of(values, bit):
        return (0 if bit == "0" else mask) if isinstance(bit, str) else values[bit]
    eco_inputs = {}
    predicted = set()
    for name, cell in eco.cells.items():
        if cell["type"].startswith("DFF") or cell["type"] == PARTITION:
            for key, pin, index, bit in input_points(eco, name):
                eco_inputs[key] = (name, pin, index, bit)
                if key not in release_inputs or value_of(release_value, release_inputs[key]) != value_of(eco_value, bit):
                    predicted.add(key)

    # Inputs of registers and partitions that differ, proven on their own:
    # every point that equiv_make pairs is merged for its fan-out, so nets
    # compared in the same run would stand in for the register inputs
    unproven = prove(release, eco, args.liberty, os.path.join(args.out, "registers"), [])
    endpoints_keys = {point[2:] for point in unproven if point.startswith("d.")}
    others = [point for point in unproven if not point.startswith("d.")]
    if others:
        fail("unproven points that are no register or partition input: %s" % ", ".join(sorted(others)[:5]))
    missing = {key for key in endpoints_keys if key not in eco_inputs}
    if missing:
        fail("changed inputs of release registers that the ECO removes: %s" % ", ".join(sorted(missing)[:5]))
    print("compare: %d register and partition inputs differ (%d found by simulation)" % (
        len(endpoints_keys), len(predicted)))
    endpoints = []
    for key in sorted(endpoints_keys):
        name, pin, index, bit = eco_inputs[key]
        kind = ("pin", name, pin, index) if eco.cells[name]["type"] == PARTITION else ("register", name, pin)
        endpoints.append((kind, bit))

    # Release nets that the cones reuse. Simulation proposes them, and a run
    # in which every net that a cone reuses is proven equal settles them;
    # a net that fails is dropped and the cone drawn again.
    rejected = set()
    for attempt in range(6):
        anchors = {bit: candidate[:2] for bit, candidate in candidates.items() if bit not in rejected}
        cells, roots, used = cone(eco, matched, new_names, endpoints, anchors)
        points = [("a.%d" % bit, candidates[bit][2], bit) for bit in sorted(used)]
        unproven = prove(release, eco, args.liberty, os.path.join(args.out, "anchors"), points)
        failed = {int(point[4:]) for point in unproven if point.startswith("c.a.")}
        print("compare: pass %d, %d cone cells, %d release nets reused, %d not equal" % (
            attempt + 1, len(cells), len(used), len(failed)))
        if not failed:
            break
        rejected |= failed
    else:
        fail("the cones did not settle in 6 passes")

    changed = {eco_register[key.rsplit(".", 2)[0]] for key in endpoints_keys
               if key.startswith("r.")}
    partition_inputs = [key for key in endpoints_keys if key.startswith("pin.")]

    release_roots = []
    for key in endpoints_keys:
        if key.startswith("r."):
            register_key, pin, index = key.rsplit(".", 2)
            if pin != "CLK":
                release_roots.append((register_key[2:], pin))
    removable = cone_of_release(release, release_roots)

    # Data for the ECO stage
    with open(os.path.join(args.out, "registers.tsv"), "w") as out:
        out.write("status\trelease\teco\tnames\n")
        for register in sorted(eco.registers):
            status = "new" if register in new else ("changed" if register in changed else "same")
            out.write("%s\t%s\t%s\t%s\n" % (status, matched.get(register, "-"), register, " ".join(sorted(eco.registers[register]))))

    with open(os.path.join(args.out, "cones.json"), "w") as out:
        json.dump({
            "new": {new_names[r]: {"master": eco.cells[r]["type"], "eco": r} for r in new},
            "cells": {"eco1." + name: cell for name, cell in sorted(cells.items())},
            "endpoints": [[list(kind[:1]) + [matched.get(kind[1], new_names.get(kind[1], kind[1]))] + list(kind[2:]), roots[kind]]
                          for kind, bit in endpoints],
            "removable": sorted(removable),
        }, out, indent=1)

    masters = {}
    for cell in cells.values():
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    with open(os.path.join(args.out, "summary.txt"), "w") as out:
        lines = [
            "registers compared     %d" % len(release.registers),
            "registers unchanged    %d" % (len(matched) - len(changed)),
            "registers changed      %d" % len(changed),
            "registers new          %d" % len(new),
            "partition inputs       %d changed" % len(partition_inputs),
            "cone cells to add      %d" % len(cells),
            "release nets reused    %d" % len(used),
            "release cells freed    %d" % len(removable),
        ]
        for register in sorted(changed):
            lines.append("changed  %s  %s" % (matched[register], " ".join(sorted(eco.registers[register]))))
        for register in sorted(new):
            lines.append("new      %s  %s" % (new_names[register], eco.cells[register]["type"]))
        for master, count in sorted(masters.items()):
            lines.append("cell     %-28s %d" % (master, count))
        out.write("\n".join(lines) + "\n")
    print(open(os.path.join(args.out, "summary.txt")).read(), end="")


if __name__ == "__main__":
    main()
