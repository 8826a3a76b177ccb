# ===========================================================================
# check_scan_shift.py  Judges the shift simulation of every chain
# ===========================================================================

import argparse
import re

from layout_files import fail

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="output of scan_shift_tb")
parser.add_argument("--chains", required=True, help="chain lengths traced in the layout")
parser.add_argument("--count", type=int, default=16)
arguments = parser.parse_args()

try:
    traced = {int(chain): int(length) for chain, length in
              re.findall(r"^chain\s+(\d+)\s+(\d+) flops", open(arguments.chains).read(), re.M)}
    text = open(arguments.log).read()
except OSError as error:
    fail(str(error))
if sorted(traced) != list(range(arguments.count)):
    fail(f"{arguments.chains} lists chains {sorted(traced)}, not 0 to {arguments.count - 1}")

samples = re.findall(r"^SHIFT (\d+) ([01xz]{%d}) ([01xz]{%d})$" % (arguments.count, arguments.count), text, re.M)
if "SHIFT DONE" not in text or not samples:
    fail(f"the simulation did not run to its end: see {arguments.log}")
shifted = [entry[1] for entry in samples]
seen = [entry[2] for entry in samples]
cycles = len(samples)


def bit(word, chain):
    return word[arguments.count - 1 - chain]


# Scan out shows what went in a chain's length of edges earlier, inverted
# where the chain holds an odd number of inverting stages.
faults = []
for chain in range(arguments.count):
    length = traced[chain]
    if length == 0 or 2 * length > cycles:
        faults.append(f"chain {chain}: {length} flops traced, {cycles} cycles simulated")
        continue
    pairs = [(bit(shifted[cycle], chain), bit(seen[cycle + length - 1], chain)) for cycle in range(cycles - length + 1)]
    verdicts = []
    for inverted in (False, True):
        wrong = sum(1 for sent, got in pairs if got not in "01" or (sent != got) != inverted)
        verdicts.append(wrong)
    wrong = min(verdicts)
    polarity = "inverted" if verdicts[1] < verdicts[0] else "true"
    print(f"chain {chain:2d}  {length:5d} flops  {len(pairs):5d} bits compared  {wrong:5d} wrong  ({polarity})")
    if wrong:
        faults.append(f"chain {chain}: {wrong} of {len(pairs)} bits did not come out {length} cycles later")

for text in faults:
    print(f"FAIL: {text}")
if faults:
    raise SystemExit(1)
print(f"PASS: {arguments.count} chains shift their patterns through in {cycles} cycles")
