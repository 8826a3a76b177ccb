# ===========================================================================
# hold_split.py  Sign-off's worst hold slack by kind of endpoint
# ===========================================================================

import argparse
import re
from pathlib import Path

from layout_files import fail

parser = argparse.ArgumentParser()
parser.add_argument("--macro", default=r"\.u_macro/", help="pattern of an SRAM input pin")
parser.add_argument("--check", default="min", choices=["min", "max"])
parser.add_argument("tables", nargs="+", help="MODE/CORNER=sign-off's sta.tsv")
arguments = parser.parse_args()

macro = re.compile(arguments.macro)
kinds = ["SRAM input pins", "flop data pins (D)", "flop scan pins (SI)", "clock-gate enables", "ports", "other pins"]


def kind_of(endpoint):
    if macro.search(endpoint):
        return kinds[0]
    if "/" not in endpoint:
        return kinds[4]
    pin = endpoint.rsplit("/", 1)[1]
    return {"D": kinds[1], "SI": kinds[2], "ENA": kinds[3], "SE": kinds[3]}.get(pin, kinds[5])


print(f"worst {'hold' if arguments.check == 'min' else 'setup'} slack by endpoint kind, ps")
for table in arguments.tables:
    name, _, path = table.partition("=")
    if not path:
        fail(f"the table '{table}' is not MODE/CORNER=PATH")
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"{name}: cannot read {path}: {error}")
    worst = {}
    count = 0
    for line in lines:
        fields = line.split("\t")
        if fields[:2] != ["slack", arguments.check]:
            continue
        if len(fields) < 6:
            fail(f"{name}: a slack line that cannot be read in {path}: {line}")
        try:
            slack = 1000.0 * float(fields[4])
        except ValueError:
            fail(f"{name}: a slack that is not a number in {path}: {line}")
        kind = kind_of(fields[5])
        count += 1
        if kind not in worst or slack < worst[kind][0]:
            worst[kind] = (slack, fields[5])
    if count == 0:
        fail(f"{name}: no {arguments.check} slack lines in {path}")
    for kind in kinds:
        if kind in worst:
            slack, endpoint = worst[kind]
            print(f"{name:10s} {kind:22s} {slack:+8.2f}  {endpoint}")
