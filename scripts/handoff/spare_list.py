#!/usr/bin/env python3
"""Spare cells of both levels as laid out, each free or in use, held to the release's list of spares taken into use."""

import argparse
import re
import sys
from pathlib import Path

# One group: kind, master, count, signal inputs, output
MIX = {
    "NAND2": ("NAND2x1_ASAP7_75t_R", 2, ("A", "B"), "Y"),
    "NOR2": ("NOR2x1_ASAP7_75t_R", 2, ("A", "B"), "Y"),
    "INV": ("INVx1_ASAP7_75t_R", 2, ("A",), "Y"),
    "BUF": ("BUFx2_ASAP7_75t_R", 1, ("A",), "Y"),
    "AOI21": ("AOI21x1_ASAP7_75t_R", 1, ("A1", "A2", "B"), "Y"),
    "OAI21": ("OAI21x1_ASAP7_75t_R", 1, ("A1", "A2", "B"), "Y"),
    "AO22": ("AO22x1_ASAP7_75t_R", 1, ("A1", "A2", "B1", "B2"), "Y"),
    "XOR2": ("XOR2x1_ASAP7_75t_R", 1, ("A", "B"), "Y"),
    "DFF": ("DFFHQNx1_ASAP7_75t_R", 1, ("D",), "QN"),
    "TIELO": ("TIELOx1_ASAP7_75t_R", 1, (), "L"),
    "TIEHI": ("TIEHIx1_ASAP7_75t_R", 1, (), "H"),
}
KINDS = list(MIX)
GROUP_SIZE = sum(count for _, count, _, _ in MIX.values())
SPARE_NAME = re.compile(r"^spare_(\d+)_([A-Z0-9]+)_(\d+)$")
LEVELS = ("rto_engine", "rto_slice")


class ListError(Exception):
    pass


def section(text, name, path):
    start = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    end = re.search(rf"^END\s+{name}\b", text, re.M)
    if not start or not end:
        raise ListError(f"{path}: no {name} section")
    return text[start.end():end.start()]


def read_def(path, design):
    if not Path(path).is_file():
        raise ListError(f"no DEF {path}")
    text = Path(path).read_text()
    found = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not found or found.group(1) != design:
        raise ListError(f"{path} is the DEF of {found.group(1) if found else 'no design'}, not of {design}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise ListError(f"{path}: no UNITS")
    dbu = int(units.group(1))

    # Spare cells
    cells = {}
    for line in section(text, "COMPONENTS", path).splitlines():
        words = line.split()
        if len(words) < 3 or words[0] != "-" or not words[1].startswith("spare_"):
            continue
        name, master = words[1], words[2]
        name_match = SPARE_NAME.match(name)
        if not name_match:
            raise ListError(f"{path}: spare cell {name} is not named spare_G_KIND_N")
        group, kind, index = int(name_match.group(1)), name_match.group(2), int(name_match.group(3))
        if kind not in MIX:
            raise ListError(f"{path}: {name} is of no kind in the spare mix")
        if master != MIX[kind][0]:
            raise ListError(f"{path}: {name} is a {master}, not a {MIX[kind][0]}")
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if not place:
            raise ListError(f"{path}: {name} is not placed")
        cells[name] = dict(group=group, kind=kind, index=index, master=master,
                           x=int(place.group(1)) / dbu, y=int(place.group(2)) / dbu)

    # Nets on spare pins, read from the connections ahead of the first option
    pin_net = {}
    loads = {}
    for statement in section(text, "NETS", path).split(";"):
        if "spare_" not in statement:
            continue
        head = statement.split("+", 1)[0].split()
        if len(head) < 2 or head[0] != "-":
            raise ListError(f"{path}: can't read the net statement '{' '.join(head[:4])}'")
        net = head[1]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(head[2:]))
        loads[net] = len(pins)
        for instance, pin in pins:
            if instance in cells:
                pin_net[(instance, pin)] = net
    return cells, pin_net, loads


def status_of(name, cell, pin_net, loads):
    """(used, loaded output net, why) of one spare, which is in use when its output is loaded or an input is off the tie"""
    _, _, inputs, output = MIX[cell["kind"]]
    tie = pin_net.get((f"spare_{cell['group']}_TIELO_0", "L"))
    out_net = pin_net.get((name, output))
    if cell["kind"] == "TIELO":
        return False, None, ""
    off_tie = [pin for pin in inputs if tie is None or pin_net.get((name, pin)) != tie]
    if out_net is not None and loads[out_net] > 1:
        return True, out_net, f"it drives {out_net}"
    if off_tie:
        return True, None, f"{off_tie[0]} is on {pin_net.get((name, off_tie[0]), 'no net')}, not on the tie {tie}"
    return False, out_net, ""


def read_used(path):
    if not Path(path).is_file():
        raise ListError(f"no used list {path}")
    names = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) > 1 or words[0] in names:
            raise ListError(f"{path} line {number}: '{line.strip()}' is no single new instance name")
        names.append(words[0])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--engine", required=True, help="final DEF of rto_engine")
    parser.add_argument("--slice", required=True, help="final DEF of rto_slice")
    parser.add_argument("--used", action="append", default=[], metavar="LEVEL=LIST",
                        help="spare cells of a level taken into use, one instance name a line")
    parser.add_argument("--no-spares", action="store_true", help="the release has no spare cells")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        used_lists = {}
        for item in arguments.used:
            level, _, path = item.partition("=")
            if level not in LEVELS or not path:
                raise ListError(f"--used {item} is not LEVEL=LIST with LEVEL one of {', '.join(LEVELS)}")
            used_lists[level] = path
        if arguments.no_spares and used_lists:
            raise ListError("a release without spare cells has no used list")
        layouts = {"rto_engine": arguments.engine, "rto_slice": arguments.slice}
        levels = {level: read_def(path, level) for level, path in layouts.items()}
        listed = {level: read_used(path) for level, path in used_lists.items()}
    except ListError as error:
        print(f"spare-list: FAIL, {error}")
        return 1

    faults = []
    rows = []
    groups = []
    counts = {}
    for level in LEVELS:
        cells, pin_net, loads = levels[level]
        names = listed.get(level, [])

        # Release without spares
        if arguments.no_spares:
            if cells:
                faults.append(f"release {arguments.release} has no spare cells, and {layouts[level]} holds "
                              f"{len(cells)} (first {min(cells)})")
            continue

        # Each cell against the list
        used = set()
        for name in sorted(cells, key=lambda name: (cells[name]["group"], KINDS.index(cells[name]["kind"]),
                                                    cells[name]["index"])):
            cell = cells[name]
            in_use, out_net, why = status_of(name, cell, pin_net, loads)
            if in_use:
                used.add(name)
                status = f"used: {out_net or 'output open'}"
            else:
                status = "free"
            rows.append((level, cell["group"], cell["kind"], cell["master"], cell["x"], cell["y"], status, name))
            if in_use and name not in names:
                where = f"not listed in {used_lists[level]}" if level in used_lists else \
                    f"the release lists no spare of {level} as used"
                faults.append(f"{level}: {name} is in use ({why}) and {where}")
            if not in_use and name in names:
                faults.append(f"{level}: {name} is listed as used in {used_lists[level]} and is free in "
                              f"{layouts[level]}")
        for name in names:
            if name not in cells:
                faults.append(f"{level}: {name} is listed as used in {used_lists[level]} and is no spare cell of "
                              f"{layouts[level]}")

        # Groups
        members = {}
        for name, cell in cells.items():
            members.setdefault(cell["group"], []).append(cell["kind"])
        for group, kinds in sorted(members.items()):
            short = [f"{kind} {kinds.count(kind)} of {count}" for kind, (_, count, _, _) in MIX.items()
                     if kinds.count(kind) != count]
            taken = sorted(name for name in used if cells[name]["group"] == group)
            if short:
                verdict = f"not complete, cells {', '.join(short)}"
            elif taken:
                verdict = f"not complete, {len(taken)} used ({', '.join(name.split('_', 2)[2] for name in taken)})"
            else:
                verdict = "complete"
            groups.append((level, group, len(kinds), len(taken), verdict))
        if not cells:
            faults.append(f"{layouts[level]} holds no spare cells")
        counts[level] = (len(members), sum(1 for group in groups if group[0] == level and group[4] == "complete"),
                         len(used))

    if faults:
        for fault in faults:
            print(f"spare-list: FAIL, {fault}")
        return 1

    # Spare list
    lines = [f"# Spare cells of rto_engine release {arguments.release}, written by make handoff "
             "(scripts/handoff/spare_list.py)",
             f"# Layouts: rto_engine {layouts['rto_engine']}, rto_slice {layouts['rto_slice']}"]
    if arguments.no_spares:
        lines += [f"# Release {arguments.release} has no spare cells, and neither layout holds one."]
    else:
        for level in LEVELS:
            lines.append(f"# Used list of {level}: "
                         + (f"{used_lists[level]}, {len(listed[level])} cells" if level in used_lists
                            else "none, every spare is free"))
        lines += ["# x, y: lower-left corner of the cell in its level's own coordinates (um)",
                  "# Status: free (inputs on the group's tie, output open), or used with the net that its output drives",
                  "",
                  "# Groups: level, group, cells, used, state"]
        lines += [f"{level:<10} {group:>3} {cells:>3} {used:>3}  {verdict}" for level, group, cells, used, verdict
                  in groups]
        lines += ["", "# Cells: level, group, kind, master, x, y, status, instance"]
        lines += [f"{level:<10} {group:>3}  {kind:<5} {master:<20} {x:>9.3f} {y:>9.3f}  {status:<34} {name}"
                  for level, group, kind, master, x, y, status, name in rows]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    if arguments.no_spares:
        print(f"spare-list: PASS, release {arguments.release}: no spare cells at either level, as the release has none")
        return 0
    summary = []
    for level in LEVELS:
        total, complete, used = counts[level]
        summary.append(f"{level} {total} groups ({complete} complete), {used} cells used"
                       + (f" as listed in {used_lists[level]}" if level in used_lists else ""))
    print(f"spare-list: PASS, release {arguments.release}: {'; '.join(summary)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
