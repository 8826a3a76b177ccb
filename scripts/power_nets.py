# ===========================================================================
# power_nets.py  The nets that take the most power in named rows, by load
# ===========================================================================
#
# Reads the NET lines that power_groups.tcl writes when CHECK_NET_ROWS is
# set: one line a cell output with the cell's power (W) and the net's toggles
# per clk cycle, capacitance (fF), pin box half perimeter (um) and pin count.
# For each row it lists the cells with the most power at the first load
# given, with their figures at every load, and the power summed over the
# buses that the nets belong to (the net name less its bit index).

import argparse
import collections
import re

from layout_files import fail

parser = argparse.ArgumentParser()
parser.add_argument("--rows", required=True, help="row names joined by ';'")
parser.add_argument("--count", type=int, default=25)
parser.add_argument("--output", required=True)
parser.add_argument("runs", nargs="+", help="LOAD=SESSION_LOG")
arguments = parser.parse_args()

rows = [row for row in arguments.rows.split(";") if row]
if not rows:
    fail("no row named")

NET = re.compile(r"^NET ([^\t]+)\t([^\t]+)\t([^\t]+)\t(\S+)\t(\S+)\t(\S+)\t(\S+)\t([^\t]+)\t(\S+)\t(\S+)\t(\S+)\t(\d+)$")

loads = []
cells = {}          # load -> instance -> record
for run in arguments.runs:
    load, _, path = run.partition("=")
    if not path:
        fail(f"the run '{run}' is not LOAD=SESSION_LOG")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{load}: cannot read {path}: {error}")
    failures = [line for line in lines if line.startswith("FAIL")]
    if failures:
        fail(f"{load}: the session failed: {failures[0]} ({path})")
    if "POWER end" not in lines:
        fail(f"{load}: {path} has no end of report; the session stopped early")
    loads.append(load)
    cells[load] = {}
    for line in lines:
        if not line.startswith("NET "):
            continue
        match = NET.match(line)
        if not match:
            fail(f"{load}: a NET line that cannot be read in {path}: {line}")
        row, inst, master = match[1], match[2], match[3]
        power = [1000.0 * float(value) for value in match.groups()[3:7]]
        net = match[8]
        toggles, capacitance, length, pins = float(match[9]), float(match[10]), float(match[11]), int(match[12])
        record = cells[load].setdefault(inst, {"row": row, "master": master, "power": power, "nets": []})
        record["nets"].append((net, toggles, capacitance, length, pins))
    for row in rows:
        if not any(record["row"] == row for record in cells[load].values()):
            fail(f"{load}: {path} has no cell of the row '{row}'")

first = loads[0]
for load in loads[1:]:
    if set(cells[load]) != set(cells[first]):
        fail(f"the cells of {load} differ from those of {first}; the sessions read different layouts")


def bus_of(net):
    return re.sub(r"\[\d+\]$", "", net.replace("\\", ""))


out = []
out.append("Power of single cells by row (mW at TT), from the sign-off power runs' activity")
out.append(f"Loads: {', '.join(loads)}; cells ordered by total power at {first}")
out.append("toggles: output transitions per clk cycle; cap: net capacitance in fF; wire: half perimeter of the pins' box in um")
for row in rows:
    members = [inst for inst, record in cells[first].items() if record["row"] == row]
    totals = {load: [sum(cells[load][inst]["power"][k] for inst in members) for k in range(4)] for load in loads}
    out.append("")
    out.append(f"== {row}: {len(members)} cells")
    for load in loads:
        internal, switching, leakage, total = totals[load]
        out.append(f"   {load:<10} internal {internal:8.3f}  switching {switching:8.3f}  leakage {leakage:7.3f}  total {total:8.3f}")
    ordered = sorted(members, key=lambda inst: -cells[first][inst]["power"][3])
    header = f"   {'cell':<44} {'master':<22} {'net':<44} {'cap':>7} {'wire':>7} {'pins':>4}"
    header += "".join(f" {'tgl ' + load[:6]:>11} {'mW ' + load[:6]:>10}" for load in loads)
    out.append(header)
    for inst in ordered[:arguments.count]:
        record = cells[first][inst]
        net, _, capacitance, length, pins = record["nets"][0]
        line = f"   {inst[-44:]:<44} {record['master'][:22]:<22} {net[-44:]:<44} {capacitance:7.2f} {length:7.1f} {pins:4d}"
        for load in loads:
            toggles = cells[load][inst]["nets"][0][1]
            line += f" {toggles:11.4f} {cells[load][inst]['power'][3]:10.5f}"
        out.append(line)
    buses = collections.defaultdict(lambda: {load: 0.0 for load in loads})
    bus_cells = collections.Counter()
    bus_toggles = collections.defaultdict(lambda: {load: 0.0 for load in loads})
    bus_wire = collections.Counter()
    for inst in members:
        bus = bus_of(cells[first][inst]["nets"][0][0])
        bus_cells[bus] += 1
        bus_wire[bus] += cells[first][inst]["nets"][0][3]
        for load in loads:
            buses[bus][load] += cells[load][inst]["power"][3]
            bus_toggles[bus][load] += cells[load][inst]["nets"][0][1]
    out.append("")
    out.append(f"   buses of {row}, by total power at {first}")
    header = f"   {'bus (net name less bit index)':<60} {'cells':>6} {'wire':>9}"
    header += "".join(f" {'tgl ' + load[:6]:>11} {'mW ' + load[:6]:>10}" for load in loads)
    out.append(header)
    for bus in sorted(buses, key=lambda bus: -buses[bus][first])[:arguments.count]:
        line = f"   {bus[-60:]:<60} {bus_cells[bus]:6d} {bus_wire[bus]:9.1f}"
        for load in loads:
            line += f" {bus_toggles[bus][load]:11.3f} {buses[bus][load]:10.4f}"
        out.append(line)

text = "\n".join(out) + "\n"
open(arguments.output, "w").write(text)
print(text, end="")
