# ===========================================================================
# check_power.py  Idle and half-rate power against full load
# ===========================================================================

import argparse
import json

from layout_files import fail

parser = argparse.ArgumentParser()
parser.add_argument("--idle-pct", type=float, default=15.0)
parser.add_argument("--half-pct", type=float, default=60.0)
parser.add_argument("runs", nargs=3, help="workload=REPORT idle=REPORT halfrate=REPORT")
arguments = parser.parse_args()

power = {}
for entry in arguments.runs:
    load, _, path = entry.partition("=")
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
    power[load] = (total, total - macros, macros)

print(f"{'load':10s} {'total mW':>10s} {'cells mW':>10s} {'macros mW':>10s}")
for load, (total, cells, macros) in power.items():
    print(f"{load:10s} {total:10.2f} {cells:10.2f} {macros:10.2f}")

full = power.get("workload")
if full is None or "idle" not in power or "halfrate" not in power:
    fail("the loads must be workload, idle and halfrate")
idle = 100.0 * power["idle"][1] / full[1]
half = 100.0 * power["halfrate"][0] / full[0]
print(f"idle cells {idle:.1f}% of full load's cells (at most {arguments.idle_pct:g}%)")
print(f"half-rate total {half:.1f}% of full load's total (at most {arguments.half_pct:g}%)")
faults = []
if idle > arguments.idle_pct:
    faults.append(f"idle standard-cell power is {idle:.1f}% of full load's")
if half > arguments.half_pct:
    faults.append(f"half-rate power is {half:.1f}% of full load's")
for text in faults:
    print(f"FAIL: {text}")
if faults:
    raise SystemExit(1)
print("PASS: power ratios at the three loads")
