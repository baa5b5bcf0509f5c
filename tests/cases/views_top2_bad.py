#!/usr/bin/env python3
"""Bad input for check2-views, made from the good views of the two-lane top and of the lane. Every
other view is linked from the good sets. The faults, and the items that must fail on them and on
nothing else:

- fe_req_ready dropped from the top's abstract: lef/pins, netlist/ports
- the east outputs' clock-to-output arcs 10% slower in the top's TT model: timing/TT/east/output/setup
  and timing/TT/east/output/hold
- the mirrored lane one lane width to the west in the top's GDS: gds/ime_aes_lane
- the lane's clock-tree paths 100 ps longer in its TT model, so that its registers are the top's
  latest sinks, which the top's model does not show: timing/TT/core_clk/insertion

    python3 tests/cases/views_top2_bad.py build/top2/views build/lane/views build/checks2/views_top2_bad
    make check2-views CHECK2_VIEWS_DIR=build/checks2/views_top2_bad/top CHECK2_LANE_VIEWS=build/checks2/views_top2_bad/lane
"""
import re
import sys
from pathlib import Path

import klayout.db as kdb

TOP = "iowaite_ime_2lane"
LANE = "ime_aes_lane"
DROPPED_PIN = "fe_req_ready"
ARC_SCALE = 1.1
TREE_RAISE_PS = 100.0

good_top, good_lane, bad = Path(sys.argv[1]).resolve(), Path(sys.argv[2]).resolve(), Path(sys.argv[3])
bad_top, bad_lane = bad / "top", bad / "lane"
changed = {bad_top: {f"{TOP}.lef", f"{TOP}_TT.lib", f"{TOP}.gds"}, bad_lane: {f"{LANE}_TT.lib"}}
for good, folder in ((good_top, bad_top), (good_lane, bad_lane)):
    folder.mkdir(parents=True, exist_ok=True)
    for view in good.iterdir():
        link = folder / view.name
        if view.name not in changed[folder] and not link.exists():
            link.symlink_to(view)

# Abstract without one pin
text = (good_top / f"{TOP}.lef").read_text()
pin = re.search(rf"^  PIN {re.escape(DROPPED_PIN)}\n.*?^  END {re.escape(DROPPED_PIN)}\n", text, re.M | re.S)
(bad_top / f"{TOP}.lef").write_text(text.replace(pin.group(0), ""))
print(f"{DROPPED_PIN} dropped from the abstract")


# The cell_rise and cell_fall tables of the timing groups that the filters take, changed number by
# number; transitions and checks stay as they are
def edit_tables(text, take_pin, take_group, change):
    lines = text.split("\n")
    pin = group = None
    inside = False
    edited = 0
    for at, line in enumerate(lines):
        found = re.match(r'^    pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
        if re.match(r"^\s*timing\(\) \{", line):
            group = None
        found = re.match(r"^\s*timing_type : (\w+);", line)
        if found:
            group = found.group(1)
        if re.match(r"^\s*cell_(rise|fall)\(", line):
            inside = group is not None and take_pin(pin) and take_group(group)
            edited += inside
            continue
        numbers = re.match(r'^(\s*(?:values\()?")([^"]*)(".*)$', line)
        if inside and numbers:
            values = [change(float(value)) for value in numbers.group(2).split(",")]
            lines[at] = numbers.group(1) + ",".join(f"{value:.2f}" for value in values) + numbers.group(3)
        elif line.strip() == "}":
            inside = False
    return "\n".join(lines), edited


# TT model of the top with slower east outputs
text = (good_top / f"{TOP}_TT.lib").read_text()
outputs = set(re.findall(r'pin\("(sched_[^"]+)"\) \{\s*direction : output;', text))
text, edited = edit_tables(text, lambda pin: pin in outputs, lambda group: group in ("rising_edge", "falling_edge"),
                           lambda value: value * ARC_SCALE)
(bad_top / f"{TOP}_TT.lib").write_text(text)
print(f"{edited} clock-to-output tables of {len(outputs)} east outputs scaled by {ARC_SCALE} in {TOP}_TT.lib")

# TT model of the lane with longer clock-tree paths
text, edited = edit_tables((good_lane / f"{LANE}_TT.lib").read_text(), lambda pin: pin == "clk",
                           lambda group: group.endswith("_clock_tree_path"), lambda value: value + TREE_RAISE_PS)
if edited != 4:
    sys.exit(f"{edited} clock-tree tables found in {LANE}_TT.lib, 4 expected")
(bad_lane / f"{LANE}_TT.lib").write_text(text)
print(f"clock-tree paths of {LANE} raised by {TREE_RAISE_PS:.0f} ps in {LANE}_TT.lib")

# GDS with the mirrored lane shifted west by its width
layout = kdb.Layout()
layout.read(str(good_top / f"{TOP}.gds"))
top = layout.top_cell()
lane = layout.cell(LANE)
for instance in top.each_inst():
    if instance.cell_index == lane.cell_index() and instance.dtrans.is_mirror():
        width = lane.dbbox().width()
        instance.transform(kdb.DTrans(-width, 0))
        print(f"mirrored lane moved from x {instance.dbbox().left + width:.3f} to {instance.dbbox().left:.3f} um")
layout.write(str(bad_top / f"{TOP}.gds"))
