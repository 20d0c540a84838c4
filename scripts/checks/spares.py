#!/usr/bin/env python3
"""Spare cell groups of a final layout against the specification's mix, ties and 50 um reach."""

import argparse
import re
import sys

REACH_UM = 50.0
MIX = {
    "NAND2": ("NAND2x1_ASAP7_75t_R", 2),
    "NOR2": ("NOR2x1_ASAP7_75t_R", 2),
    "INV": ("INVx1_ASAP7_75t_R", 2),
    "BUF": ("BUFx2_ASAP7_75t_R", 1),
    "AOI21": ("AOI21x1_ASAP7_75t_R", 1),
    "OAI21": ("OAI21x1_ASAP7_75t_R", 1),
    "AO22": ("AO22x1_ASAP7_75t_R", 1),
    "XOR2": ("XOR2x1_ASAP7_75t_R", 1),
    "DFF": ("DFFHQNx1_ASAP7_75t_R", 1),
    "TIELO": ("TIELOx1_ASAP7_75t_R", 1),
    "TIEHI": ("TIEHIx1_ASAP7_75t_R", 1),
}
# From release 1.3 a group holds a scan flop on a chain in place of the plain flop
SCAN_MIX = {("SDFF" if kind == "DFF" else kind): (("SDFHx1_ASAP7_75t_R", 1) if kind == "DFF" else entry)
            for kind, entry in MIX.items()}
SCAN_PINS = ("SE", "SI", "QN")
NOT_SERVED = {"SPACER", "WELLTAP", "TIELOW", "TIEHIGH"}
SPARE_NAME = re.compile(r"^spare_(\d+)_([A-Z0-9]+)_(\d+)$")
SHOWN = 10


class CheckError(Exception):
    pass


def read_lef(path, masters):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        name, body = match.groups()
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        kind = re.search(r"^\s*CLASS\s+([A-Z]+)(?:\s+([A-Z]+))?", body, re.M)
        if not size or not kind:
            raise CheckError(f"{path}: macro {name} has no SIZE or CLASS")
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
        masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                         "class": kind.group(1), "subclass": kind.group(2) or "", "pins": pins}


def statements(text, section):
    start = re.search(rf"^\s*{section}\s+(\d+)\s*;", text, re.M)
    end = re.search(rf"^\s*END\s+{section}\b", text, re.M)
    if not start or not end:
        raise CheckError(f"no {section} section")
    body = text[start.end():end.start()]
    items = [item.strip() for item in body.split(";") if item.strip().startswith("-")]
    if len(items) != int(start.group(1)):
        raise CheckError(f"{section} declares {start.group(1)} and lists {len(items)}")
    return items


def read_list(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")
    names = []
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) > 1:
            raise CheckError(f"{path} line {number}: one instance name expected, found '{line.strip()}'")
        if words[0] in names:
            raise CheckError(f"{path} line {number}: {words[0]} is listed twice")
        names.append(words[0])
    if not names:
        raise CheckError(f"{path} lists no spare cell")
    return names


def read_def(path, masters, ports=None):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS")
    dbu = float(units.group(1))

    cells = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        name, master = words[1], words[2]
        if master not in masters:
            raise CheckError(f"{path}: no LEF for master {master}")
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        if not place:
            raise CheckError(f"{path}: {name} is not placed")
        width, height = masters[master]["width"], masters[master]["height"]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name] = {"master": master, "x": int(place.group(1)) / dbu + width / 2,
                       "y": int(place.group(2)) / dbu + height / 2}

    nets = {}
    pin_net = {}
    for item in statements(text, "NETS"):
        head = item.split("+", 1)
        words = head[0].split()
        use = re.search(r"\+\s*USE\s+(\w+)", item)
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
        nets[words[1]] = {"pins": pins, "use": use.group(1) if use else "SIGNAL"}
        for instance, pin in pins:
            pin_net[(instance, pin)] = words[1]

    # Port directions, read only when spares in use are checked
    if ports is not None:
        for item in statements(text, "PINS"):
            port = re.match(r"-\s+(\S+)\s.*?\+\s*DIRECTION\s+(\w+)", item, re.S)
            if not port:
                raise CheckError(f"{path}: port {item.split()[1]} has no DIRECTION")
            ports[port.group(1)] = port.group(2)
    return cells, nets, pin_net


def check_level(path, masters, used=None):
    ports = {} if used is not None else None
    cells, nets, pin_net = read_def(path, masters, ports)
    listed = set(used or ())
    faults = []
    notes = []

    # Groups and their mix
    groups = {}
    for name, cell in cells.items():
        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if not match:
                faults.append(f"spare {name} is not named spare_G_KIND_N")
                continue
            groups.setdefault(int(match.group(1)), []).append((match.group(2), name))
    complete = {}
    in_use = {}
    for group, members in sorted(groups.items()):
        mix = SCAN_MIX if any(kind == "SDFF" for kind, name in members) else MIX
        counts = {}
        for kind, name in members:
            if kind not in mix:
                faults.append(f"group {group}: {name} is no kind of the mix")
            elif cells[name]["master"] != mix[kind][0]:
                faults.append(f"group {group}: {name} is a {cells[name]['master']}, not a {mix[kind][0]}")
            else:
                counts[kind] = counts.get(kind, 0) + 1
        short = [f"{kind} {counts.get(kind, 0)} of {count}" for kind, (master, count) in mix.items()
                 if counts.get(kind, 0) != count]
        if short:
            faults.append(f"group {group} incomplete: {', '.join(short)}")
        elif len(members) == sum(count for master, count in mix.values()):
            taken = sorted(name for kind, name in members if name in listed)
            if taken:
                in_use[group] = taken
            else:
                complete[group] = [cells[name] for kind, name in members]

    # Listed names that are no spare here
    spares = {name for members in groups.values() for kind, name in members}
    for name in sorted(listed - spares):
        faults.append(f"{name} is listed as used and is no spare cell of the layout")

    # A leaf of the register tree holds other registers' clock pins and no block or port
    def register_leaf(net, flop):
        if net is None or net not in nets:
            return False
        registers = [(instance, other) for instance, other in nets[net]["pins"]
                     if instance in cells and instance != flop
                     and masters[cells[instance]["master"]]["pins"].get(other, ("", ""))[1] == "CLOCK"]
        blocks = [instance for instance, other in nets[net]["pins"]
                  if instance == "PIN" or (instance in cells and masters[cells[instance]["master"]]["class"] == "BLOCK")]
        return bool(registers) and not blocks

    # The input net of the buffer that drives a net, if a buffer drives it
    def buffered_from(net):
        for instance, other in nets[net]["pins"]:
            if instance in cells and cells[instance]["master"].startswith("BUF") \
                    and masters[cells[instance]["master"]]["pins"].get(other, ("", ""))[0] == "OUTPUT":
                return pin_net.get((instance, "A"))
        return None

    # Drivers and loads on a net, seen from one of its pins
    def pin_role(instance, pin, net):
        if instance == "PIN":
            if pin not in ports:
                raise CheckError(f"{path}: net {net} names port {pin}, which is not in PINS")
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(ports[pin], ports[pin])
        if instance not in cells:
            raise CheckError(f"{path}: net {net} names instance {instance}, which is not in COMPONENTS")
        return masters[cells[instance]["master"]]["pins"].get(pin, ("UNKNOWN", ""))[0]

    def others(net, name, wanted):
        return [(instance, pin) for instance, pin in nets[net]["pins"]
                if instance != name and pin_role(instance, pin, net) in (wanted, "INOUT")]

    # A spare that is wired into the logic, whether listed or not. The chain and scan_en reach a scan flop anyway.
    def wired(name, kind, pins, tie_net):
        for pin, (pin_direction, use) in pins.items():
            net = pin_net.get((name, pin))
            if net is None or use in ("POWER", "GROUND", "CLOCK") or (kind == "SDFF" and pin in SCAN_PINS):
                continue
            if pin_direction == "OUTPUT" and kind != "TIELO" and len(nets[net]["pins"]) > 1:
                return True
            if pin_direction != "OUTPUT" and net != tie_net:
                return True
        return False

    def master_of(instance):
        return cells[instance]["master"] if instance in cells else ""

    def is_buffer(instance):
        return re.match(r"(BUF|HB|INV|CKINV)", master_of(instance)) is not None

    def is_block(instance):
        return instance in cells and masters[master_of(instance)]["class"] == "BLOCK"

    # The cell output that drives a net, or the port on it where no cell drives it
    def driver(net):
        port_pins = []
        for instance, pin in nets[net]["pins"]:
            if instance == "PIN":
                port_pins.append((instance, pin))
            elif instance in cells and masters[master_of(instance)]["pins"].get(pin, ("", ""))[0] == "OUTPUT":
                return instance, pin
        return port_pins[0] if port_pins else (None, None)

    # Back from a pin through buffers and inverters: the port reached and the inversions on the way, or the cell
    # pin that stopped the walk
    def source(instance, pin, through_gates=False):
        inversions = 0
        for step in range(64):
            net = pin_net.get((instance, pin))
            if net is None:
                return None, f"{instance}/{pin} unconnected", inversions
            instance, pin = driver(net)
            if instance is None:
                return None, f"net {net} undriven", inversions
            if instance == "PIN":
                return pin, None, inversions
            if is_buffer(instance):
                inversions += "INV" in master_of(instance)
                pin = "A"
            elif through_gates and master_of(instance).startswith("ICG"):
                return None, f"clock gate {instance}", inversions
            else:
                return None, f"{instance}/{pin} ({master_of(instance)})", inversions
        return None, "a path of 64 cells", inversions

    # Chain walks: back from SI to a scan_in port and on from QN to a scan_out port, through buffers, inverters,
    # scan flops and the chain pins of a hardened block
    def chain_start(flop):
        instance, pin = flop, "SI"
        for step in range(200000):
            net = pin_net.get((instance, pin))
            if net is None:
                return None
            instance, pin = driver(net)
            if instance == "PIN":
                return pin if pin.startswith("scan_in") else None
            if is_buffer(instance):
                pin = "A"
            elif master_of(instance).startswith("SDF") and pin == "QN":
                pin = "SI"
            elif is_block(instance) and pin.startswith("scan_out"):
                pin = "scan_in" + pin[len("scan_out"):]
            else:
                return None
        return None

    def chain_end(flop):
        pending = [pin_net.get((flop, "QN"))]
        seen = set()
        while pending and len(seen) < 200000:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in nets[net]["pins"]:
                if instance == "PIN" and pin.startswith("scan_out"):
                    return pin
                if is_buffer(instance) and pin == "A":
                    pending += [pin_net.get((instance, "Y"))]
                elif master_of(instance).startswith("SDF") and pin == "SI" and instance != flop:
                    pending += [pin_net.get((instance, "QN"))]
                elif is_block(instance) and pin.startswith("scan_in"):
                    pending += [pin_net.get((instance, "scan_out" + pin[len("scan_in"):]))]
        return None

    # A scan spare: SE from scan_en, on a chain, and clocked from a port without a clock gate
    def scan_faults(name):
        found = []
        port, stop, inversions = source(name, "SE")
        if port != "scan_en" or inversions % 2:
            found.append(f"{name}/SE is on {pin_net.get((name, 'SE'))}, which scan_en does not drive")
        if chain_start(name) is None:
            found.append(f"{name}/SI is not reached from a scan_in port")
        if chain_end(name) is None:
            found.append(f"{name}/QN reaches no scan_out port")
        port, stop, inversions = source(name, "CLK", through_gates=True)
        if port is None:
            found.append(f"{name}/CLK is behind {stop}, not on a clock port's ungated tree")
        return found

    # Ties, open outputs and the flop's clock
    for group, members in sorted(groups.items()):
        tie_net = pin_net.get((f"spare_{group}_TIELO_0", "L"))
        for kind, name in members:
            pins = masters[cells[name]["master"]]["pins"]

            # Listed spares: cut from the tie, driven and loaded
            if name in listed:
                tied = []
                wiring = []
                for pin, (pin_direction, use) in sorted(pins.items()):
                    net = pin_net.get((name, pin))
                    if use in ("POWER", "GROUND"):
                        continue
                    if net is not None and net == tie_net:
                        tied.append(pin)
                    elif pin_direction == "OUTPUT":
                        if net is None or not others(net, name, "INPUT"):
                            wiring.append(f"{name}/{pin} is listed as used and drives no load")
                    elif net is None:
                        wiring.append(f"{name}/{pin} is listed as used and unconnected")
                    elif not others(net, name, "OUTPUT"):
                        wiring.append(f"{name}/{pin} is listed as used and its net {net} has no driver")
                if tied:
                    faults.append(f"{name} is listed as used and still tied ({', '.join(tied)} on {tie_net})")
                faults += wiring
                continue
            if used is not None and wired(name, kind, pins, tie_net):
                faults.append(f"{name} is in use and not listed")

            if kind == "SDFF":
                faults += scan_faults(name)
            for pin, (direction, use) in sorted(pins.items()):
                net = pin_net.get((name, pin))
                if use in ("POWER", "GROUND") or (kind == "SDFF" and pin in SCAN_PINS):
                    continue
                if direction == "OUTPUT":
                    if kind == "TIELO":
                        if net is None:
                            faults.append(f"{name}/{pin} drives no net")
                    elif net is not None and len(nets[net]["pins"]) > 1:
                        faults.append(f"{name}/{pin} is connected (net {net})")
                elif use == "CLOCK":
                    # The tree builder balances a scan spare like any sink and may give a lone one a leaf of its
                    # own, so only its path to the clock port is held
                    if net is None or nets[net]["use"] != "CLOCK":
                        faults.append(f"{name}/{pin} is not on a clock net")
                    elif kind == "SDFF":
                        continue
                    elif not register_leaf(net, name) and not register_leaf(buffered_from(net), name):
                        faults.append(f"{name}/{pin} is on {net}, which is no leaf of the register tree and no "
                                      "buffer on one")
                elif tie_net is None or net != tie_net:
                    where = f"on net {net}" if net else "unconnected"
                    faults.append(f"{name}/{pin} is not tied to spare_{group}_TIELO_0 ({where})")

    # Reach: each served cell to the group whose farthest member is nearest
    extremes = []
    for members in complete.values():
        extremes.append([max(-sx * member["x"] - sy * member["y"] for member in members)
                         for sx, sy in ((1, 1), (1, -1), (-1, 1), (-1, -1))])
    served = 0
    worst = 0.0
    worst_cell = ""
    out_of_reach = []
    for name, cell in cells.items():
        lef = masters[cell["master"]]
        spare = name.startswith("spare_") and name not in listed
        if lef["class"] != "CORE" or lef["subclass"] in NOT_SERVED or spare:
            continue
        served += 1
        x, y = cell["x"], cell["y"]
        distance = min((max(x + y + a, x - y + b, -x + y + c, -x - y + d) for a, b, c, d in extremes),
                       default=float("inf"))
        if distance > worst:
            worst, worst_cell = distance, name
        if distance > REACH_UM:
            out_of_reach.append((distance, name))
    if served == 0:
        faults.append("no standard cells found")
    if not groups:
        faults.append("no spare cells found")
    if used is not None:
        notes += [f"used {name}" for name in sorted(listed & spares)]
        for group, taken in sorted(in_use.items()):
            notes.append(f"group {group} no longer complete, {len(taken)} of its cells used")
        for distance, name in sorted(out_of_reach, key=lambda item: item[1]):
            notes.append(f"out of reach: {name} {distance:.1f} um")
    if out_of_reach:
        out_of_reach.sort(reverse=True)
        faults.append(f"{len(out_of_reach)} of {served} cells have no complete group within {REACH_UM:.0f} um, "
                      f"first {', '.join(f'{name} {distance:.1f} um' for distance, name in out_of_reach[:3])}")

    spare_cells = sum(len(members) for members in groups.values())
    scan_flops = sum(kind == "SDFF" for members in groups.values() for kind, name in members)
    scan_note = f" ({scan_flops} scan flops)" if scan_flops else ""
    summary = (f"{len(groups)} groups ({len(complete)} complete), {spare_cells} spare cells{scan_note}, "
               f"{served} cells served, worst distance {worst:.1f} um at {worst_cell}")
    if used is not None:
        summary = (f"{len(groups)} groups ({len(complete)} complete, {len(in_use)} in use), {spare_cells} spare cells "
                   f"({len(listed & spares)} used), {served} cells served, worst distance {worst:.1f} um at {worst_cell}")
    return summary, notes, faults


parser = argparse.ArgumentParser()
parser.add_argument("defs", nargs="+", help="final DEF of each level")
parser.add_argument("--lef", action="append", default=[], help="technology, cell and block LEF files")
parser.add_argument("--used", metavar="LIST", help="spare cells taken into use, one instance name a line")
arguments = parser.parse_args()

masters = {}
status = 0
used = None
try:
    if not arguments.lef:
        raise CheckError("no LEF given")
    for lef in arguments.lef:
        read_lef(lef, masters)
    if arguments.used is not None:
        if len(arguments.defs) != 1:
            raise CheckError("--used takes the final DEF of one level")
        used = read_list(arguments.used)
except CheckError as error:
    print(f"check-spares: FAIL, {error}")
    sys.exit(1)

for path in arguments.defs:
    try:
        summary, notes, faults = check_level(path, masters, used)
    except CheckError as error:
        print(f"check-spares: FAIL, {error}")
        status = 1
        continue
    for note in notes:
        print(note)

    # With spares in use every fault is printed
    shown = len(faults) if used is not None else SHOWN
    for fault in faults[:shown]:
        print(f"FAIL {path}: {fault}")
    if len(faults) > shown:
        print(f"FAIL {path}: {len(faults) - shown} more faults")
    verdict = "FAIL" if faults else "PASS"
    label = path if used is None else f"{path} with {arguments.used}"
    print(f"check-spares: {verdict}, {label}: {summary}")
    if faults:
        status = 1
sys.exit(status)
