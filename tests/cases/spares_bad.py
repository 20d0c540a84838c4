#!/usr/bin/env python3
"""Bad copies of a level's final DEF for the spare check, one fault each."""

import re
import sys


def component_line(text, name):
    match = re.search(rf"^\s*- {re.escape(name)} \S+ .*$\n", text, re.M)
    if not match:
        sys.exit(f"spares_bad: no component {name}")
    return match


def drop_pin(text, instance, pin):
    connection = f" ( {instance} {pin} )"
    if connection not in text:
        sys.exit(f"spares_bad: no connection {instance}/{pin}")
    return text.replace(connection, "", 1)


def add_pin(text, net, instance, pin):
    match = re.search(rf"^(\s*- {re.escape(net)}) ", text, re.M)
    if not match:
        sys.exit(f"spares_bad: no net {net}")
    return text[:match.end(1)] + f" ( {instance} {pin} )" + text[match.end(1):]


# One group's XOR2 taken out
def missing_xor2(text):
    match = component_line(text, "spare_1_XOR2_0")
    text = text[:match.start()] + text[match.end():]
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = text[:count.start(1)] + str(int(count.group(1)) - 1) + text[count.end(1):]
    text = drop_pin(text, "spare_1_XOR2_0", "A")
    return drop_pin(text, "spare_1_XOR2_0", "B")


# The westmost group 60 um further east, away from the cells at the west edge that it serves
def moved_group(text):
    places = {}
    for group, x in re.findall(r"^\s*- spare_(\d+)_\S+ \S+ \+ PLACED \( (-?\d+) ", text, re.M):
        places.setdefault(group, []).append(int(x))
    if not places:
        sys.exit("spares_bad: no spare cells")
    west = min(places, key=lambda group: sum(places[group]) / len(places[group]))

    def shift(match):
        return f"{match.group(1)}( {int(match.group(2)) + 60000} {match.group(3)} )"
    return re.sub(rf"^(\s*- spare_{west}_\S+ \S+ \+ PLACED )\( (-?\d+) (-?\d+) \)", shift, text, flags=re.M)


# A spare output on a working net
def driven_output(text):
    net = re.search(r"^\s*- (\S+) \( (?!spare_)\S+ \S+ \)", text[text.index("\nNETS "):], re.M).group(1)
    return add_pin(text, net, "spare_2_NAND2_0", "Y")


# An input taken off its tie
def floating_input(text):
    return drop_pin(text, "spare_3_AOI21_0", "B")


# The flop's clock moved from its leaf to the tie net
def unclocked_flop(text):
    text = drop_pin(text, "spare_4_DFF_0", "CLK")
    return add_pin(text, "spare_4_tielo", "spare_4_DFF_0", "CLK")


# Nets section only, so that a net is never taken for a component of the same name
def nets_bounds(text):
    start = re.search(r"^NETS (\d+) ;$", text, re.M)
    end = re.search(r"^END NETS$", text, re.M)
    if not start or not end:
        sys.exit("spares_bad: no NETS section")
    return start, end


def net_of(text, instance, pin):
    start, end = nets_bounds(text)
    position = text.find(f" ( {instance} {pin} )", start.end(), end.start())
    if position < 0:
        sys.exit(f"spares_bad: no connection {instance}/{pin}")
    head = text.rfind("\n    - ", start.end(), position)
    statement = text[head:text.index(";", position)]
    return statement.split()[1], statement


def move_pin(text, instance, pin, net):
    text = drop_pin(text, instance, pin)
    start, end = nets_bounds(text)
    match = re.compile(rf"^(    - {re.escape(net)}) ", re.M).search(text, start.end(), end.start())
    if not match:
        sys.exit(f"spares_bad: no net {net}")
    return text[:match.end(1)] + f" ( {instance} {pin} )" + text[match.end(1):]


def add_net(text, net, connections):
    start, end = nets_bounds(text)
    pins = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
    text = text[:end.start()] + f"    - {net} {pins} + USE SIGNAL ;\n" + text[end.start():]
    return text[:start.start(1)] + str(int(start.group(1)) + 1) + text[start.end(1):]


def place_of(text, name):
    match = re.search(rf"^\s*- {re.escape(name)} \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        sys.exit(f"spares_bad: {name} is not placed")
    return int(match.group(1)), int(match.group(2))


# The input pin A of the inverter or buffer nearest a point, on a plain signal net
def nearest_load(text, x, y, taken):
    candidates = []
    for name, cell_x, cell_y in re.findall(r"^\s*- ([\w.]+) (?:INV|BUF)x\w+ \+ PLACED \( (-?\d+) (-?\d+) \)",
                                           text, re.M):
        if not name.startswith("spare_") and name not in taken:
            candidates.append((abs(int(cell_x) - x) + abs(int(cell_y) - y), name))
    for distance, name in sorted(candidates):
        net, statement = net_of(text, name, "A")
        if "+ USE SIGNAL" in statement and "spare_" not in statement and "( PIN " not in statement:
            return name, net
    sys.exit("spares_bad: no inverter or buffer to load")


OUTPUT_PIN = {"DFF": "QN", "TIELO": "L", "TIEHI": "H"}


def output_pin(name):
    return OUTPUT_PIN.get(name.split("_")[2], "Y")


def read_list(path):
    with open(path) as handle:
        return [line.split("#", 1)[0].strip() for line in handle if line.split("#", 1)[0].strip()]


def write_list(path, names):
    with open(path, "w") as handle:
        handle.write("# spare cells taken into use\n" + "".join(f"{name}\n" for name in names))


# A still-tied INV or BUF of the group of a listed spare
def tied_neighbour(text, names):
    for name in names:
        group = name.split("_")[1]
        for kind in ("INV", "BUF"):
            for index in range(2):
                other = f"spare_{group}_{kind}_{index}"
                if other not in names and f" ( {other} A )" in text:
                    if net_of(text, other, "A")[0] == f"spare_{group}_tielo":
                        return other
    sys.exit("spares_bad: no tied INV or BUF next to a listed spare")


# Top groups taken into use the way a metal-only ECO would: a NOR2 wired as an
# inverter plus an INV in front of one load, and a BUF in front of another
def synthetic_used(text, groups):
    used = []
    taken = set()
    for number, group in enumerate(groups):
        x, y = place_of(text, f"spare_{group}_TIELO_0")
        load, net = nearest_load(text, x, y, taken)
        taken.add(load)
        text = drop_pin(text, load, "A")
        if number % 2 == 0:
            gate, inverter = f"spare_{group}_NOR2_0", f"spare_{group}_INV_0"
            text = move_pin(text, gate, "A", net)
            text = move_pin(text, gate, "B", net)
            text = drop_pin(text, inverter, "A")
            text = add_net(text, f"eco_spare_{group}_0", [(gate, "Y"), (inverter, "A")])
            text = add_net(text, f"eco_spare_{group}_1", [(inverter, "Y"), (load, "A")])
            used += [gate, inverter]
        else:
            buffer = f"spare_{group}_BUF_0"
            text = move_pin(text, buffer, "A", net)
            text = add_net(text, f"eco_spare_{group}_0", [(buffer, "Y"), (load, "A")])
            used.append(buffer)
    return text, used


# A spare left off the list while it loads a listed spare's output
def unlisted_used(text, names):
    spare = tied_neighbour(text, names)
    net = net_of(text, names[0], output_pin(names[0]))[0]
    return move_pin(text, spare, "A", net), names


# A listed spare that is still tied
def listed_tied(text, names):
    return text, names + [tied_neighbour(text, names)]


# A group that alone reaches some cells, taken into use and listed
def lost_cover(text, names):
    layout, used = synthetic_used(text, [COVER_GROUP])
    return layout, names + used


# Scan spares of release 1.3
# The flop's SE moved from the scan_en tree to the group's tie
def scan_enable_tied(text):
    return move_pin(text, "spare_1_SDFF_0", "SE", "spare_1_tielo")


# The flop left out of the stitch: SI on the tie and QN open
def off_chain(text):
    text = move_pin(text, "spare_2_SDFF_0", "SI", "spare_2_tielo")
    return drop_pin(text, "spare_2_SDFF_0", "QN")


# The flop's clock moved to a leaf below a clock gate: the first net under a gate, or under the buffers that it
# drives, that reaches a flop's clock pin
def gated_clock(text):
    gates = re.findall(r"^\s*- (\S+) ICG\w+ ", text, re.M)
    start, end = nets_bounds(text)
    drivers = {}
    for statement in text[start.end():end.start()].split(";"):
        words = statement.split()
        if len(words) > 1:
            drivers[words[1]] = statement
    for gate in gates:
        pending = [net_of(text, gate, "GCLK")[0]]
        for step in range(8):
            if not pending:
                break
            net = pending.pop(0)
            statement = drivers[net]
            if re.search(r"\( \S+ CLK \)", statement) and "spare_" not in statement:
                text = drop_pin(text, "spare_3_SDFF_0", "CLK")
                return add_pin(text, net, "spare_3_SDFF_0", "CLK")
            for buffer in re.findall(r"\( (\S+) A \)", statement):
                pending.append(net_of(text, buffer, "Y")[0])
    sys.exit("spares_bad: no flop clocked below a clock gate")


CASES = {"missing_xor2": missing_xor2, "moved_group": moved_group, "driven_output": driven_output,
         "floating_input": floating_input, "unclocked_flop": unclocked_flop, "scan_enable_tied": scan_enable_tied,
         "off_chain": off_chain, "gated_clock": gated_clock}
USED_CASES = {"unlisted_used": unlisted_used, "listed_tied": listed_tied, "lost_cover": lost_cover}
# Group 7 of the top stands beside the register file's response flops, and 867 cells have no other group in reach
COVER_GROUP = "7"
SYNTHETIC_GROUPS = ["17", "5"]

usage = (f"usage: spares_bad.py GOOD.def {'|'.join(CASES)} BAD.def\n"
         "       spares_bad.py GOOD.def synthetic_used USED.def USED.txt [GROUP...]\n"
         f"       spares_bad.py USED.def {'|'.join(USED_CASES)} BAD.def USED.txt BAD.txt")
if len(sys.argv) < 4:
    sys.exit(usage)
with open(sys.argv[1]) as handle:
    good = handle.read()

# Spare check of release 1.1
if sys.argv[2] in CASES and len(sys.argv) == 4:
    bad = CASES[sys.argv[2]](good)
    if bad == good:
        sys.exit("spares_bad: the case changed nothing")
    with open(sys.argv[3], "w") as handle:
        handle.write(bad)

# Layout with spares in use, for development
elif sys.argv[2] == "synthetic_used" and len(sys.argv) >= 5:
    layout, names = synthetic_used(good, sys.argv[5:] or SYNTHETIC_GROUPS)
    with open(sys.argv[3], "w") as handle:
        handle.write(layout)
    write_list(sys.argv[4], names)

# Spares in use with their list
elif sys.argv[2] in USED_CASES and len(sys.argv) == 6:
    names = read_list(sys.argv[4])
    if not names:
        sys.exit(f"spares_bad: {sys.argv[4]} lists no spare cell")
    bad, bad_names = USED_CASES[sys.argv[2]](good, names)
    if bad == good and bad_names == names:
        sys.exit("spares_bad: the case changed nothing")
    with open(sys.argv[3], "w") as handle:
        handle.write(bad)
    write_list(sys.argv[5], bad_names)
else:
    sys.exit(usage)
