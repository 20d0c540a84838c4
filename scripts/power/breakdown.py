#!/usr/bin/env python3
"""Power breakdown of sign-off results by cell group, unit, flip-flop, clock gate and clock tree level."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CLOCK_HZ = 1.0e9

# Specification, Power grid: fixed power of each macro at 1.0 GHz (estimates)
MACRO_ESTIMATE_MW = {"fakeregfile_128x64": 2.0, "fakeregfile_64x64": 1.2}

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|FILLCELL)")
BUFFER_OR_INVERTER = re.compile(r"^(BUF|INV|CKINV|HB)")
TIE = re.compile(r"^TIE(HI|LO)")

# Names that the flow gives to the cells that it adds
HOLD_BUFFER = re.compile(r"^hold\d+$")
# feed_start and feed_end: the repeaters that the ECO stage of release 1.4 plans again on late feedthroughs
REPAIR_BUFFER = re.compile(r"^(rebuffer|load_slew|max_length|max_cap|fanout|split|wire|input|output|input_buffer|feed_start|feed_end)\d+$")
SPARE = re.compile(r"^spare_\d+_")
TREE_NAME = re.compile(r"^(clkbuf_|clk_trunk_|eco_clock_|eco_spare_clock_)")
SYNTHESIZED = re.compile(r"^(eco_)?_\d+_$|^eco_term_")
# Logic that the setup repair rebuilt (release 1.4)
REMAPPED = re.compile(r"^remap\d+$")

SLICE_UNITS = [
    ("ring manager", r"u_ring\."),
    ("head scanner", r"u_head_scanner\."),
    ("quantile", r"u_quantile\."),
    ("histogram", r"u_histogram\."),
    ("record queues", r"u_(send|ack|expiry)_queue\."),
    ("collars and BIST", r"u_mbist_seq\.|g_(ring|hist)_bank\[\d+\]\."),
    ("ports and landing registers", r"[^.]+\$"),
]
TOP_UNITS = [
    ("distributor", r"u_distributor\."),
    ("merge", r"u_merge\."),
    ("registers", r"u_regs\."),
    ("time base", r"u_time_base\."),
    ("BIST controller", r"u_mbist_ctrl\.|u_bist_sync\."),
    ("landing registers and resets", r"slice_\w+(\[\d+\])?\$|(core_reset_flop_n|ports_open|bist_mode_recent(\[\d+\])?|init_busy)\$|u_(core|apb)_reset_sync\."),
]
# Output ports of the top by the unit that drives them
TOP_PORT_UNITS = [
    ("merge", r"rtx_"),
    ("distributor", r"(send|ack)_"),
    ("registers", r"apb_"),
    ("BIST controller", r"bist_"),
    ("landing registers and resets", r""),
]

FLOW_UNITS = ["spine repeaters", "hold buffers", "clock tree", "spare cells"]

GROUPS = [
    "clock tree buffers and inverters",
    "clock gates",
    "flip-flops",
    "combinational logic",
    "repair and port buffers",
    "hold buffers",
    "unused spares and ties",
    "macros",
    "physical cells",
]


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing input {path}")
    return path


def milliwatts(watts):
    return watts * 1e3


# Readers

def read_instances(path):
    instances = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                raise Failure(f"{path}: line {number} is incomplete")
            try:
                figures = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path}: line {number} has a figure that is not a number")
            if abs(sum(figures[:3]) - figures[3]) > 1e-9 + 1e-6 * abs(figures[3]):
                raise Failure(f"{path}: line {number}: the parts do not add up to the total")
            instances[fields[0]] = (fields[1], figures)
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


def read_activity(path):
    """Toggle rate (transitions per second) and duty of every pin, by instance and pin"""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if not match:
                continue
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            instance, _, pin = name.rpartition(".")
            activity[(instance, pin)] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def read_report(path):
    with open(need(path)) as handle:
        figures = json.load(handle).get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw"):
        if key not in figures:
            raise Failure(f"{path}: no figure {key}")
    return figures


class Level:
    """One sign-off folder: the layout's netlist with the power and activity of every instance"""

    def __init__(self, folder, liberty, clocks):
        self.folder = folder
        self.report = read_report(os.path.join(folder, "report.json"))
        self.instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
        self.activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        macro_libs = sorted(os.path.join(folder, "power", name) for name in os.listdir(need_folder(folder, "power"))
                            if re.match(r"macro\d+\.lib$", name))
        if not macro_libs:
            raise Failure(f"{folder}/power: no macro Liberty")
        self.directions, self.clock_gate_cells, self.sequential_cells = netlist.read_liberty_directions(
            [need(path) for path in liberty] + macro_libs)
        self.macro_cells = set(netlist.read_liberty_directions(macro_libs)[0])

        modules = netlist.read_verilog(need(os.path.join(folder, "layout", "final.v")))
        self.top = self.report_top(modules)
        self.module = modules[self.top]
        self.clock_ports = [port for port in clocks if port in self.module.ports]
        if not self.clock_ports:
            raise Failure(f"{folder}: none of the clock ports {clocks} on {self.top}")
        self.connect()

    def report_top(self, modules):
        with open(os.path.join(self.folder, "report.json")) as handle:
            top = json.load(handle).get("top")
        if top not in modules:
            raise Failure(f"{self.folder}: the netlist has no module {top}")
        return top

    def direction(self, cell, pin):
        pins = self.directions.get(cell)
        if pins is None:
            raise Failure(f"{self.folder}: no Liberty for cell {cell}")
        found = pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))
        if found is None:
            raise Failure(f"{self.folder}: cell {cell} has no pin {pin}")
        return found

    def connect(self):
        """Driver and loads of every net; a port counts as a pin of the instance ''"""
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = {}
        for port, (direction, _) in self.module.ports.items():
            for bit in self.module.port_bits(port):
                if direction == "input":
                    self.driver[bit] = ("", bit)
                else:
                    self.loads[bit].append(("", bit))
        for name, (cell, connections) in self.module.instances.items():
            pins = {}
            for pin, bits in connections.items():
                for bit_pin, net in netlist.pin_bits(None, cell, pin, bits):
                    if netlist.is_constant(net):
                        continue
                    pins[bit_pin] = net
                    if self.direction(cell, bit_pin) == "output":
                        self.driver[net] = (name, bit_pin)
                    else:
                        self.loads[net].append((name, bit_pin))
            self.pins[name] = pins

        missing = [name for name in self.module.instances if name not in self.instances]
        if missing:
            raise Failure(f"{self.folder}: {len(missing)} netlist instances have no power, {missing[0]} first")
        extra = [name for name, (cell, _) in self.instances.items()
                 if name not in self.module.instances and not PHYSICAL.match(cell)]
        if extra:
            raise Failure(f"{self.folder}: {len(extra)} powered instances are not in the netlist, {extra[0]} first")

    def cell(self, name):
        return self.instances[name][0]

    def power(self, name):
        return self.instances[name][1]

    def outputs(self, name):
        cell = self.cell(name)
        return [(pin, net) for pin, net in self.pins.get(name, {}).items() if self.direction(cell, pin) == "output"]

    def inputs(self, name):
        cell = self.cell(name)
        return [(pin, net) for pin, net in self.pins.get(name, {}).items() if self.direction(cell, pin) != "output"]

    def rate(self, name, pin):
        found = self.activity.get((name, pin))
        return None if found is None else found[0]


def need_folder(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isdir(path):
        raise Failure(f"missing folder {path}")
    return path


# Clock tree

class Tree:
    """The clock network traced from each clock port through buffers, inverters and clock gates"""

    def __init__(self, level):
        self.level = level
        self.depth = {}
        self.gated = {}
        self.root = {}
        self.sinks = []
        self.other_loads = []
        self.behind_gate = defaultdict(list)
        for port in level.clock_ports:
            self.trace(port)

    def trace(self, port):
        level = self.level
        frontier = [(port, 0, None)]
        while frontier:
            net, depth, gate = frontier.pop()
            for name, pin in level.loads.get(net, []):
                if name == "":
                    self.other_loads.append((port, net, "port", pin))
                    continue
                cell = level.cell(name)
                if cell in level.clock_gate_cells and pin == "CLK":
                    if name in self.depth:
                        continue
                    self.record(name, port, depth + 1, gate)
                    for _, out_net in level.outputs(name):
                        frontier.append((out_net, depth + 1, name))
                elif BUFFER_OR_INVERTER.match(cell) and pin == "A":
                    if name in self.depth:
                        continue
                    self.record(name, port, depth + 1, gate)
                    for _, out_net in level.outputs(name):
                        frontier.append((out_net, depth + 1, gate))
                elif cell in level.sequential_cells and pin == "CLK" or cell in level.macro_cells:
                    self.sinks.append((name, pin, port, depth + 1, gate))
                    if gate is not None and cell in level.sequential_cells:
                        self.behind_gate[gate].append(name)
                else:
                    self.other_loads.append((port, net, name, pin))

    def record(self, name, port, depth, gate):
        self.depth[name] = depth
        self.gated[name] = gate
        self.root[name] = port


# Classification

def unused_spare(level, name):
    """A spare whose every data input sits on a tie cell's net; a spare flop may still take the clock and a scan
    chain"""
    sequential = level.cell(name) in level.sequential_cells
    for pin, net in level.inputs(name):
        if sequential and pin in ("CLK", "SE", "SI"):
            continue
        driver = level.driver.get(net)
        if driver is None or driver[0] == "" or not TIE.match(level.cell(driver[0])):
            return False
    return True


def group_of(level, tree, name):
    cell = level.cell(name)
    if PHYSICAL.match(cell) or name.startswith(("PHY_EDGE_ROW", "TAP_TAPCELL_ROW", "FILLER")):
        return "physical cells"
    if cell in level.macro_cells:
        return "macros"
    if cell in level.clock_gate_cells:
        return "clock gates"
    if name in tree.depth:
        return "clock tree buffers and inverters"
    if SPARE.match(name) and unused_spare(level, name):
        return "unused spares and ties"
    if cell in level.sequential_cells:
        return "flip-flops"
    if HOLD_BUFFER.match(name):
        return "hold buffers"
    if REPAIR_BUFFER.match(name):
        return "repair and port buffers"
    if TIE.match(cell) and not SPARE.match(name):
        return "unused spares and ties" if all(SPARE.match(load) for load, _ in level_loads(level, name)) \
            else "combinational logic"
    if SYNTHESIZED.match(name) or REMAPPED.match(name) or "." in name or SPARE.match(name) or re.match(r"eco\d?_", name):
        return "combinational logic"
    return None


def level_loads(level, name):
    loads = []
    for _, net in level.outputs(name):
        loads += level.loads.get(net, [])
    return loads


def name_class(name):
    """The prefix by which the flow names a cell that it adds"""
    if SYNTHESIZED.match(name):
        return "synthesized, ``_N_``" if not name.startswith("eco") else "release 1.1 change, ``eco_``"
    match = re.match(r"^(clkbuf_leaf|clkbuf_macro|clkbuf|clk_trunk|eco_spare_clock|eco_clock|spare|"
                     r"rebuffer|load_slew|max_length|max_cap|fanout|split|wire|input_buffer|input|output|hold|remap|feed_start|feed_end|capture_delay)", name)
    if match:
        return match.group(1)
    return "named in the RTL" if "$" in name or "." in name or name.startswith("u_") else "other"


def named_unit(units, name):
    for unit, pattern in units:
        if re.match(pattern, name):
            return unit
    return None


class Units:
    """Unit of every instance: by its name where the RTL or the flow named it, else shared out equally among the
    units whose registers, macros or ports its output reaches through other such cells"""

    def __init__(self, level, tree, groups, is_top):
        self.level = level
        self.tree = tree
        self.groups = groups
        self.is_top = is_top
        self.units = TOP_UNITS if is_top else SLICE_UNITS
        self.share = {}
        self.reach_memo = {}
        self.spine = set()
        if is_top:
            self.find_spine_repeaters()
        for name in level.module.instances:
            self.share[name] = self.assign(name)

    def fixed_unit(self, name):
        group = self.groups[name]
        if group == "physical cells":
            return "physical cells"
        if group == "macros":
            return "slices" if self.level.cell(name) == "rto_slice" else "macros"
        if group == "clock tree buffers and inverters":
            return "clock tree"
        if group == "hold buffers":
            return "hold buffers"
        if group == "unused spares and ties":
            return "spare cells"
        if name in self.spine:
            return "spine repeaters"
        if SPARE.match(name):
            return None
        if group == "clock gates" and "." not in name:
            share = self.gate_share(name)
            return max(share, key=share.get)
        if group in ("flip-flops", "clock gates") or "." in name:
            unit = named_unit(self.units, name)
            if unit is None:
                raise Failure(f"{self.level.folder}: no unit matches {name}")
            return unit
        return None

    def gate_share(self, name):
        """Units of the flops behind a clock gate that synthesis made and named outside the hierarchy"""
        units = defaultdict(int)
        for flop in self.tree.behind_gate.get(name, []):
            unit = self.fixed_unit(flop)
            if unit is not None:
                units[unit] += 1
        if not units:
            raise Failure(f"{self.level.folder}: clock gate {name} has no named flop behind it")
        total = sum(units.values())
        return {unit: count / total for unit, count in units.items()}

    def assign(self, name):
        if self.groups[name] == "clock gates" and "." not in name:
            return self.gate_share(name)
        unit = self.fixed_unit(name)
        if unit is not None:
            return {unit: 1.0}
        reached = self.reach(name)
        if not reached:
            reached = self.source(name)
        if not reached:
            raise Failure(f"{self.level.folder}: {name} reaches no unit and no unit drives it")
        return {unit: 1.0 / len(reached) for unit in reached}

    def endpoint_unit(self, name, pin):
        """Unit of a load pin that ends a search, or None where the search goes on through the cell. Registers,
        clock gates, cells that the RTL named, macros and ports end it; flow buffers and unnamed gates do not."""
        level = self.level
        if name == "":
            return "ports and landing registers" if not self.is_top else named_unit(TOP_PORT_UNITS, pin)
        cell = level.cell(name)
        if cell == "rto_slice":
            return "spine repeaters"
        if cell in level.macro_cells:
            return "collars and BIST"
        if self.groups[name] in ("flip-flops", "clock gates") or "." in name:
            return self.fixed_unit(name)
        return None

    def reach(self, name):
        if name in self.reach_memo:
            return self.reach_memo[name]
        self.reach_memo[name] = frozenset()
        found = set()
        for _, net in self.level.outputs(name):
            for load, pin in self.level.loads.get(net, []):
                unit = self.endpoint_unit(load, pin)
                if unit is not None:
                    found.add(unit)
                else:
                    found |= self.reach(load)
        found.discard("physical cells")
        self.reach_memo[name] = frozenset(found)
        return self.reach_memo[name]

    def source(self, name):
        """Units that drive a cell whose output reaches nothing, through cells of no fixed unit"""
        found = set()
        seen = set()
        stack = [name]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for _, net in self.level.inputs(current):
                driver = self.level.driver.get(net)
                if driver is None:
                    continue
                if driver[0] == "":
                    found.add("ports and landing registers" if not self.is_top else "landing registers and resets")
                    continue
                if self.level.cell(driver[0]) == "rto_slice":
                    found.add("spine repeaters")
                    continue
                unit = self.fixed_unit(driver[0])
                if unit is not None:
                    found.add(unit)
                else:
                    stack.append(driver[0])
        return found

    def find_spine_repeaters(self):
        """Buffers and inverters on a net chain that starts or ends at a slice pin"""
        level = self.level
        candidates = {name for name in level.module.instances
                      if BUFFER_OR_INVERTER.match(level.cell(name)) and self.groups[name] in
                      ("repair and port buffers", "combinational logic")}
        for name in candidates:
            if self.chain_touches_slice(name, candidates):
                self.spine.add(name)

    def chain_touches_slice(self, name, candidates):
        level = self.level
        current = name
        for _ in range(256):
            _, net = level.inputs(current)[0]
            driver = level.driver.get(net)
            if driver is None or driver[0] == "":
                break
            if level.cell(driver[0]) == "rto_slice":
                return True
            if driver[0] not in candidates:
                break
            current = driver[0]
        stack = [name]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for _, net in level.outputs(current):
                for load, _ in level.loads.get(net, []):
                    if load and level.cell(load) == "rto_slice":
                        return True
                    if load in candidates:
                        stack.append(load)
        return False


# Tables

def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    lines.append("")
    return lines


def rate_text(value):
    return "0" if value == 0 else f"{value:.3g}"


def mw(value, digits=3):
    return f"{milliwatts(value):.{digits}f}"


def add(total, figures, share=1.0):
    for index in range(4):
        total[index] += figures[index] * share


def section(title, mark):
    return [title, mark * len(title), ""]


class Breakdown:
    def __init__(self, level, label, is_top, banks):
        self.level = level
        self.label = label
        self.is_top = is_top
        self.tree = Tree(level)
        self.groups = {}
        unclassified = []
        for name, (cell, _) in level.instances.items():
            group = group_of(level, self.tree, name)
            if group is None:
                unclassified.append(f"{name} ({cell})")
            self.groups[name] = group
        if unclassified:
            raise Failure(f"{level.folder}: {len(unclassified)} instances unclassified: "
                          + ", ".join(unclassified[:5]))
        self.units = Units(level, self.tree, self.groups, is_top)
        self.banks = banks
        self.gated_flops = set()
        for names in self.tree.behind_gate.values():
            self.gated_flops.update(names)

    def flops(self):
        return [name for name, group in self.groups.items() if group == "flip-flops"]

    def change_rate(self, name):
        """Changes of the stored value per cycle: QN transitions per second over the clock frequency, since every
        change of the value is exactly one QN transition"""
        rate = self.level.rate(name, "QN")
        return None if rate is None else rate / CLOCK_HZ

    # Totals

    def totals(self):
        total = [0.0] * 4
        for name, (_, figures) in self.level.instances.items():
            add(total, figures)
        return total

    def check_totals(self, lines, slice_power_mw):
        report = self.level.report
        total = self.totals()
        estimate = self.macro_estimate_mw()
        rows = []
        checks = [
            ("internal", milliwatts(total[0]), report["internal_power_mw"]),
            ("switching", milliwatts(total[1]), report["switching_power_mw"]),
            ("leakage", milliwatts(total[2]), report["leakage_power_mw"]),
        ]
        if self.is_top:
            slices = self.slice_count()
            power = milliwatts(total[3]) + slices * (slice_power_mw if slice_power_mw is not None
                                                     else report["macro_power_mw"] / slices)
            checks.append(("power_mw (cells and slices)", power, report["power_mw"]))
        else:
            checks.append(("power_mw (cells and macro estimate)", milliwatts(total[3]) + estimate,
                           report["power_mw"]))
        worst = 0.0
        for name, ours, theirs in checks:
            difference = ours - theirs
            worst = max(worst, abs(difference) / max(abs(theirs), 1e-9))
            rows.append([name, f"{ours:.4f}", f"{theirs:.4f}", f"{difference:+.6f}"])
            print(f"breakdown: {self.label}: {name}: {ours:.6f} mW here, {theirs:.6f} mW in report.json, "
                  f"difference {difference:+.6f} mW")
        lines += list_table(f"{self.label}: sums of instances.tsv against report.json (mW)",
                            ["Figure", "Sum here", "Sign-off", "Difference"], rows)
        if worst > 1e-3:
            raise Failure(f"{self.label}: the instances add up to {worst * 100:.2f}% off the sign-off figures")

    def slice_count(self):
        return sum(1 for name, (cell, _) in self.level.instances.items() if cell == "rto_slice")

    def macro_estimate_mw(self):
        total = 0.0
        for name, (cell, _) in self.level.instances.items():
            if cell in self.level.macro_cells and cell != "rto_slice":
                if cell not in MACRO_ESTIMATE_MW:
                    raise Failure(f"{self.level.folder}: no fixed estimate for macro {cell}")
                total += MACRO_ESTIMATE_MW[cell]
        return total

    # Groups

    def group_table(self, lines, slice_power_mw):
        sums = {group: [0.0] * 4 for group in GROUPS}
        counts = defaultdict(int)
        for name, group in self.groups.items():
            add(sums[group], self.level.power(name))
            counts[group] += 1
        rows = []
        extra_mw = 0.0
        for group in GROUPS:
            internal, switching, leakage, total = sums[group]
            note = ""
            if group == "macros":
                if self.is_top:
                    slices = self.slice_count()
                    each = slice_power_mw if slice_power_mw is not None else \
                        self.level.report["macro_power_mw"] / slices
                    extra_mw = slices * each
                    note = f"{slices} slices at {each:.3f} mW"
                else:
                    extra_mw = self.macro_estimate_mw()
                    note = f"pin switching, and {extra_mw:.1f} mW fixed estimate"
            shown_total = milliwatts(total) + (extra_mw if group == "macros" else 0.0)
            rows.append([group, str(counts[group]), mw(internal), mw(switching), mw(leakage, 4),
                         f"{shown_total:.3f}", note])
        total = self.totals()
        rows.append(["total", str(len(self.groups)), mw(total[0]), mw(total[1]), mw(total[2], 4),
                     f"{milliwatts(total[3]) + extra_mw:.3f}", ""])
        lines += list_table(f"{self.label}: power by cell group (mW)",
                            ["Group", "Cells", "Internal", "Switching", "Leakage", "Total", "Note"], rows,
                            [28, 8, 10, 10, 10, 10, 24])

        # The same cells in sign-off's own groups, where the unused spare flops count as sequential
        level = self.level
        signoff_groups = defaultdict(float)
        for name, group in self.groups.items():
            if group in ("clock tree buffers and inverters", "clock gates"):
                kind = "clock"
            elif level.cell(name) in level.sequential_cells:
                kind = "sequential"
            elif group in ("macros", "physical cells"):
                continue
            else:
                kind = "combinational"
            signoff_groups[kind] += level.power(name)[3]
        report = level.report
        rows = []
        for kind, key, text in (("clock", "clock_power_mw", "clock tree and gates"),
                                ("sequential", "sequential_power_mw", "flip-flops with the unused spare flops"),
                                ("combinational", "combinational_power_mw", "every other standard cell")):
            if key in report:
                ours = milliwatts(signoff_groups[kind])
                rows.append([key, text, f"{ours:.4f}", f"{report[key]:.4f}", f"{ours - report[key]:+.4f}"])
        lines += list_table(f"{self.label}: the same cells in sign-off's groups (mW)",
                            ["Sign-off figure", "Cells here", "Here", "Sign-off", "Difference"], rows)

    # Units

    def unit_sums(self):
        sums = defaultdict(lambda: [0.0] * 4)
        counts = defaultdict(float)
        for name, share in self.units.share.items():
            for unit, part in share.items():
                add(sums[unit], self.level.power(name), part)
                counts[unit] += part
        return sums, counts

    def unit_order(self):
        names = [unit for unit, _ in (TOP_UNITS if self.is_top else SLICE_UNITS)]
        return names + FLOW_UNITS + ["macros", "slices"]

    def unit_table(self, lines, slice_power_mw):
        sums, counts = self.unit_sums()
        rows = []
        grand = 0.0
        for unit in self.unit_order():
            if unit not in sums:
                continue
            internal, switching, leakage, total = sums[unit]
            shown = milliwatts(total)
            note = ""
            if unit == "macros":
                shown += self.macro_estimate_mw()
                note = "with the fixed estimate"
            if unit == "slices":
                slices = self.slice_count()
                shown = slices * (slice_power_mw if slice_power_mw is not None
                                  else self.level.report["macro_power_mw"] / slices)
                note = "each as in the slice's tables"
            grand += shown
            rows.append([unit, f"{counts[unit]:.0f}", mw(internal), mw(switching), mw(leakage, 4), f"{shown:.3f}",
                         note])
        rows.append(["total", f"{sum(counts.values()):.0f}", "", "", "", f"{grand:.3f}", ""])
        lines += list_table(f"{self.label}: power by unit (mW)",
                            ["Unit", "Cells", "Internal", "Switching", "Leakage", "Total", "Note"], rows,
                            [28, 8, 10, 10, 10, 10, 24])

    def top_split(self, lines):
        sums, _ = self.unit_sums()
        cells = milliwatts(sum(sums[unit][3] for unit in sums if unit != "slices"))
        rows = []
        named = 0.0
        for unit in ("clock tree", "spine repeaters", "distributor", "merge"):
            value = milliwatts(sums[unit][3]) if unit in sums else 0.0
            named += value
            rows.append([unit, f"{value:.3f}", f"{100 * value / cells:.1f}"])
        rows.append(["the rest", f"{cells - named:.3f}", f"{100 * (cells - named) / cells:.1f}"])
        rows.append(["standard cells of the top", f"{cells:.3f}", "100.0"])
        lines += list_table(f"{self.label}: the top's standard cells (mW)", ["Part", "Power", "Share (%)"], rows)

    # Flip-flops

    def flop_table(self, lines):
        rows = []
        by_unit = defaultdict(list)
        for name in self.flops():
            unit = next(iter(self.units.share[name]))
            by_unit[unit].append(name)
        for unit in self.unit_order():
            names = by_unit.get(unit)
            if not names:
                continue
            power = [0.0] * 4
            rates = []
            for name in names:
                add(power, self.level.power(name))
                rate = self.change_rate(name)
                if rate is not None:
                    rates.append(rate)
            still = sum(1 for rate in rates if rate == 0.0)
            gated = sum(1 for name in names if name in self.gated_flops)
            mean = sum(rates) / len(rates) if rates else 0.0
            rows.append([unit, str(len(names)), str(gated), mw(power[3]), f"{milliwatts(power[3]) / len(names) * 1e3:.2f}",
                         rate_text(mean), rate_text(max(rates) if rates else 0.0), str(still),
                         str(len(names) - len(rates))])
        lines += list_table(f"{self.label}: flip-flops by unit",
                            ["Unit", "Flops", "Behind a gate", "Power (mW)", "Each (uW)", "Changes per cycle, mean",
                             "Most", "Never change", "QN unused"], rows)

    # Clock gates


    def subtree(self, gate):
        return [name for name, owner in self.tree.gated.items() if owner == gate]

    def gate_table(self, lines):
        rows = []
        gates = sorted(name for name, group in self.groups.items() if group == "clock gates")
        for gate in gates:
            flops = self.tree.behind_gate.get(gate, [])
            rate = self.level.rate(gate, "GCLK")
            opens = "no activity" if rate is None else rate_text(rate / (2 * CLOCK_HZ))
            buffers = [name for name in self.subtree(gate) if name != gate]
            tree_power = sum(self.level.power(name)[3] for name in buffers)
            flop_power = sum(self.level.power(name)[3] for name in flops)
            changes = [self.change_rate(name) for name in flops if self.change_rate(name) is not None]
            rows.append([gate, str(len(flops)), opens, f"{milliwatts(self.level.power(gate)[3]) * 1e3:.2f}",
                         f"{len(buffers)}, {milliwatts(tree_power) * 1e3:.2f}",
                         f"{milliwatts(flop_power) * 1e3:.2f}",
                         rate_text(sum(changes) / len(changes)) if changes else "-"])
        lines += list_table(f"{self.label}: clock gates",
                            ["Gate", "Flops behind", "Open per cycle", "Gate (uW)", "Buffers below, power (uW)",
                             "Flops behind (uW)", "Flop changes per cycle, mean"], rows)

    def bank_table(self, lines):
        rows = []
        flops = self.flops()
        matched_any = {}
        for bank, pattern in self.banks:
            names = [name for name in flops if re.search(pattern, name)]
            matched_any[bank] = bool(names)
            if not names:
                continue
            rates = [self.change_rate(name) or 0.0 for name in names]
            power = sum(self.level.power(name)[3] for name in names)
            behind = sum(1 for name in names if name in self.gated_flops)
            rows.append([bank, str(len(names)), str(behind), mw(power), rate_text(max(rates)),
                         rate_text(min(1.0, sum(rates))), rate_text(sum(rates))])
        if rows:
            lines += list_table(f"{self.label}: proposed banks",
                                ["Bank", "Flops", "Behind a gate now", "Power (mW)", "Opens per cycle, at least",
                                 "At most", "Changes summed"], rows)
        return matched_any

    # Clock tree by level

    def level_table(self, lines):
        for port in self.level.clock_ports:
            rows = []
            keys = set()
            cells = defaultdict(lambda: defaultdict(int))
            power = defaultdict(float)
            for name, depth in self.tree.depth.items():
                if self.tree.root[name] != port:
                    continue
                key = (depth, self.tree.gated[name] is not None)
                keys.add(key)
                kind = "gates" if self.groups[name] == "clock gates" else "buffers"
                cells[key][kind] += 1
                power[key] += self.level.power(name)[3]
            for name, pin, root, depth, gate in self.tree.sinks:
                if root != port:
                    continue
                key = (depth, gate is not None)
                keys.add(key)
                if self.level.cell(name) in self.level.sequential_cells:
                    cells[key]["flops"] += 1
                    power[(key, "flops")] += self.level.power(name)[3]
                else:
                    cells[key]["macro pins"] += 1
            if not keys:
                continue
            for key in sorted(keys):
                depth, gated = key
                rows.append([f"{depth}{' below a gate' if gated else ''}", str(cells[key]["buffers"]),
                             str(cells[key]["gates"]), f"{milliwatts(power[key]):.4f}", str(cells[key]["flops"]),
                             f"{milliwatts(power[(key, 'flops')]):.4f}", str(cells[key]["macro pins"])])
            lines += list_table(f"{self.label}: clock tree of {port} by depth from the port",
                                ["Depth", "Buffers and inverters", "Gates", "Their power (mW)", "Flop clock pins",
                                 "Those flops (mW)", "Macro and slice clock pins"], rows)
        if self.tree.other_loads:
            print(f"breakdown: {self.label}: {len(self.tree.other_loads)} clock loads that are neither tree cells "
                  f"nor clock pins, {self.tree.other_loads[:3]}")

    def recognition(self, lines):
        """How the flow's cells were told apart, with the names that did not agree with the structure"""
        tree_named = {name for name in self.level.module.instances if TREE_NAME.match(name)}
        traced = {name for name, group in self.groups.items() if group == "clock tree buffers and inverters"}
        by_class = defaultdict(lambda: defaultdict(int))
        for name in self.level.module.instances:
            by_class[name_class(name)][self.groups[name]] += 1
        rows = []
        for prefix in sorted(by_class):
            groups = by_class[prefix]
            text = ", ".join(f"{group} {count}" for group, count in sorted(groups.items(), key=lambda item: -item[1]))
            rows.append([prefix, str(sum(groups.values())), text])
        rows.append(["named as tree cells, not on the traced tree", str(len(tree_named - traced)), ""])
        rows.append(["on the traced tree, named otherwise", str(len(traced - tree_named)), ""])
        lines += list_table(f"{self.label}: cells by name and group", ["Name", "Cells", "Groups"], rows,
                            [24, 8, 68])
        for name in sorted(tree_named - traced)[:5] + sorted(traced - tree_named)[:5]:
            print(f"breakdown: {self.label}: tree name and structure disagree at {name}")
        if self.is_top:
            repeaters = defaultdict(int)
            for name in self.units.spine:
                repeaters[name_class(name)] += 1
            text = ", ".join(f"{count} {prefix}" for prefix, count in sorted(repeaters.items()))
            lines += [f"Spine repeaters of {self.label}: {text}.", ""]

    def write(self, lines, slice_power_mw):
        lines += section(self.label, "-")
        self.check_totals(lines, slice_power_mw)
        self.group_table(lines, slice_power_mw)
        self.unit_table(lines, slice_power_mw)
        if self.is_top:
            self.top_split(lines)
        self.flop_table(lines)
        self.gate_table(lines)
        matched = self.bank_table(lines)
        self.level_table(lines)
        self.recognition(lines)
        return matched


def read_banks(path):
    banks = []
    with open(need(path)) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 2 or not fields[0] or not fields[1]:
                raise Failure(f"{path}: line {number} is not NAME<TAB>REGEX")
            try:
                re.compile(fields[1])
            except re.error as error:
                raise Failure(f"{path}: line {number}: {error}")
            banks.append((fields[0], fields[1]))
    return banks


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", help="sign-off folder of the slice")
    parser.add_argument("--top", help="sign-off folder of the top")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty at the power corner")
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
    parser.add_argument("--banks", help="proposed banks, NAME<TAB>REGEX a line, searched in flop names")
    parser.add_argument("--title", default="Power breakdown")
    parser.add_argument("--command", default="", help="the command that made the file, for its header")
    parser.add_argument("--macro-mw", nargs="*", default=[], metavar="CELL=MW",
                        help="fixed power of a macro in place of the 1.0 GHz estimate, as the limits give it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if not arguments.slice and not arguments.top:
            raise Failure("give --slice, --top or both")
        banks = read_banks(arguments.banks) if arguments.banks else []
        for item in arguments.macro_mw:
            cell, separator, value = item.partition("=")
            if not separator or cell not in MACRO_ESTIMATE_MW:
                raise Failure(f"--macro-mw {item}: give one of {', '.join(MACRO_ESTIMATE_MW)} as CELL=MW")
            try:
                MACRO_ESTIMATE_MW[cell] = float(value)
            except ValueError:
                raise Failure(f"--macro-mw {item}: {value} is no figure in mW")
        made_by = arguments.command or "scripts/power/breakdown.py"
        lines = [f".. Generated by scripts/power/breakdown.py ({made_by}); do not edit.", ""]
        lines += section(arguments.title, "=")
        sources = [folder for folder in (arguments.slice, arguments.top) if folder]
        lines += [f"Generated from {' and '.join(sources)}. Power in mW at TT on the sign-off workload.", ""]

        matched = defaultdict(bool)
        slice_power_mw = None
        if arguments.slice:
            level = Level(arguments.slice, arguments.liberty, arguments.clocks)
            slice_power_mw = level.report["power_mw"]
            for bank, found in Breakdown(level, level.top, False, banks).write(lines, None).items():
                matched[bank] |= found
        if arguments.top:
            level = Level(arguments.top, arguments.liberty, arguments.clocks)
            for bank, found in Breakdown(level, level.top, True, banks).write(lines, slice_power_mw).items():
                matched[bank] |= found
        unmatched = [bank for bank, found in matched.items() if not found]
        if unmatched:
            raise Failure(f"banks that match no flip-flop: {', '.join(unmatched)}")

        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines).rstrip() + "\n")
        print(f"breakdown: wrote {arguments.out}")
    except Failure as failure:
        print(f"breakdown: FAIL, {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
