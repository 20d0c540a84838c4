#!/usr/bin/env python3
"""Static IR drop of the slice and of the top against their shares of the 3% budget, rail by rail."""

import json
import re
import sys

SLICE_LIMIT_PCT = 1.0
TOP_LIMIT_PCT = 2.0
TOTAL_LIMIT_PCT = 3.0
RAIL_FIGURE = re.compile(r"^ir_drop_(?:(?P<before>\w+?)_pct|pct_(?P<after>\w+))$")
PERCENT = re.compile(r"(-?\d+(?:\.\d+)?)\s*%")


def fail(text):
    print(f"check-ir-split: FAIL, {text}")
    sys.exit(1)


# Drop of each rail, from the ir check's own figures or items; the run's ir_drop_pct alone covers every rail
def rail_drops(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError:
        fail(f"no report {path}")
    except json.JSONDecodeError as error:
        fail(f"can't parse {path}: {error}")
    if "ir" in report.get("not_run", []):
        fail(f"the ir check did not run in {path}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        fail(f"no ir check in {path}")

    drops = {}
    for name, value in check.get("figures", {}).items():
        match = RAIL_FIGURE.match(name)
        if match:
            drops[match.group("before") or match.group("after")] = float(value)
    if not drops:
        for item in check.get("items", []):
            match = PERCENT.search(item.get("text", ""))
            if not match:
                fail(f"can't read a drop in item {item.get('name')!r} of {path}")
            drops[item["name"].split("/")[-1]] = float(match.group(1))
    overall = check.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    if not drops and overall is not None:
        drops["every rail"] = float(overall)
    if not drops:
        fail(f"no ir_drop_pct figure in {path}")
    return drops


if len(sys.argv) != 3:
    fail("usage: ir_split.py SLICE_REPORT TOP_REPORT")
slice_drops = rail_drops(sys.argv[1])
top_drops = rail_drops(sys.argv[2])
if "every rail" in slice_drops or "every rail" in top_drops:
    rails = ["every rail"]
    slice_drops = {"every rail": max(slice_drops.values())}
    top_drops = {"every rail": max(top_drops.values())}
else:
    rails = sorted(slice_drops)
    if sorted(top_drops) != rails:
        fail(f"the levels name different rails ({', '.join(rails)} against {', '.join(sorted(top_drops))})")

misses = []
parts = []
for rail in rails:
    slice_pct = slice_drops[rail]
    top_pct = top_drops[rail]
    total_pct = slice_pct + top_pct
    parts.append(f"{rail} {slice_pct:.2f} + {top_pct:.2f} = {total_pct:.2f}%")
    if slice_pct > SLICE_LIMIT_PCT:
        misses.append(f"{rail} slice over {SLICE_LIMIT_PCT:.0f}%")
    if top_pct > TOP_LIMIT_PCT:
        misses.append(f"{rail} top over {TOP_LIMIT_PCT:.0f}%")
    if total_pct > TOTAL_LIMIT_PCT:
        misses.append(f"{rail} sum over {TOTAL_LIMIT_PCT:.0f}%")

verdict = "FAIL" if misses else "PASS"
limits = f"limits {SLICE_LIMIT_PCT:.0f}% slice, {TOP_LIMIT_PCT:.0f}% top, {TOTAL_LIMIT_PCT:.0f}% sum"
print(f"check-ir-split: {verdict}, {'; '.join(parts)} ({limits}){': ' + ', '.join(misses) if misses else ''}")
sys.exit(1 if misses else 0)
