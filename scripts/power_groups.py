# ===========================================================================
# power_groups.py  Table of power by group and unit at each load
# ===========================================================================

import argparse
import json
import re
import tomllib

from layout_files import fail

parser = argparse.ArgumentParser()
parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
parser.add_argument("--output", required=True)
parser.add_argument("--tolerance-pct", type=float, default=0.5)
parser.add_argument("runs", nargs="+", help="LOAD=SESSION_LOG,REPORT_JSON,ACTIVITY")
arguments = parser.parse_args()

try:
    limits = tomllib.load(open(arguments.limits, "rb"))
    macro_mw = {cell: float(value) for cell, value in limits["power"]["macro_mw"].items()}
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"cannot read [power] macro_mw from {arguments.limits}: {error}")

# ----------------------------------------------------------------------------
# Session logs
# ----------------------------------------------------------------------------

ROW = re.compile(r"^POWER row\t([^\t]+)\t([^\t]+)\t(\d+)\t(\S+)\t(\S+)\t(\S+)\t(\S+)$")
DESIGN = re.compile(r"^POWER design\t(\S+)\t(\S+)\t(\S+)\t(\S+)$")


def read_session(load, path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{load}: cannot read the session log {path}: {error}")
    failures = [line for line in lines if line.startswith("FAIL")]
    if failures:
        fail(f"{load}: the session failed: {failures[0]} ({path})")
    if "POWER end" not in lines:
        fail(f"{load}: the session log {path} has no end of report; the session stopped early")
    session = {"rows": [], "macros": {}}
    for line in lines:
        if not line.startswith("POWER "):
            continue
        row, design = ROW.match(line), DESIGN.match(line)
        words = line.split()
        try:
            if row:
                figures = [1000.0 * float(value) for value in row.groups()[3:]]
                session["rows"].append((row[1], row[2], int(row[3]), figures))
            elif design:
                session["design"] = [1000.0 * float(value) for value in design.groups()]
            elif words[1] == "load":
                session["load"] = words[2]
            elif words[1] == "annotated":
                session["annotated"] = (int(words[2]), int(words[3]), float(words[4]))
            elif words[1] == "cells":
                session["cells"] = int(words[2])
                session["by_driver"] = (int(words[8]), 1000.0 * float(words[9]))
            elif words[1] == "macro":
                session["macros"][words[2]] = int(words[3])
            elif words[1] != "end":
                raise ValueError
        except (IndexError, ValueError):
            fail(f"{load}: a report line that cannot be read in {path}: {line}")
    for section in ("load", "annotated", "cells", "design"):
        if section not in session:
            fail(f"{load}: the session log {path} has no {section} line")
    if not session["rows"]:
        fail(f"{load}: the session log {path} has no group rows")
    if session["load"] != load:
        fail(f"{load}: the session log {path} is of load {session['load']}")
    return session


# ----------------------------------------------------------------------------
# Sign-off report
# ----------------------------------------------------------------------------

def read_report(load, path):
    try:
        report = json.load(open(path))
        check = report["checks"]["power"]
        figures = report["figures"]
        signoff = {name: float(figures[f"{name}_mw"]) for name in
                   ("power", "internal_power", "switching_power", "leakage_power",
                    "clock_power", "sequential_power", "combinational_power", "macro_power")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{load}: cannot read the sign-off power figures from {path}: {error}")
    if check.get("status") != "pass":
        fail(f"{load}: the sign-off power check did not pass ({path})")
    window = re.search(r"activity is counted from ([\d.e+-]+) to ([\d.e+-]+) ns", json.dumps(check))
    if not window:
        fail(f"{load}: no activity window in the power check of {path}")
    signoff["window"] = (float(window[1]), float(window[2]))
    return signoff


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(load, path):
    activity = {}
    try:
        with open(path) as channel:
            for line in channel:
                found = ACTIVITY.match(line)
                if found:
                    activity[found[1].replace("\\", "")] = (float(found[2]), float(found[3]))
    except (OSError, ValueError) as error:
        fail(f"{load}: cannot read the activity {path}: {error}")
    if "clk" not in activity:
        fail(f"{load}: the activity {path} gives no toggle rate for clk")
    return activity


# Per clk cycle: a duty is the share of cycles in which a registered signal
# is high, and a gated clock's edges over the free clock's are its pulses.
MEASURES = [
    ("triangles accepted", "duty", r"u_tri_buffer\.accepted\$\S*\.D"),
    ("face setups", "duty", r"g_lane\[\d+\]\.u_lane\.valid\[0\]\$\S*\.D"),
    ("records sent", "duty", r"u_core_ctrl\.sent_step\$\S*\.D"),
    ("triangle buffer macro reads", "duty", r"u_tri_buffer\.g_bank\[\d+\]\.u_ram\.u_macro\.ren_in"),
    ("triangle buffer macro writes", "duty", r"u_tri_buffer\.g_bank\[\d+\]\.u_ram\.u_macro\.wen_in"),
    ("triangle buffer macro clock pulses", "pulses", r"u_tri_buffer\.g_bank\[\d+\]\.u_ram\.u_macro\.[rw]clk"),
    ("plane-cache macro accesses", "duty", r"g_face\[\d+\]\.u_cache\.u_ram_[ab]\.u_macro\.ce_in"),
    ("plane-cache macro writes", "duty", r"g_face\[\d+\]\.u_cache\.u_ram_[ab]\.u_macro\.we_in"),
    ("plane-cache macro clock pulses", "pulses", r"g_face\[\d+\]\.u_cache\.u_ram_[ab]\.u_macro\.clk"),
]


def rates(load, activity, window):
    clock_density = activity["clk"][0]
    cycles = clock_density * (window[1] - window[0]) * 1e-9 / 2.0
    if cycles < 1.0:
        fail(f"{load}: clk toggles {clock_density:g} a second give no cycle in the window")
    found = {}
    for label, kind, pattern in MEASURES:
        matcher = re.compile(pattern + "$")
        pins = [name for name in activity if matcher.match(name)]
        if not pins:
            fail(f"{load}: no pin {pattern} in the activity")
        if kind == "duty":
            found[label] = (sum(activity[name][1] for name in pins), len(pins))
        else:
            found[label] = (sum(activity[name][0] for name in pins) / clock_density, len(pins))
    accesses, writes = found.pop("plane-cache macro accesses"), found["plane-cache macro writes"]
    found["plane-cache macro reads"] = (round(accesses[0] - writes[0], 6) + 0.0, accesses[1])
    order = ["triangles accepted", "face setups", "records sent", "triangle buffer macro reads",
             "triangle buffer macro writes", "triangle buffer macro clock pulses", "plane-cache macro reads",
             "plane-cache macro writes", "plane-cache macro clock pulses"]
    return cycles, {label: found[label] for label in order}


# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------

loads = {}
for entry in arguments.runs:
    load, _, paths = entry.partition("=")
    parts = paths.split(",")
    if len(parts) != 3:
        fail(f"{entry}: give LOAD=SESSION_LOG,REPORT_JSON,ACTIVITY")
    session = read_session(load, parts[0])
    signoff = read_report(load, parts[1])
    cycles, measured = rates(load, read_activity(load, parts[2]), signoff["window"])
    loads[load] = {"session": session, "signoff": signoff, "cycles": cycles, "rates": measured}

faults = []
for load, run in loads.items():
    session = run["session"]
    total = session["design"][3]
    groups = sum(figures[3] for _, _, _, figures in session["rows"])
    run["groups"] = groups
    if total <= 0.0 or abs(groups - total) > arguments.tolerance_pct / 100.0 * total:
        faults.append(f"{load}: the groups add up to {groups:.3f} mW, the session's total is {total:.3f} mW")
    unknown = [cell for cell in session["macros"] if cell not in macro_mw]
    if unknown:
        fail(f"{load}: no [power] macro_mw for {', '.join(unknown)}")
    run["adder"] = sum(macro_mw[cell] * count for cell, count in session["macros"].items())

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

order = list(loads)
lines = ["Power of the routed csu at TT by group, in mW, each load with its sign-off activity", ""]
heading = f"{'group':38s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} {'share':>6s}"
for load in order:
    run = loads[load]
    session, signoff = run["session"], run["signoff"]
    total = session["design"][3]
    start, end = signoff["window"]
    lines += [f"load {load}: {start:.2f} to {end:.2f} ns, {run['cycles']:.0f} clk cycles, "
              f"{session['annotated'][2]:.1f}% of {session['annotated'][1]} pins annotated", heading]
    section = None
    for name, row, cells, figures in session["rows"]:
        if name != section:
            lines.append(name)
            section = name
        lines.append(f"  {row:36s} {cells:7d} " + " ".join(f"{value:9.3f}" for value in figures)
                     + f" {100.0 * figures[3] / total:5.1f}%")
    liberty = signoff["internal_power"] + signoff["switching_power"] + signoff["leakage_power"]
    split = {"clock": 0.0, "sequential": 0.0, "combinational": 0.0, "macros": 0.0}
    for name, row, _, figures in session["rows"]:
        if row == "flop clock pins" or name == "flops":
            split["sequential"] += figures[3]
        elif name == "clock network":
            split["clock"] += figures[3]
        elif name == "SRAMs":
            split["macros"] += figures[3]
        else:
            split["combinational"] += figures[3]
    lines += [
        f"{'groups':38s} {'':7s} {'':9s} {'':9s} {'':9s} {run['groups']:9.3f}",
        f"{'session total':38s} {session['cells']:7d} "
        + " ".join(f"{value:9.3f}" for value in session["design"]),
        f"{'sign-off, Liberty':38s} {'':7s} {signoff['internal_power']:9.3f} "
        f"{signoff['switching_power']:9.3f} {signoff['leakage_power']:9.3f} {liberty:9.3f}",
        f"{'sign-off figure':38s} {'':7s} {'':9s} {'':9s} {'':9s} {signoff['power']:9.3f}",
        f"  the sign-off figure less {run['adder']:.1f} mW for {sum(session['macros'].values())} macros "
        f"is {signoff['power'] - run['adder']:.3f} mW, {signoff['power'] - run['adder'] - total:+.3f} mW "
        f"from the session",
        f"  sign-off split: clock {signoff['clock_power']:.2f}, sequential {signoff['sequential_power']:.2f}, "
        f"combinational {signoff['combinational_power']:.2f}, macros {signoff['macro_power'] - run['adder']:.2f} "
        f"Liberty; here {split['clock']:.2f}, {split['sequential']:.2f}, {split['combinational']:.2f}, "
        f"{split['macros']:.2f}",
        f"  logic rows hold {session['by_driver'][0]} cells without a unit in their names, "
        f"{session['by_driver'][1]:.3f} mW, counted with the unit that drives them",
        "",
    ]

lines += ["Totals by row, mW", f"{'row':38s} " + " ".join(f"{load:>9s}" for load in order)
          + (f" {'half/full':>9s}" if {"workload", "halfrate"} <= set(loads) else "")]
for index, (name, row, _, _) in enumerate(loads[order[0]]["session"]["rows"]):
    values = {load: loads[load]["session"]["rows"][index][3][3] for load in order}
    text = f"{row:38s} " + " ".join(f"{values[load]:9.3f}" for load in order)
    if {"workload", "halfrate"} <= set(loads):
        text += f" {values['halfrate'] / values['workload']:9.2f}" if values["workload"] > 0.001 else f" {'-':>9s}"
    lines.append(text)
text = f"{'session total':38s} " + " ".join(f"{loads[load]['session']['design'][3]:9.3f}" for load in order)
if {"workload", "halfrate"} <= set(loads):
    text += f" {loads['halfrate']['session']['design'][3] / loads['workload']['session']['design'][3]:9.2f}"
lines += [text, ""]

lines += ["Activity per clk cycle over each load's window",
          f"{'figure':44s} " + " ".join(f"{load:>9s}" for load in order)]
for label, (_, count) in loads[order[0]]["rates"].items():
    name = f"{label}, {count} pins" if count > 1 else label
    lines.append(f"{name:44s} " + " ".join(f"{loads[load]['rates'][label][0]:9.3f}" for load in order))
lines += [
    "",
    "Notes",
    "  Flop clock pins: the flops' internal power with every pin but the clock at zero toggles (duty",
    "  kept), that is the clock pin's own Liberty table; the flops row holds the rest. The clock",
    "  nets' switching power, flop clock pins' load included, is in the tree buffers' row.",
    "  SRAM rows are the Liberty figure alone; the sign-off figure adds the specification's",
    "  " + ", ".join(f"{value:g} mW a {cell}" for cell, value in sorted(macro_mw.items()))
    + " for every macro, active or not.",
    "  Activity pins: triangles u_tri_buffer.accepted D (tri_valid and tri_ready); face setups",
    "  g_lane[*].u_lane.valid[0] D (the grant); records u_core_ctrl.sent_step D (rec_valid and",
    "  rec_ready, a cycle late); triangle buffer ren_in and wen_in of the five banks, which are read",
    "  and written together; plane caches ce_in and we_in of the twelve macros, reads being ce_in",
    "  less we_in, the two macros of a face being accessed together. Figures are summed over the",
    "  macros; the clock pulses (the macro clock pins' edges over clk's) check the enables.",
]

verdict = "PASS: the groups add up to each load's session total"
if faults:
    verdict = "FAIL: " + "; ".join(faults)
lines.append(verdict)
with open(arguments.output, "w") as channel:
    channel.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"power groups: {arguments.output}")
if faults:
    raise SystemExit(1)
