#!/usr/bin/env python3
"""Passes a check's report when every FAIL item in it is listed in signoff/pending as CHECK-ITEM."""
import re
import sys
from pathlib import Path

report, check = Path(sys.argv[1]), sys.argv[2]
pending = Path(sys.argv[3] if len(sys.argv) > 3 else "signoff/pending")
keys = {line.split()[0] for line in pending.read_text().splitlines() if line.strip() and not line.startswith("#")}
text = report.read_text() if report.exists() else ""
items = re.findall(r"^(PASS|FAIL)\s+(\w+):", text, re.M)
if not items:
    sys.exit(f"CHECK {check} FAIL no items in {report}")
unlisted = [name for verdict, name in items if verdict == "FAIL" and f"{check}-{name}" not in keys]
listed = [name for verdict, name in items if verdict == "FAIL" and f"{check}-{name}" in keys]
for name in listed:
    print(f"{check}: {name} fails and is listed as pending")
if unlisted:
    print(f"CHECK {check} FAIL {' '.join(unlisted)}")
    sys.exit(1)
print(f"CHECK {check} PASS ({len(items) - len(listed)} of {len(items)} items pass)")
