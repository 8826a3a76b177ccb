# ===========================================================================
# handoff_sdc.py  Stand-alone hand-off SDC of one mode
# ===========================================================================

import argparse
import hashlib
import os
import re
import subprocess

from layout_files import fail

parser = argparse.ArgumentParser()
parser.add_argument("--sdc", required=True, help="the mode's constraints")
parser.add_argument("--slow", required=True, help="ports_ss.txt of the views stage")
parser.add_argument("--fast", required=True, help="ports_ff.txt of the views stage")
parser.add_argument("--layout", required=True, help="the routed database the arrivals were measured on")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def arrivals(path):
    """{clock: {mean, early, late, reference}} of one corner's ports file."""
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        match = re.match(r"arrival\s+(\S+)\s+mean\s+(\S+)\s+early\s+(\S+)\s+late\s+(\S+)\s+reference\s+(\S+)$", line)
        if match:
            clock, mean, early, late, reference = match.groups()
            found[clock] = {"mean": float(mean), "early": float(early), "late": float(late),
                            "reference": reference}
    if not found:
        fail(f"{path} gives no clock arrival")
    return found


slow = arrivals(arguments.slow)
fast = arrivals(arguments.fast)
edges = {"core_edge": "clk", "register_edge": "clk_reg"}
for clock in edges.values():
    if clock not in slow or clock not in fast:
        fail(f"no arrival of {clock} at both corners")

digest = hashlib.sha256()
with open(arguments.layout, "rb") as channel:
    for block in iter(lambda: channel.read(1 << 20), b""):
        digest.update(block)
try:
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True, check=True).stdout.strip()
except (OSError, subprocess.CalledProcessError):
    commit = "outside a git checkout"

try:
    source = open(arguments.sdc).read()
except OSError as error:
    fail(f"cannot read {arguments.sdc}: {error}")
name = os.path.basename(arguments.output)
mode = "functional" if "func" in name else "scan-shift"

# ----------------------------------------------------------------------------
# Banner, clocks and mode
# ----------------------------------------------------------------------------

banner, _, body = source.partition("\n# Times are in ps")
if not body:
    fail(f"{arguments.sdc}: no 'Times are in ps' line below its banner")
rule = "# " + "=" * 76
header = [
    rule,
    f"# {name}  Hand-off constraints of the routed csu, {mode} mode",
    rule,
    f"# Written by scripts/handoff_sdc.py from {arguments.sdc} and the clock",
    f"# arrivals of the routed layout (database sha256 {digest.hexdigest()[:16]},",
    f"# flow commit {commit}). It reads no other file.",
    "#",
    "# Times are in ps",
]
text = "\n".join(header) + body

tree = re.compile(r"if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\s*\n"
                  r"\s*set_propagated_clock \[all_clocks\]\s*\n\}")
if not tree.search(text):
    fail(f"{arguments.sdc}: no set_propagated_clock behind the clock_tree_built test")
text = tree.sub("# The block's clock trees are built.\nset_propagated_clock [all_clocks]", text)

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

arrival_lines = re.compile(r"^source /opt/signoff/sdc\.tcl\n"
                           r"set core_edge\s+\[at_mean_arrival clk\]\n"
                           r"set register_edge\s+\[at_mean_arrival clk_reg\]\n", re.M)
if not arrival_lines.search(text):
    fail(f"{arguments.sdc}: the port budgets do not start from at_mean_arrival of clk and clk_reg")

table = ["# Sign-off counts each budget from the clock arrival at a reference",
         "# register near the mean arrival of its clock. The arrivals of that register",
         "# in this layout are written into the delays below: the SS late arrival",
         "# for -max, where setup binds, and the FF early arrival for -min, where",
         "# hold binds. An input delay is the budget plus the arrival, an output",
         "# delay the budget minus it. Setup is then timed as sign-off times it at",
         "# SS and hold as at FF, but for the credit that sign-off gives an output",
         "# path for the clock path that it shares with the reference register, so",
         "# outputs are timed some picoseconds tighter here. At another corner the",
         "# delays are those of the table below. Arrivals in ps:",
         "#",
         "#   clock      SS early   SS late   SS mean   FF early   FF late   FF mean"]
for clock in ("clk", "clk_reg"):
    table.append(f"#   {clock:8s} {slow[clock]['early']:9.2f} {slow[clock]['late']:9.2f} "
                 f"{slow[clock]['mean']:9.2f} {fast[clock]['early']:10.2f} {fast[clock]['late']:9.2f} "
                 f"{fast[clock]['mean']:9.2f}")
table.append("#")
for clock in ("clk", "clk_reg"):
    table.append(f"# {clock} reference: SS {slow[clock]['reference']}")
    table.append(f"# {' ' * len(clock)}            FF {fast[clock]['reference']}")
text = arrival_lines.sub("\n".join(table) + "\n", text)

delay = re.compile(r"^(set_input_delay|set_output_delay)(\s+)\{\*\}\$(core_edge|register_edge)"
                   r"(\s+)-(max|min)(\s+)(-?[\d.]+)(\s+)(.*)$", re.M)


def written(match):
    command, _, edge, _, side, _, budget, _, ports = match.groups()
    clock = edges[edge]
    arrival = slow[clock]["late"] if side == "max" else fast[clock]["early"]
    if command == "set_output_delay":
        arrival = slow[clock]["early"] if side == "max" else fast[clock]["late"]
        value = float(budget) - arrival
    else:
        value = float(budget) + arrival
    return f"{command:16s} -clock {clock:7s} -{side} {value:8.2f} {ports}"


text, count = delay.subn(written, text)
if count == 0:
    fail(f"{arguments.sdc}: no port delay counted from a clock arrival")

commands = re.sub(r"#.*", "", text)
for pattern, what in ((r"\bsource\b", "a source command"), (r"\bread_\w+", "a read command"),
                      (r"\b(open|exec|glob|load)\b", "a file command"), (r"::env", "an environment variable"),
                      (r"at_mean_arrival|mean_clock_arrival|_edge\b", "a clock-arrival reference")):
    found = re.search(pattern, commands)
    if found:
        line = commands[:found.start()].count("\n") + 1
        fail(f"{arguments.output}: {what} is left at line {line}")

with open(arguments.output, "w") as channel:
    channel.write(text)
print(f"{arguments.output}: {count} port delays from the arrivals at SS and FF")
