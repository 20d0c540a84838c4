"""Skew between the top's port registers and the slice registers they talk to, from port_skew.tcl's report"""
import argparse
import bisect
import re
import statistics
import sys


def fail(message):
    print(f"port-skew: FAIL, {message}")
    sys.exit(1)


def clock_tree_path(liberty, kind):
    text = open(liberty).read()
    templates = {}
    for match in re.finditer(r'lu_table_template\((\w+)\)\s*\{(.*?)\}', text, re.S):
        index = re.search(r'index_1\("([^"]*)"\)', match.group(2))
        if index:
            templates[match.group(1)] = [float(value) for value in index.group(1).split(',')]
    pin = re.search(r'pin\("?clk"?\)\s*\{', text)
    if not pin:
        fail(f"no clk pin in {liberty}")
    arc = re.compile(r'timing_type\s*:\s*' + kind + r'\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)', re.S)
    match = arc.search(text, pin.end())
    if not match or match.group(1) not in templates:
        fail(f"no {kind} table on clk in {liberty}")
    return templates[match.group(1)], [float(value) for value in match.group(2).split(',')]


def interpolate(table, slew):
    index, values = table
    if slew <= index[0]:
        return values[0]
    if slew >= index[-1]:
        return values[-1]
    upper = bisect.bisect_left(index, slew)
    share = (slew - index[upper - 1]) / (index[upper] - index[upper - 1])
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("liberty")
parser.add_argument("--limit", type=float, required=True, help="largest skew in ps, either sign")
args = parser.parse_args()

lines = open(args.report).read().splitlines()
if "==== end" not in lines:
    fail(f"{args.report} has no end marker: the timer stopped")
corner = next((line.split()[2] for line in lines if line.startswith("==== corner")), None)
if corner not in ("SS", "FF"):
    fail(f"{args.report} names no corner")
table = clock_tree_path(args.liberty, "max_clock_tree_path" if corner == "SS" else "min_clock_tree_path")

slices = {}
registers = []
for line in lines:
    fields = line.split()
    if not fields or fields[0] not in ("slice", "register"):
        continue
    if fields[0] == "slice" and len(fields) == 4:
        pin, slew = float(fields[2]), float(fields[3])
        slices[fields[1]] = (pin, interpolate(table, slew))
    elif fields[0] == "register" and len(fields) == 5:
        registers.append((fields[1], fields[2], fields[3], float(fields[4])))
    else:
        fail(f"unparsed line: {line}")
if len(slices) != 8:
    fail(f"{len(slices)} slices in the report, not 8")
if not registers:
    fail("no port registers in the report")

print(f"corner {corner}")
print(f"{'slice':10} {'pin (ps)':>9} {'insertion':>10} {'registers':>10}")
for name, (pin, insertion) in sorted(slices.items()):
    print(f"{name:10} {pin:9.1f} {insertion:10.1f} {pin + insertion:10.1f}")
arrivals = [arrival for _, _, _, arrival in registers]
print(f"top port registers: {len(set(r[2] for r in registers))}, clock {min(arrivals):.1f} to {max(arrivals):.1f} ps, "
      f"mean {statistics.mean(arrivals):.1f} ps")

# A slice register's clock is the arrival at the slice's clock pin plus the slice's own insertion delay, read from
# its timing view at the pin's slew: the late table at the slow corner, the early one at the fast corner.
skews = []
for kind, slice_name, register, arrival in registers:
    if slice_name not in slices:
        fail(f"register {register} talks to an unknown slice {slice_name}")
    skews.append((arrival - sum(slices[slice_name]), kind, slice_name, register))
values = [skew for skew, _, _, _ in skews]
print(f"skew, top register minus slice register: {min(values):.1f} to {max(values):.1f} ps, "
      f"mean {statistics.mean(values):.1f} ps")
for label, (skew, kind, slice_name, register) in (("low", min(skews)), ("high", max(skews))):
    print(f"  {label:4} {skew:7.1f} ps  {register} ({kind} {slice_name})")
largest = max(abs(min(values)), abs(max(values)))
if largest > args.limit:
    fail(f"skew {largest:.1f} ps, above {args.limit:.1f} ps")
print(f"port-skew: PASS, skew {largest:.1f} ps, at most {args.limit:.1f} ps")
