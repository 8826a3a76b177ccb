# ===========================================================================
# check_vt_mix.py  Threshold-voltage mix of the standard cells
# ===========================================================================

import argparse
import re
from collections import Counter

from layout_files import PHYSICAL, CannotRead, fail, read_def

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--max-slvt-pct", type=float, default=25.0)
arguments = parser.parse_args()

try:
    components = read_def(arguments.layout)["components"]
except CannotRead as error:
    fail(str(error))

flavours = Counter()
for _, master in components:
    if PHYSICAL.match(master):
        continue
    found = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
    if found:
        flavours[{"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}[found[1]]] += 1
    elif not master.startswith("fake"):
        fail(f"cell {master} has no threshold flavour in its name")

total = sum(flavours.values())
if total == 0:
    fail("the layout has no standard cells")
for name in ("RVT", "LVT", "SLVT", "SRAM"):
    print(f"{name:5s} {flavours[name]:8d} {100.0 * flavours[name] / total:6.1f}%")
share = 100.0 * flavours["SLVT"] / total
if share > arguments.max_slvt_pct:
    fail(f"SLVT cells are {share:.1f}% of {total}, over {arguments.max_slvt_pct:g}%")
print(f"PASS: SLVT cells are {share:.1f}% of {total}")
