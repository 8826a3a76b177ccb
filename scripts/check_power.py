# ===========================================================================
# check_power.py  Idle and half-rate power against full load
# ===========================================================================
# Reads the sign-off power report of each load (workload, idle, halfrate) and
# its instance table (power/instances.tsv beside the report). The sign-off
# figure adds the specification's 1.2 mW to every SRAM instance in every
# load; the specification counts it for each active macro. A macro is active
# in a load when its Liberty internal or switching power over the load's
# window is above zero, that is, when its clock or pins toggle. The ratios
# are taken on totals that count the 1.2 mW for active macros alone; the
# sign-off totals are printed beside them.
#
#   check_power.py --limits signoff/csu.limits.toml \
#       workload=REPORT idle=REPORT halfrate=REPORT [--report FILE]
#   (a load may also be given as LOAD=REPORT,INSTANCES)
#
# --report also writes the figures of each load, with its activity window,
# as the hand-off's power report.

import argparse
import csv
import json
import os
import re
import tomllib

from layout_files import fail

parser = argparse.ArgumentParser()
parser.add_argument("--idle-pct", type=float, default=15.0)
parser.add_argument("--half-pct", type=float, default=60.0)
parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
parser.add_argument("--report", help="hand-off power report to write")
parser.add_argument("runs", nargs=3, help="workload=REPORT idle=REPORT halfrate=REPORT")
arguments = parser.parse_args()

try:
    limits = tomllib.load(open(arguments.limits, "rb"))
    macro_mw = {cell: float(value) for cell, value in limits["power"]["macro_mw"].items()}
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"cannot read [power] macro_mw from {arguments.limits}: {error}")
if not macro_mw:
    fail(f"{arguments.limits} names no macro under [power] macro_mw")


def macro_activity(path):
    """(active, inactive) lists of (instance, cell) for the macros in macro_mw."""
    active, inactive = [], []
    try:
        with open(path) as channel:
            rows = list(csv.DictReader(channel, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read the instance table {path}: {error}")
    for row in rows:
        try:
            cell = row["cell"]
            if cell not in macro_mw:
                continue
            dynamic = float(row["internal_w"]) + float(row["switching_w"])
        except (KeyError, TypeError, ValueError):
            fail(f"{path}: a row that cannot be read: {row}")
        (active if dynamic > 0.0 else inactive).append((row["instance"], cell))
    if not active and not inactive:
        fail(f"{path}: no instance of {', '.join(sorted(macro_mw))}")
    return active, inactive


power = {}
for entry in arguments.runs:
    load, _, paths = entry.partition("=")
    path, _, table = paths.partition(",")
    if not table:
        table = os.path.join(os.path.dirname(path), "power", "instances.tsv")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"{load}: cannot read {path}: {error}")
    check = report.get("checks", {}).get("power", {})
    figures = report.get("figures", {})
    if check.get("status") != "pass" or "power_mw" not in figures or "macro_power_mw" not in figures:
        fail(f"{load}: the power check did not pass, so it gives no figures ({path})")
    total = float(figures["power_mw"])
    macros = float(figures["macro_power_mw"])
    active, inactive = macro_activity(table)
    unused = sum(macro_mw[cell] for _, cell in inactive)
    window = re.search(r"activity is counted from ([\d.e+-]+) to ([\d.e+-]+) ns of the run's ([\d.e+-]+)",
                       json.dumps(check))
    power[load] = {"total": total, "cells": total - macros, "macros": macros,
                   "active": len(active), "count": len(active) + len(inactive),
                   "counted": total - unused, "path": path,
                   "window": tuple(float(value) for value in window.groups()) if window else None}

print(f"{'load':10s} {'total mW':>10s} {'cells mW':>10s} {'macros mW':>10s} "
      f"{'active':>8s} {'counted mW':>11s}")
for load, row in power.items():
    print(f"{load:10s} {row['total']:10.2f} {row['cells']:10.2f} {row['macros']:10.2f} "
          f"{row['active']:4d}/{row['count']:<3d} {row['counted']:11.2f}")

full = power.get("workload")
if full is None or "idle" not in power or "halfrate" not in power:
    fail("the loads must be workload, idle and halfrate")
idle = 100.0 * power["idle"]["cells"] / full["cells"]
half = 100.0 * power["halfrate"]["counted"] / full["counted"]
half_signoff = 100.0 * power["halfrate"]["total"] / full["total"]
print(f"idle cells {idle:.1f}% of full load's cells (at most {arguments.idle_pct:g}%)")
print(f"half-rate total {half:.1f}% of full load's total, the per-macro figure counted for "
      f"active macros (at most {arguments.half_pct:g}%); {half_signoff:.1f}% with it counted "
      f"for every macro")
faults = []
if idle > arguments.idle_pct:
    faults.append(f"idle standard-cell power is {idle:.1f}% of full load's")
if half > arguments.half_pct:
    faults.append(f"half-rate power is {half:.1f}% of full load's")
verdict = "PASS: power ratios at the three loads"
if faults:
    verdict = "FAIL: " + "; ".join(faults)

# ----------------------------------------------------------------------------
# Hand-off report
# ----------------------------------------------------------------------------

if arguments.report:
    missing = [load for load, row in power.items() if row["window"] is None]
    if missing:
        fail(f"no activity window in the power check of {', '.join(missing)}")
    macro_text = " and ".join(f"{value:g} mW a {cell}" for cell, value in sorted(macro_mw.items()))
    lines = [
        "Power of the routed csu at TT, from the sign-off power check of each load",
        "",
        "The sign-off total adds the specification's figure for each SRAM macro",
        f"({macro_text})",
        "to every macro in every load. The counted total adds it only for the",
        "macros that are active in the load, that is, whose clock or pins toggle",
        "in the load's window. The activity comes from a simulation without cell",
        "delays, so glitch power is left out.",
        "",
        f"{'load':10s} {'window ns':>21s} {'active':>7s} {'cells mW':>9s} {'SRAMs mW':>9s} "
        f"{'sign-off mW':>12s} {'counted mW':>11s}",
    ]
    for load, row in power.items():
        start, end, _ = row["window"]
        lines.append(f"{load:10s} {start:10.1f} {end:10.1f} {row['active']:3d}/{row['count']:<3d} "
                     f"{row['cells']:9.2f} {row['macros']:9.2f} {row['total']:12.2f} {row['counted']:11.2f}")
    lines += [
        "",
        f"idle cells       {idle:5.1f}% of full load's cells, at most {arguments.idle_pct:g}%",
        f"half rate        {half:5.1f}% of full load's counted total, at most {arguments.half_pct:g}%",
        f"half rate        {half_signoff:5.1f}% of full load's sign-off total",
        verdict,
        "",
        "Reports: " + ", ".join(row["path"] for row in power.values()),
    ]
    with open(arguments.report, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"power report: {arguments.report}")

for text in faults:
    print(f"FAIL: {text}")
if faults:
    raise SystemExit(1)
print(verdict)
