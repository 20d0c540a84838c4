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
# From release 1.3 a group holds a scan flop on a chain in place of the plain flop. SI, SE and CLK are wired by
# the layout, so only D is held to the tie, and QN may drive the chain but nothing else.
SCAN_RELEASE = (1, 3)
SCAN_MIX = {("SDFF" if kind == "DFF" else kind): (("SDFHx1_ASAP7_75t_R", 1, ("D",), "QN") if kind == "DFF" else entry)
            for kind, entry in MIX.items()}
SPARE_NAME = re.compile(r"^spare_(\d+)_([A-Z0-9]+)_(\d+)$")
LEVELS = ("rto_engine", "rto_slice")

# Cells that pass a chain on, and the chain's ports
PASS_CELL = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
SCAN_CELL = re.compile(r"^SDF")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")


class ListError(Exception):
    pass


def section(text, name, path):
    start = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    end = re.search(rf"^END\s+{name}\b", text, re.M)
    if not start or not end:
        raise ListError(f"{path}: no {name} section")
    return text[start.end():end.start()]


def read_def(path, design, mix):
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

    # Spare cells, and the master of every cell for the chain walks
    cells = {}
    masters = {}
    for line in section(text, "COMPONENTS", path).splitlines():
        words = line.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        masters[name] = master
        if not name.startswith("spare_"):
            continue
        name_match = SPARE_NAME.match(name)
        if not name_match:
            raise ListError(f"{path}: spare cell {name} is not named spare_G_KIND_N")
        group, kind, index = int(name_match.group(1)), name_match.group(2), int(name_match.group(3))
        if kind not in mix:
            raise ListError(f"{path}: {name} is of no kind in the spare mix")
        if master != mix[kind][0]:
            raise ListError(f"{path}: {name} is a {master}, not a {mix[kind][0]}")
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if not place:
            raise ListError(f"{path}: {name} is not placed")
        cells[name] = dict(group=group, kind=kind, index=index, master=master,
                           x=int(place.group(1)) / dbu, y=int(place.group(2)) / dbu)

    # Every net, read from the connections ahead of the first option
    pin_net = {}
    nets = {}
    for statement in section(text, "NETS", path).split(";"):
        head = statement.split("+", 1)[0].split()
        if not head:
            continue
        if len(head) < 2 or head[0] != "-":
            raise ListError(f"{path}: can't read the net statement '{' '.join(head[:4])}'")
        net = head[1]
        nets[net] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(head[2:]))
        for instance, pin in nets[net]:
            pin_net[(instance, pin)] = net
    return dict(cells=cells, masters=masters, pin_net=pin_net, nets=nets, path=path)


# Chains
def driver(layout, net, blocks):
    """The cell output, block output or port that drives a net on a chain"""
    found = [(instance, pin) for instance, pin in layout["nets"].get(net, [])
             if (instance in blocks and SCAN_OUT.match(pin))
             or (instance not in blocks and instance != "PIN" and pin in ("Y", "QN"))]
    if not found:
        found = [(instance, pin) for instance, pin in layout["nets"].get(net, []) if instance == "PIN"]
    return found[0] if len(found) == 1 else None


def chain_back(layout, net, blocks):
    """(chain, scan flops) from the level's scan_in port to a net, or None where the walk stops"""
    flops = 0
    for _ in range(100000):
        found = driver(layout, net, blocks)
        if found is None:
            return None
        instance, pin = found
        if instance == "PIN":
            port = SCAN_IN.match(pin)
            return (int(port.group(1)), flops) if port else None
        master = layout["masters"].get(instance, "")
        if instance in blocks:
            segment = int(SCAN_OUT.match(pin).group(1))
            if segment not in blocks[instance]:
                return None
            flops += blocks[instance][segment]
            net = layout["pin_net"].get((instance, f"scan_in[{segment}]"))
        elif PASS_CELL.match(master) and pin == "Y":
            net = layout["pin_net"].get((instance, "A"))
        elif SCAN_CELL.match(master) and pin == "QN":
            flops += 1
            net = layout["pin_net"].get((instance, "SI"))
        else:
            return None
    return None


def segments(layout):
    """Scan flops of each chain of a block, from its scan_in to its scan_out port"""
    lengths = {}
    for (instance, pin), net in layout["pin_net"].items():
        port = SCAN_OUT.match(pin) if instance == "PIN" else None
        if port:
            walked = chain_back(layout, net, {})
            if walked and walked[0] == int(port.group(1)):
                lengths[walked[0]] = walked[1]
    return lengths


def chain_loads(layout, net, blocks, own):
    """Loads of a scan flop's output that are not the chain: instance/pin names"""
    others = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in layout["nets"].get(net, []):
            master = layout["masters"].get(instance, "")
            if instance == own or (instance == "PIN" and SCAN_OUT.match(pin)) or (instance in blocks and SCAN_IN.match(pin)):
                continue
            if SCAN_CELL.match(master) and pin == "SI":
                continue
            if PASS_CELL.match(master) and pin == "A":
                pending.append(layout["pin_net"].get((instance, "Y")))
            elif not (PASS_CELL.match(master) and pin == "Y"):
                others.append(f"{instance}/{pin}")
    return others


def status_of(name, cell, layout, mix, blocks):
    """(used, loaded output net, why) of one spare, which is in use when its output is loaded or an input is off the tie"""
    _, _, inputs, output = mix[cell["kind"]]
    pin_net = layout["pin_net"]
    tie = pin_net.get((f"spare_{cell['group']}_TIELO_0", "L"))
    out_net = pin_net.get((name, output))
    if cell["kind"] == "TIELO":
        return False, None, ""
    off_tie = [pin for pin in inputs if tie is None or pin_net.get((name, pin)) != tie]
    if cell["kind"] == "SDFF":
        others = chain_loads(layout, out_net, blocks, name)
        if others:
            return True, out_net, f"{output} drives {others[0]} besides the chain"
    elif out_net is not None and len(layout["nets"][out_net]) > 1:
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
    parser.add_argument("--scan-levels", help="levels whose groups hold a scan flop, comma-separated; default: both "
                        "from release 1.3, none before")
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
        if not re.fullmatch(r"\d+(\.\d+)*", arguments.release):
            raise ListError(f"release {arguments.release} is not a release number such as 1.1")
        if arguments.scan_levels is None:
            scan_levels = set(LEVELS) if tuple(int(part) for part in arguments.release.split(".")) >= SCAN_RELEASE \
                else set()
        else:
            scan_levels = set(filter(None, arguments.scan_levels.split(",")))
            if not scan_levels <= set(LEVELS):
                raise ListError(f"--scan-levels {arguments.scan_levels} names a level other than {', '.join(LEVELS)}")
        scan_spares = bool(scan_levels)
        mixes = {level: SCAN_MIX if level in scan_levels else MIX for level in LEVELS}
        layouts = {"rto_engine": arguments.engine, "rto_slice": arguments.slice}
        levels = {level: read_def(path, level, mixes[level]) for level, path in layouts.items()}
        listed = {level: read_used(path) for level, path in used_lists.items()}

        # The top's chains pass through the slice copies
        blocks = {"rto_slice": {}}
        if "rto_engine" in scan_levels:
            lengths = segments(levels["rto_slice"])
            blocks["rto_engine"] = {instance: lengths for instance, master in levels["rto_engine"]["masters"].items()
                                    if master == "rto_slice"}
        else:
            blocks["rto_engine"] = {}
    except ListError as error:
        print(f"spare-list: FAIL, {error}")
        return 1

    faults = []
    rows = []
    groups = []
    counts = {}
    for level in LEVELS:
        layout = levels[level]
        cells = layout["cells"]
        names = listed.get(level, [])
        mix = mixes[level]
        kind_order = list(mix)

        # Release without spares
        if arguments.no_spares:
            if cells:
                faults.append(f"release {arguments.release} has no spare cells, and {layouts[level]} holds "
                              f"{len(cells)} (first {min(cells)})")
            continue

        # Each cell against the list
        used = set()
        for name in sorted(cells, key=lambda name: (cells[name]["group"], kind_order.index(cells[name]["kind"]),
                                                    cells[name]["index"])):
            cell = cells[name]
            in_use, out_net, why = status_of(name, cell, layout, mix, blocks[level])
            if in_use:
                used.add(name)
                status = f"used: {out_net or 'output open'}"
            else:
                status = "free"
            if cell["kind"] == "SDFF":
                place = chain_back(layout, layout["pin_net"].get((name, "SI")), blocks[level])
                if place is None:
                    faults.append(f"{level}: {name}/SI is not reached from a scan_in port of {layouts[level]}")
                else:
                    status += f" (chain {place[0]}, flop {place[1] + 1})"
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
            short = [f"{kind} {kinds.count(kind)} of {count}" for kind, (_, count, _, _) in mix.items()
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
                  "# Status: free (inputs on the group's tie, output open), or used with the net that its output drives"]
        if scan_spares:
            lines += ["# A scan flop (SDFF) is free with D on the tie and QN on the chain alone. Its chain is the level's",
                      "# own scan_in[N], and its flop is counted from that port (chain_map.txt gives the engine's chains)."]
        lines += ["", "# Groups: level, group, cells, used, state"]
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
