#!/usr/bin/env python3
"""Landing gate on the routed layout: router violations, unrouted nets and negative slack, unless signoff/pending lists them."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="?", default="build/flow/reports")
parser.add_argument("pending", nargs="?", default="signoff/pending")
parser.add_argument("--stage", default="route", help="stage whose reports are judged: route or eco")
parser.add_argument("--modes", nargs="*", default=[], help="modes timed in reports of their own (STAGE_timing_MODE.txt)")
parser.add_argument("--level", default="iowaite_ime", help="the level whose pending rows count")
args = parser.parse_args()

reports = Path(args.reports)
pending_file = Path(args.pending)
pending = [line.split()[0] for line in pending_file.read_text().splitlines()
           if line.strip() and not line.startswith("#")] if pending_file.exists() else []


def listed(check):
    return any(re.fullmatch(key.replace("*", ".*"), f"{args.level}:{check}") or key.startswith(f"{args.level}:{check}:")
               for key in pending)


summary_file = reports / f"{args.stage}_summary.txt"
summary = summary_file.read_text() if summary_file.exists() else ""
figures = dict(re.findall(r"^(router violations|fully routed|antenna violations) (\d+)", summary, re.M))
if len(figures) != 3:
    sys.exit(f"CHECK route FAIL unreadable {summary_file}")

timing_files = {mode: reports / f"{args.stage}_timing_{mode}.txt" for mode in args.modes} \
    or {"": reports / f"{args.stage}_timing.txt"}
failures = []
worst = {}
for mode, path in timing_files.items():
    text = path.read_text() if path.exists() else ""
    slacks = re.findall(r"^(SS|TT|FF)\s+(max|min) worst\s+(-?[\d.]+) ps", text, re.M)
    if {kind for _, kind, _ in slacks} != {"max", "min"}:
        sys.exit(f"CHECK route FAIL unreadable {path}")
    for corner, kind, value in slacks:
        worst[kind] = min(worst.get(kind, 1e9), float(value))
        if float(value) < 0 and not listed("slack"):
            failures.append(f"{kind} slack {value} ps at {' '.join(filter(None, (mode, corner)))}")

if int(figures["fully routed"]) != 1:
    failures.append("nets left unrouted")
if int(figures["router violations"]) > 0 and not listed("routing"):
    failures.append(f"{figures['router violations']} router violations")
if int(figures["antenna violations"]) > 0 and not listed("antenna"):
    failures.append(f"{figures['antenna violations']} antenna violations")

print(f"{args.stage}: violations {figures['router violations']}, setup {worst['max']} ps, hold {worst['min']} ps")
if failures:
    print("CHECK route FAIL " + "; ".join(failures))
    sys.exit(1)
print("CHECK route PASS")
