# ============================================================================
# patch_picture.py  Map of the patch's cells on the routed block
# ============================================================================
# Usage: patch_picture.py DEF patch_cells.txt OUTPUT.svg
# Draws the die, the SRAM macros and each added cell of the patch (new
# registers in red, logic in blue), from the DEF and the patch record.

import re
import sys

def_path, cells_path, output = sys.argv[1:4]
text = open(def_path).read()
unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / unit for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
SIZES = {"fakeram7_64x256": (33.25, 46.8), "fakeregfile_64x64": (8.36, 28.0)}
macros = []
for master, x, y, orientation in re.findall(r"- \S+ (fake\w+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text):
    width, depth = SIZES[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, depth = depth, width
    macros.append((float(x) / unit, float(y) / unit, width, depth))
if not macros:
    raise SystemExit(f"patch_picture: no SRAM macros in {def_path}")

added = []
for line in open(cells_path):
    fields = line.split()
    if fields and fields[0] == "added":
        added.append((fields[2].startswith("SDFH"), float(fields[3]), float(fields[4])))
if not added:
    raise SystemExit(f"patch_picture: no added cells in {cells_path}")

scale = 1600.0 / (die[2] - die[0])
height = (die[3] - die[1]) * scale


def point(x, y):
    return (x - die[0]) * scale, height - (y - die[1]) * scale


shapes = [f'<rect x="0" y="0" width="1600" height="{height:.0f}" fill="white" stroke="black" stroke-width="2"/>']
for x, y, width, depth in macros:
    left, top = point(x, y + depth)
    shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{width * scale:.1f}" height="{depth * scale:.1f}" '
                  f'fill="#dddddd" stroke="#888888"/>')
for register, x, y in added:
    cx, cy = point(x, y)
    colour = "#d62728" if register else "#1f77b4"
    shapes.append(f'<circle cx="{cx:.1f}" cy="{cy:.1f}" r="6" fill="{colour}" fill-opacity="0.8"/>')
with open(output, "w") as handle:
    handle.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="1600" height="{height:.0f}">\n')
    handle.write("\n".join(shapes))
    handle.write("\n</svg>\n")
print(f"patch_picture: {len(added)} cells, {sum(1 for entry in added if entry[0])} of them registers")
