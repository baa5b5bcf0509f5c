#!/usr/bin/env python3
"""Writes the as-built tables of the integration notes from the layout, the readback of the views, the own checks and the sign-off report."""
import argparse
import json
import re
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_views import read_def  # noqa: E402

CORNERS = ["SS", "TT", "FF"]
GROUPS = [("fe_req", "fe_req"), ("fe_wdata", "fe_wdata"), ("fe_rsp", "fe_rsp"), ("sched_cmd", "sched_cmd"),
          ("sched_wdata", "sched_wdata"), ("sched_rdata", "sched_rdata"), ("reg_", "register port"),
          ("scan_", "scan"), ("test_mode", "scan"), ("core_", "clock and reset"), ("VDD", "supply"),
          ("VSS", "supply")]


def table(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def group(name):
    return next(label for prefix, label in GROUPS if name.startswith(prefix))


def pin_tables(layout_def):
    die, pins, _ = read_def(layout_def)
    width, height = die[2] - die[0], die[3] - die[1]
    sides = defaultdict(Counter)
    spans = defaultdict(list)
    for name, (_, rects) in pins.items():
        layer, (x0, y0, x1, y1) = rects[0]
        if x0 <= 0:
            side, along = "west", (y0 + y1) / 2
        elif x1 >= width:
            side, along = "east", (y0 + y1) / 2
        elif y0 <= 0:
            side, along = "south", (x0 + x1) / 2
        elif y1 >= height:
            side, along = "north", (x0 + x1) / 2
        else:
            side, along = "top face", None
        sides[(side, layer)][group(name)] += len(rects) if side == "top face" else 1
        if along is not None:
            spans[(side, layer)].append(along)
    order = ["west", "east", "south", "north", "top face"]
    rows = []
    for side, layer in sorted(sides, key=lambda key: (order.index(key[0]), key[1])):
        counts = sides[(side, layer)]
        along = spans[(side, layer)]
        where = f"{min(along):.1f} to {max(along):.1f}" if along else "straps across the block"
        rows.append([side, layer, sum(counts.values()), where,
                     ", ".join(f"{label} {count}" for label, count in counts.most_common())])
    pins_table = table(["Edge", "Layer", "Pins", "Centres along the edge (um)", "Groups"], rows)

    rows = []
    for name in ("core_clk", "core_rst_n", "reg_clk", "reg_rst_n"):
        layer, (x0, y0, x1, y1) = pins[name][1][0]
        edge = "north" if y1 >= height else "south"
        rows.append([f"``{name}``", edge, layer, f"x = {(x0 + x1) / 2:.3f}", f"{x1 - x0:.3f} x {y1 - y0:.3f}"])
    clock_table = table(["Pin", "Edge", "Layer", "Centre (um)", "Shape (um)"], rows)
    return pins_table, clock_table, (width, height)


def readback(folder, corner):
    rows = [line.split() for line in (folder / f"block_{corner.lower()}.txt").read_text().splitlines()]
    return rows


def clock_tables(views_check, clock_tree, signoff):
    tree = {}
    for line in clock_tree.read_text().splitlines():
        words = line.split()
        if len(words) >= 9 and words[0] == "func" and words[2] in ("core_clk", "reg_clk"):
            tree[(words[1], words[2])] = words
    figures = signoff["figures"]
    rows = []
    for corner in CORNERS:
        insertion = {row[1]: (float(row[5]), float(row[6])) for row in readback(views_check, corner) if row[2] == "insertion"}
        core = tree[(corner, "core_clk")]
        reg = tree[(corner, "reg_clk")]
        rows.append([corner, f"{insertion['core_clk'][0]:.1f} to {insertion['core_clk'][1]:.1f}",
                     f"{1000 * figures[f'clock_arrival_core_clk_func_{corner}_ns']:.1f}", core[6], core[9],
                     f"{insertion['reg_clk'][0]:.1f} to {insertion['reg_clk'][1]:.1f}", reg[6]])
    return table(["Corner", "core_clk insertion (ps)", "mean arrival (ps)", "skew (ps)", "port registers (ps)",
                  "reg_clk insertion (ps)", "skew (ps)"], rows)


def port_table(views_check):
    budgets = {"west": "320 ps", "east": "285 ps", "south": "5 ns"}
    rows = []
    for corner in CORNERS:
        found = {(row[1], row[2], row[3]): (float(row[5]), row[4]) for row in readback(views_check, corner)
                 if row[2] in ("input", "output")}
        for side in ("west", "east", "south"):
            cells = [f"{found[(side, direction, check)][0]:+.1f} (``{found[(side, direction, check)][1]}``)"
                     for check in ("max", "min") for direction in ("input", "output")]
            rows.append([side, budgets[side], corner] + cells)
    return table(["Side", "Budget", "Corner", "Input setup (ps)", "Output setup (ps)", "Input hold (ps)",
                  "Output hold (ps)"], rows)


def sram_table(views_check):
    rows = []
    for corner in CORNERS:
        found = {(row[2], row[3]): (float(row[5]), row[9]) for row in readback(views_check, corner) if row[1] == "sram"}
        rows.append([corner] + [f"{found[(way, check)][0]:+.1f}" for way in ("into", "out") for check in ("max", "min")])
    return table(["Corner", "Into the SRAMs, setup (ps)", "hold (ps)", "Out of the SRAMs, setup (ps)", "hold (ps)"], rows)


def power_table(report):
    text = report.read_text()
    cells = {}
    for name, total, share in re.findall(r"^(workload|load30|idle)\s+\S+\s+([\d.]+)(?:\s+\S+){4}\s+\S+\s+([\d.]+)%", text, re.M):
        cells[name] = (float(total), float(share))
    block = {}
    for name, views, allowance, macros, _, total in re.findall(
            r"^(workload|load30|idle)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\*\s+([\d.]+)\s+([\d.]+)\*", text, re.M):
        block[name] = (float(views), float(allowance), float(macros), float(total))
    if set(cells) != {"workload", "load30", "idle"} or set(block) != set(cells):
        sys.exit(f"unreadable power report {report}")
    labels = {"workload": "full load (workload run)", "load30": "30% load (load30 run)", "idle": "idle (idle run)"}
    rows = [[labels[name], f"{cells[name][0]:.2f}", f"{cells[name][1]:.1f}%", f"{block[name][0]:.1f} + {block[name][1]:.1f}",
             f"{block[name][2]:.1f}*", f"{block[name][3]:.1f}*"] for name in ("workload", "load30", "idle")]
    return table(["Load", "Standard cells (mW)", "Of full load", "Macro views + allowance (mW)", "Macros (mW)",
                  "Block (mW)"], rows)


def ir_table(signoff):
    items = {item["name"]: item["text"] for item in signoff["checks"]["ir"]["items"]}
    figures = signoff["figures"]
    supply = figures["ir_drop_mv"] / figures["ir_drop_pct"] * 100
    rows = []
    for net in ("VDD", "VSS"):
        percent, millivolts = re.match(r"([\d.]+) % .*?, ([\d.]+) mV", items[f"drop/{net}"]).groups()
        left = 3.0 - float(percent)
        rows.append([net, f"{float(percent):.2f}% ({float(millivolts):.1f} mV)",
                     f"{left:.2f}% ({left * supply / 100:.1f} mV)"])
    return table(["Rail", "Drop in the block", "Left to the chip of 3%"], rows), supply


def replace_block(text, name, body, source):
    pattern = re.compile(rf"(\.\. figures: {name}\n)(.*?)(\n\.\. end of figures\n)", re.S)
    if not pattern.search(text):
        sys.exit(f"no block '{name}' in the document")
    source = textwrap.fill(source, 100)
    return pattern.sub(lambda match: f"{match.group(1)}\n{source}\n\n{body}\n{match.group(3)}", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--doc", default="doc/integration.rst")
    parser.add_argument("--def", dest="layout_def", default="build/flow/final.def")
    parser.add_argument("--views-check", default="build/checks/views", help="folder of the views' readback")
    parser.add_argument("--clock-tree", default="build/checks/clock_tree.txt", help="report of the own clock-tree check")
    parser.add_argument("--power", default="build/checks/power/report.txt", help="report of the own power check")
    parser.add_argument("--signoff", default="build/signoff/full/report.json", help="report of the whole sign-off run")
    parser.add_argument("--run", required=True, help="run name of the own measurements in runs/runs.csv")
    parser.add_argument("--signoff-run", required=True, help="run name of the sign-off run in runs/runs.csv")
    args = parser.parse_args()

    signoff = json.loads(Path(args.signoff).read_text())
    views_check = Path(args.views_check)
    pins, clock_pins, _ = pin_tables(Path(args.layout_def))
    ir, _ = ir_table(signoff)
    text = Path(args.doc).read_text()
    writer = "written by ``scripts/integration_figures.py``"
    layout = f"From the routed layout of run {args.signoff_run}, {writer}."
    text = replace_block(text, "pins", pins, layout)
    text = replace_block(text, "clock-pins", clock_pins, layout)
    text = replace_block(text, "clocks", clock_tables(views_check, Path(args.clock_tree), signoff),
                         f"From run {args.run}, with the mean arrival from run {args.signoff_run}, {writer}.")
    text = replace_block(text, "ports", port_table(views_check), f"From run {args.run}, {writer}.")
    text = replace_block(text, "sram", sram_table(views_check),
                         f"From run {args.run}, {writer}. Every figure is an estimate, since the SRAM views are typical only.")
    text = replace_block(text, "power", power_table(Path(args.power)),
                         f"From run {args.run}, {writer}. Figures marked * are estimates resting on the typical-only SRAM views.")
    text = replace_block(text, "ir", ir, f"From run {args.signoff_run}, {writer}.")
    Path(args.doc).write_text(text)


if __name__ == "__main__":
    main()
