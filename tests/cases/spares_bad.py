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


CASES = {"missing_xor2": missing_xor2, "moved_group": moved_group, "driven_output": driven_output,
         "floating_input": floating_input, "unclocked_flop": unclocked_flop}

if len(sys.argv) != 4 or sys.argv[2] not in CASES:
    sys.exit(f"usage: spares_bad.py GOOD.def {'|'.join(CASES)} BAD.def")
with open(sys.argv[1]) as handle:
    good = handle.read()
bad = CASES[sys.argv[2]](good)
if bad == good:
    sys.exit("spares_bad: the case changed nothing")
with open(sys.argv[3], "w") as handle:
    handle.write(bad)
