# ============================================================================
# frozen_except.py  The [frozen] except list from the patch record
# ============================================================================
# Usage: frozen_except.py --cells patch_cells.txt --toml signoff/csu.toml
#        [--write]
# The list holds the start cells that the patch removed, the registers it
# added to the clock tree, and the pins whose place or west neighbour on the
# south edge it changed. Without --write it fails if the list in the TOML
# file differs from the record; with --write it rewrites the list there.

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--cells", required=True)
parser.add_argument("--toml", required=True)
parser.add_argument("--write", action="store_true")
arguments = parser.parse_args()

BEGIN = "# except list: written by flow/frozen_except.py from the patch record\n"
END = "# end of except list\n"

removed = []
added_registers = []
pins = []
for line in open(arguments.cells):
    fields = line.split()
    if not fields:
        continue
    name = fields[1].replace("\\", "")
    if fields[0] == "removed":
        removed.append(name)
    elif fields[0] == "added" and fields[2].startswith("SDFH"):
        added_registers.append(name)
    elif fields[0] == "pin":
        pins.append(name)
if not removed and not added_registers:
    raise SystemExit(f"frozen_except: {arguments.cells} lists no removed cell and no added register")

names = sorted(removed) + sorted(added_registers) + sorted(pins)
block = BEGIN + "except = [\n" + "".join(f'    "{name}",\n' for name in names) + "]\n" + END

text = open(arguments.toml).read()
match = re.search(re.escape(BEGIN) + r".*?" + re.escape(END), text, re.S)
if match is None:
    raise SystemExit(f"frozen_except: {arguments.toml} has no except list between its markers")
if arguments.write:
    open(arguments.toml, "w").write(text[:match.start()] + block + text[match.end():])
    print(f"frozen_except: {len(removed)} removed cells, {len(added_registers)} added registers "
          f"and {len(pins)} pins written")
elif match.group(0) != block:
    raise SystemExit(f"FAIL: the [frozen] except list of {arguments.toml} differs from {arguments.cells}; "
                     f"run flow/frozen_except.py --write")
else:
    print(f"PASS: the [frozen] except list names the {len(removed)} removed cells, "
          f"{len(added_registers)} added registers and {len(pins)} changed pins of the patch")
