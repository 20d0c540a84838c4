#!/usr/bin/env python3
"""Port budgets of one level by mode, read from its committed constraints, as a table and as SDC for the level above."""

import argparse
import fnmatch
import re
import subprocess
import sys
from pathlib import Path


class BudgetError(Exception):
    pass


def lef_pins(path, design):
    pins = {}
    macro = pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "PIN" and macro == design:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin and macro == design:
            pins[pin] = words[1].lower()
        elif words[0] == "USE" and pin and macro == design and words[1] in ("POWER", "GROUND"):
            pins.pop(pin, None)
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    if not pins:
        raise BudgetError(f"{path}: no pins of {design}")
    return pins


def read_mode(reader, sdc):
    if not Path(sdc).is_file():
        raise BudgetError(f"no constraints {sdc}")
    run = subprocess.run(["tclsh", reader, sdc], capture_output=True, text=True)
    if run.returncode != 0:
        raise BudgetError(f"{sdc}: the constraints did not run: {run.stderr.strip().splitlines()[0]}")
    clocks = {}
    delays = []
    for line in run.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "clock":
            clocks[fields[1]] = (float(fields[2]), fields[3])
        elif fields[0] == "delay":
            kind, clock, reference, side, add, value, site, patterns = fields[1:9]
            delays.append(dict(kind=kind, clock=clock, reference=reference, side=side, add=add == "1",
                               value=float(value), site=site, patterns=patterns.split()))
    return clocks, delays


def label_of(sdc_dir, site, cache={}):
    """The first line of the comment block nearest above a constraint, up to its first stop"""
    name, _, line = site.partition(":")
    if not line:
        return ""
    if name not in cache:
        cache[name] = (Path(sdc_dir) / name).read_text().splitlines()
    lines = cache[name]
    index = int(line) - 1
    while index > 0 and not lines[index - 1].strip().startswith("#"):
        index -= 1
    while index > 1 and lines[index - 2].strip().startswith("#"):
        index -= 1
    if index <= 0:
        return ""
    return re.split(r"\.\s|\.$|,", lines[index - 1].strip().lstrip("#").strip())[0]


def matches(pattern, pin):
    return fnmatch.fnmatchcase(pin, pattern.replace("[", "[[]"))


def budgets(design, sdc_dir, name, modes, pins, reader, complete):
    rows = {}
    periods = {}
    for mode in modes:
        clocks, delays = read_mode(reader, Path(sdc_dir) / f"{name}.{mode}.sdc")
        periods[mode] = {name: period for name, (period, _) in clocks.items()}
        clock_ports = {port for _, port in clocks.values()}
        covered = {}
        for delay in delays:
            if delay["clock"] not in clocks:
                raise BudgetError(f"{mode}: delay against {delay['clock']}, which is no clock")
            ports = []
            for pattern in delay["patterns"]:
                found = [pin for pin in pins if matches(pattern, pin)]
                if not found:
                    raise BudgetError(f"{mode}: {pattern} matches no pin of {design}")
                ports += found
            for port in ports:
                wanted = "input" if delay["kind"] == "input" else "output"
                if pins[port] != wanted:
                    raise BudgetError(f"{mode}: {delay['kind']} delay on {pins[port]} pin {port}")
                key = (port, delay["clock"], delay["side"])
                if key in covered and not delay["add"]:
                    raise BudgetError(f"{mode}: {port} has two {delay['side']} delays against {delay['clock']}")
                covered[key] = delay["value"]
            group = (label_of(sdc_dir, delay["site"]), delay["kind"], delay["clock"], " ".join(delay["patterns"]))
            entry = rows.setdefault(group, dict(bits=len(ports), modes={}))
            entry["modes"].setdefault(mode, {})[delay["side"]] = (delay["value"], periods[mode][delay["clock"]],
                                                                  delay["add"])
        if complete:
            for port in pins:
                if port in clock_ports:
                    continue
                for side in ("max", "min"):
                    if not any(key[0] == port and key[2] == side for key in covered):
                        raise BudgetError(f"{mode}: {port} has no {side} budget")
    return rows, periods


def compact(patterns):
    """Runs of single bits, such as scan_in[0] to scan_in[50], as one range"""
    out = []
    for pattern in patterns.split():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pattern)
        last = re.fullmatch(r"(\w+)\[(\d+)(?::(\d+))?\]", out[-1]) if out else None
        if match and last and last.group(1) == match.group(1) and \
                int(last.group(3) or last.group(2)) + 1 == int(match.group(2)):
            out[-1] = f"{match.group(1)}[{last.group(2)}:{match.group(2)}]"
        else:
            out.append(pattern)
    return " ".join(out)


def write_table(path, design, modes, rows, sources):
    lines = [f"# Port budgets of {design} by mode, written by make handoff (scripts/handoff/port_budgets.py)",
             f"# Read from {', '.join(sources)}",
             "# Delay outside the block in ps, counted from the mean clock arrival at the block's registers,",
             "# with its share of the clock period; min is the hold-side delay", ""]
    header = f"{'group':<56} {'dir':<6} {'clock':<5} {'bits':>4}"
    for mode in modes:
        header += f"  {mode + ' max':>15} {'min':>5}"
    lines += [header + "  ports"]
    for (label, kind, clock, patterns), entry in rows.items():
        line = f"{label[:56]:<56} {kind:<6} {clock:<5} {entry['bits']:>4}"
        for mode in modes:
            sides = entry["modes"].get(mode)
            if not sides:
                line += f"  {'-':>15} {'-':>5}"
                continue
            value, period, _ = sides.get("max", (float("nan"), 1, 0))
            line += f"  {value:>7.0f} ({100 * value / period:>3.0f}%) {sides.get('min', (float('nan'),))[0]:>5.0f}"
        lines.append(line + "  " + compact(patterns))
    Path(path).write_text("\n".join(lines) + "\n")


def write_sdc(path, design, mode, rows, periods, source):
    lines = [f"# Port budgets of {design} in {mode} mode, written by make handoff (scripts/handoff/port_budgets.py)",
             f"# from {source}. Delays in ps against the block's clock, counted from the mean clock arrival at the",
             "# block's registers, so add the block's insertion delay to time them against its clock pin.", ""]
    for clock, period in periods[mode].items():
        lines.append(f"create_clock -name {clock} -period {period:g} [get_ports {clock}]")
    last = None
    for (label, kind, clock, patterns), entry in rows.items():
        sides = entry["modes"].get(mode)
        if not sides:
            continue
        if label != last:
            lines += ["", f"# {label}"]
            last = label
        for side in ("max", "min"):
            if side in sides:
                add = " -add_delay" if sides[side][2] else ""
                lines.append(f"set_{kind}_delay -clock {clock} -{side} {sides[side][0]:g}{add} "
                             f"[get_ports {{{patterns}}}]")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--name", help="name of the constraints of each mode, NAME.MODE.sdc; the design's by default")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "bist"])
    parser.add_argument("--lef", required=True, help="the level's abstract, for its pins")
    parser.add_argument("--table", required=True)
    parser.add_argument("--sdc", help="SDC file per mode, with MODE in its name")
    parser.add_argument("--complete", action="store_true", help="every pin but the clocks needs a budget")
    arguments = parser.parse_args()

    reader = str(Path(__file__).with_name("sdc_delays.tcl"))
    name = arguments.name or arguments.design
    sources = [f"{arguments.constraints}/{name}.{mode}.sdc" for mode in arguments.modes]
    try:
        pins = lef_pins(arguments.lef, arguments.design)
        rows, periods = budgets(arguments.design, arguments.constraints, name, arguments.modes, pins, reader,
                                arguments.complete)
    except BudgetError as error:
        print(f"port-budgets: FAIL, {arguments.design}: {error}")
        return 1

    write_table(arguments.table, arguments.design, arguments.modes, rows, sources)
    if arguments.sdc:
        for mode, source in zip(arguments.modes, sources):
            write_sdc(arguments.sdc.replace("MODE", mode), arguments.design, mode, rows, periods, source)
    print(f"port-budgets: PASS, {arguments.design}: {len(rows)} groups in {len(arguments.modes)} modes, "
          f"{len(pins)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
