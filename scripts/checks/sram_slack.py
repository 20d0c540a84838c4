#!/usr/bin/env python3
"""Worst setup slack into and out of the SRAM macros, from the report of sram_slack.tcl."""

import re
import sys

LIMIT_PS = 40.0
SECTIONS = {"sram_inputs": "into the macros", "sram_outputs": "out of the macros"}
SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)")


def fail(text):
    print(f"check-sram-slack: FAIL, {text}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: sram_slack.py REPORT")
try:
    with open(sys.argv[1]) as handle:
        lines = handle.read().splitlines()
except OSError as error:
    fail(f"can't read {sys.argv[1]}: {error.strerror}")

# Sections
content = {}
section = None
setting = ""
for line in lines:
    if line.startswith("==== "):
        words = line.split()
        section = words[1]
        content.setdefault(section, [])
        if section == "setting":
            setting = " ".join(words[2:])
    elif section is not None:
        content[section].append(line)

if "end" not in content:
    fail("the report stops before its end")
if not any(line.split() == ["time", "1ps"] for line in content.get("units", [])):
    fail("no time unit of 1ps in the report")

worst = {}
for name in SECTIONS:
    if name not in content:
        fail(f"no section {name}")
    if any("No paths found" in line for line in content[name]):
        fail(f"no paths {SECTIONS[name]}")
    slacks = [float(match.group(1)) for match in map(SLACK.match, content[name]) if match]
    if not slacks:
        fail(f"no slack found {SECTIONS[name]}")
    worst[name] = min(slacks)

figure = min(worst.values())
verdict = "PASS" if figure >= LIMIT_PS else "FAIL"
details = ", ".join(f"{SECTIONS[name]} {value:.1f} ps" for name, value in worst.items())
print(f"check-sram-slack: {verdict}, worst setup slack {figure:.1f} ps (limit {LIMIT_PS:.0f} ps; {details}; {setting})")
sys.exit(0 if verdict == "PASS" else 1)
