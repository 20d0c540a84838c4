#!/usr/bin/env python3
"""Endpoint slack by path class and unit, worst paths, flavour mix and slack per run, from endpoints.tcl's files."""

import argparse
import fnmatch
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SECTIONS = ["run", "slack", "endpoints setup", "endpoints hold", "cells", "end"]
BIN_PS = 25
BIN_TOP_PS = 200
WORST_PER_CLASS = 3
PERIOD_PS = 833.0

# Path classes, first match wins
# Each row names a class and the conditions that a path must meet: level (slice, engine, flat), start and end pin
# (in the flat design after the slice's instance path), start and end cell, kind (check, max_delay, gating, output),
# clocks (START>END), and side (the levels of start and end, in the flat design only). Patterns are globs.
CLASSES = [
    ("APB crossing",            dict(kind="max_delay", clocks="clk>pclk")),
    ("APB crossing",            dict(kind="max_delay", clocks="pclk>clk")),
    ("asynchronous inputs",     dict(kind="max_delay", start_cell="port")),
    ("clock gate enables",      dict(end_cell="ICG*")),
    ("scan chain (SI)",         dict(end="*/SI")),
    ("scan enable (SE)",        dict(end="*/SE")),
    ("macro read to register",  dict(start_cell="fakeregfile*")),
    ("register to macro pins",  dict(end_cell="fakeregfile*")),
    ("scan ports",              dict(level="engine flat", start_cell="port", start="scan_*")),
    ("scan ports",              dict(level="engine flat", end_cell="port", end="scan_out*")),
    ("BIST and collar",         dict(start="*u_mbist_*")),
    ("BIST and collar",         dict(end="*u_mbist_*")),
    ("BIST and collar",         dict(start="*u_collar*")),
    ("BIST and collar",         dict(end="*u_collar*")),
    ("BIST and collar",         dict(start="*bist_*")),
    ("BIST and collar",         dict(end="*bist_*")),
    ("west inputs",             dict(level="engine flat", start_cell="port", start="send_*")),
    ("west inputs",             dict(level="engine flat", start_cell="port", start="ack_*")),
    ("west inputs",             dict(level="engine flat", end_cell="port", end="send_ready")),
    ("west inputs",             dict(level="engine flat", end_cell="port", end="ack_ready")),
    ("east outputs",            dict(level="engine flat", end_cell="port", end="rtx_*")),
    ("east outputs",            dict(level="engine flat", start_cell="port", start="rtx_ready")),
    ("APB ports and registers", dict(clocks="pclk>pclk")),
    ("spine, top to slice",     dict(level="slice", start_cell="port")),
    ("spine, slice to top",     dict(level="slice", end_cell="port")),
    ("spine, top to slice",     dict(level="engine", end_cell="rto_slice")),
    ("spine, slice to top",     dict(level="engine", start_cell="rto_slice")),
    ("spine, top to slice",     dict(level="flat", side="top>slice")),
    ("spine, slice to top",     dict(level="flat", side="slice>top")),
    ("spine, slice to slice",   dict(level="flat", side="slice>other slice")),
    ("other top ports",         dict(level="engine flat", start_cell="port")),
    ("other top ports",         dict(level="engine flat", end_cell="port")),
    ("reset fanout",            dict(start="*reset*")),
    ("ring compare and clear",  dict(end="u_ring.*")),
    ("head scanner age compare", dict(end="u_head_scanner.*")),
    ("histogram read-modify-write", dict(end="u_histogram.*")),
    ("quantile walk",           dict(end="u_quantile.*")),
    ("queues and credits",      dict(end="u_send_queue.*")),
    ("queues and credits",      dict(end="u_ack_queue.*")),
    ("queues and credits",      dict(end="u_expiry_queue.*")),
    ("queues and credits",      dict(end="u_distributor.*")),
    ("queues and credits",      dict(end="u_merge.*")),
    ("queues and credits",      dict(end="*credit*")),
    ("APB register file",       dict(end="u_regs.*")),
    ("time base",               dict(end="u_time_base.*")),
    ("time base",               dict(end="time_current*")),
    ("ring compare and clear",  dict(start="u_ring.*")),
    ("head scanner age compare", dict(start="u_head_scanner.*")),
    ("histogram read-modify-write", dict(start="u_histogram.*")),
    ("quantile walk",           dict(start="u_quantile.*")),
    ("queues and credits",      dict(start="u_*_queue.*")),
    ("slice control",           dict(level="slice flat", end="*")),
    ("top control",             dict(level="engine flat", end="*")),
]
CLASS_ORDER = list(dict.fromkeys(name for name, _ in CLASSES)) + ["other"]

# Units: the first part of a register's name, as the netlists keep it
UNITS = ["u_ring", "u_head_scanner", "u_histogram", "u_quantile", "u_send_queue", "u_ack_queue", "u_expiry_queue",
         "u_mbist_seq", "u_distributor", "u_merge", "u_regs", "u_mbist_ctrl", "u_time_base"]

SECTION_LINE = re.compile(r"^== (.+)$")
NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"
LINE_FORMATS = {
    "run": re.compile(r"^(level|stage|mode|corner|sdc|input \S+) (\S+)$"),
    "slack": re.compile(rf"^(setup|hold) ({NUMBER}) ({NUMBER})$"),
    "endpoints": re.compile(
        rf"^({NUMBER}) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (check|max_delay|gating|output|other) ([0-9]+) "
        rf"({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ([0-9]+) ([0-9]+) ([0-9]+) ([0-9]+)$"),
    "cells": re.compile(r"^(top|slice) (\S+) (R|L|SL|-) (macro|gate|register|clock|logic) ([0-9]+)$"),
    "end": None,
}


class ReportError(Exception):
    pass


def read_run(path):
    """Sections of one run's file, each line checked against its section's format."""
    if not path.is_file():
        raise ReportError(f"{path}: no such file")
    sections = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        heading = SECTION_LINE.match(line)
        if heading:
            current = heading.group(1)
            if current not in SECTIONS:
                raise ReportError(f"{path}:{number}: unknown section '{current}'")
            if current in sections:
                raise ReportError(f"{path}:{number}: section '{current}' twice")
            sections[current] = []
            continue
        kind = current.split()[0] if current else None
        form = LINE_FORMATS.get(kind)
        match = form.match(line) if form else None
        if not match:
            raise ReportError(f"{path}:{number}: unparsed line: {line[:120]}")
        sections[current].append(match.groups())
    for name in SECTIONS:
        if name not in sections:
            raise ReportError(f"{path}: no {name} section")
    return sections


def parse_run(path):
    sections = read_run(path)
    info = {}
    for key, value in sections["run"]:
        info[key] = value
    for key in ("level", "stage", "mode", "corner"):
        if key not in info:
            raise ReportError(f"{path}: the run section has no {key}")
    info["name"] = f"{info['level']}_{info['stage']}_{info['mode']}_{info['corner']}"
    info["timer"] = {side: (float(worst), float(tns)) for side, worst, tns in sections["slack"]}
    if set(info["timer"]) != {"setup", "hold"}:
        raise ReportError(f"{path}: the slack section needs a setup and a hold line")
    info["paths"] = {}
    for side in ("setup", "hold"):
        worst_by_end = {}
        for fields in sections[f"endpoints {side}"]:
            path_record = endpoint(info["level"], fields)
            known = worst_by_end.get(path_record["end"])
            if known is None or path_record["slack"] < known["slack"]:
                worst_by_end[path_record["end"]] = path_record
        info["paths"][side] = list(worst_by_end.values())
    info["cells"] = [(owner, prefix, flavor, kind, int(count)) for owner, prefix, flavor, kind, count in sections["cells"]]
    check_against_timer(path, info)
    return info


def endpoint(level, fields):
    (slack, start, end, start_cell, end_cell, start_clock, end_clock, kind, depth, launch, cells, wires, skew,
     rvt, lvt, slvt, other) = fields
    record = dict(slack=float(slack), start_pin=start, end=end, start_cell=start_cell, end_cell=end_cell,
                  clocks=f"{start_clock}>{end_clock}", kind=kind, depth=int(depth), launch=float(launch),
                  cells=float(cells), wires=float(wires), skew=float(skew),
                  flavors=(int(rvt), int(lvt), int(slvt), int(other)), level=level)
    record["start_level"], record["start"] = split_slice(start)
    record["end_level"], record["end_local"] = split_slice(end)
    if record["start_level"] == "top" or record["end_level"] == "top":
        side = f"{record['start_level'].split('/')[0]}>{record['end_level'].split('/')[0]}"
    elif record["start_level"] != record["end_level"]:
        side = "slice>other slice"
    else:
        side = "slice>slice"
    record["side"] = side
    record["class"] = classify(record)
    record["unit"] = unit_of(record)
    return record


def split_slice(pin):
    """(level, local name) of a pin of the flat design, the level being top or slice/N."""
    match = re.match(r"^u_slice_([0-9]+)/(.+/.+)$", pin)
    if match:
        return f"slice/{match.group(1)}", match.group(2)
    return "top", pin


def field(record, key):
    return {"start": record["start"], "end": record["end_local"]}.get(key, record.get(key))


def classify(record):
    for name, conditions in CLASSES:
        matched = True
        for key, pattern in conditions.items():
            value = field(record, key)
            if key == "level":
                matched = value in pattern.split()
            elif key == "side":
                matched = value == pattern
            else:
                matched = fnmatch.fnmatchcase(value, pattern)
            if not matched:
                break
        if matched:
            return name
    return "other"


def unit_of(record):
    for name in (record["end_local"], record["start"]):
        prefix = name.split(".")[0].split("/")[0]
        if prefix in UNITS:
            return prefix
    if record["end_cell"] == "port" or record["start_cell"] == "port":
        return "ports"
    if "rto_slice" in (record["end_cell"], record["start_cell"]):
        return "slice pins"
    if "u_collar" in record["end_local"] or "u_collar" in record["start"]:
        return "collars"
    return "unnamed registers"


def check_against_timer(path, info):
    """The endpoint lists must give the timer's own worst slack and TNS."""
    for side in ("setup", "hold"):
        paths = info["paths"][side]
        worst, tns = info["timer"][side]
        if not paths:
            raise ReportError(f"{path}: no {side} endpoints")
        listed = min(p["slack"] for p in paths)
        listed_tns = sum(min(p["slack"], 0.0) for p in paths)
        if abs(listed - worst) > 0.15:
            raise ReportError(f"{path}: {side} worst slack {listed} in the list, {worst} from the timer")
        if abs(listed_tns - tns) > 0.05 * len(paths) + 0.2:
            raise ReportError(f"{path}: {side} TNS {listed_tns:.1f} in the list, {tns} from the timer")


def bin_label(low):
    return f">={BIN_TOP_PS}" if low >= BIN_TOP_PS else f"{low}"


def histogram(paths, key, order):
    """Counts by key and 25 ps bin of slack, the last bin open above 200 ps."""
    if not paths:
        return [], {}
    low = int(math.floor(min(p["slack"] for p in paths) / BIN_PS)) * BIN_PS
    low = min(low, 0)
    bins = list(range(low, BIN_TOP_PS + BIN_PS, BIN_PS))
    counts = defaultdict(Counter)
    for p in paths:
        start = min(int(math.floor(p["slack"] / BIN_PS)) * BIN_PS, BIN_TOP_PS)
        counts[p[key]][start] += 1
    rows = [name for name in order if name in counts] + sorted(name for name in counts if name not in order)
    return bins, {name: counts[name] for name in rows}


def format_histogram(title, bins, rows):
    lines = [title, f"bins of {BIN_PS} ps by lower edge", ""]
    width = max([len(name) for name in rows] + [10])
    lines.append(f"{'':{width}} " + " ".join(f"{bin_label(b):>6}" for b in bins) + "   total")
    for name, counter in rows.items():
        cells = " ".join(f"{counter.get(b, 0) or '.':>6}" for b in bins)
        lines.append(f"{name:{width}} {cells}  {sum(counter.values()):6}")
    return lines


def shares(p):
    positive_skew = max(p["skew"], 0.0)
    total = p["launch"] + p["cells"] + p["wires"] + positive_skew
    if total <= 0:
        return 0.0, 0.0, 0.0
    return (100 * (p["launch"] + p["cells"]) / total, 100 * p["wires"] / total, 100 * positive_skew / total)


def class_table(paths):
    lines = [f"{'class':30} {'ends':>6} {'fail':>6} {'WNS':>8} {'TNS':>10}"]
    by_class = defaultdict(list)
    for p in paths:
        by_class[p["class"]].append(p)
    for name in CLASS_ORDER:
        members = by_class.get(name)
        if not members:
            continue
        failing = [p for p in members if p["slack"] < 0]
        lines.append(f"{name:30} {len(members):6} {len(failing):6} {min(p['slack'] for p in members):8.1f} "
                     f"{sum(p['slack'] for p in failing):10.1f}")
    return lines, by_class


def worst_paths(by_class):
    lines = [f"{'class':30} {'slack':>7} {'depth':>5} {'clk-q':>6} {'cells':>6} {'wires':>6} {'skew':>6} "
             f"{'cell%':>5} {'wire%':>5} {'skew%':>5} {'R/L/SL':>9}  path"]
    for name in CLASS_ORDER:
        members = sorted(by_class.get(name, []), key=lambda p: p["slack"])
        for p in members[:WORST_PER_CLASS]:
            cell_share, wire_share, skew_share = shares(p)
            flavors = "/".join(str(n) for n in p["flavors"][:3])
            lines.append(f"{name:30} {p['slack']:7.1f} {p['depth']:5} {p['launch']:6.1f} {p['cells']:6.1f} "
                         f"{p['wires']:6.1f} {p['skew']:6.1f} {cell_share:5.0f} {wire_share:5.0f} {skew_share:5.0f} "
                         f"{flavors:>9}  {p['start_pin']} -> {p['end']}")
    return lines


def flavor_tables(run):
    """Standard cells by flavour for the level, and by unit where the cell's name gives one."""
    totals = Counter()
    by_unit = defaultdict(Counter)
    for owner, prefix, flavor, kind, count in run["cells"]:
        if flavor == "-":
            continue
        totals[flavor] += count
        unit = prefix if prefix in UNITS else ("collars" if prefix.startswith("g_") else
                                                "unnamed" if prefix == "-" else "named port registers")
        if run["level"] == "flat":
            unit = f"{owner} {unit}"
        by_unit[unit][flavor] += count
    lines = [f"{'cells of':30} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'total':>7} {'SLVT%':>6} {'LVT%':>6}"]
    for name, counter in [("the level", totals)] + sorted(by_unit.items()):
        total = sum(counter.values())
        lines.append(f"{name:30} {counter['R']:7} {counter['L']:7} {counter['SL']:7} {total:7} "
                     f"{100 * counter['SL'] / total:6.1f} {100 * counter['L'] / total:6.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("runs", nargs="+", type=Path)
    arguments = parser.parse_args()

    try:
        runs = [parse_run(path) for path in arguments.runs]
    except ReportError as error:
        print(f"timing report: FAIL, {error}")
        return 1

    arguments.out.mkdir(parents=True, exist_ok=True)

    # Slack of every run
    summary = ["Worst slack, TNS (ps) and failing endpoints of every run", "",
               f"{'run':28} {'setup WNS':>10} {'TNS':>10} {'fail':>6} {'ends':>6} {'hold WNS':>9} {'TNS':>9} "
               f"{'fail':>6} {'ends':>6}"]
    for run in runs:
        row = f"{run['name']:28}"
        for side in ("setup", "hold"):
            paths = run["paths"][side]
            failing = [p for p in paths if p["slack"] < 0]
            worst, tns = run["timer"][side]
            row += f" {worst:10.1f} {tns:10.1f} {len(failing):6} {len(paths):6}" if side == "setup" else \
                f" {worst:9.1f} {tns:9.1f} {len(failing):6} {len(paths):6}"
        summary.append(row)
    summary.append("")

    # Classes, histograms and worst paths of every run
    details = []
    counts = []
    for run in runs:
        for side in ("setup", "hold"):
            paths = run["paths"][side]
            table, by_class = class_table(paths)
            details += [f"==== {run['name']} {side}", "", *table, ""]
            bins, rows = histogram(paths, "class", CLASS_ORDER)
            details += format_histogram(f"{side} slack by class", bins, rows) + [""]
            bins, rows = histogram(paths, "unit", UNITS)
            details += format_histogram(f"{side} slack by unit", bins, rows) + [""]
            details += [f"worst {side} paths by class (ps; shares of clock-to-output and cells, wires and skew)",
                        *worst_paths(by_class), ""]
            counts.append(f"{run['name']} {side}: " + ", ".join(
                f"{name} {len(by_class[name])}" for name in CLASS_ORDER if name in by_class))

    # Flavour mix of each level and stage
    flavors = []
    for run in runs:
        if run["mode"] == "func" and run["corner"] == "SS":
            flavors += [f"==== {run['level']} {run['stage']}", *flavor_tables(run), ""]

    (arguments.out / "classes.txt").write_text("\n".join(details) + "\n")
    (arguments.out / "flavors.txt").write_text("\n".join(flavors) + "\n")
    others = [line for line in counts if re.search(r"(: |, )other [0-9]", line)]
    report = summary + ["Endpoints by class (every endpoint falls in exactly one)", "", *counts, ""]
    if others:
        report += ["Runs with endpoints in no named class:", *others, ""]
    report += ["Classes, histograms and worst paths: classes.txt", "Flavour mix: flavors.txt"]
    (arguments.out / "report.txt").write_text("\n".join(report) + "\n")
    print(f"timing report: {len(runs)} runs, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
