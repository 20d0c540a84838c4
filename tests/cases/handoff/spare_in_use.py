#!/usr/bin/env python3
"""Copy of a final DEF in which one free spare takes a load's place on a working net, as an ECO would wire it."""

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: spare_in_use.py GOOD.def SPARE BAD.def")
good_path, spare, bad_path = sys.argv[1:]
with open(good_path) as handle:
    text = handle.read()

start = re.search(r"^NETS \d+ ;$", text, re.M)
end = re.search(r"^END NETS$", text, re.M)
if not start or not end:
    sys.exit(f"spare_in_use: {good_path} has no NETS section")

# The spare's first input, taken off its tie
connection = re.compile(rf" \( {re.escape(spare)} (A1?|D) \)")
found = connection.search(text, start.end(), end.start())
if not found:
    sys.exit(f"spare_in_use: {spare} has no input A, A1 or D in {good_path}")
text = text[:found.start()] + text[found.end():]
end = re.search(r"^END NETS$", text, re.M)

# First plain signal net without a spare or a port on it
for net in re.finditer(r"^    - (\S+) ((?:\( \S+ \S+ \) ?)+)\+ USE SIGNAL", text[start.end():end.start()], re.M):
    if "spare_" not in net.group(2) and "( PIN " not in net.group(2):
        break
else:
    sys.exit(f"spare_in_use: no plain signal net in {good_path}")
place = start.end() + net.end(1)
text = text[:place] + f"{found.group(0)}" + text[place:]

with open(bad_path, "w") as handle:
    handle.write(text)
print(f"spare_in_use: {spare}/{found.group(1)} moved onto {net.group(1)}")
