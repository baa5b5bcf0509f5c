#!/usr/bin/env python3
"""Bad inputs for the checks over both levels: a block's parasitics with some nets made heavier.

ports: every net that reaches one of the block's ports gets 40 times its capacitance, so that paths
across the block's pins miss setup at SS. check2-flat-timing must fail with negative boundary slack.

clock: every clock net of the block (a name with clk in it) gets 6 times its capacitance, so that the
block's registers are clocked late. check2-clock-tree must fail on skew and insertion delay.

    python3 tests/cases/heavy_nets_spef.py ports LANE.spef build/checks2/bad/lane_ports.spef
    make check2-flat-timing LANE_SPEF=build/checks2/bad/lane_ports.spef
"""
import re
import sys
from pathlib import Path

kind, source, target = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
factor = {"ports": 40.0, "clock": 6.0}[kind]
target.parent.mkdir(parents=True, exist_ok=True)
text = source.read_text()
names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*PORTS")[0], re.M))


def chosen(net):
    if kind == "ports":
        return any(line.startswith("*P ") for line in net)
    name = net[0].split()[1]
    return "clk" in names.get(name, name)


out = []
net = []
scaled = 0


def flush():
    global scaled
    if net and chosen(net):
        scaled += 1
        section = ""
        for line in net:
            words = line.split()
            if line.startswith("*D_NET"):
                out.append(f"{words[0]} {words[1]} {float(words[2]) * factor:.6g}")
                continue
            if line.startswith("*"):
                section = words[0]
            elif section == "*CAP" and len(words) in (3, 4):
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words)
            out.append(line)
    else:
        out.extend(net)
    net.clear()


for line in text.splitlines():
    if line.startswith("*D_NET"):
        flush()
        net.append(line)
    elif net:
        net.append(line)
        if line.startswith("*END"):
            flush()
    else:
        out.append(line)
flush()
target.write_text("\n".join(out) + "\n")
print(f"{scaled} {kind} nets with {factor:g} times their capacitance: {target}")
if not scaled:
    sys.exit(f"no {kind} net found")
