# ===========================================================================
# check_views.py  Hand-off views of the block against each other
# ===========================================================================
# Reads the hand-off folder that make builds and checks that:
#   - every hand-off file is there and not empty;
#   - the abstract LEF has the block at the frozen outline;
#   - both Liberty views have the LEF's pins, one for one, with the same
#     directions;
#   - each view was written with its own corner alone: the SS view has the
#     lower nominal voltage, and every clock-to-output and constraint value of
#     the FF view lies below the same value of the SS view. A FF view written
#     with the SS corner loaded carries SS delays and fails this.
#
#   check_views.py --dir build/handoff --top csu --size 356.4x179.28

import argparse
import os
import re

from layout_files import fail

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="hand-off folder")
parser.add_argument("--top", required=True)
parser.add_argument("--size", required=True, help="WIDTHxHEIGHT in um")
arguments = parser.parse_args()

top = arguments.top
files = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}.def", f"{top}.spef",
         f"{top}.sdc", f"{top}_ss.lib", f"{top}_ff.lib"]
faults = []
for name in files:
    path = os.path.join(arguments.dir, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"hand-off file {path} is missing or empty")


def read(name):
    with open(os.path.join(arguments.dir, name)) as channel:
        return channel.read()


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

lef = read(f"{top}.lef")
macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", lef, re.M | re.S)
if not macro:
    fail(f"the LEF has no MACRO {top}")
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
if not size:
    fail("the LEF's macro has no SIZE")
try:
    want = [float(value) for value in arguments.size.split("x")]
except ValueError:
    fail(f"cannot read --size {arguments.size}")
have = [float(size.group(1)), float(size.group(2))]
if any(abs(a - b) > 0.001 for a, b in zip(have, want)):
    faults.append(f"the LEF's size is {have[0]} x {have[1]} um, the outline {want[0]} x {want[1]} um")
lef_pins = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
    direction = re.search(r"DIRECTION\s+(\w+)", body)
    use = re.search(r"USE\s+(\w+)", body)
    if use and use.group(1) in ("POWER", "GROUND"):
        continue
    if not direction:
        fail(f"LEF pin {name} has no direction")
    lef_pins[name] = direction.group(1).lower()
if not lef_pins:
    fail("the LEF's macro has no signal pin")

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------


def groups(text, keyword):
    """(argument, body) of each group 'keyword(argument) { body }' at any depth."""
    found = []
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth, index = 1, match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            fail(f"an unclosed {keyword} group in a Liberty view")
        found.append((match.group(1), text[match.end():index - 1]))
    return found


def liberty(name):
    text = read(name)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    cells = groups(text, "cell")
    if not voltage or len(cells) != 1 or cells[0][0] != top:
        fail(f"{name}: needs one cell {top} and a nominal voltage")
    pins, values = {}, {}
    for pin, body in groups(cells[0][1], "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction:
            fail(f"{name}: pin {pin} has no direction")
        pins[pin] = direction.group(1)
        for index, (_, timing) in enumerate(groups(body, "timing")):
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            for table, content in re.findall(r"\b(cell_rise|cell_fall|rise_constraint|fall_constraint)"
                                             r"\s*\([^)]*\)\s*\{(.*?)\}", timing, re.S):
                numbers = [float(number) for number in re.findall(r"-?[\d.]+(?:e-?\d+)?",
                                                                  content.split("values", 1)[-1])]
                if not numbers:
                    fail(f"{name}: an empty {table} table at pin {pin}")
                key = (pin, related.group(1) if related else "", kind.group(1) if kind else "",
                       index, table)
                values[key] = max(numbers)
    return float(voltage.group(1)), pins, values


slow_voltage, slow_pins, slow = liberty(f"{top}_ss.lib")
fast_voltage, fast_pins, fast = liberty(f"{top}_ff.lib")

for corner, pins in (("SS", slow_pins), ("FF", fast_pins)):
    missing = sorted(set(lef_pins) - set(pins))
    extra = sorted(set(pins) - set(lef_pins))
    if missing or extra:
        faults.append(f"the {corner} view lacks {len(missing)} LEF pins ({', '.join(missing[:4])}) "
                      f"and has {len(extra)} more ({', '.join(extra[:4])})")
    wrong = sorted(pin for pin in set(pins) & set(lef_pins) if pins[pin] != lef_pins[pin])
    if wrong:
        faults.append(f"the {corner} view gives {len(wrong)} pins another direction than the LEF "
                      f"({', '.join(wrong[:4])})")

if not slow_voltage < fast_voltage:
    faults.append(f"the SS view's voltage {slow_voltage} V is not below the FF view's {fast_voltage} V")
if not slow or set(slow) != set(fast):
    faults.append(f"the views' timing tables differ in kind: {len(slow)} at SS, {len(fast)} at FF")
# Setup and hold constraints can be negative; a delay or constraint of the
# FF view must lie below the SS one wherever the SS value is above 1 ps.
slower = sorted(key for key in set(slow) & set(fast) if slow[key] > 1.0 and fast[key] >= slow[key])
if slower:
    pin, related, kind, _, table = slower[0]
    faults.append(f"{len(slower)} FF values are not below SS, first {table} of {pin} from {related} "
                  f"({kind}): {fast[slower[0]]:g} at FF, {slow[slower[0]]:g} at SS")

outputs = [key for key in slow if key[4].startswith("cell_") and key[1] == "clk"]
if outputs:
    worst = max(outputs, key=lambda key: slow[key])
    print(f"clock to output from clk, worst: {worst[0]} {slow[worst]:.1f} ps at SS, "
          f"{fast[worst]:.1f} ps at FF")
print(f"views: {len(lef_pins)} pins, {len(slow)} timing tables; SS {slow_voltage} V, FF {fast_voltage} V")
for text in faults:
    print(f"FAIL: {text}")
if faults:
    raise SystemExit(1)
print("PASS: hand-off views agree")
