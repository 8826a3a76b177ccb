# ===========================================================================
# check_utilisation.py  Utilisation of the outline at each stage
# ===========================================================================

import argparse

from layout_files import PHYSICAL, CannotRead, core_box, fail, lef_sizes, netlist_masters, read_def

parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--synth", required=True, help="synthesised netlist")
parser.add_argument("--stage", nargs="+", required=True, help="NAME=DEF, the first one giving the outline")
parser.add_argument("--start-pct", type=float, default=63.0)
parser.add_argument("--tolerance-pct", type=float, default=3.0)
parser.add_argument("--aspect", type=float, default=2.0)
arguments = parser.parse_args()

try:
    sizes = lef_sizes(arguments.lef)
    stages = []
    for entry in arguments.stage:
        name, _, path = entry.partition("=")
        layout = read_def(path)
        stages.append((name, layout, core_box(layout, sizes)))
    synthesised = netlist_masters(arguments.synth, sizes)
except CannotRead as error:
    fail(str(error))


def area(masters):
    return sum(sizes[master][0] * sizes[master][1] for master in masters if not PHYSICAL.match(master))


faults = []
_, first, core = stages[0]
core_area = (core[2] - core[0]) * (core[3] - core[1])
die = first["die"]
width, height = die[2] - die[0], die[3] - die[1]
if abs(width / height - arguments.aspect) > 0.02 * arguments.aspect:
    faults.append(f"the outline is {width:.2f} x {height:.2f} um, not {arguments.aspect:g}:1")

# start: the synthesised netlist in the outline
start = 100.0 * area(synthesised) / core_area
print(f"{'stage':8s} {'cells':>8s} {'area um2':>10s} {'util %':>7s}")
print(f"{'synth':8s} {len(synthesised):8d} {area(synthesised):10.1f} {start:7.1f}")
if abs(start - arguments.start_pct) > arguments.tolerance_pct:
    faults.append(f"start utilisation is {start:.1f}%, not within {arguments.tolerance_pct:g} points of {arguments.start_pct:g}%")

# each stage, with taps and macros, against the same outline
for name, layout, box in stages:
    masters = [master for _, master in layout["components"]]
    unknown = sorted(set(masters) - sizes.keys())
    if unknown:
        faults.append(f"{name}: unknown cells {', '.join(unknown[:3])}")
        continue
    used = area(masters) + sum(sizes[master][0] * sizes[master][1] for master in masters if master.startswith("TAPCELL"))
    print(f"{name:8s} {len(masters):8d} {used:10.1f} {100.0 * used / core_area:7.1f}")
    if layout["die"] != die or box != core:
        faults.append(f"{name}: the outline or core differs from {stages[0][0]}'s")

print(f"outline {width:.2f} x {height:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
for text in faults:
    print(f"FAIL: {text}")
if faults:
    raise SystemExit(1)
print("PASS: utilisation of the outline")
