#!/usr/bin/env python3
"""Turns the simulator's net activity (SAIF) of one netlist instance into pin activity that STA can read."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

NAME = re.compile(r"\\(.)")
SPECIAL = re.compile(r"([()\\\s])")


def unescape(name):
    return NAME.sub(r"\1", name)


# STA looks names up as they stand, so only the characters that would break the file are escaped.
def escape(name):
    return SPECIAL.sub(r"\\\1", name)


def read_saif(path, scope):
    """Header figures and the nets of one scope (a list of instance names below the file's top) as
    {net: (T0, T1, TX, TC)}"""
    with open(path) as handle:
        text = handle.read()
    header = {}
    for key in ("TIMESCALE", "DURATION"):
        match = re.search(r"\(" + key + r"\s+([^)]*)\)", text)
        if not match:
            raise ValueError(f"{path}: no {key}")
        header[key] = match.group(1).strip()

    tokens = re.findall(r"\(|\)|(?:\\.|[^\s()\\])+", text)
    path_now = []
    kinds = []
    nets = {}
    found = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            keyword = tokens[index + 1]
            if keyword == "INSTANCE":
                name = unescape(tokens[index + 2])
                path_now.append(name)
                kinds.append("INSTANCE")
                index += 3
                if path_now == scope:
                    found = True
                continue
            if keyword == "NET" and path_now == scope:
                kinds.append("NET")
                index += 2
                continue
            if kinds and kinds[-1] == "NET" and path_now == scope:
                net = unescape(keyword)
                figures = {}
                index += 2
                while tokens[index] == "(":
                    figures[tokens[index + 1]] = int(tokens[index + 2])
                    index += 4
                nets[net] = tuple(figures.get(key, 0) for key in ("T0", "T1", "TX", "TC"))
                index += 1
                continue
            kinds.append(keyword)
            index += 2
            continue
        if token == ")":
            if kinds:
                if kinds.pop() == "INSTANCE":
                    path_now.pop()
            index += 1
            continue
        index += 1
    if not found:
        raise ValueError(f"{path}: no scope {'/'.join(scope)}")
    return header, nets


def direction_of(directions, cell, pin):
    pins = directions.get(cell, {})
    return pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="instance path in the SAIF, e.g. idle_tb/dut/u_slice_0")
    parser.add_argument("--netlist", required=True, nargs="+", help="the level's netlist, then any below it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        modules.update(netlist.read_verilog(path))
    module = modules[arguments.top]
    header, nets = read_saif(arguments.saif, arguments.scope.split("/"))
    duration = int(header["DURATION"])

    missing = set()
    unknown = 0
    lines = []
    for port in module.ports:
        for bit in module.port_bits(port):
            if bit not in nets:
                missing.add(bit)
                continue
            lines.append((bit, nets[bit]))
    body = [f"(INSTANCE {escape(arguments.top)}", "(NET"]
    body += [f"({escape(name)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))" for name, (t0, t1, tx, tc) in lines]
    body.append(")")
    pins = 0
    for name, (cell, connections) in module.instances.items():
        below = modules.get(cell)
        entries = []
        for pin, bits in connections.items():
            for bit_pin, net in netlist.pin_bits(below, cell, pin, bits):
                if netlist.is_constant(net):
                    value = 1 if net.endswith("1") else 0
                    figures = (0 if value else duration, duration if value else 0, 0, 0)
                elif net in nets:
                    figures = nets[net]
                else:
                    missing.add(net)
                    continue
                if figures[2] == duration:
                    unknown += 1
                entries.append(f"({escape(bit_pin)} (T0 {figures[0]}) (T1 {figures[1]}) (TX {figures[2]}) "
                               f"(TC {figures[3]}))")
        if entries:
            pins += len(entries)
            body += [f"(INSTANCE {escape(name)}", "(NET", *entries, ")", ")"]
    body.append(")")

    with open(arguments.out, "w") as handle:
        handle.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n")
        handle.write(f"(DIVIDER / )\n(TIMESCALE {header['TIMESCALE']})\n(DURATION {duration})\n")
        handle.write("\n".join(body))
        handle.write("\n)\n")

    print(f"saif_pins: {arguments.scope}: {pins} pins of {len(module.instances)} instances, "
          f"{unknown} unknown for the whole window, {len(missing)} nets without activity")
    if missing:
        for net in sorted(missing)[:10]:
            print(f"saif_pins: no activity for net {net}")
        sys.exit(1)


if __name__ == "__main__":
    main()
