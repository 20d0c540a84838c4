#!/usr/bin/env python3
"""Splices the nets that the metal-only ECO routed into the start DEF.

The start DEF keeps every other line: components, special nets, and the wiring of every net that the change does not
touch. The routed nets come from the ECO's scratch DEF, in which the held nets were special. Components must be the
same in both, and every held net must keep its connections.
"""

import re
import sys


class SpliceError(Exception):
    pass


def section(text, name):
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not start or not end:
        raise SpliceError(f"no {name} section")
    return start, end


def entries(text, name):
    start, end = section(text, name)
    body = text[start.end():end.start()]
    items = {}
    order = []
    for item in body.split(";\n"):
        if not item.strip():
            continue
        match = re.match(r"\s*- (\S+)", item)
        if not match:
            raise SpliceError(f"{name}: can't read {item.strip()[:80]!r}")
        items[match.group(1)] = item + ";\n"
        order.append(match.group(1))
    if len(order) != int(start.group(1)):
        raise SpliceError(f"{name} declares {start.group(1)} and lists {len(order)}")
    return items, order


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    if len(sys.argv) < 5 or len(sys.argv) % 2 == 0:
        raise SpliceError("usage: eco2_splice.py START_DEF OUT_DEF SCRATCH_DEF NETS [SCRATCH_DEF NETS ...]")
    start_path, out_path = sys.argv[1:3]
    rounds = list(zip(sys.argv[3::2], sys.argv[4::2]))
    with open(start_path) as handle:
        start = handle.read()
    # Each round's nets come from its own scratch DEF; the last one has the final connections of every net
    sources = {}
    for scratch_path, nets_path in rounds:
        with open(scratch_path) as handle:
            scratch = handle.read()
        round_nets, _ = entries(scratch, "NETS")
        with open(nets_path) as handle:
            for line in handle:
                if line.strip():
                    if line.strip() in sources:
                        raise SpliceError(f"net {line.strip()} is routed in two rounds")
                    sources[line.strip()] = round_nets.get(line.strip())
    routed = list(sources)

    start_components, _ = entries(start, "COMPONENTS")
    scratch_components, _ = entries(scratch, "COMPONENTS")
    if start_components != scratch_components:
        changed = sorted(set(start_components.items()) ^ set(scratch_components.items()))
        raise SpliceError(f"components differ, first at {changed[0][0]}")

    start_nets, order = entries(start, "NETS")
    scratch_nets, _ = entries(scratch, "NETS")
    for name, entry in start_nets.items():
        if name not in routed and connections(scratch_nets.get(name, "")) != connections(entry):
            raise SpliceError(f"held net {name} changed its connections")

    added = 0
    for name in routed:
        entry = sources[name]
        if entry is None or "+ ROUTED" not in entry:
            raise SpliceError(f"routed net {name} has no wiring in the scratch DEF")
        if name not in start_nets:
            order.append(name)
            added += 1
        start_nets[name] = entry

    nets_start, nets_end = section(start, "NETS")
    body = "".join(start_nets[name] for name in order)
    spliced = (start[:nets_start.start()] + f"NETS {len(order)} ;\n" + body + start[nets_end.start():])
    with open(out_path, "w") as handle:
        handle.write(spliced)
    print(f"eco2_splice: {len(routed)} nets spliced ({added} new) into {len(order)} nets, components unchanged")


if __name__ == "__main__":
    try:
        main()
    except (SpliceError, OSError) as error:
        print(f"eco2_splice: FAIL, {error}")
        sys.exit(1)
