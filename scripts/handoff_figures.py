# ===========================================================================
# handoff_figures.py  Layout figures of the integration notes
# ===========================================================================

import argparse
import hashlib
import json
import re
import subprocess

from layout_files import fail

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--layout", required=True, help="routed database, named by its hash")
parser.add_argument("--ports", nargs=3, required=True, metavar="CORNER=FILE")
parser.add_argument("--views-log", required=True, help="output of make check-views")
parser.add_argument("--power", required=True, help="hand-off power report")
parser.add_argument("--ir", required=True, help="report.json of the sign-off IR run")
parser.add_argument("--scan-log", required=True, help="output of the floorplan check, which traces the chains on the layout")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

figures = []


def put(key, value, source):
    figures.append((key, value, source))


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

digest = hashlib.sha256()
with open(arguments.layout, "rb") as channel:
    for block in iter(lambda: channel.read(1 << 20), b""):
        digest.update(block)
try:
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True, check=True).stdout.strip()
except (OSError, subprocess.CalledProcessError):
    commit = "outside a git checkout"
put("layout.sha256", digest.hexdigest()[:16], arguments.layout)
put("figures.commit", commit, "git")

# ----------------------------------------------------------------------------
# Outline, pins and supply straps
# ----------------------------------------------------------------------------

lef = read(arguments.lef)
macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", lef, re.M | re.S)
size = macro and re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2), re.M)
if not size:
    fail(f"{arguments.lef}: no macro size")
width, height = float(size.group(1)), float(size.group(2))
put("outline.um", f"{width:g} x {height:g}", arguments.lef)
put("outline.um2", f"{width * height:.0f}", arguments.lef)

edges = {}
supplies = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(2), re.M | re.S):
    use = re.search(r"USE\s+(\w+)", body)
    layers = re.findall(r"LAYER\s+(\w+)\s*;((?:\s*RECT[^;]*;)+)", body)
    if not layers:
        fail(f"{arguments.lef}: pin {name} has no shape")
    if use and use.group(1) in ("POWER", "GROUND"):
        for layer, rects in layers:
            boxes = [tuple(map(float, box)) for box in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", rects)]
            supplies.setdefault((name, layer), []).extend(boxes)
        continue
    layer, rects = layers[0]
    x0, y0, x1, y1 = map(float, re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", rects).groups())
    if y0 <= 0.001:
        edge = "south"
    elif x0 <= 0.001:
        edge = "west"
    elif x1 >= width - 0.001:
        edge = "east"
    elif y1 >= height - 0.001:
        edge = "north"
    else:
        fail(f"{arguments.lef}: pin {name} is not on an edge")
    edges.setdefault((edge, layer), []).append(name)
for (edge, layer), names in sorted(edges.items()):
    put(f"pins.{edge}.{layer}", len(names), arguments.lef)
for (name, layer), boxes in sorted(supplies.items()):
    widths = sorted({round(min(x1 - x0, y1 - y0), 3) for x0, y0, x1, y1 in boxes})
    starts = sorted(x0 for x0, _, _, _ in boxes)
    pitch = min((b - a for a, b in zip(starts, starts[1:])), default=0.0)
    put(f"supply.{name}.{layer}", f"{len(boxes)} straps, {'/'.join(map(str, widths))} um wide, "
        f"{pitch:.2f} um apart", arguments.lef)

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Insertion delay counts from the clock pin ("pin_arrival"). Sign-off and the
# hand-off SDCs put the specification's driver on the clock ports too, which
# adds its delay into the pin's load ("arrival").
for entry in arguments.ports:
    corner, _, path = entry.partition("=")
    text = read(path)
    found = {}
    for kind in ("arrival", "pin_arrival"):
        for clock, mean, early, late in re.findall(
                rf"^{kind}\s+(\S+)\s+mean\s+(\S+)\s+early\s+(\S+)\s+late\s+(\S+)", text, re.M):
            found.setdefault(clock, {})[kind] = (mean, early, late)
    if not found:
        fail(f"{path}: no clock arrival")
    for clock, kinds in sorted(found.items()):
        if set(kinds) != {"arrival", "pin_arrival"}:
            fail(f"{path}: {clock} lacks the arrival with the driver or from the pin")
        mean, early, late = kinds["pin_arrival"]
        put(f"clock.{clock}.{corner}.mean_ps", mean, path)
        put(f"clock.{clock}.{corner}.reference_ps", f"{early} to {late}", path)
        driven_mean, driven_early, driven_late = kinds["arrival"]
        put(f"clock.{clock}.{corner}.driver_ps", f"{float(driven_mean) - float(mean):.2f}", path)
        put(f"clock.{clock}.{corner}.signoff_reference_ps", f"{driven_early} to {driven_late}", path)

# ----------------------------------------------------------------------------
# Arcs against the port budgets
# ----------------------------------------------------------------------------

views = read(arguments.views_log)
if not re.search(r"^PASS: hand-off views agree", views, re.M):
    fail(f"{arguments.views_log}: check-views did not pass")
rows = re.findall(r"^(\S+_\*)\s+(SS|FF)\s+(setup|hold|late output|early output)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$",
                  views, re.M)
if not rows:
    fail(f"{arguments.views_log}: no arc margins")
for group, corner, kind, port, value, arrival, margin in rows:
    put(f"arc.{group[:-2]}.{corner.lower()}.{kind.replace(' ', '_')}", f"{margin} ps ({port})",
        arguments.views_log)

# ----------------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------------

power = read(arguments.power)
rows = re.findall(r"^(workload|idle|halfrate)\s+([\d.]+)\s+([\d.]+)\s+(\d+)/(\d+)\s+([\d.]+)\s+([\d.]+)"
                  r"\s+([\d.]+)\s+([\d.]+)$", power, re.M)
if len(rows) != 3:
    fail(f"{arguments.power}: the three loads are not all there")
for load, start, end, active, count, cells, macros, total, counted in rows:
    put(f"power.{load}.window_ns", f"{start} to {end}", arguments.power)
    put(f"power.{load}.active_srams", f"{active} of {count}", arguments.power)
    put(f"power.{load}.cells_mw", cells, arguments.power)
    put(f"power.{load}.srams_mw", macros, arguments.power)
    put(f"power.{load}.signoff_mw", total, arguments.power)
    put(f"power.{load}.counted_mw", counted, arguments.power)
for label, pattern in (("idle_cells_pct", r"^idle cells\s+([\d.]+)%"),
                       ("halfrate_counted_pct", r"^half rate\s+([\d.]+)% of full load's counted"),
                       ("halfrate_signoff_pct", r"^half rate\s+([\d.]+)% of full load's sign-off")):
    found = re.search(pattern, power, re.M)
    if not found:
        fail(f"{arguments.power}: no {label}")
    put(f"power.{label}", found.group(1), arguments.power)

try:
    report = json.load(open(arguments.ir))
except (OSError, ValueError) as error:
    fail(f"cannot read {arguments.ir}: {error}")
ir = report.get("checks", {}).get("ir", {})
items = [item for item in ir.get("items", []) if item.get("text")]
if ir.get("status") != "pass" or not (ir.get("figures") or items):
    fail(f"{arguments.ir}: the IR check did not pass, or gives no figure")
for key, value in sorted(ir.get("figures", {}).items()):
    put(f"ir.{key}", f"{value['value']:.4g}" if isinstance(value, dict) else value, arguments.ir)
for item in items:
    put(f"ir.{item['name']}", item["text"], arguments.ir)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

chains = re.findall(r"^chain\s+(\d+)\s+(\d+) flops", read(arguments.scan_log), re.M)
if not chains:
    fail(f"{arguments.scan_log}: no scan chain")
lengths = {int(chain): int(count) for chain, count in chains}
for chain, count in sorted(lengths.items()):
    put(f"scan.chain_{chain}.flops", count, arguments.scan_log)
put("scan.chains", len(lengths), arguments.scan_log)
put("scan.flops", sum(lengths.values()), arguments.scan_log)
put("scan.longest", max(lengths.values()), arguments.scan_log)

with open(arguments.output, "w") as channel:
    channel.write("# Layout figures of doc/integration.rst, written by make handoff-figures\n")
    width = max(len(key) for key, _, _ in figures)
    for key, value, source in figures:
        channel.write(f"{key:{width}s}  {value}\n")
    channel.write("\n# Sources\n")
    for source in dict.fromkeys(source for _, _, source in figures):
        channel.write(f"#   {source}\n")
print(f"{arguments.output}: {len(figures)} figures")
