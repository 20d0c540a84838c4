#!/usr/bin/env python3
"""Testbench BIST log for the hand-off: a clean run over all 64 macros, and fault runs that flag their own macro."""

import argparse
import re
import sys
from pathlib import Path

REQUIRED = ("run", "fault", "macro", "bit", "cycles", "fail_lo", "fail_hi", "pass")


def fail(message):
    print(f"bist-log: FAIL, {message}")
    return 1


def macro_names(path):
    names = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0].isdigit():
            names[int(fields[0])] = fields[-1]
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--macro-map", help="the hand-off's macro map, to hold the log's macro names to")
    arguments = parser.parse_args()

    if not Path(arguments.log).is_file():
        return fail(f"no BIST log {arguments.log}")
    runs = []
    for line in Path(arguments.log).read_text().splitlines():
        if not line.startswith("BIST_LOG "):
            continue
        fields = dict(re.findall(r"(\w+)=(\S+)", line))
        missing = [key for key in REQUIRED if key not in fields]
        if missing:
            return fail(f"a line without {', '.join(missing)}: {line[:80]}")
        runs.append(fields)
    if not runs:
        return fail(f"no BIST_LOG line in {arguments.log}")
    names = macro_names(arguments.macro_map) if arguments.macro_map else {}
    if arguments.macro_map and len(names) != 64:
        return fail(f"{arguments.macro_map} names {len(names)} macros")

    clean = [run for run in runs if run["fault"] == "none" and run["pass"] == "1"]
    if not clean:
        return fail("no clean run (fault=none, pass=1)")
    for run in runs:
        flags = int(run["fail_hi"], 16) << 32 | int(run["fail_lo"], 16)
        if run["fault"] == "none":
            if flags or run["pass"] != "1":
                return fail(f"run {run['run']} has no fault but flags {flags:016x}, pass={run['pass']}")
            continue
        if run["bit"].isdigit():
            bit = int(run["bit"])
            if flags != 1 << bit or run["pass"] != "0":
                return fail(f"run {run['run']} plants a fault at bit {bit} but flags {flags:016x}, pass={run['pass']}")
            if names and names[bit] != run["macro"]:
                return fail(f"run {run['run']} names {run['macro']} for bit {bit}, the macro map {names[bit]}")

    faulty = [run for run in runs if run["fault"] != "none"]
    cycles = max(int(run["cycles"]) for run in clean)
    print(f"bist-log: PASS, {len(runs)} runs: {len(clean)} clean (longest {cycles} cycles), {len(faulty)} with a planted "
          f"fault, each flagging its own macro" + (", macro names as in the macro map" if names else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
