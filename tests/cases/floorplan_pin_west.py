#!/usr/bin/env python3
"""Bad input for the floorplan checks of both levels: a copy of a level's placement DEF with one
signal pin moved from its edge to the die's west edge and from its layer to M5. The lane's check must
fail on pin_sides and pin_layers; so must the top's for a pin that belongs on the east edge.

    python3 tests/cases/floorplan_pin_west.py in_load LANE/place.def build/checks2/bad/lane_pin_west.def
    make check2-floorplan-lane CHECK2_LANE_PLACED=build/checks2/bad/lane_pin_west.def
"""
import re
import sys
from pathlib import Path

pin, source, target = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
text = source.read_text()
pattern = re.compile(rf"(^\s*- {re.escape(pin)} \+ NET .*?\+ LAYER )(\w+)( \( -?\d+ -?\d+ \) \( (\d+) -?\d+ \)\s*\+ (?:FIXED|PLACED) \( )(\d+)( -?\d+ \))",
                     re.M | re.S)
found = pattern.search(text)
if not found:
    sys.exit(f"no pin {pin} in {source}")
half = found.group(4)
text = text[:found.start()] + found.group(1) + "M5" + found.group(3) + half + found.group(6) + text[found.end():]
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
print(f"{pin} moved from x {found.group(5)} on {found.group(2)} to x {half} on M5: {target}")
