#!/usr/bin/env python3
"""Bad inputs for the checks over both levels: a changed copy of the lane's netlist.

ungated: every flop of the lane is clocked straight from its clk port, past the clock gates and the
tree, so that check2-clock-gating must fail on the share of gated flops.

slvt: every LVT cell of the lane becomes its SLVT twin, so that check2-vt must fail on the SLVT share.

    python3 tests/cases/lane_netlist_bad.py ungated LANE/final.v build/checks2/bad/lane_ungated.v
    make check2-clock-gating LANE_NETLIST=build/checks2/bad/lane_ungated.v
"""
import re
import sys
from pathlib import Path

kind, source, target = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
text = source.read_text()
if kind == "ungated":
    text, count = re.subn(r"^(\s*(?:SDF|DFF|ASYNC_DFF)\w+\s+\S+\s*\(\s*\.CLK\()[^)]*\)", r"\1clk)", text, flags=re.M)
else:
    text, count = re.subn(r"^(\s*\w+_ASAP7_75t_)L(\s)", r"\1SL\2", text, flags=re.M)
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
print(f"{count} cells changed ({kind}): {target}")
if not count:
    sys.exit("nothing changed")
