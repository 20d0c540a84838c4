"""Reader of the flat gate-level netlists that the layout writes, and of Liberty pin directions."""

import gzip
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}

    def port_bits(self, port):
        direction, width = self.ports[port]
        if width is None:
            return [port]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def read_verilog(path):
    """Modules of a structural netlist: ports with their widths, and per instance its cell and pin connections.
    A connection is a list of bit nets, most significant first; a constant bit is given as its literal."""
    with open(path) as handle:
        tokens = tokens_of(handle.read())
    modules = {}
    position = 0
    module = None
    while position < len(tokens):
        statement = []
        while position < len(tokens) and tokens[position] != ";":
            statement.append(tokens[position])
            position += 1
            if statement == ["endmodule"]:
                break
        if tokens[position - 1] != "endmodule":
            position += 1
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(identifier(statement[1]))
            modules[module.name] = module
            continue
        if head == "endmodule":
            module = None
            continue
        if module is None:
            continue
        if head in ("input", "output", "inout", "wire"):
            width = None
            names = statement[1:]
            if names and names[0] == "[":
                close = names.index("]")
                msb, lsb = names[1], names[3]
                width = (int(msb), int(lsb))
                names = names[close + 1:]
            if head != "wire":
                for name in names:
                    if name != ",":
                        module.ports[identifier(name)] = (head, width)
            continue
        if head == "assign":
            raise ValueError(f"{path}: assign statements are not expected in a layout netlist")
        cell = identifier(head)
        name = identifier(statement[1])
        module.instances[name] = (cell, connections(statement[2:], path, name))
    return modules


def connections(tokens, path, name):
    pins = {}
    index = 1
    while index < len(tokens) - 1:
        if tokens[index] == ",":
            index += 1
            continue
        if tokens[index] != ".":
            raise ValueError(f"{path}: instance {name}: unexpected '{tokens[index]}'")
        pin = identifier(tokens[index + 1])
        depth = 0
        start = index + 2
        index = start
        while True:
            token = tokens[index]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        pins[pin] = expression(tokens[start + 1:index])
        index += 1
    return pins


def expression(tokens):
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        name = identifier(token)
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            name = f"{name}[{tokens[index + 2]}]"
            index += 4
        else:
            index += 1
        bits.append(name)
    return bits


def pin_bits(module_of_cell, cell, pin, nets):
    """(pin bit name, net) pairs of one connection; a bus pin of a hierarchical cell takes the cell's widths."""
    if not nets:
        return []
    if len(nets) == 1 and (module_of_cell is None or pin not in module_of_cell.ports
                           or module_of_cell.ports[pin][1] is None):
        return [(pin, nets[0])]
    if module_of_cell is not None and pin in module_of_cell.ports:
        names = module_of_cell.port_bits(pin)
    else:
        names = [f"{pin}[{bit}]" for bit in range(len(nets) - 1, -1, -1)]
    if len(names) != len(nets):
        raise ValueError(f"cell {cell}: pin {pin} has {len(names)} bits and {len(nets)} nets")
    return list(zip(names, nets))


def is_constant(net):
    return "'" in net


def read_liberty_directions(paths):
    """Direction of every pin of every cell, the cells that Liberty marks as clock gates, and the cells with a
    flip-flop or latch"""
    directions = {}
    clock_gates = set()
    sequential = set()
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
    bus_pattern = re.compile(r"^\s*bus\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
    gate_pattern = re.compile(r"^\s*clock_gating_integrated_cell\s*:")
    storage_pattern = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank)\s*\(")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                match = pin_pattern.match(line) or bus_pattern.match(line)
                if match and cell is not None:
                    pin = match.group(1)
                    continue
                match = direction_pattern.match(line)
                if match and cell is not None and pin is not None:
                    directions[cell].setdefault(pin, match.group(1))
                    continue
                if gate_pattern.match(line) and cell is not None:
                    clock_gates.add(cell)
                if storage_pattern.match(line) and cell is not None:
                    sequential.add(cell)
    return directions, clock_gates, sequential
