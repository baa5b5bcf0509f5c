#!/usr/bin/env python3
"""Bad input for check2-utilization: a top floorplan whose die lies on its side (1.6 times wider than
tall) and holds the two lane copies and nothing else. The check must fail on the outline and on
utilization.

    python3 tests/cases/utilization_levels_sideways.py build/checks2/bad/top_sideways/floorplan.def
    make check2-utilization CHECK2_TOP_FLOW=build/checks2/bad/top_sideways
"""
import sys
from pathlib import Path

target = Path(sys.argv[1])
target.parent.mkdir(parents=True, exist_ok=True)
width, height, margin = 291600, 182304, 2160
rows = (height - 2 * margin) // 270
sites = (width - 2 * margin) // 54
lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN iowaite_ime ;",
         "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;"]
for row in range(rows):
    orient = "N" if row % 2 == 0 else "FS"
    lines.append(f"ROW ROW_{row} asap7sc7p5t {margin} {margin + 270 * row} {orient} DO {sites} BY 1 STEP 54 0 ;")
lines += ["COMPONENTS 2 ;",
          "- u_keystream.u_lane\\[0\\] ime_aes_lane + FIXED ( 25920 10800 ) N ;",
          "- u_keystream.u_lane\\[1\\] ime_aes_lane + FIXED ( 104112 10800 ) FN ;",
          "END COMPONENTS", "END DESIGN"]
target.write_text("\n".join(lines) + "\n")
print(f"{rows} rows of {sites} sites, die {width / 1000} x {height / 1000} um: {target}")
