#!/usr/bin/env python3
"""Splices the moved repeater, the resized cells, the new fill and the rerouted nets of release 1.4's feedthrough
change into the start DEF.

The components come from the ECO's scratch DEF, where every cell but the moved one, the resized ones (each in its own
place with the master named) and the fill must stand as in the start DEF. The routed nets come from the scratch DEF too, in which the held nets were special; every held net must
keep its connections. Every other line is the start DEF's.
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


def master(entry):
    return entry.split()[2]


def is_fill(entry):
    return re.match(r"(DECAPx\d+|FILLER|FILLERxp5)_ASAP7_75t_(R|L|SL)$", master(entry)) is not None


def replace_section(text, name, body, count):
    start, end = section(text, name)
    return text[:start.start()] + f"{name} {count} ;\n" + body + text[end.start():]


def main():
    if len(sys.argv) < 6:
        raise SpliceError("usage: r14_feed_splice.py START_DEF OUT_DEF SCRATCH_DEF NETS MOVED_CELL [CELL=MASTER ...]")
    start_path, out_path, scratch_path, nets_path, moved = sys.argv[1:6]
    resized = dict(item.split("=", 1) for item in sys.argv[6:])
    with open(start_path) as handle:
        start = handle.read()
    with open(scratch_path) as handle:
        scratch = handle.read()
    with open(nets_path) as handle:
        routed = [line.strip() for line in handle if line.strip()]

    start_components, _ = entries(start, "COMPONENTS")
    scratch_components, scratch_order = entries(scratch, "COMPONENTS")
    if moved not in start_components or moved not in scratch_components:
        raise SpliceError(f"no component {moved}")
    if start_components[moved] == scratch_components[moved]:
        raise SpliceError(f"{moved} did not move")
    if master(start_components[moved]) != master(scratch_components[moved]):
        raise SpliceError(f"{moved} changed its master")
    kept = {name for name, entry in start_components.items() if not is_fill(entry)}
    scratch_kept = {name for name, entry in scratch_components.items() if not is_fill(entry)}
    if kept != scratch_kept:
        changed = sorted(kept ^ scratch_kept)
        raise SpliceError(f"cells other than fill differ, first {changed[0]}")
    for name, new_master in resized.items():
        if name not in start_components or name not in scratch_components:
            raise SpliceError(f"no component {name}")
        if master(scratch_components[name]) != new_master:
            raise SpliceError(f"{name} is {master(scratch_components[name])}, not {new_master}")
        old = start_components[name].replace(f" {master(start_components[name])} ", f" {new_master} ", 1)
        if old != scratch_components[name]:
            raise SpliceError(f"{name} moved as it was resized")
    for name in kept:
        if name != moved and name not in resized and start_components[name] != scratch_components[name]:
            raise SpliceError(f"{name} moved or changed")
    fill_start = {name for name in start_components if name not in kept}
    fill_scratch = {name for name in scratch_components if name not in scratch_kept}

    start_nets, order = entries(start, "NETS")
    scratch_nets, _ = entries(scratch, "NETS")
    for name, entry in start_nets.items():
        if name not in routed and connections(scratch_nets.get(name, "")) != connections(entry):
            raise SpliceError(f"held net {name} changed its connections")
    for name in routed:
        entry = scratch_nets.get(name)
        if entry is None or "+ ROUTED" not in entry:
            raise SpliceError(f"routed net {name} has no wiring in the scratch DEF")
        if name not in start_nets:
            raise SpliceError(f"routed net {name} is not in the start DEF")
        start_nets[name] = entry

    spliced = replace_section(start, "COMPONENTS", "".join(scratch_components[name] for name in scratch_order),
                              len(scratch_order))
    spliced = replace_section(spliced, "NETS", "".join(start_nets[name] for name in order), len(order))
    with open(out_path, "w") as handle:
        handle.write(spliced)
    print(f"r14_feed_splice: {moved} moved, {len(resized)} resized, {len(routed)} nets spliced, "
          f"fill {len(fill_start - fill_scratch)} "
          f"cells out and {len(fill_scratch - fill_start)} in, every other cell in place")


if __name__ == "__main__":
    try:
        main()
    except (SpliceError, OSError) as error:
        print(f"r14_feed_splice: FAIL, {error}")
        sys.exit(1)
