# ===========================================================================
# check_views.py  Hand-off views against each other and the port budgets
# ===========================================================================
# Reads the hand-off folder that make builds and checks that:
#   - every hand-off file is there and not empty, and neither SDC reads a file;
#   - the abstract LEF has the block at the frozen outline;
#   - both Liberty views have the LEF's pins, one for one, with the same
#     directions;
#   - each view was written with its own corner alone: the SS view has the
#     lower nominal voltage, and every clock-to-output and constraint value of
#     the FF view lies below the same value of the SS view. A FF view written
#     with the SS corner loaded carries SS delays and fails this;
#   - every budgeted input's setup and hold arc and every budgeted output's
#     clock-to-output arcs fit the port budgets of the limits file, counted
#     from the clock's mean arrival at the registers of that corner.
#
#   check_views.py --dir build/handoff --top csu --size 356.4x179.28 \
#       --limits signoff/csu.limits.toml --allow signoff/csu.toml \
#       --ports ss=build/flow/views/ports_ss.txt ff=build/flow/views/ports_ff.txt \
#       --constant scan_en test_mode --derate 0.95 1.05
#
# A view's arcs are tables. Each is read where the port's driver puts it: at
# the slews that the specification's driver gives each input and clock pin
# (the ports files) and at the specification's load plus the pin's own
# capacitance. With T the clock's period, L its mean arrival at the
# registers counted from the clock pin (the "pin_arrival" lines, which leave
# out the delay of the clock port's own driver, as the arcs do), [Dmin, Dmax]
# a port's budget and u the clock uncertainty:
#   input setup S fits when     L + Dmax + S + u_setup <= T
#   input hold H fits when      L + Dmin - H - u_hold  >= 0
#   late clock to output Q fits when  Q + Dmax + u_setup <= T + L
#   early clock to output Q fits when Q + Dmin - u_hold  >= L
# The arcs count from the block's clock pin, and the budgets from L after it.
# The view's setup and hold arcs carry the block's derates. Its delay arcs do
# not: a timer derates them as cell delays, so clock-to-output values are
# compared with the derates of the constraints put on them.

import argparse
import fnmatch
import os
import re
import tomllib

from layout_files import fail

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="hand-off folder")
parser.add_argument("--top", required=True)
parser.add_argument("--size", required=True, help="WIDTHxHEIGHT in um")
parser.add_argument("--limits", required=True, help="limits file with [[timing.port]] and [[timing.clock]]")
parser.add_argument("--allow", help="sign-off configuration whose [[allow]] lists constant outputs and unread inputs")
parser.add_argument("--ports", nargs=2, required=True, metavar="CORNER=FILE",
                    help="clock arrivals and port slews of the ss and ff views")
parser.add_argument("--constant", nargs="*", default=[], help="ports held by case analysis in func")
parser.add_argument("--mode", default="func")
parser.add_argument("--derate", nargs=2, type=float, default=[0.95, 1.05], metavar=("EARLY", "LATE"),
                    help="cell-delay derates that the integrating level puts on the delay arcs")
arguments = parser.parse_args()

top = arguments.top
files = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}.def", f"{top}.spef",
         f"{top}_func.sdc", f"{top}_shift.sdc", f"{top}_ss.lib", f"{top}_ff.lib"]
faults = []
for name in files:
    path = os.path.join(arguments.dir, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"hand-off file {path} is missing or empty")


def read(name):
    with open(os.path.join(arguments.dir, name)) as channel:
        return channel.read()


# ----------------------------------------------------------------------------
# SDC
# ----------------------------------------------------------------------------

# A hand-off SDC must stand alone, so no command in it may name a file.
for name in (f"{top}_func.sdc", f"{top}_shift.sdc"):
    for number, line in enumerate(read(name).splitlines(), 1):
        command = line.split("#", 1)[0]
        found = re.search(r"\b(source|read_\w+|open|exec|glob|load|file|include)\b", command)
        if found:
            faults.append(f"{name} reads a file at line {number} ({found.group(1)})")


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


def numbers(text, what):
    try:
        return [float(number) for number in re.findall(r"[^\s,\"\\]+", text)]
    except ValueError:
        fail(f"cannot read the numbers of {what}")


def table(name, pin, kind, body, templates):
    """(variables, indices, values) of one table; values as rows."""
    template = kind[kind.index("(") + 1:-1].strip()
    if template == "scalar":
        variables, indices = [], []
    elif template in templates:
        variables, indices = templates[template]
    else:
        fail(f"{name}: pin {pin} has a table of an unknown template {template}")
    own = dict(re.findall(r"\b(index_[12])\s*\(\s*\"([^\"]*)\"\s*\)", body))
    indices = [numbers(own[f"index_{axis + 1}"], f"{name} pin {pin}") if f"index_{axis + 1}" in own
               else index for axis, index in enumerate(indices)]
    values = re.search(r"\bvalues\s*\((.*?)\)\s*;", body, re.S)
    if not values:
        fail(f"{name}: a table without values at pin {pin}")
    rows = [numbers(row, f"{name} pin {pin}") for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
    shape = [len(index) for index in indices]
    if (not shape and rows != [rows[0][:1]]) or \
       (len(shape) == 1 and (len(rows) != 1 or len(rows[0]) != shape[0])) or \
       (len(shape) == 2 and (len(rows) != shape[0] or any(len(row) != shape[1] for row in rows))):
        fail(f"{name}: a table at pin {pin} does not match its index sizes {shape}")
    return variables, indices, rows


def between(index, value):
    """Lower position and weight for linear interpolation, extrapolating at the ends."""
    if len(index) == 1:
        return 0, 0.0
    low = 0
    while low < len(index) - 2 and value > index[low + 1]:
        low += 1
    return low, (value - index[low]) / (index[low + 1] - index[low])


def lookup(entry, point):
    variables, indices, rows = entry
    if not variables:
        return rows[0][0]
    for variable in variables:
        if variable not in point:
            fail(f"a table indexed by {variable}, which the check cannot set")
    if len(variables) == 1:
        low, weight = between(indices[0], point[variables[0]])
        row = rows[0]
        return row[low] + weight * (row[min(low + 1, len(row) - 1)] - row[low])
    first, weight_first = between(indices[0], point[variables[0]])
    second, weight_second = between(indices[1], point[variables[1]])
    result = 0.0
    for step_first, factor_first in ((0, 1 - weight_first), (1, weight_first)):
        for step_second, factor_second in ((0, 1 - weight_second), (1, weight_second)):
            row = rows[min(first + step_first, len(rows) - 1)]
            result += factor_first * factor_second * row[min(second + step_second, len(row) - 1)]
    return result


def liberty(name):
    text = read(name)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    cells = groups(text, "cell")
    if not voltage or len(cells) != 1 or cells[0][0] != top:
        fail(f"{name}: needs one cell {top} and a nominal voltage")
    templates = {}
    for template, body in groups(text, "lu_table_template"):
        variables = re.findall(r"variable_[12]\s*:\s*(\w+)", body)
        indices = [numbers(index, f"{name} template {template}")
                   for index in re.findall(r"index_[12]\s*\(\s*\"([^\"]*)\"", body)]
        if len(variables) != len(indices):
            fail(f"{name}: template {template} has {len(variables)} variables and {len(indices)} indices")
        templates[template] = (variables, indices)
    pins, values, arcs, capacitance = {}, {}, {}, {}
    for pin, body in groups(cells[0][1], "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction:
            fail(f"{name}: pin {pin} has no direction")
        pins[pin] = direction.group(1)
        load = re.search(r"^\s*capacitance\s*:\s*([\d.eE+-]+)", body, re.M)
        capacitance[pin] = float(load.group(1)) if load else 0.0
        for index, (_, timing) in enumerate(groups(body, "timing")):
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            early = re.search(r"sdf_cond\s*:", timing) is not None
            tables = {}
            for match in re.finditer(r"\b(cell_rise|cell_fall|rise_constraint|fall_constraint)"
                                     r"\s*(\([^)]*\))\s*\{(.*?)\}", timing, re.S):
                kind_of_table, template, content = match.groups()
                entry = table(name, pin, template, content, templates)
                tables[kind_of_table] = entry
                key = (pin, related.group(1) if related else "", kind.group(1) if kind else "",
                       index, kind_of_table)
                values[key] = max(max(row) for row in entry[2])
            if related and kind and tables:
                arcs.setdefault(pin, []).append((kind.group(1), related.group(1).strip(), early, tables))
    return float(voltage.group(1)), pins, values, arcs, capacitance


slow_voltage, slow_pins, slow, slow_arcs, slow_loads = liberty(f"{top}_ss.lib")
fast_voltage, fast_pins, fast, fast_arcs, fast_loads = liberty(f"{top}_ff.lib")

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
    pin, related, kind, _, kind_of_table = slower[0]
    faults.append(f"{len(slower)} FF values are not below SS, first {kind_of_table} of {pin} from {related} "
                  f"({kind}): {fast[slower[0]]:g} at FF, {slow[slower[0]]:g} at SS")

# ----------------------------------------------------------------------------
# Arcs against the port budgets
# ----------------------------------------------------------------------------

try:
    limits = tomllib.load(open(arguments.limits, "rb"))
    port_entries = limits["timing"]["port"]
    clock_entries = limits["timing"]["clock"]
    load_ff = next(float(entry["load_ff"]) for entry in port_entries if "load_ff" in entry)
except (OSError, ValueError, KeyError, TypeError, StopIteration) as error:
    fail(f"cannot read the port budgets, clocks and load of {arguments.limits}: {error}")

allowed = set()
if arguments.allow:
    try:
        for entry in tomllib.load(open(arguments.allow, "rb")).get("allow", []):
            if entry.get("what") in ("constant_output", "unread_input"):
                allowed.update(entry.get("names", []))
    except (OSError, ValueError) as error:
        fail(f"cannot read the allowed ports of {arguments.allow}: {error}")


def in_mode(entry):
    return arguments.mode in entry.get("modes", [arguments.mode])


def clock_of(name):
    for entry in clock_entries:
        if in_mode(entry) and fnmatch.fnmatchcase(name, entry.get("name", "")):
            try:
                hold, setup = (1000.0 * float(value) for value in entry["uncertainty_ns"])
                return 1000.0 * float(entry["period_ns"]), setup, hold
            except (KeyError, TypeError, ValueError):
                fail(f"{arguments.limits}: clock {name} needs period_ns and uncertainty_ns")
    fail(f"{arguments.limits}: no clock entry of mode {arguments.mode} for {name}")


def budget(port, direction, period):
    """[Dmin, Dmax] in ps, from the first entry of the mode that names the port, or None."""
    for entry in port_entries:
        if not in_mode(entry) or "modes" not in entry:
            continue
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in entry.get("name", [])):
            continue
        if f"{direction}_ns" in entry:
            return [1000.0 * float(value) for value in entry[f"{direction}_ns"]], entry["name"][0]
        if f"{direction}_pct" in entry:
            return [period * float(value) / 100.0 for value in entry[f"{direction}_pct"]], entry["name"][0]
    return None


def ports_file(entry):
    corner, _, path = entry.partition("=")
    arrivals, slews, driven = {}, {}, set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the ports file {path}: {error}")
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) >= 4 and words[0] == "pin_arrival" and words[2] == "mean":
            arrivals[words[1]] = float(words[3])
        elif len(words) >= 4 and words[0] == "arrival" and words[2] == "mean":
            driven.add(words[1])
        elif len(words) == 4 and words[0] == "slew":
            slews[words[1]] = (float(words[2]), float(words[3]))
        elif words[0] != "corner":
            fail(f"{path}: a line that cannot be read: {line}")
    if not arrivals or not slews:
        fail(f"{path} gives no clock arrival from the pin or no port slew")
    if driven - set(arrivals):
        fail(f"{path} gives no clock arrival from the pin of {', '.join(sorted(driven - set(arrivals)))}")
    return corner.lower(), arrivals, slews


measured = dict((corner, (arrivals, slews)) for corner, arrivals, slews in map(ports_file, arguments.ports))
if set(measured) != {"ss", "ff"}:
    fail("--ports needs ss=FILE and ff=FILE")


def arc_value(tables, point_sets, late):
    """Worst value of an arc's tables over the given lookup points."""
    found = [lookup(entry, point) for entry in tables.values() for point in point_sets]
    return max(found) if late else min(found)


# Port group, corner and kind: (margin, port, arc value)
worst = {}
misfits = []
missing = []
for corner, arcs, loads in (("ss", slow_arcs, slow_loads), ("ff", fast_arcs, fast_loads)):
    arrivals, slews = measured[corner]
    for port in sorted(lef_pins):
        direction = lef_pins[port]
        if port in arguments.constant or port in allowed or port in arrivals:
            continue
        pin_arcs = arcs.get(port, [])
        related = sorted({clock for _, clock, _, _ in pin_arcs})
        if len(related) > 1:
            faults.append(f"{corner.upper()} view: {port} has arcs from {', '.join(related)}")
            continue
        if not related:
            if budget(port, direction, 0.0) is not None:
                missing.append(f"{port} ({corner.upper()})")
            continue
        clock = related[0]
        period, setup_uncertainty, hold_uncertainty = clock_of(clock)
        limit = budget(port, direction, period)
        if limit is None:
            continue
        (low, high), group = limit
        if clock not in arrivals or clock not in slews:
            fail(f"the {corner} ports file has no arrival or slew of {clock}")
        arrival = arrivals[clock]
        if direction == "input":
            if port not in slews:
                fail(f"the {corner} ports file has no slew of {port}")
            points = [{"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
                      for clock_slew in slews[clock] for data_slew in slews[port]]
            checks = {"setup": ("setup_rising", lambda value: period - high - arrival - setup_uncertainty - value),
                      "hold": ("hold_rising", lambda value: arrival + low - hold_uncertainty - value)}
            late_kind = {"setup": True, "hold": True}
        else:
            points = [{"input_net_transition": clock_slew,
                       "total_output_net_capacitance": load_ff + loads.get(port, 0.0)}
                      for clock_slew in slews[clock]]
            checks = {"late output": ("rising_edge", lambda value: period + arrival - high - setup_uncertainty - value),
                      "early output": ("rising_edge", lambda value: value + low - hold_uncertainty - arrival)}
            late_kind = {"late output": True, "early output": False}
        for label, (kind, margin_of) in checks.items():
            chosen = [tables for arc_kind, _, early, tables in pin_arcs
                      if arc_kind == kind and (direction == "input" or early == (not late_kind[label]))]
            if not chosen:
                missing.append(f"{port} ({corner.upper()} {label})")
                continue
            value = arc_value(chosen[0], points, late_kind[label])
            if direction == "output":
                value *= arguments.derate[1] if late_kind[label] else arguments.derate[0]
            margin = margin_of(value)
            key = (group, corner, label)
            if key not in worst or margin < worst[key][0]:
                worst[key] = (margin, port, value, arrival)
            if margin < 0:
                misfits.append((margin, corner, label, port, value))

print(f"{'group':8s} {'corner':6s} {'arc':13s} {'worst port':16s} {'arc ps':>8s} {'arrival':>8s} {'margin ps':>10s}")
for (group, corner, label), (margin, port, value, arrival) in sorted(worst.items()):
    print(f"{group:8s} {corner.upper():6s} {label:13s} {port:16s} {value:8.1f} {arrival:8.1f} {margin:+10.1f}")
if missing:
    faults.append(f"budgeted ports without an arc: {len(missing)}, first {', '.join(missing[:4])}")
if misfits:
    margin, corner, label, port, value = min(misfits)
    faults.append(f"arcs that do not fit their port budget: {len(misfits)}, worst the {label} arc of {port} "
                  f"at {corner.upper()}: {value:.1f} ps, {-margin:.1f} ps over")
if not worst:
    faults.append("no arc was compared with a port budget")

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
