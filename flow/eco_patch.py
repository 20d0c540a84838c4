#!/usr/bin/env python3
"""Logic of an ECO: the cells that a new netlist adds to an old one.

Reads the synthesized netlists before and after an RTL change, finds the registers that only the new one has, and
walks each one's fan-in back to registers, input ports and hardened blocks. The cells on the way are the patch. The
result is a Tcl file for the ECO stage, with each boundary net named by its source in the old design.
"""

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeregfile|rto_slice)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
CELL_LINE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(\s*$")
PIN_LINE = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\),?\s*$")
PORT_LINE = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    cells = {}
    inputs = set()
    outputs = set()
    current = None
    with open(path) as handle:
        for line in handle:
            port = PORT_LINE.match(line)
            if port:
                names = [port.group(5)]
                if port.group(2):
                    high, low = int(port.group(3)), int(port.group(4))
                    names = [f"{port.group(5)}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                (inputs if port.group(1) == "input" else outputs).update(names)
                continue
            if current is None:
                cell = CELL_LINE.match(line)
                if cell and cell.group(1) not in ("module", "input", "output", "wire", "assign"):
                    current = (net_name(cell.group(2)), cell.group(1), {})
                continue
            pin = PIN_LINE.match(line)
            if pin and pin.group(2).strip().startswith("{"):
                # A bus pin of a block, most significant bit first
                nets = [net_name(item) for item in pin.group(2).strip()[1:-1].split(",")]
                for index, net in enumerate(reversed(nets)):
                    current[2][f"{pin.group(1)}[{index}]"] = net
            elif pin:
                current[2][pin.group(1)] = net_name(pin.group(2))
            elif line.strip().startswith(");"):
                cells[current[0]] = (current[1], current[2])
                current = None
            elif line.strip():
                sys.exit(f"eco_patch: line not understood in {path}: {line.rstrip()}")
    if "assign" in open(path).read():
        sys.exit(f"eco_patch: {path} has assignments, which this reader does not follow")
    return cells, inputs, outputs


def drivers_of(cells, inputs):
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            block = SEQUENTIAL.match(master) and master.startswith(("fakeregfile", "rto_slice"))
            if pin in OUTPUT_PINS and not block:
                drivers.setdefault(net, []).append((name, pin))
    for port in inputs:
        drivers.setdefault(port, []).append(("", port))
    return drivers


SYMMETRIC = re.compile(r"^(N?AND|N?OR|XN?OR)\d$")


def function_of(master):
    match = re.match(r"^([A-Z0-9]+?)x[0-9p]", master)
    return match.group(1) if match else master


def net_keys(cells, drivers):
    """A key for each net that says what it computes from registers and ports, so that a net of the new netlist
    can be matched with one of the old that computes the same."""
    keys = {}

    def key(net, depth=0):
        if net in keys:
            return keys[net]
        found = drivers.get(net, [])
        if len(found) != 1 or depth > 200:
            keys[net] = ("net", net)
            return keys[net]
        name, pin = found[0]
        if name == "":
            keys[net] = ("port", net)
            return keys[net]
        master, pins = cells[name]
        if SEQUENTIAL.match(master):
            keys[net] = ("register", name, pin)
            return keys[net]
        function = function_of(master)
        inputs = [(pin_in, key(net_in, depth + 1)) for pin_in, net_in in sorted(pins.items())
                  if pin_in not in OUTPUT_PINS]
        if SYMMETRIC.match(function):
            inputs = sorted(item[1] for item in inputs)
        keys[net] = ("gate", function, pin, tuple(inputs))
        return keys[net]

    for net in list(drivers):
        key(net)
    return keys


def block_driver(cells, net):
    for name, (master, pins) in cells.items():
        if master.startswith(("fakeregfile", "rto_slice")):
            for pin, pin_net in pins.items():
                if pin_net == net:
                    return name, pin
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("out")
    args = parser.parse_args()

    sys.setrecursionlimit(20000)
    old_cells, old_inputs, _ = read_netlist(args.old)
    new_cells, new_inputs, _ = read_netlist(args.new)
    old_registers = {name for name, (master, _) in old_cells.items() if SEQUENTIAL.match(master)}
    new_registers = {name for name, (master, _) in new_cells.items() if SEQUENTIAL.match(master)}
    added = sorted(new_registers - old_registers)
    lost = sorted(old_registers - new_registers)
    if lost:
        sys.exit(f"eco_patch: {len(lost)} registers of the old netlist are missing from the new one, first {lost[0]}")
    if not added:
        sys.exit("eco_patch: the new netlist adds no register")

    drivers = drivers_of(new_cells, new_inputs)
    old_drivers = drivers_of(old_cells, old_inputs)
    old_keys = net_keys(old_cells, old_drivers)
    old_net_of = {}
    for net, key in old_keys.items():
        if key[0] == "gate":
            old_net_of.setdefault(key, net)
    new_keys = net_keys(new_cells, drivers)
    patch = set(added)
    boundary = {}
    pending = [net for name in added for pin, net in new_cells[name][1].items() if pin not in OUTPUT_PINS]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("clk",):
            boundary[net] = ("clock", net, "")
            continue
        found = drivers.get(net, [])
        if len(found) > 1:
            sys.exit(f"eco_patch: net {net} has {len(found)} drivers")
        if not found:
            block = block_driver(new_cells, net)
            if block is None:
                sys.exit(f"eco_patch: net {net} has no driver")
            boundary[net] = ("block", block[0], block[1])
            continue
        name, pin = found[0]
        if name == "":
            boundary[net] = ("port", pin, "")
            continue
        master = new_cells[name][0]
        if name in old_registers or (SEQUENTIAL.match(master) and name not in patch):
            boundary[net] = ("register", name, pin)
            continue
        if name in patch:
            continue
        old_net = old_net_of.get(new_keys.get(net))
        if old_net is not None and not SEQUENTIAL.match(master):
            old_name, old_pin = old_drivers[old_net][0]
            boundary[net] = ("gate", old_name, old_pin)
            continue
        patch.add(name)
        pending.extend(net_in for pin_in, net_in in new_cells[name][1].items() if pin_in not in OUTPUT_PINS)

    # Each patch net is new, unless it is a boundary net
    with open(args.out, "w") as out:
        out.write("# Generated by flow/eco_patch.py from the synthesized netlists; not edited by hand\n")
        out.write(f"# old {args.old}\n# new {args.new}\n")
        out.write("set eco_registers {\n")
        for name in added:
            out.write(f"  {{{name}}}\n")
        out.write("}\n")
        out.write("set eco_boundary {\n")
        for net in sorted(boundary):
            kind, source, pin = boundary[net]
            out.write(f"  {{{net}}} {{{kind} {{{source}}} {pin}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in sorted(patch):
            master, pins = new_cells[name]
            connections = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{name}}} {master} {{{connections}}}\n")
        out.write("}\n")
    sequential = sum(1 for name in patch if SEQUENTIAL.match(new_cells[name][0]))
    print(f"eco_patch: {len(patch)} cells ({sequential} registers, {len(patch) - sequential} gates), "
          f"{len(boundary)} boundary nets")


if __name__ == "__main__":
    main()
