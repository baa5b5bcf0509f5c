#!/usr/bin/env python3
"""Bad input for check-views: the abstract with one west pin moved 1.08 um along the edge and an M8
obstruction over the outline. Every other view is linked from the good set, so the check must fail on
lef/pin_shapes and lef/top_layer and on nothing else.

    python3 tests/cases/views_lef_bad.py build/views build/views_bad
    make check-views VIEWS_CHECK_DIR=build/views_bad
"""
import re
import sys
from pathlib import Path

good, bad = Path(sys.argv[1]).resolve(), Path(sys.argv[2])
bad.mkdir(parents=True, exist_ok=True)
for view in good.iterdir():
    link = bad / view.name
    if view.name != "iowaite_ime.lef" and not link.exists():
        link.symlink_to(view)

text = (good / "iowaite_ime.lef").read_text()
pin = re.search(r"PIN fe_req_valid\n.*?END fe_req_valid\n", text, re.S)
rect = re.search(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin.group(0))
x0, y0, x1, y1 = (float(value) for value in rect.groups())
moved = pin.group(0).replace(rect.group(0), f"RECT  {x0:.3f} {y0 + 1.08:.3f} {x1:.3f} {y1 + 1.08:.3f}")
text = text.replace(pin.group(0), moved)
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
text = re.sub(r"(\n  OBS\n)", rf"\1    LAYER M8 ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;\n", text, count=1)
(bad / "iowaite_ime.lef").write_text(text)
print(f"fe_req_valid moved from y {y0} to {y0 + 1.08:.3f}, M8 obstruction added: {bad / 'iowaite_ime.lef'}")
