#!/usr/bin/env python3
"""Copy of a final DEF in which a working gate's input is moved onto the output of a free scan spare."""

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: spare_scan_tapped.py GOOD.def SPARE BAD.def")
good_path, spare, bad_path = sys.argv[1:]
with open(good_path) as handle:
    text = handle.read()

start = re.search(r"^NETS \d+ ;$", text, re.M)
end = re.search(r"^END NETS$", text, re.M)
if not start or not end:
    sys.exit(f"spare_scan_tapped: {good_path} has no NETS section")

# Input B of a gate on a plain signal net
for net in re.finditer(r"^    - (\S+) ((?:\( \S+ \S+ \) ?)+)\+ USE SIGNAL", text[start.end():end.start()], re.M):
    load = re.search(r" \( (\S+) B \)", net.group(2))
    if load and "spare_" not in net.group(2) and "( PIN " not in net.group(2):
        break
else:
    sys.exit(f"spare_scan_tapped: no plain signal net with a B input in {good_path}")
cut = start.end() + net.start(2) + load.start()
text = text[:cut] + text[cut + len(load.group(0)):]

# onto the net that the spare's QN drives
end = re.search(r"^END NETS$", text, re.M)
output = re.compile(rf"^    - (\S+) ((?:\( \S+ \S+ \) ?)*)\( {re.escape(spare)} QN \)", re.M)
found = output.search(text, start.end(), end.start())
if not found:
    sys.exit(f"spare_scan_tapped: {spare} drives no net from QN in {good_path}")
text = text[:found.end()] + load.group(0) + text[found.end():]

with open(bad_path, "w") as handle:
    handle.write(text)
print(f"spare_scan_tapped: {load.group(1)}/B moved from {net.group(1)} onto {found.group(1)}, the output of {spare}")
