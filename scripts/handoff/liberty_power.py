#!/usr/bin/env python3
"""A level's timing view with the leakage of its final layout at the view's corner and its power on the workload."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

UNITS = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}
# The timer's sum over the slices and the slice views differ by rounding alone
TOLERANCE = 1e-3


class PowerError(Exception):
    pass


def read_view(path, level):
    if not Path(path).is_file():
        raise PowerError(f"no timing view {path}")
    text = Path(path).read_text()
    cells = list(re.finditer(r'^(\s*)cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{[^\n]*\n', text, re.M))
    if [cell.group(2) for cell in cells] != [level]:
        raise PowerError(f"{path} holds the cells {[cell.group(2) for cell in cells]}, not {level} alone")
    if re.search(r"^\s*cell_leakage_power\s*:", text, re.M):
        raise PowerError(f"{path} already carries a cell_leakage_power")
    unit = re.search(r'^\s*leakage_power_unit\s*:\s*"?(\d+(?:\.\d+)?)\s*([a-zA-Z]+)"?\s*;', text, re.M)
    if not unit or unit.group(2) not in UNITS:
        raise PowerError(f"{path} gives no leakage_power_unit")
    return text, cells[0], float(unit.group(1)) * UNITS[unit.group(2)]


def view_leakage(path):
    """cell_leakage_power of a view written by this script, in W"""
    if not Path(path).is_file():
        raise PowerError(f"no timing view {path}")
    text = Path(path).read_text()
    value = re.search(r"^\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)\s*;", text, re.M)
    unit = re.search(r'^\s*leakage_power_unit\s*:\s*"?(\d+(?:\.\d+)?)\s*([a-zA-Z]+)"?\s*;', text, re.M)
    if not value or not unit or unit.group(2) not in UNITS:
        raise PowerError(f"{path} carries no cell_leakage_power")
    return float(value.group(1)) * float(unit.group(1)) * UNITS[unit.group(2)]


def read_report(path):
    if not Path(path).is_file():
        raise PowerError(f"no power report {path}")
    try:
        groups = json.loads(Path(path).read_text())
        return {name: float(values["leakage"]) for name, values in groups.items()}
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        raise PowerError(f"{path} is no power report by cell group ({error})")


def workload_power(path, config):
    """power_mw of a sign-off configuration in the run record, or None"""
    if not Path(path).is_file():
        raise PowerError(f"no run record {path}")
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row.get("name") == config and row.get("figure") == "power_mw":
                return float(row["value"])
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--view", required=True, help="the layout's timing view at the corner")
    parser.add_argument("--report", required=True, help="the timer's power report of the final layout, as JSON")
    parser.add_argument("--block", metavar="VIEW", help="view of the hardened block, written by this script")
    parser.add_argument("--copies", type=int, default=0, help="instances of the block in the level")
    parser.add_argument("--record", required=True, help="run record of the sign-off figures")
    parser.add_argument("--config", required=True, help="sign-off configuration of the level in this release")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        text, cell, unit = read_view(arguments.view, arguments.level)
        leakage = read_report(arguments.report)
        total = leakage.get("Total", 0.0)
        if total <= 0.0:
            raise PowerError(f"{arguments.report} gives no leakage")

        # The slices count through their own views, which the timer must have read with their leakage
        if arguments.block:
            expected = arguments.copies * view_leakage(arguments.block)
            found = leakage.get("Macro", 0.0)
            if abs(found - expected) > TOLERANCE * expected:
                raise PowerError(f"the timer gives the blocks {found:.4g} W of leakage, not {arguments.copies} x "
                                 f"{expected / arguments.copies:.4g} W from {arguments.block}")
        power = workload_power(arguments.record, arguments.config)
    except PowerError as error:
        print(f"liberty-power: FAIL, {arguments.level} {arguments.corner}: {error}")
        return 1

    blocks = f", {arguments.copies} slices included" if arguments.block else ""
    if power is None:
        workload = (f"/* The run record {arguments.record} holds no power on the workload for sign-off configuration "
                    f"{arguments.config}. */")
    else:
        workload = (f"/* Power on the sustained workload (func, TT): {power:.1f} mW, sign-off figure power_mw of "
                    f"{arguments.config} in {arguments.record}.\n"
                    "   It is an estimate, in which the macros count with the specification's power. */")
    included = (f"\n   It includes the {arguments.copies} slices at the leakage of their own views."
                if arguments.block else "")
    note = (f"/* cell_leakage_power is the leakage of the final layout's standard cells at {arguments.corner}, with each"
            "\n   cell's states at the timer's default probabilities. The macro views carry no power." + included +
            "\n   Written by make handoff (scripts/handoff/liberty_power.py). */\n" + workload + "\n")
    indent = cell.group(1) + "  "
    text = (note + text[:cell.end()] + f"{indent}cell_leakage_power : {total / unit:.6g};\n" + text[cell.end():])
    Path(arguments.out).write_text(text)
    print(f"liberty-power: PASS, {arguments.level} {arguments.corner}: leakage {total * 1e6:.2f} uW{blocks}, "
          + (f"workload {power:.1f} mW ({arguments.config})" if power is not None
             else f"no workload power of {arguments.config} recorded"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
