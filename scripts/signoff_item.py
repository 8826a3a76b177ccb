# ===========================================================================
# signoff_item.py  One check of a sign-off report, with its figures
# ===========================================================================

import argparse
import json

from layout_files import fail

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("check")
arguments = parser.parse_args()

try:
    report = json.load(open(arguments.report))
except (OSError, ValueError) as error:
    fail(f"cannot read {arguments.report}: {error}")
check = report.get("checks", {}).get(arguments.check)
if check is None:
    fail(f"{arguments.report} has no check {arguments.check}")
for name, value in sorted(check.get("figures", {}).items()):
    print(f"{name:24s} {value}")
for item in check.get("items", []):
    print(f"{item['status']:5s} {item['name']}: {item.get('text', '')}")
if check.get("status") != "pass":
    fail(f"{arguments.check} is {check.get('status')}")
print(f"PASS: {arguments.check}")
