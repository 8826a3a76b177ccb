# ===========================================================================
# run_steps.py  Runs named steps in order and counts them
# ===========================================================================

import argparse
import re
import subprocess
import time
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--logs", required=True, help="folder for each step's log")
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--title", default="steps")
parser.add_argument("steps", nargs="+", help="NAME=COMMAND")
arguments = parser.parse_args()

logs = Path(arguments.logs)
logs.mkdir(parents=True, exist_ok=True)

# Own checks that miss stand in the pending list under keys without a colon.
open_keys = set()
if Path(arguments.pending).exists():
    for line in Path(arguments.pending).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#") and ":" not in words[0]:
            open_keys.add(words[0])

results = []
for step in arguments.steps:
    name, _, command = step.partition("=")
    log = logs / f"{name}.log"
    print(f"---- {name}: {command}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        code = subprocess.run(["bash", "-c", command], stdout=handle, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if re.match(r"(PASS|FAIL|SIGNOFF|OPEN)\b", line)]
    if code == 0:
        status = "PASS"
    elif name in open_keys:
        status = "OPEN"
    else:
        status = "FAIL"
    results.append((name, status, seconds))
    for line in (verdicts or lines)[-12:] if status != "PASS" else verdicts[-3:]:
        print(f"     {line}")
    print(f"{status} {name} ({seconds:.0f} s, log {log})", flush=True)

print(f"==== {arguments.title}")
for name, status, seconds in results:
    print(f"{status:4s}  {name:20s} {seconds:7.0f} s")
opened = sum(1 for _, status, _ in results if status == "OPEN")
failed = sum(1 for _, status, _ in results if status == "FAIL")
if opened:
    print(f"{opened} step(s) missed and stand in {arguments.pending}; they count as passed below")
print(f"{len(results) - failed} passed, {failed} failed")
raise SystemExit(1 if failed else 0)
