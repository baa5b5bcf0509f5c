#!/usr/bin/env python3
"""Writes the as-built tables of the integration notes from a build folder: the layout, the readback of the views, the own checks and the sign-off reports, of the one-lane block or, with --two-lane, of the two-lane top and its lane."""
import argparse
import json
import re
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_views import clock_tree_paths, lookup, read_def  # noqa: E402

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
    die, pins = read_def(layout_def)[:2]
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


# Two-lane top

LANES = ["u_keystream.u_lane[0]", "u_keystream.u_lane[1]"]


def need(path):
    path = Path(path)
    if not path.is_file():
        sys.exit(f"missing {path}")
    return path


def top_pin_table(layout_def):
    die, pins = read_def(layout_def)[:2]
    width, height = die[2] - die[0], die[3] - die[1]
    found = defaultdict(list)
    for name, (_, rects) in pins.items():
        layer, (x0, y0, x1, y1) = rects[0]
        if x0 <= 0:
            side, along, shape = "west", (y0 + y1) / 2, (x1 - x0, y1 - y0)
        elif x1 >= width:
            side, along, shape = "east", (y0 + y1) / 2, (x1 - x0, y1 - y0)
        elif y0 <= 0:
            side, along, shape = "south", (x0 + x1) / 2, (y1 - y0, x1 - x0)
        elif y1 >= height:
            side, along, shape = "north", (x0 + x1) / 2, (y1 - y0, x1 - x0)
        else:
            side, along, shape = "top face", None, (x1 - x0, len(rects))
        found[(side, layer)].append((along, group(name), shape))
    order = ["west", "east", "south", "north", "top face"]
    rows = []
    for side, layer in sorted(found, key=lambda key: (order.index(key[0]), key[1])):
        pins_here = sorted(found[(side, layer)], key=lambda pin: pin[0] or 0)
        counts = Counter(label for _, label, _ in pins_here)
        groups = ", ".join(f"{label} {count}" for label, count in counts.most_common())
        if side == "top face":
            straps = sum(shape[1] for _, _, shape in pins_here)
            rows.append([side, layer, straps, "straps across the block", "", f"{pins_here[0][2][0]:.3f} wide",
                         f"supply {straps}"])
            continue
        along = [pin[0] for pin in pins_here]
        steps = Counter(round(b - a, 3) for a, b in zip(along, along[1:]))
        pitch = f"{steps.most_common(1)[0][0]:.3f}" if steps else ""
        depth, wide = Counter(shape for _, _, shape in pins_here).most_common(1)[0][0]
        rows.append([side, layer, len(pins_here), f"{min(along):.1f} to {max(along):.1f}", pitch,
                     f"{wide:.3f} x {depth:.3f}", groups])
    return table(["Edge", "Layer", "Pins", "Centres along the edge (um)", "Pitch (um)", "Width x depth (um)", "Groups"], rows)


def supply_table(levels):
    rows = []
    for level, lef in levels:
        text = need(lef).read_text()
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups()
        for net in ("VDD", "VSS"):
            body = re.search(rf"PIN {net}\b(.*?)END {net}", text, re.S).group(1)
            layer = re.search(r"LAYER (\w+)", body).group(1)
            rects = [tuple(float(value) for value in rect) for rect in
                     re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", body)]
            vertical = rects[0][3] - rects[0][1] > rects[0][2] - rects[0][0]
            starts = sorted(rect[0] if vertical else rect[1] for rect in rects)
            pitch = Counter(round(b - a, 3) for a, b in zip(starts, starts[1:])).most_common(1)[0][0]
            wide = rects[0][2] - rects[0][0] if vertical else rects[0][3] - rects[0][1]
            span = (f"x = {starts[0]:.3f} to {starts[-1] + wide:.3f}" if vertical
                    else f"y = {starts[0]:.3f} to {starts[-1] + wide:.3f}")
            rows.append([level, f"{size[0]} x {size[1]}", net, layer, len(rects),
                         "north-south" if vertical else "east-west", f"{wide:.3f}", f"{pitch:.3f}", span])
    return table(["Level", "Outline (um)", "Net", "Layer", "Straps", "Direction", "Width (um)", "Pitch (um)", "Extent"],
                 rows)


def tree_rows(report):
    levels = {}
    ports = None
    for line in need(report).read_text().splitlines():
        level = re.match(r"\w+\s+\w+\s+(core_clk|reg_clk)\s+(.+?)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)$", line)
        if level:
            levels[(level.group(1), level.group(2))] = [float(value) for value in level.groups()[3:]]
        port = re.search(r"core_clk (\d+) port registers, farthest ([\d.]+) ps", line)
        if port:
            ports = float(port.group(2))
    if ports is None or ("core_clk", "all levels") not in levels:
        sys.exit(f"unreadable clock-tree report {report}")
    return levels, ports


def two_lane_clock_tables(build, signoff, lane_signoff):
    figures = signoff["figures"]
    rows = []
    lane_rows = []
    for corner in CORNERS:
        levels, ports = tree_rows(build / f"checks2/clock_tree/func_{corner}.txt")
        whole = levels[("core_clk", "all levels")]
        register = levels[("reg_clk", "all levels")]
        block_rows = readback(build / "checks2/views", corner)
        slew = next(float(row[7]) for row in block_rows if row[2] == "port" and row[1] == "core_clk")
        model = clock_tree_paths(need(build / f"top2/views/iowaite_ime_2lane_{corner}.lib"), "core_clk")
        rows.append([corner, f"{whole[0]:.1f} to {whole[2]:.1f}", f"{whole[1]:.1f}", f"{whole[3]:.1f}", f"{ports:.1f}",
                     f"{1000 * figures[f'clock_arrival_core_clk_func_{corner}_ns']:.1f}",
                     f"{lookup(model['min_clock_tree_path'], slew):.1f} to {lookup(model['max_clock_tree_path'], slew):.1f}",
                     f"{register[0]:.1f} to {register[2]:.1f}", f"{register[3]:.1f}"])

        lane_model = clock_tree_paths(need(build / f"lane/views/ime_aes_lane_{corner}.lib"), "clk")
        sinks = [row for row in block_rows if row[2] == "block_sink" and row[1] == "core_clk"]
        if len(sinks) != len(LANES):
            sys.exit(f"the readback at {corner} finds {len(sinks)} lane clock pins")
        inside = [(lookup(lane_model["min_clock_tree_path"], float(row[7])),
                   lookup(lane_model["max_clock_tree_path"], float(row[8]))) for row in sinks]
        flat = [levels[("core_clk", lane)] for lane in LANES]
        own = 1000 * lane_signoff["figures"][f"clock_arrival_core_clk_func_{corner}_ns"]
        mean = sum(level[1] for level in flat) / len(flat)
        lane_rows.append([corner, f"{min(float(row[5]) for row in sinks):.1f} to {max(float(row[6]) for row in sinks):.1f}",
                          f"{min(low for low, _ in inside):.1f} to {max(high for _, high in inside):.1f}",
                          f"{own:.1f}", f"{min(level[0] for level in flat):.1f} to {max(level[2] for level in flat):.1f}",
                          f"{mean:.1f}", f"{100 * own / mean:.0f}%"])
    clocks = table(["Corner", "core_clk, all registers (ps)", "mean (ps)", "skew (ps)", "port registers (ps)",
                    "sign-off mean (ps)", "model (ps)", "reg_clk (ps)", "skew (ps)"], rows)
    lanes = table(["Corner", "lane clock pins (ps)", "lane tree, model (ps)", "lane's own mean (ps)",
                   "lane registers (ps)", "their mean (ps)", "lane's share"], lane_rows)
    return clocks, lanes


def two_lane_ir_table(signoff, lane_signoff):
    def drops(report):
        items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
        found = {}
        for net in ("VDD", "VSS"):
            match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", items.get(f"drop/{net}", ""))
            if not match:
                sys.exit(f"no IR drop of {net} in a sign-off report")
            found[net] = [float(value) for value in match.groups()]
        return found

    top, lane = drops(signoff), drops(lane_signoff)
    supply = signoff["figures"]["ir_drop_mv"] / signoff["figures"]["ir_drop_pct"] * 100
    rows = []
    for net in ("VDD", "VSS"):
        both = top[net][0] + lane[net][0]
        rows.append([net, f"{top[net][0]:.2f}% ({top[net][2]:.1f} mV)", f"{top[net][1]:.1f}%",
                     f"{lane[net][0]:.2f}% ({lane[net][2]:.1f} mV)", f"{lane[net][1]:.1f}%",
                     f"{both:.2f}%", f"{3.0 - both:.2f}% ({(3.0 - both) * supply / 100:.1f} mV)"])
    return table(["Rail", "Top", "Top share", "Lane", "Lane share", "Both levels", "Left to the chip of 3%"], rows)


def two_lane_power_table(report):
    text = need(report).read_text()
    base = power_table(report)
    by_level = {}
    for name, body in re.findall(r"(workload|load30|idle) (top [^;\n]+)", text):
        by_level[name] = dict((label, float(value)) for label, value in re.findall(r"(\S+) ([\d.]+)(?:,|$)", body))
    if set(by_level) != {"workload", "load30", "idle"}:
        sys.exit(f"no power by level in {report}")
    rows = []
    for line, name in zip(base.splitlines()[3:-1], ("workload", "load30", "idle")):
        cells = re.split(r"\s{2,}", line.strip())
        rows.append([cells[0]] + [f"{by_level[name][level]:.2f}" for level in ["top"] + LANES] + cells[1:])
    return table(["Load", "Top (mW)", "Lane 0 (mW)", "Lane 1 (mW)", "Standard cells (mW)", "Of full load",
                  "Macro views + allowance (mW)", "Macros (mW)", "Block (mW)"], rows)


def scan_table(folder):
    lengths = {int(chain): int(flops) for chain, flops in
               re.findall(r"^chain (\d+): (\d+) flops", need(folder / "simulate.log").read_text(), re.M)}
    through = {}
    for line in need(folder / "chains.txt").read_text().splitlines():
        words = line.split()
        if words[:1] == ["via"]:
            through[int(words[1])] = (words[2].replace("\\", ""), words[3])
    if not lengths or "SCAN failing 0" not in (folder / "simulate.log").read_text():
        sys.exit(f"the scan shift of {folder} did not pass")
    groups = []
    for chain in sorted(lengths):
        if chain == 0:
            kind = ("``reg_clk``", "top", "")
        elif chain in through:
            kind = ("``core_clk``", f"``{through[chain][0]}``", "lane")
        else:
            kind = ("``core_clk``", "top", "")
        if groups and groups[-1][0] == kind and groups[-1][1][-1] == chain - 1:
            groups[-1][1].append(chain)
        else:
            groups.append((kind, [chain]))
    rows = []
    for (clock, level, lane), chains in groups:
        flops = sorted({lengths[chain] for chain in chains})
        span = f"{chains[0]}" if len(chains) == 1 else f"{chains[0]} to {chains[-1]}"
        inner = ""
        if lane:
            ports = [int(through[chain][1].strip("scan_in[]")) for chain in chains]
            inner = f"{ports[0]} to {ports[-1]}" if len(ports) > 1 else f"{ports[0]}"
        rows.append([span, clock, level, inner, " or ".join(str(count) for count in flops)])
    rows.append(["0 to 31", "", "", "", f"{sum(lengths.values()):,} in all"])
    return table(["Chains", "Clock", "Flops in", "Lane chains", "Flops a chain"], rows)


def bench_table(signoff):
    figures = signoff["figures"]
    goals = {item["name"]: item for item in signoff["checks"]["goals"]["items"]}
    rows = []
    for name, label in (("line_cycles", "cycles a line, workload run"), ("release_cycles", "read release, cycles")):
        goal = goals.get(f"bench_{name}")
        if goal is None:
            sys.exit(f"no goal bench_{name} in the sign-off report")
        limit = re.search(r"\((.*)\)", goal["text"]).group(1)
        spread = f"{figures[f'bench_min_{name}']:g} to {figures[f'bench_max_{name}']:g}"
        rows.append([label, limit, f"{figures[f'bench_{name}']:g}", spread, "met" if goal["status"] == "pass" else "missed"])
        worst = goals.get(f"bench_max_{name}")
        if worst is not None:
            limit = re.search(r"\((.*)\)", worst["text"]).group(1)
            rows.append([label.replace("workload run", "worse workload run"), limit,
                         f"{figures[f'bench_max_{name}']:g}", spread, "met" if worst["status"] == "pass" else "missed"])
    return table(["Figure", "Goal", "Measured", "Over the bench's runs", "Result"], rows)


def two_lane(args, text):
    build = Path(args.build)
    signoff = json.loads(need(build / "signoff/top2-full/report.json").read_text())
    lane_signoff = json.loads(need(build / "signoff/lane-full/report.json").read_text())
    writer = "written by ``scripts/integration_figures.py``"
    layout = f"From the routed layout of run {args.layout_run}, {writer}."
    _, clock_pins, _ = pin_tables(need(build / "top2/flow/final.def"))
    clocks, lanes = two_lane_clock_tables(build, signoff, lane_signoff)
    blocks = [
        ("top2-pins", top_pin_table(need(build / "top2/flow/final.def")), layout),
        ("top2-clock-pins", clock_pins, layout),
        ("top2-supply", supply_table([("top", build / "top2/views/iowaite_ime_2lane.lef"),
                                      ("lane", build / "lane/views/ime_aes_lane.lef")]),
         f"From the abstracts of runs {args.layout_run} (top) and {args.lane_run} (lane), {writer}."),
        ("top2-clocks", clocks, f"From run {args.run}, with the mean arrival from run {args.signoff_run}, {writer}."),
        ("top2-lane-clock", lanes, f"From run {args.run}, with the lane's own mean from run {args.lane_run}, {writer}."),
        ("top2-ports", port_table(build / "checks2/views"), f"From run {args.run}, {writer}."),
        ("top2-sram", sram_table(build / "checks2/views"),
         f"From run {args.run}, {writer}. Every figure is an estimate, since the SRAM views are typical only."),
        ("top2-ir", two_lane_ir_table(signoff, lane_signoff),
         f"From runs {args.signoff_run} (top) and {args.lane_run} (lane), {writer}. The top's figures are estimates, "
         f"since its SRAMs are taken at 1.5 mW each."),
        ("top2-power", two_lane_power_table(build / "checks2/power/report.txt"),
         f"From run {args.run}, {writer}. Figures marked * are estimates resting on the typical-only SRAM views."),
        ("top2-scan", scan_table(build / "checks2/scan"), f"From run {args.run}, {writer}."),
        ("top2-bench", bench_table(signoff), f"From run {args.signoff_run}, {writer}."),
    ]
    for name, body, source in blocks:
        text = replace_block(text, name, body, source)
    return text


def one_lane(args, text):
    build = Path(args.build)
    signoff = json.loads(Path(args.signoff or build / "signoff/full/report.json").read_text())
    views_check = Path(args.views_check or build / "checks/views")
    pins, clock_pins, _ = pin_tables(Path(args.layout_def or build / "flow/final.def"))
    ir, _ = ir_table(signoff)
    writer = "written by ``scripts/integration_figures.py``"
    layout = f"From the routed layout of run {args.signoff_run}, {writer}."
    text = replace_block(text, "pins", pins, layout)
    text = replace_block(text, "clock-pins", clock_pins, layout)
    text = replace_block(text, "clocks", clock_tables(views_check, Path(args.clock_tree or build / "checks/clock_tree.txt"), signoff),
                         f"From run {args.run}, with the mean arrival from run {args.signoff_run}, {writer}.")
    text = replace_block(text, "ports", port_table(views_check), f"From run {args.run}, {writer}.")
    text = replace_block(text, "sram", sram_table(views_check),
                         f"From run {args.run}, {writer}. Every figure is an estimate, since the SRAM views are typical only.")
    text = replace_block(text, "power", power_table(Path(args.power or build / "checks/power/report.txt")),
                         f"From run {args.run}, {writer}. Figures marked * are estimates resting on the typical-only SRAM views.")
    return replace_block(text, "ir", ir, f"From run {args.signoff_run}, {writer}.")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--doc", default="doc/integration.rst")
    parser.add_argument("--build", default="build", help="build folder that the other paths default into")
    parser.add_argument("--def", dest="layout_def", help="final DEF of the one-lane block")
    parser.add_argument("--views-check", help="folder of the one-lane views' readback")
    parser.add_argument("--clock-tree", help="report of the one-lane clock-tree check")
    parser.add_argument("--power", help="report of the one-lane power check")
    parser.add_argument("--signoff", help="report of the one-lane whole sign-off run")
    parser.add_argument("--run", required=True, help="run name of the own measurements in runs/runs.csv")
    parser.add_argument("--signoff-run", required=True, help="run name of the (top's) sign-off run in runs/runs.csv")
    parser.add_argument("--two-lane", action="store_true", help="write the two-lane top's tables instead")
    parser.add_argument("--layout-run", help="two-lane: run name of the top's routed layout")
    parser.add_argument("--lane-run", help="two-lane: run name of the lane's sign-off run")
    args = parser.parse_args()

    text = Path(args.doc).read_text()
    if args.two_lane:
        if not (args.layout_run and args.lane_run):
            parser.error("--two-lane needs --layout-run and --lane-run")
        text = two_lane(args, text)
    else:
        text = one_lane(args, text)
    Path(args.doc).write_text(text)


if __name__ == "__main__":
    main()
