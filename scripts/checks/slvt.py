#!/usr/bin/env python3
"""Share of SLVT cells in Verilog netlists or DEF files, against the specification's 35%."""

import argparse
import re
import sys

LIMIT_PCT = 35.0
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*(\[\d+\])?)\s*\(")


def fail(text):
    print(f"check-slvt: FAIL, {text}")
    sys.exit(1)


def masters_of_verilog(lines):
    masters = []
    modules = 0
    for line in lines:
        if line.lstrip().startswith("module "):
            modules += 1
        match = VERILOG_INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            masters.append(match.group(1))
    if modules == 0:
        raise ValueError("no module")
    return masters


def masters_of_def(lines):
    masters = []
    declared = None
    inside = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            declared = int(words[1])
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            inside = False
        elif inside and words[0] == "-":
            masters.append(words[2])
    if declared is None:
        raise ValueError("no COMPONENTS section")
    if declared != len(masters):
        raise ValueError(f"COMPONENTS declares {declared} and lists {len(masters)}")
    return masters


def count(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")
    try:
        masters = masters_of_def(lines) if path.endswith(".def") else masters_of_verilog(lines)
    except (ValueError, IndexError) as error:
        fail(f"can't parse {path}: {error}")
    kit = [master for master in masters if KIT_CELL.search(master)]
    counted = [master for master in kit if not NOT_COUNTED.match(master)]
    if not counted:
        fail(f"no standard cells found in {path}")
    slvt = sum(1 for master in counted if master.endswith("_SL"))
    return len(counted), slvt, len(kit) - len(counted), len(masters) - len(kit)


parser = argparse.ArgumentParser()
parser.add_argument("files", nargs="*", help="netlists (.v) or DEF files (.def), each counted once")
parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("FILE", "COPIES"),
                    help="a hardened block's netlist or DEF and its number of copies")
arguments = parser.parse_args()
inputs = [(path, 1) for path in arguments.files] + [(path, int(copies)) for path, copies in arguments.block]
if not inputs:
    fail("no netlist or DEF given")

cells = slvt = skipped = others = 0
for path, copies in inputs:
    file_cells, file_slvt, file_skipped, file_others = count(path)
    cells += copies * file_cells
    slvt += copies * file_slvt
    skipped += copies * file_skipped
    others += copies * file_others

share = 100.0 * slvt / cells
verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
print(f"check-slvt: {verdict}, {share:.1f}% SLVT (limit {LIMIT_PCT:.0f}%), {slvt} of {cells} standard cells;"
      f" not counted: {skipped} tap, fill and decap cells, {others} macros and blocks")
sys.exit(0 if verdict == "PASS" else 1)
