#!/usr/bin/env python3
"""Register map of rto_engine from the interface's Registers table, held to the offsets that the RTL decodes."""

import argparse
import re
import sys
from pathlib import Path

COLUMNS = ["Offset", "Name", "Access", "Reset", "Fields"]
RELEASE_MARK = re.compile(r"\(release (\d+(?:\.\d+)*)\)")


class MapError(Exception):
    pass


def version(text):
    return tuple(int(part) for part in text.split("."))


# Interface
def section_lines(path, title):
    if not Path(path).is_file():
        raise MapError(f"no interface document {path}")
    lines = Path(path).read_text().splitlines()
    headings = [index for index in range(len(lines) - 1)
                if lines[index].strip() and not re.fullmatch(r"=+", lines[index].strip())
                and re.fullmatch(r"=+", lines[index + 1])]
    starts = [index for index in headings if lines[index].strip() == title]
    if len(starts) != 1:
        raise MapError(f"{path}: {len(starts)} sections named {title}, expected one")
    following = [index for index in headings if index > starts[0]]
    end = following[0] if following else len(lines)
    return lines[starts[0] + 2:end], lines[0:3]


def document_title(head):
    titles = [line.strip() for line in head if line.strip() and not re.fullmatch(r"=+", line.strip())]
    return titles[0] if titles else "interface"


def list_table(lines, path):
    """Rows of the section's list-table, each a list of cells with continuation lines joined"""
    try:
        start = next(index for index, line in enumerate(lines) if line.strip() == ".. list-table::")
    except StopIteration:
        raise MapError(f"{path}: the Registers section has no list-table")
    rows = []
    for line in lines[start + 1:]:
        if not line.strip() or not rows and re.match(r"\s+:\w", line):
            continue
        if not line.startswith(" "):
            break
        row_start = re.match(r"(\s*)\* - ?(.*)$", line)
        if row_start:
            cell_indent = " " * (len(row_start.group(1)) + 2)
            rows.append([row_start.group(2).strip()])
        elif rows and re.match(re.escape(cell_indent) + r"-( |$)", line):
            rows[-1].append(line[len(cell_indent) + 1:].strip())
        elif rows:
            rows[-1][-1] = f"{rows[-1][-1]} {line.strip()}"
    if not rows or rows[0] != COLUMNS:
        raise MapError(f"{path}: the register table's header is {rows[0] if rows else 'missing'}, expected {COLUMNS}")
    return rows[1:]


def interface_registers(path, release):
    lines, head = section_lines(path, "Registers")
    registers = []
    left_out = []
    for cells in list_table(lines, path):
        if len(cells) != len(COLUMNS):
            raise MapError(f"{path}: register row {cells[:2]} has {len(cells)} cells, expected {len(COLUMNS)}")
        offset, name, access, reset, fields = cells
        if not re.fullmatch(r"0x[0-9A-Fa-f]+", offset) or not re.fullmatch(r"[A-Z][A-Z0-9_]*", name):
            raise MapError(f"{path}: can't read the register row '{offset}', '{name}'")
        marks = RELEASE_MARK.findall(fields)
        if marks and max(version(mark) for mark in marks) > version(release):
            left_out.append(name)
            continue
        registers.append(dict(offset=int(offset, 16), name=name, access=access, reset=reset,
                              fields=fields.replace("``", "")))

    for key in ("offset", "name"):
        values = [register[key] for register in registers]
        repeated = sorted({value for value in values if values.count(value) > 1}, key=str)
        if repeated:
            raise MapError(f"{path}: the register table repeats the {key} {', '.join(map(str, repeated))}")
    for register in registers:
        if register["offset"] % 4:
            raise MapError(f"{path}: {register['name']} at 0x{register['offset']:03X} is not a word address")
    return registers, left_out, document_title(head)


# RTL
def rtl_text(rtl, name):
    path = Path(rtl) / name
    if not path.is_file():
        raise MapError(f"no RTL file {path}")
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)


def literal(text, where):
    match = re.fullmatch(r"(?:\d*'([hHdD]))?([0-9A-Fa-f_]+)", text.strip())
    if not match or not match.group(1) and not match.group(2).isdigit():
        raise MapError(f"RTL: can't read the address '{text.strip()}' ({where})")
    return int(match.group(2).replace("_", ""), 16 if match.group(1) in ("h", "H") else 10)


def rtl_addresses(rtl):
    """{name: (offset, where)} for every register that the RTL answers, and problems of its decode"""
    register_file = rtl_text(rtl, "rto_reg_file.sv")
    declared = {}
    for name, value in re.findall(r"\blocalparam\b[^;=]*\bADDRESS_(\w+)\s*=\s*([^;]+);", register_file):
        if name in declared:
            raise MapError(f"RTL: ADDRESS_{name} is declared twice")
        declared[name] = literal(value, f"ADDRESS_{name}")
    if not declared:
        raise MapError("RTL: no ADDRESS_ localparam in rto_reg_file.sv")

    # Read decode, whose default ends the access with an error
    cases = re.findall(r"\bcase\s*\(\s*request_address\s*\)(.*?)\bendcase\b", register_file, re.S)
    if len(cases) != 1:
        raise MapError(f"RTL: {len(cases)} case statements on request_address in rto_reg_file.sv, expected one")
    labels = []
    for item in re.findall(r"^\s*([^:\n]+?)\s*:(?!:)", cases[0], re.M):
        if item.strip() != "default":
            labels.extend(label.strip() for label in item.split(","))
    compared = re.findall(r"\brequest_address\s*==\s*([\w']+)", register_file)

    problems = []
    decoded = {}
    for label in labels + compared:
        if label.startswith("ADDRESS_"):
            if label[len("ADDRESS_"):] not in declared:
                raise MapError(f"RTL: {label} is decoded but not declared")
            continue
        offset = literal(label, "a bare address in rto_reg_file.sv")
        decoded.setdefault(offset, label)
    read_names = {label[len("ADDRESS_"):] for label in labels if label.startswith("ADDRESS_")}
    for name in sorted(set(declared) - read_names):
        problems.append(f"ADDRESS_{name} (0x{declared[name]:03X}) is missing from the read decode in rto_reg_file.sv, "
                        f"so an access to it ends with slverr")
    for offset, label in sorted(decoded.items()):
        problems.append(f"the RTL decodes the bare address {label} (0x{offset:03X}) in rto_reg_file.sv, "
                        f"which has no ADDRESS_ name")

    addresses = {name: (offset, f"ADDRESS_{name}") for name, offset in declared.items()}

    # ID, answered on the APB side without a core access
    local = re.findall(r"\blocal_access\s*=\s*apb_addr\s*==\s*([\w']+)\s*;", rtl_text(rtl, "rto_apb_slave.sv"))
    if len(local) != 1:
        raise MapError(f"RTL: {len(local)} local_access decodes in rto_apb_slave.sv, expected one")
    if "ID" in addresses:
        raise MapError("RTL: ID is answered in rto_apb_slave.sv and declared as ADDRESS_ID as well")
    addresses["ID"] = (literal(local[0], "local_access in rto_apb_slave.sv"), "local_access in rto_apb_slave.sv")

    offsets = [offset for offset, _ in addresses.values()]
    for offset in sorted({offset for offset in offsets if offsets.count(offset) > 1}):
        sharing = sorted(where for value, where in addresses.values() if value == offset)
        problems.append(f"the RTL gives 0x{offset:03X} to {' and '.join(sharing)}")
    return addresses, problems


def disagreements(registers, addresses):
    found = []
    table = {register["name"]: register["offset"] for register in registers}
    for name, offset in table.items():
        if name not in addresses:
            found.append(f"{name} (0x{offset:03X}) has no address in the RTL (no ADDRESS_{name})")
        elif addresses[name][0] != offset:
            found.append(f"{name} is 0x{offset:03X} in the interface and 0x{addresses[name][0]:03X} in the RTL "
                         f"({addresses[name][1]})")
    for name, (offset, where) in sorted(addresses.items(), key=lambda item: item[1][0]):
        if name not in table:
            holder = [other for other, value in table.items() if value == offset]
            found.append(f"the RTL decodes {name} at 0x{offset:03X} ({where}), which the interface does not list"
                         + (f" (the table has {holder[0]} there)" if holder else ""))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--release", required=True, help="rows marked for a later release are left out")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if not re.fullmatch(r"\d+(\.\d+)*", arguments.release):
        print(f"register-map: FAIL, release {arguments.release} is not a release number such as 1.1")
        return 1
    try:
        registers, left_out, title = interface_registers(arguments.interface, arguments.release)
        addresses, problems = rtl_addresses(arguments.rtl)
    except MapError as error:
        print(f"register-map: FAIL, {error}")
        return 1
    problems += disagreements(registers, addresses)
    if problems:
        for problem in problems:
            print(f"register-map: FAIL, {problem}")
        return 1

    name_width = max(len(register["name"]) for register in registers)
    reset_width = max(len(register["reset"]) for register in registers)
    lines = [f"# Register map of rto_engine release {arguments.release}, written by make handoff "
             f"(scripts/handoff/register_map.py) from {title}, Registers ({arguments.interface}), "
             f"every offset as decoded by the RTL in {arguments.rtl}"]
    if left_out:
        lines.append(f"# Left out as rows of a later release: {', '.join(left_out)}")
    lines += ["", f"{'offset':<6}  {'name':<{name_width}}  {'access':<6}  {'reset':<{reset_width}}  fields"]
    for register in sorted(registers, key=lambda register: register["offset"]):
        lines.append(f"0x{register['offset']:03X}   {register['name']:<{name_width}}  {register['access']:<6}  "
                     f"{register['reset']:<{reset_width}}  {register['fields']}")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"register-map: PASS, {len(registers)} registers of release {arguments.release}, each at its offset in the "
          f"RTL ({len(registers) - 1} in the register file, ID on the APB side) and no other offset decoded"
          + (f", {len(left_out)} rows of a later release left out ({', '.join(left_out)})" if left_out else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
