#!/usr/bin/env python3
"""Scan chain map of rto_engine, traced through the stitched netlists of the engine and the slice."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SCAN_FLOP = re.compile(r"SDFH")
# Storage that no chain reaches: plain flops, latches and falling-edge scan flops. Of these only a spare flop
# passes, while a tie cell drives its D and its QN is open.
UNSCANNED = re.compile(r"^(DFF|DHL|DLL|SDFL)")
SPARE_FLOP = re.compile(r"^spare_\d+_DFF_\d+$")
# From release 1.3 the spare groups hold a scan flop, which sits on a chain like any other
SPARE_SCAN_FLOP = re.compile(r"(^|/)spare_\d+_SDFF_\d+$")
SPARE_MASTER = re.compile(r"^DFFHQNx")
TIE_CELL = re.compile(r"^TIE(LO|HI)x")
# Cells that pass a chain or a clock on without storing it; an inverter flips the chain's polarity
PASS_CELLS = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class ChainError(Exception):
    pass


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions.setdefault(macro, {})[pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


# Netlist
TOKEN = re.compile(r"\\\S+|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}.,;:]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # bit name: direction
        self.buses = {}       # name: (msb, lsb)
        self.instances = {}   # name: (master, {pin bit: net})
        self.sinks = defaultdict(list)
        self.drivers = {}


def clean(name):
    return name[1:] if name.startswith("\\") else name


def parse_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        module = Module(clean(match.group(1)))
        for statement in match.group(3).split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout", "wire"):
                bus = None
                names = tokens[1:]
                if names[:1] == ["["]:
                    bus = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in (clean(name) for name in names if name != ","):
                    if bus:
                        module.buses[name] = bus
                    if tokens[0] != "wire":
                        bits = [f"{name}[{bit}]" for bit in bit_range(bus)] if bus else [name]
                        for bit in bits:
                            module.ports[bit] = tokens[0]
            elif tokens[0] == "assign":
                raise ChainError(f"{path}: assign statements are not handled ({statement.strip()[:60]})")
            else:
                master, name = clean(tokens[0]), clean(tokens[1])
                module.instances[name] = (master, parse_pins(tokens[2:], path, name))
        modules[module.name] = module
    return modules


def bit_range(bus):
    msb, lsb = bus
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def parse_pins(tokens, path, instance):
    pins = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != ".":
            position += 1
            continue
        pin = clean(tokens[position + 1])
        depth = 0
        expression = []
        position += 2
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                depth += 1
                if depth == 1:
                    position += 1
                    continue
            elif token == ")":
                depth -= 1
                if depth == 0:
                    break
            expression.append(token)
            position += 1
        pins[pin] = nets_of(expression, path, instance)
        position += 1
    return pins


def nets_of(tokens, path, instance):
    """Net names of a connection, most significant first; a constant gives None"""
    if tokens[:1] == ["{"]:
        tokens = tokens[1:-1]
    nets = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == ",":
            position += 1
            continue
        if "'" in token:
            nets.append(None)
            position += 1
            continue
        name = clean(token)
        if tokens[position + 1:position + 2] == ["["] and tokens[position + 3:position + 4] == ["]"]:
            name = f"{name}[{tokens[position + 2]}]"
            position += 3
        elif tokens[position + 1:position + 2] == ["["]:
            raise ChainError(f"{path}: part select at {instance} is not handled")
        nets.append(name)
        position += 1
    return nets


def connect(modules, directions):
    for module in modules.values():
        for name, (master, pins) in module.instances.items():
            if master in modules:
                inner = modules[master]
                pin_directions = {}
                for port, direction in inner.ports.items():
                    pin_directions[port.split("[")[0]] = direction
                widths = inner.buses
            elif master in directions:
                pin_directions = {}
                bits = defaultdict(list)
                for pin, direction in directions[master].items():
                    base, _, bit = pin.partition("[")
                    pin_directions[base] = direction
                    if bit:
                        bits[base].append(int(bit.rstrip("]")))
                widths = {base: (max(found), min(found)) for base, found in bits.items()}
            else:
                raise ChainError(f"{module.name}: no view of {master} ({name})")
            expanded = {}
            for pin, nets in pins.items():
                if not nets:
                    continue
                if pin in widths:
                    bits = list(bit_range(widths[pin]))
                    if len(bits) != len(nets):
                        nets = expand_bus(module, nets, len(bits), name, pin)
                    for bit, net in zip(bits, nets):
                        expanded[f"{pin}[{bit}]"] = (net, pin_directions[pin])
                elif len(nets) == 1:
                    expanded[pin] = (nets[0], pin_directions.get(pin, "input"))
                else:
                    raise ChainError(f"{module.name}: {name}.{pin} takes {len(nets)} bits")
            module.instances[name] = (master, {pin: net for pin, (net, _) in expanded.items()})
            for pin, (net, direction) in expanded.items():
                if net is None:
                    continue
                if direction == "output":
                    module.drivers[net] = (name, pin)
                else:
                    module.sinks[net].append((name, pin))


def expand_bus(module, nets, width, instance, pin):
    if len(nets) == 1 and nets[0] in module.buses:
        return [f"{nets[0]}[{bit}]" for bit in bit_range(module.buses[nets[0]])]
    raise ChainError(f"{module.name}: {instance}.{pin} takes {len(nets)} nets for {width} bits")


# Tracing
class Tracer:
    def __init__(self, modules, top, block):
        self.modules = modules
        self.top = modules[top]
        self.block = modules.get(block)
        self.block_name = block
        self.roots = {}
        self.segments = {}

    def next_stop(self, module, net, where):
        """The chain's next stop from a net, through pass cells: (kind, instance, pin, inversions)"""
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if module.ports.get(net) == "output" and net.startswith("scan_out["):
                found.append(("port", None, net, inversions))
            for instance, pin in module.sinks.get(net, []):
                master = module.instances[instance][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, pin, inversions))
                elif master == self.block_name and pin.startswith("scan_in["):
                    found.append(("block", instance, pin, inversions))
                elif PASS_CELLS.match(master) and pin == "A":
                    output = module.instances[instance][1].get("Y")
                    if output:
                        frontier.append((output, inversions + (1 if INVERTING.match(master) else 0)))
        if not found:
            raise ChainError(f"{module.name}: the chain is cut after {where}")
        if len(found) > 1:
            stops = ", ".join(f"{stop[1] or stop[2]}" for stop in found[:4])
            raise ChainError(f"{module.name}: the chain forks after {where} into {stops}")
        return found[0]

    def clock_root(self, module, net, where):
        key = (module.name, net)
        if key in self.roots:
            return self.roots[key]
        start = net
        for _ in range(64):
            if module.ports.get(net) == "input":
                self.roots[key] = net
                return net
            if net not in module.drivers:
                raise ChainError(f"{module.name}: the clock of {where} has no driver at {net}")
            instance, pin = module.drivers[net]
            master, pins = module.instances[instance]
            if CLOCK_GATE.match(master):
                net = pins["CLK"]
            elif PASS_CELLS.match(master):
                net = pins["A"]
            else:
                raise ChainError(f"{module.name}: the clock of {where} comes from {master} {instance}")
        raise ChainError(f"{module.name}: the clock of {where} from {start} runs too deep")

    def walk(self, module, start, where, enter=None):
        """Flops from a net to the module's scan_out port: list of (flop, clock net), inversions, port"""
        flops = []
        inversions = 0
        visited = set()
        net = start
        while True:
            kind, instance, pin, passed = self.next_stop(module, net, where)
            inversions += passed
            if kind == "port":
                return flops, inversions, pin, []
            if kind == "block":
                if enter is None:
                    raise ChainError(f"{module.name}: a chain enters {instance} inside a block")
                return flops, inversions, None, [(instance, pin)]
            if instance in visited:
                raise ChainError(f"{module.name}: the chain loops at {instance}")
            visited.add(instance)
            pins = module.instances[instance][1]
            flops.append((instance, pins["CLK"]))
            if not pins.get("QN"):
                raise ChainError(f"{module.name}: scan flop {instance} drives nothing on QN")
            inversions += 1
            net = pins["QN"]
            where = instance

    def segment(self, port):
        if port not in self.segments:
            flops, inversions, out_port, _ = self.walk(self.block, port, f"port {port}")
            if out_port.replace("scan_out", "scan_in") != port:
                raise ChainError(f"{self.block_name}: the segment from {port} leaves at {out_port}")
            clocks = {self.clock_root(self.block, clock, flop) for flop, clock in flops}
            if clocks != {"clk"} and flops:
                raise ChainError(f"{self.block_name}: segment {port} is clocked by {sorted(clocks)}")
            self.segments[port] = dict(flops=[flop for flop, _ in flops], inversions=inversions, out=out_port)
        return self.segments[port]

    def chain(self, index):
        port = f"scan_in[{index}]"
        if self.top.ports.get(port) != "input":
            raise ChainError(f"{self.top.name}: no input {port}")
        parts = []
        flops = []
        clocks = set()
        inversions = 0
        net = port
        where = f"port {port}"
        while True:
            top_flops, passed, out_port, entered = self.walk(self.top, net, where, enter=True)
            inversions += passed
            for flop, clock in top_flops:
                flops.append(flop)
                clocks.add(self.clock_root(self.top, clock, flop))
            if top_flops:
                parts.append(("top", None, len(top_flops)))
            if out_port:
                break
            instance, pin = entered[0]
            segment = self.segment(pin)
            pins = self.top.instances[instance][1]
            clocks.add(self.clock_root(self.top, pins["clk"], instance))
            flops.extend(f"{instance}/{flop}" for flop in segment["flops"])
            inversions += segment["inversions"]
            parts.append((instance, pin, len(segment["flops"])))
            net = pins.get(segment["out"])
            if not net:
                raise ChainError(f"{self.top.name}: {instance}.{segment['out']} is open")
            where = f"{instance}.{segment['out']}"
        if len(clocks) != 1:
            raise ChainError(f"chain {index} mixes clocks {sorted(clocks)}")
        return dict(index=index, scan_in=port, scan_out=out_port, clock=clocks.pop(), parts=parts, flops=flops,
                    inversions=inversions)


def count_flops(module):
    return sum(1 for master, _ in module.instances.values() if SCAN_FLOP.match(master))


def off_chain(module):
    """Spare flops of a module as (instance, clock net), and a line for each storage cell refused"""
    spares = []
    refused = []
    for name, (master, pins) in module.instances.items():
        if not UNSCANNED.match(master):
            continue
        if not (SPARE_FLOP.match(name) and SPARE_MASTER.match(master)):
            refused.append(f"{module.name}: unscanned flop {name} ({master}) is on no chain and is not a spare")
            continue
        output = pins.get("QN")
        data = pins.get("D")
        driver = module.drivers.get(data) if data else None
        if "QN" in pins:
            refused.append(f"{module.name}: spare flop {name} drives {output or 'a constant'} from QN")
        if "D" not in pins:
            refused.append(f"{module.name}: spare flop {name} has D open")
        elif not data:
            refused.append(f"{module.name}: spare flop {name} has D on a constant, which no tie cell drives")
        elif not (driver and TIE_CELL.match(module.instances[driver[0]][0])):
            refused.append(f"{module.name}: spare flop {name} has D on {data}, which no tie cell drives")
        spares.append((name, pins.get("CLK")))
    spares.sort(key=lambda spare: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", spare[0])])
    return spares, refused


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", required=True, help="stitched netlist of the engine")
    parser.add_argument("--slice", required=True, help="stitched netlist of the slice")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
    parser.add_argument("--chains", type=int, default=52)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        directions = lef_directions(arguments.lef)
        modules = {}
        for path in (arguments.slice, arguments.engine):
            if not Path(path).is_file():
                raise ChainError(f"no netlist {path}")
            modules.update(parse_netlist(path))
        for name in ("rto_engine", "rto_slice"):
            if name not in modules:
                raise ChainError(f"no module {name} in the netlists")
        connect(modules, directions)
        tracer = Tracer(modules, "rto_engine", "rto_slice")
        chains = [tracer.chain(index) for index in range(arguments.chains)]

        # Every scan flop on exactly one chain
        engine = modules["rto_engine"]
        copies = sum(1 for master, _ in engine.instances.values() if master == "rto_slice")
        expected = count_flops(engine) + copies * count_flops(modules["rto_slice"])
        placed = [flop for chain in chains for flop in chain["flops"]]
        if len(set(placed)) != len(placed):
            raise ChainError("a flop sits on two chains")
        if len(placed) != expected:
            raise ChainError(f"{len(placed)} flops on the chains, {expected} scan flops in the netlists")
        outputs = [chain["scan_out"] for chain in chains]
        if len(set(outputs)) != len(outputs):
            raise ChainError("two chains end at one scan_out")

        # Flops off the chains, the slice's in every copy
        top_spares, refused = off_chain(engine)
        slice_spares, slice_refused = off_chain(modules["rto_slice"])
        refused += slice_refused
        if refused:
            more = f", and {len(refused) - 1} more refused flops" if len(refused) > 1 else ""
            raise ChainError(refused[0] + more)
        # Each spare with its clock net and the top's clock port behind it
        spares = []
        for name, clock in top_spares:
            root = tracer.clock_root(engine, clock, name) if clock else "none"
            spares.append((name, "rto_engine", clock or "open", root))
        slices = sorted(name for name, (master, _) in engine.instances.items() if master == "rto_slice")
        for copy in slices:
            for name, clock in slice_spares:
                root = "none"
                if clock:
                    port = tracer.clock_root(tracer.block, clock, name)
                    root = tracer.clock_root(engine, engine.instances[copy][1].get(port), f"{copy}.{port}")
                spares.append((f"{copy}/{name}", "rto_slice", clock or "open", root))
    except ChainError as error:
        print(f"chain-map: FAIL, {error}")
        return 1

    lines = [
        "# Scan chain map of rto_engine, written by make handoff (scripts/handoff/chain_map.py)",
        f"# Traced from scan_in through {arguments.engine} and {arguments.slice}",
        "# inversions: scan flops (ASAP7's SDFH has QN only) plus inverters between scan_in and scan_out",
        "",
        f"{'chain':>5}  {'scan_in':<12} {'scan_out':<13} {'clock':<5} {'flops':>5} {'spare':>5} {'inv':>4}  "
        f"{'polarity':<13} {'segments (slice:segment, flops)':<58} first flop | last flop",
    ]
    scan_spares = []
    for chain in chains:
        parts = ", ".join(f"top ({count})" if instance == "top" else
                          f"{instance}:{pin[len('scan_in['):-1]} ({count})" for instance, pin, count in chain["parts"])
        polarity = "inverting" if chain["inversions"] % 2 else "non-inverting"
        spares_on_chain = [(flop, position) for position, flop in enumerate(chain["flops"], 1)
                           if SPARE_SCAN_FLOP.search(flop)]
        scan_spares += [(flop, chain["index"], position) for flop, position in spares_on_chain]
        lines.append(f"{chain['index']:>5}  {chain['scan_in']:<12} {chain['scan_out']:<13} {chain['clock']:<5} "
                     f"{len(chain['flops']):>5} {len(spares_on_chain):>5} {chain['inversions']:>4}  {polarity:<13} "
                     f"{parts:<58} {chain['flops'][0]} | {chain['flops'][-1]}")

    # Spare scan flops, counted in the flops of their chains
    lines += ["", "# Spare scan flops, each counted in the flops of its chain, with its place from scan_in", ""]
    if scan_spares:
        width = max(len(name) for name, _, _ in scan_spares)
        lines.append(f"{'instance':<{width}}  {'level':<10}  {'chain':>5}  {'flop':>5}")
        lines += [f"{name:<{width}}  {'rto_slice' if '/' in name else 'rto_engine':<10}  {chain:>5}  {position:>5}"
                  for name, chain, position in scan_spares]
    else:
        lines.append("none")

    # Spare flops
    lines += ["", "# Spare flops: on no chain, D on a tie cell, QN open", ""]
    if spares:
        width = max(len(name) for name, _, _, _ in spares)
        clock_width = max(len(clock) for _, _, clock, _ in spares)
        lines.append(f"{'instance':<{width}}  {'level':<10}  {'clock net':<{clock_width}}  clock")
        lines += [f"{name:<{width}}  {level:<10}  {clock:<{clock_width}}  {root}" for name, level, clock, root in spares]
    else:
        lines.append("none")

    lengths = [len(chain["flops"]) for chain in chains]
    summary = (f"{len(chains)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain, "
               f"{len(spares)} spare flops")
    # The last line matches the scan shift simulation's, whose spare flops are those off the chains
    lines += ["", f"# {len(scan_spares)} spare scan flops on the chains", f"# {summary}"]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"chain-map: PASS, rto_engine: {summary}, and {len(scan_spares)} spare scan flops on the chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
