#!/usr/bin/env python3
"""Clock insertion delay and port arcs that a level's timing views carry, one Liberty file per corner."""

import argparse
import re
import sys
from pathlib import Path

# Input slews (ps) at which the insertion delay is given
SLEWS = (0.0, 20.0, 40.0, 80.0)


class ViewError(Exception):
    pass


TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[{}();:,]|[^\s{}();:,"]+')


def parse(text):
    """Liberty as nested groups: (name, arguments, attributes, children)"""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token in (";", ","):
            position += 1
            continue
        name = token
        if position + 1 < len(tokens) and tokens[position + 1] == ":":
            stack[-1][2].setdefault(name, []).append(tokens[position + 2].strip('"'))
            position += 3
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == "(":
            end = tokens.index(")", position)
            arguments = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = (name, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1][2].setdefault(name, []).append(arguments)
                position = end + 1
            continue
        position += 1
    return root


def children(group, name):
    return [child for child in group[3] if child[0] == name]


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def table_at(table, templates, slew):
    """A one-dimensional table over input slew, read at one slew by linear interpolation"""
    template = templates.get(table[1][0]) if table[1] else None
    if template is None or "index_1" not in template[2]:
        raise ViewError(f"table {table[1]} has no template with an index")
    index = numbers(" ".join(template[2]["index_1"][0]))
    values = numbers(" ".join(table[2]["values"][0]))
    if len(index) != len(values):
        raise ViewError(f"table {table[1]} is not one-dimensional over {len(index)} slews")
    for low in range(len(index) - 1):
        if index[low] <= slew <= index[low + 1]:
            share = (slew - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    raise ViewError(f"slew {slew} ps lies outside the table's index")


def check_view(path):
    if not Path(path).is_file():
        raise ViewError(f"no view {path}")
    library = children(parse(Path(path).read_text()), "library")
    if len(library) != 1:
        raise ViewError(f"{path}: no library group")
    library = library[0]
    templates = {group[1][0]: group for group in children(library, "lu_table_template")}
    cells = children(library, "cell")
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, expected one")
    cell = cells[0]

    clocks = {}
    arcs = {"input": 0, "output": 0}
    without = []
    pins = children(cell, "pin") + [pin for bus in children(cell, "bus") for pin in children(bus, "pin")]
    for pin in pins:
        name = pin[1][0]
        attributes = pin[2]
        direction = attributes.get("direction", ["?"])[0]
        timings = children(pin, "timing")
        if attributes.get("clock", ["false"])[0] == "true":
            tree = {}
            for timing in timings:
                kind = timing[2].get("timing_type", [""])[0]
                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    rise = children(timing, "cell_rise")
                    if not rise:
                        raise ViewError(f"{path}: {kind} of {name} has no rise table")
                    tree[kind] = [table_at(rise[0], templates, slew) for slew in SLEWS]
            if set(tree) != {"min_clock_tree_path", "max_clock_tree_path"}:
                raise ViewError(f"{path}: clock pin {name} carries no insertion delay (min and max clock tree path)")
            clocks[name] = tree
            continue
        wanted = ("setup_rising", "hold_rising") if direction == "input" else ("rising_edge",)
        kinds = {timing[2].get("timing_type", [""])[0] for timing in timings}
        if any(kind in kinds for kind in wanted) and direction in arcs:
            arcs[direction] += 1
        else:
            without.append(name)
    if not clocks:
        raise ViewError(f"{path}: no clock pin")
    if not arcs["input"] or not arcs["output"]:
        raise ViewError(f"{path}: no port arcs ({arcs['input']} inputs, {arcs['output']} outputs)")
    return cell[1][0], clocks, arcs, without


def ranges(names):
    """Bits of one bus as name[high:low] ranges"""
    buses = {}
    singles = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(name)
    out = singles
    for bus, bits in buses.items():
        bits.sort(reverse=True)
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous - 1:
                previous = bit
                continue
            out.append(f"{bus}[{start}]" if start == previous else f"{bus}[{start}:{previous}]")
            if bit is not None:
                start = previous = bit
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="+", help="Liberty files named DESIGN_CORNER.lib")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = ["# Clock insertion delay and port arcs in the timing views, written by make handoff "
             "(scripts/handoff/clock_insertion.py)",
             "# min and max clock tree path (ps) from the clock pin to the registers, rising edge, at the pin's "
             "input slew", ""]
    header = f"{'view':<22} {'clock':<5} {'path':<4}" + "".join(f"  {f'{slew:g} ps':>8}" for slew in SLEWS)
    lines.append(header)
    notes = []
    try:
        for view in arguments.views:
            design, clocks, arcs, without = check_view(view)
            for clock, tree in clocks.items():
                for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    lines.append(f"{Path(view).name:<22} {clock:<5} {kind[:3]:<4}" +
                                 "".join(f"  {value:>8.1f}" for value in tree[kind]))
            notes.append(f"{Path(view).name}: {arcs['input']} inputs with setup and hold arcs, {arcs['output']} "
                         f"outputs with clock-to-output arcs; without arcs: {', '.join(ranges(without)) or 'none'}")
    except ViewError as error:
        print(f"clock-insertion: FAIL, {error}")
        return 1
    Path(arguments.out).write_text("\n".join(lines + [""] + notes) + "\n")
    print(f"clock-insertion: PASS, {len(arguments.views)} views carry the insertion delay of every clock pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
