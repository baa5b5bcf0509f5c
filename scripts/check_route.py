#!/usr/bin/env python3
"""Landing gate on the routed layout: router violations, unrouted nets and negative slack, unless signoff/pending lists them."""
import re
import sys
from pathlib import Path

reports = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/reports")
pending_file = Path(sys.argv[2] if len(sys.argv) > 2 else "signoff/pending")
pending = [line.split()[0] for line in pending_file.read_text().splitlines()
           if line.strip() and not line.startswith("#")] if pending_file.exists() else []


def listed(check):
    return any(re.fullmatch(key.replace("*", ".*"), f"iowaite_ime:{check}") or key.startswith(f"iowaite_ime:{check}:")
               for key in pending)


summary = (reports / "route_summary.txt").read_text()
timing = (reports / "route_timing.txt").read_text()
figures = dict(re.findall(r"^(router violations|fully routed|antenna violations) (\d+)", summary, re.M))
if len(figures) != 3:
    sys.exit(f"CHECK route FAIL unreadable {reports / 'route_summary.txt'}")
slacks = re.findall(r"^(SS|FF)\s+(max|min) worst\s+(-?[\d.]+) ps", timing, re.M)
if len(slacks) < 2:
    sys.exit(f"CHECK route FAIL unreadable {reports / 'route_timing.txt'}")

failures = []
if int(figures["fully routed"]) != 1:
    failures.append("nets left unrouted")
if int(figures["router violations"]) > 0 and not listed("routing"):
    failures.append(f"{figures['router violations']} router violations")
if int(figures["antenna violations"]) > 0 and not listed("antenna"):
    failures.append(f"{figures['antenna violations']} antenna violations")
worst = {}
for corner, kind, value in slacks:
    worst[kind] = min(worst.get(kind, 1e9), float(value))
    if float(value) < 0 and not listed("slack"):
        failures.append(f"{kind} slack {value} ps at {corner}")

print(f"route: violations {figures['router violations']}, setup {worst['max']} ps, hold {worst['min']} ps")
if failures:
    print("CHECK route FAIL " + "; ".join(failures))
    sys.exit(1)
print("CHECK route PASS")
