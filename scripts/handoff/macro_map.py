#!/usr/bin/env python3
"""Macro map of rto_engine: every SRAM macro in engine coordinates with its BIST fail flag and register."""

import argparse
import re
import sys
from pathlib import Path

# DEF names of the four orientations without rotation, as (mirror x, mirror y)
ORIENTATIONS = {"R0": (0, 0), "MY": (1, 0), "MX": (0, 1), "R180": (1, 1)}
DEF_NAMES = {(0, 0): "N", (1, 0): "FN", (0, 1): "FS", (1, 1): "S"}

# The interface's rule (Registers): bit 8i + m for macro m of slice i, slices 0 to 3 in BIST_FAIL_LO and 4 to 7 in
# BIST_FAIL_HI, and macro m is ring bank m for m = 0 to 3 and histogram bank m - 4 for m = 4 to 7
INTERFACE_REGISTERS = {"BIST_FAIL_LO": (0x068, 0), "BIST_FAIL_HI": (0x06C, 32)}
SLICES = 8
MACROS = {"ring": ("fakeregfile_128x64", 0), "hist": ("fakeregfile_64x64", 4)}


class MapError(Exception):
    pass


def read_places(path):
    units = None
    die = None
    insts = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "units":
            units = int(fields[1])
        elif fields[0] == "die":
            die = (fields[1], *map(int, fields[2:6]))
        elif fields[0] == "inst":
            name, master, orient, status = fields[1:5]
            x, y, xmin, ymin, xmax, ymax, width, height = map(int, fields[5:13])
            insts.append(dict(name=name.replace("\\", ""), master=master, orient=orient, status=status, x=x, y=y,
                              box=(xmin, ymin, xmax, ymax), width=width, height=height))
    if units is None or die is None:
        raise MapError(f"{path}: no units or die line")
    return units, die, insts


def flips(orient, where):
    if orient not in ORIENTATIONS:
        raise MapError(f"{where}: orientation {orient} is rotated, which the map does not handle")
    return ORIENTATIONS[orient]


# RTL
def rtl_text(rtl, name):
    path = Path(rtl) / name
    if not path.is_file():
        raise MapError(f"no RTL file {path}")
    return re.sub(r"//[^\n]*", "", path.read_text())


def one_match(pattern, text, what):
    found = re.findall(pattern, text, re.S)
    if len(found) != 1:
        raise MapError(f"RTL: {len(found)} matches for {what}, expected exactly one")
    return found[0]


def evaluate(expression, names):
    if not re.fullmatch(r"[\w\s+*()-]+", expression):
        raise MapError(f"RTL: can't evaluate '{expression}'")
    return eval(expression, {"__builtins__": {}}, names)


def flag_bits_from_rtl(rtl):
    """{(slice instance, bank kind, bank): flag bit} and {register: (address, first bit, last bit)}"""
    package = rtl_text(rtl, "rto_pkg.sv")
    names = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", package):
        names[name] = evaluate(value, names)

    # Collar of each bank onto the slice's macro_fail, registered onto bist_fail
    slice_rtl = rtl_text(rtl, "rto_slice.sv")
    slice_bits = {}
    for kind, block in (("ring", "g_ring_bank"), ("hist", "g_hist_bank")):
        variable, limit, body = one_match(
            r"for\s*\(\s*genvar\s+(\w+)\s*=\s*0\s*;\s*\w+\s*<\s*(\w+)\s*;[^)]*\)\s*begin\s*:\s*" + block +
            r"\b(.*?)\bend\b", slice_rtl, f"generate block {block}")
        index = one_match(r"\.fail\s*\(\s*macro_fail\s*\[([^\]]+)\]\s*\)", body, f"fail flag of {block}")
        for bank in range(names[limit]):
            slice_bits[(kind, bank)] = evaluate(index, dict(names, **{variable: bank}))
    one_match(r"\bbist_fail\s*<=\s*macro_fail\s*;", slice_rtl, "bist_fail <= macro_fail in rto_slice")

    # Slices onto the landed flags, the controller's fail_flags and the register file
    engine_rtl = rtl_text(rtl, "rto_engine.sv")
    slice_ports = {}
    for instance, body in re.findall(r"\brto_slice\s+(u_slice_\d+)\s*\((.*?)\);", engine_rtl, re.S):
        slice_ports[instance] = int(one_match(r"\.bist_fail\s*\(\s*slice_bist_fail\s*\[(\d+)\]\s*\)", body,
                                              f"bist_fail of {instance}"))
    variable, limit, part, width, source = one_match(
        r"for\s*\(\s*int\s+(\w+)\s*=\s*0\s*;\s*\w+\s*<\s*(\w+)\s*;[^)]*\)\s*begin\s*"
        r"slice_bist_fail_landed\s*\[([^\]]+?)\s*\+:\s*(\w+)\s*\]\s*<=\s*slice_bist_fail\s*\[(\w+)\]\s*;",
        engine_rtl, "the landing of the slices' fail flags")
    if source != variable or names.get(width) != names["MACROS_PER_SLICE"]:
        raise MapError(f"RTL: the landing takes slice_bist_fail[{source}] into {width} bits")
    landed_base = {index: evaluate(part, dict(names, **{variable: index})) for index in range(names[limit])}
    controller = one_match(r"\brto_mbist_ctrl\s+\w+\s*\((.*?)\);", engine_rtl, "the BIST controller")
    one_match(r"\.slice_bist_fail\s*\(\s*slice_bist_fail_landed\s*\)", controller, "the controller's flag input")
    flags = one_match(r"\.fail_flags\s*\(\s*(\w+)\s*\)", controller, "the controller's fail_flags")
    registers_block = one_match(r"\brto_regs\s+\w+\s*\((.*?)\);", engine_rtl, "the register block")
    one_match(r"\.bist_fail\s*\(\s*" + flags + r"\s*\)", registers_block, f"the register block's bist_fail ({flags})")
    one_match(r"\bfail_flags\s*<=\s*slice_bist_fail\s*;", rtl_text(rtl, "rto_mbist_ctrl.sv"),
              "fail_flags <= slice_bist_fail in rto_mbist_ctrl")
    one_match(r"\.bist_fail\s*\(\s*bist_fail\s*\)", rtl_text(rtl, "rto_regs.sv"), "bist_fail into the register file")

    register_rtl = rtl_text(rtl, "rto_reg_file.sv")
    registers = {}
    for register in INTERFACE_REGISTERS:
        address = int(one_match(r"ADDRESS_" + register + r"\s*=\s*12'h([0-9A-Fa-f]+)\s*;", register_rtl,
                                f"address of {register}"), 16)
        high, low = map(int, one_match(r"ADDRESS_" + register + r"\s*:\s*read_value\s*=\s*bist_fail\s*\[(\d+):(\d+)\]",
                                       register_rtl, f"read of {register}"))
        registers[register] = (address, low, high)

    bits = {}
    for instance, port_index in slice_ports.items():
        if port_index not in landed_base:
            raise MapError(f"RTL: {instance} drives slice_bist_fail[{port_index}], which is not landed")
        for key, slice_bit in slice_bits.items():
            bits[(instance, *key)] = landed_base[port_index] + slice_bit
    return bits, registers


def check_against_interface(bits, registers):
    expected = {}
    for index in range(SLICES):
        for kind, (_, first) in MACROS.items():
            for bank in range(4):
                expected[(f"u_slice_{index}", kind, bank)] = 8 * index + first + bank
    if bits != expected:
        wrong = sorted(set(bits.items()) ^ set(expected.items()))
        raise MapError(f"RTL flag bits differ from the interface's rule, first: {wrong[:4]}")
    for register, (address, first) in INTERFACE_REGISTERS.items():
        if registers.get(register) != (address, first, first + 31):
            raise MapError(f"RTL: {register} is {registers.get(register)}, the interface gives "
                           f"0x{address:03X} bits {first + 31}:{first}")


def register_of(bit, registers):
    for register, (address, low, high) in registers.items():
        if low <= bit <= high:
            return register, address, bit - low
    raise MapError(f"flag bit {bit} is in no register")


def build_map(slice_places, engine_places, bits, registers):
    slice_units, slice_die, macros = read_places(slice_places)
    engine_units, engine_die, slices = read_places(engine_places)
    if slice_units != engine_units:
        raise MapError(f"database units differ: {slice_units} and {engine_units}")
    units = engine_units

    # Eight slices, each the size of the slice's own die
    slices = [inst for inst in slices if inst["master"] == "rto_slice"]
    names = sorted(inst["name"] for inst in slices)
    if names != [f"u_slice_{index}" for index in range(SLICES)]:
        raise MapError(f"engine: slices {names}, expected u_slice_0 to u_slice_{SLICES - 1}")
    die_width = slice_die[3] - slice_die[1]
    die_height = slice_die[4] - slice_die[2]
    for inst in slices:
        if (inst["width"], inst["height"]) != (die_width, die_height):
            raise MapError(f"engine: {inst['name']} is {inst['width']} x {inst['height']}, the slice's die "
                           f"{die_width} x {die_height}: the engine was laid out against other slice views")

    # Eight macros in the slice, one per bank
    found = {}
    for inst in macros:
        match = re.fullmatch(r"g_(ring|hist)_bank\[(\d+)\]\.u_collar\.g_\w+_macro\.u_sram\.u_regfile", inst["name"])
        if not match:
            raise MapError(f"slice: block {inst['name']} ({inst['master']}) is no bank macro")
        key = (match.group(1), int(match.group(2)))
        if key in found:
            raise MapError(f"slice: two macros for {key[0]} bank {key[1]}")
        if inst["master"] != MACROS[key[0]][0]:
            raise MapError(f"slice: {inst['name']} is {inst['master']}, expected {MACROS[key[0]][0]}")
        found[key] = inst
    missing = [f"{kind} bank {bank}" for kind in MACROS for bank in range(4) if (kind, bank) not in found]
    if missing:
        raise MapError(f"slice: {len(found)} macros, missing {', '.join(missing)}")

    rows = []
    for slice_inst in sorted(slices, key=lambda inst: inst["name"]):
        slice_flip = flips(slice_inst["orient"], slice_inst["name"])
        for key, macro in sorted(found.items(), key=lambda item: (MACROS[item[0][0]][1], item[0][1])):
            macro_flip = flips(macro["orient"], macro["name"])
            xmin, ymin, xmax, ymax = macro["box"]
            xs = [slice_inst["x"] + (die_width - x if slice_flip[0] else x) for x in (xmin, xmax)]
            ys = [slice_inst["y"] + (die_height - y if slice_flip[1] else y) for y in (ymin, ymax)]
            orient = DEF_NAMES[(slice_flip[0] ^ macro_flip[0], slice_flip[1] ^ macro_flip[1])]
            bit = bits[(slice_inst["name"], *key)]
            register, address, register_bit = register_of(bit, registers)
            rows.append(dict(bit=bit, register=register, address=address, register_bit=register_bit,
                             slice=slice_inst["name"], macro=MACROS[key[0]][1] + key[1],
                             path=f"{slice_inst['name']}/{macro['name']}", master=macro["master"],
                             x=min(xs) / units, y=min(ys) / units, x1=max(xs) / units, y1=max(ys) / units,
                             orient=orient))

    # Every macro inside the engine's die, none overlapping another
    die = engine_die[1:]
    for row in rows:
        if row["x"] * units < die[0] or row["y"] * units < die[1] or row["x1"] * units > die[2] \
                or row["y1"] * units > die[3]:
            raise MapError(f"{row['path']} lies outside the engine's die")
    for first in rows:
        for second in rows:
            if first["bit"] < second["bit"] and first["x"] < second["x1"] and second["x"] < first["x1"] \
                    and first["y"] < second["y1"] and second["y"] < first["y1"]:
                raise MapError(f"{first['path']} overlaps {second['path']}")
    if sorted(row["bit"] for row in rows) != list(range(SLICES * 8)):
        raise MapError("the flag bits are not 0 to 63, each once")
    return sorted(rows, key=lambda row: row["bit"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="block places of the slice's final database")
    parser.add_argument("--engine", required=True, help="block places of the engine's final database")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        bits, registers = flag_bits_from_rtl(arguments.rtl)
        check_against_interface(bits, registers)
        rows = build_map(arguments.slice, arguments.engine, bits, registers)
    except MapError as error:
        print(f"macro-map: FAIL, {error}")
        return 1

    lines = [
        "# Macro map of rto_engine, written by make handoff (scripts/handoff/macro_map.py)",
        f"# Places from {arguments.engine} and {arguments.slice}, flag bits from the RTL in {arguments.rtl}",
        "# x, y: lower-left corner of the macro in engine coordinates (um); orientation as in DEF",
        "",
        f"{'bit':>3}  {'register':<12} {'reg bit':>7}  {'slice':<9} {'m':>1}  {'master':<18} {'x':>9} {'y':>9}  "
        f"{'orient':<6} instance",
    ]
    for row in rows:
        lines.append(f"{row['bit']:>3}  {row['register']:<12} {row['register_bit']:>7}  {row['slice']:<9} "
                     f"{row['macro']:>1}  {row['master']:<18} {row['x']:>9.3f} {row['y']:>9.3f}  {row['orient']:<6} "
                     f"{row['path']}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"macro-map: PASS, {len(rows)} macros in {len({row['slice'] for row in rows})} slices, "
          f"flag bits 0 to {len(rows) - 1} as the interface gives them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
