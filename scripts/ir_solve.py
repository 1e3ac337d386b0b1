#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_solve.py  Static drop of one rail solved with ngspice
# -----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

NODE = re.compile(r"^(ITermNode|BPinNode|Node)_M(\d+)_(-?\d+)_(-?\d+)$")
LOAD_HEADER = ["instance", "kind", "power_w", "x_min", "y_min", "x_max", "y_max"]


def fail(message):
    print(f"ir_solve: {message}", file=sys.stderr)
    sys.exit(1)


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--net", required=True)
    parser.add_argument("--level", type=float, required=True, help="source voltage (V)")
    parser.add_argument("--nominal", type=float, required=True, help="supply that sets the currents (V)")
    parser.add_argument("--dbu", type=int, required=True)
    parser.add_argument("--network", required=True, help="write_pg_spice netlist")
    parser.add_argument("--terminals", required=True, help="analyze_power_grid voltage file")
    parser.add_argument("--loads", required=True)
    parser.add_argument("--sources", required=True, help="source file given to analyze_power_grid")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--ngspice", default="ngspice")
    return parser.parse_args()


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_network(path):
    first, second, value = [], [], []
    sinks = {}
    section = "head"
    instance = None
    with open(path) as network:
        for line in network:
            fields = line.split()
            if line.startswith("* Sinks"):
                section = "sinks"
            elif line.startswith("* Sources"):
                section = "sources"
            elif section == "head" and line[0] == "R":
                if len(fields) != 4 or not fields[3].startswith("R="):
                    fail(f"{path}: resistor line does not parse: {line.strip()}")
                first.append(fields[1])
                second.append(fields[2])
                value.append(float(fields[3][2:]))
            elif section == "sinks" and line.startswith("* Sink for "):
                instance = line[len("* Sink for "):].strip().rsplit("/", 1)[0]
            elif section == "sinks" and line[0] == "I":
                if instance is None or len(fields) != 5 or fields[3] != "DC":
                    fail(f"{path}: sink line does not parse: {line.strip()}")
                sinks[instance] = sinks.get(instance, 0.0) + float(fields[4])
                instance = None
    if not value:
        fail(f"{path}: no resistors")
    if section != "sources":
        fail(f"{path}: the netlist ends before its sources, so psm's currents cannot be checked")
    if not sinks:
        fail(f"{path}: no sinks")
    return first, second, np.array(value), sinks


def read_loads(path):
    loads = {}
    with open(path) as table:
        header = table.readline().strip().split(",")
        if header != LOAD_HEADER:
            fail(f"{path}: header {header} is not {LOAD_HEADER}")
        for number, line in enumerate(table, 2):
            fields = line.strip().split(",")
            try:
                if len(fields) != len(LOAD_HEADER):
                    raise ValueError
                loads[fields[0]] = (fields[1], float(fields[2]), *(float(field) for field in fields[3:]))
            except ValueError:
                fail(f"{path} line {number} does not parse: {line.strip()}")
    if not loads:
        fail(f"{path}: no loads")
    return loads


def read_terminals(path, net):
    terminals = {}
    with open(path) as table:
        if not table.readline().startswith("Instance,Terminal,Layer"):
            fail(f"{path}: not a voltage file of analyze_power_grid")
        for number, line in enumerate(table, 2):
            fields = line.strip().split(",")
            if len(fields) != 6:
                fail(f"{path} line {number} does not parse: {line.strip()}")
            if fields[1] == net:
                terminals[fields[0]] = (fields[2], float(fields[3]), float(fields[4]), float(fields[5]))
    return terminals


def read_sources(path):
    boxes = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            try:
                x, y, size, voltage = (float(field) for field in line.strip().split(","))
            except ValueError:
                fail(f"{path} line {number} does not parse: {line.strip()}")
            boxes.append((x, y, size / 2.0))
    if not boxes:
        fail(f"{path}: no sources")
    return boxes


def read_raw(path):
    data = Path(path).read_bytes()
    marker = data.find(b"Binary:\n")
    if marker < 0:
        fail(f"{path}: no binary section")
    header = data[:marker].decode()
    count = int(re.search(r"No\. Variables:\s*(\d+)", header).group(1))
    variables = re.search(r"Variables:\n(.*)", header, re.S).group(1).splitlines()
    names = [line.split()[1].lower() for line in variables[:count]]
    values = np.frombuffer(data[marker + 8:], dtype=np.float64)
    if values.size < count:
        fail(f"{path}: {values.size} values for {count} variables")
    return {name: value for name, value in zip(names, values[:count])}


def main():
    args = parse_args()
    out = Path(args.out)
    work = out.with_suffix("")
    is_ground = args.level == 0.0

    # -------------------------------------------------------------------------
    # Network
    # -------------------------------------------------------------------------

    first, second, resistance, psm_current = read_network(args.network)
    names, inverse = np.unique(np.array(first + second), return_inverse=True)
    ends = inverse.reshape(2, -1)
    parts = [NODE.match(name) for name in names]
    if not all(parts):
        fail(f"node name {names[parts.index(None)]} has no layer and location")
    layer = np.array([int(part.group(2)) for part in parts])
    node_x = np.array([int(part.group(3)) for part in parts]) / args.dbu
    node_y = np.array([int(part.group(4)) for part in parts]) / args.dbu
    is_terminal = np.array([part.group(1) == "ITermNode" for part in parts])
    index = {name: number for number, name in enumerate(names)}

    # -------------------------------------------------------------------------
    # Sources
    # -------------------------------------------------------------------------

    # Every top-layer node inside a source square is held at the supply, and
    # a square with no node inside takes the nearest one
    top_nodes = np.nonzero((layer == layer.max()) & ~is_terminal)[0]
    held = set()
    for x, y, half in read_sources(args.sources):
        inside = top_nodes[(np.abs(node_x[top_nodes] - x) <= half + 1e-6)
                           & (np.abs(node_y[top_nodes] - y) <= half + 1e-6)]
        if inside.size == 0:
            inside = [top_nodes[np.argmin(np.hypot(node_x[top_nodes] - x, node_y[top_nodes] - y))]]
        held.update(int(number) for number in inside)

    # -------------------------------------------------------------------------
    # Sinks
    # -------------------------------------------------------------------------

    # A partition draws its current evenly over the nodes of its own pin
    # straps. Its lumped terminal is left out, because it would tie all of
    # those straps together.
    loads = read_loads(args.loads)
    terminals = read_terminals(args.terminals, args.net)
    current = np.zeros(len(names))
    instance_node = {}
    partition_pins = {}
    cut = np.zeros(len(names), dtype=bool)
    for instance, (kind, power, x_min, y_min, x_max, y_max) in loads.items():
        if instance not in terminals:
            if power > 0.0:
                fail(f"{instance} draws {power * 1e3:.4f} mW but has no {args.net} terminal in the voltage file")
            continue
        pin_layer, x, y, voltage = terminals[instance]
        terminal = f"ITermNode_{pin_layer}_{round(x * args.dbu)}_{round(y * args.dbu)}"
        if terminal not in index:
            fail(f"{instance}: terminal node {terminal} is not in the network")
        node = index[terminal]
        if kind == "partition":
            linked = np.concatenate((ends[1][ends[0] == node], ends[0][ends[1] == node]))
            strap_layer = layer[linked].max()
            pins = np.nonzero((layer == strap_layer) & ~is_terminal
                              & (node_x >= x_min) & (node_x <= x_max)
                              & (node_y >= y_min) & (node_y <= y_max))[0]
            if pins.size == 0:
                fail(f"{instance}: no M{strap_layer} pin node inside its outline")
            current[pins] += power / args.nominal / pins.size
            partition_pins[instance] = pins
            cut[node] = True
        else:
            current[node] += power / args.nominal
            instance_node[instance] = node

    kept = ~(cut[ends[0]] | cut[ends[1]])

    # psm must draw the same current at every instance, or its figures are
    # those of another load
    psm_total = sum(psm_current.values())
    worst_mismatch = (0.0, "-", 0.0, 0.0)
    for instance in set(psm_current) | {name for name, load in loads.items() if load[1] > 0.0}:
        expected = loads[instance][1] / args.nominal if instance in loads else 0.0
        drawn = psm_current.get(instance, 0.0)
        mismatch = abs(drawn - expected)
        if mismatch > 1e-3 * expected + 1e-12 and mismatch > worst_mismatch[0]:
            worst_mismatch = (mismatch, instance, drawn, expected)
    if worst_mismatch[0] > 0.0:
        mismatch, instance, drawn, expected = worst_mismatch
        fail(f"psm draws {drawn:.4e} A at {instance} where the loads give {expected:.4e} A "
             f"({psm_total:.4e} A in all against {current.sum():.4e} A)")

    # -------------------------------------------------------------------------
    # Deck and solve
    # -------------------------------------------------------------------------

    deck = work.with_suffix(".cir")
    raw = work.with_suffix(".raw")
    log = work.with_suffix(".ngspice.log")
    with open(deck, "w") as spice:
        spice.write(f"* {args.net} static drop from {args.network}\n")
        spice.write(".options klu\n")
        for number, (a, b, value) in enumerate(zip(ends[0][kept], ends[1][kept], resistance[kept])):
            spice.write(f"R{number} n{a} n{b} {value:.6e}\n")
        for number, node in enumerate(sorted(held)):
            spice.write(f"RS{number} n{node} supply 1e-6\n")
        spice.write(f"VS supply 0 DC {args.level}\n")
        for number, node in enumerate(np.nonzero(current)[0]):
            if is_ground:
                spice.write(f"I{number} 0 n{node} DC {current[node]:.6e}\n")
            else:
                spice.write(f"I{number} n{node} 0 DC {current[node]:.6e}\n")
        spice.write(".control\nset filetype=binary\nop\n")
        spice.write(f"write {raw}\n.endc\n.end\n")

    raw.unlink(missing_ok=True)
    with open(log, "w") as output:
        status = subprocess.run([args.ngspice, "-b", str(deck)], stdout=output, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    if status != 0 or not raw.exists() or re.search(r"^\s*Error", text, re.M | re.I):
        fail(f"ngspice failed (exit {status}), see {log}")
    solved = read_raw(raw)
    deck.unlink()
    raw.unlink()
    voltage = np.full(len(names), np.nan)
    for number in np.nonzero(~cut)[0]:
        value = solved.get(f"v(n{number})", solved.get(f"n{number}"))
        if value is None:
            fail(f"node {names[number]} has no solution in {raw}")
        voltage[number] = value
    drop = voltage - args.level if is_ground else args.level - voltage

    # Current balance at every node that is not held, as a check on the solve
    a, b, value = ends[0][kept], ends[1][kept], resistance[kept]
    flow = (voltage[a] - voltage[b]) / value
    residual = np.bincount(a, weights=flow, minlength=len(names)) \
        - np.bincount(b, weights=flow, minlength=len(names))
    residual += -current if is_ground else current
    free = ~cut
    free[list(held)] = False
    imbalance = np.abs(residual[free]).max()
    if not np.isfinite(imbalance) or imbalance > 1e-6 * current.sum():
        fail(f"the solution leaves {imbalance:.3e} A unbalanced at a node")

    # -------------------------------------------------------------------------
    # Results
    # -------------------------------------------------------------------------

    with open(out, "w") as table:
        table.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
        for instance, node in instance_node.items():
            table.write(f"{instance},{args.net},M{layer[node]},{node_x[node]:.4f},{node_y[node]:.4f},{voltage[node]:.6f}\n")
        for instance, pins in partition_pins.items():
            worst = pins[np.argmax(drop[pins])]
            table.write(f"{instance},{args.net},M{layer[worst]},{node_x[worst]:.4f},{node_y[worst]:.4f},{voltage[worst]:.6f}\n")
        for node in np.nonzero(~is_terminal)[0]:
            table.write(f"-,{args.net},M{layer[node]},{node_x[node]:.4f},{node_y[node]:.4f},{voltage[node]:.6f}\n")

    lines = [
        f"net       {args.net}",
        f"nodes     {len(names)} resistors {int(kept.sum())} held {len(held)}",
        f"current   {current.sum():.6e} A in {np.count_nonzero(current)} sinks, largest imbalance {imbalance:.3e} A",
        f"sinks     psm draws {psm_total:.6e} A, every sink within 0.1% of the loads",
    ]

    # Own figures and psm's at the same terminals. psm reads a partition at
    # its lumped terminal, which ties the partition's pins together.
    def psm_drop(instance):
        psm_voltage = terminals[instance][3]
        return psm_voltage - args.level if is_ground else args.level - psm_voltage

    worst_cell = None
    psm_cell = None
    difference = (0.0, "-")
    for instance, node in instance_node.items():
        kind = loads[instance][0]
        if kind == "cell":
            if worst_cell is None or drop[node] > drop[worst_cell[1]]:
                worst_cell = (instance, node)
            if psm_cell is None or psm_drop(instance) > psm_drop(psm_cell):
                psm_cell = instance
            delta = abs(voltage[node] - terminals[instance][3])
            if delta > difference[0]:
                difference = (delta, instance)
        else:
            lines.append(f"worst     {kind} {instance} {drop[node]:.6e} {node_x[node]:.4f} {node_y[node]:.4f}")
            lines.append(f"psm       {kind} {instance} {psm_drop(instance):.6e} "
                         f"{terminals[instance][1]:.4f} {terminals[instance][2]:.4f}")
    for instance, pins in partition_pins.items():
        worst = pins[np.argmax(drop[pins])]
        lines.append(f"worst     partition {instance} {drop[worst]:.6e} {node_x[worst]:.4f} {node_y[worst]:.4f}")
        lines.append(f"psm       partition {instance} {psm_drop(instance):.6e} "
                     f"{terminals[instance][1]:.4f} {terminals[instance][2]:.4f}")
    if worst_cell is None:
        fail("no standard cell on this rail")
    instance, node = worst_cell
    lines.append(f"worst     cells {instance} {drop[node]:.6e} {node_x[node]:.4f} {node_y[node]:.4f}")
    lines.append(f"psm       cells {psm_cell} {psm_drop(psm_cell):.6e} "
                 f"{terminals[psm_cell][1]:.4f} {terminals[psm_cell][2]:.4f}")
    lines.append(f"cells     largest difference {difference[0]:.6e} V at {difference[1]}")
    Path(args.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
