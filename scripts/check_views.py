#!/usr/bin/env python3
"""Read the hand-off views back as the chip does, and hold them against the routed layout and the block's timing."""
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

TOP = "iowaite_ime"
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
TOP_LAYER = "M7"

# Agreement asked of the model: its table lookups may differ from the flat timing by a picosecond or two.
TIMING_TOLERANCE_PS = 3.0
# Edges of a pin may differ by the database unit
SHAPE_TOLERANCE_UM = 0.001

results = []


def item(name, passed, text):
    results.append((name, passed))
    print(f"{'pass' if passed else 'FAIL'}  {name}: {text}")


def view_files(views):
    names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v"]
    names += [f"{TOP}_{corner.lower()}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"{TOP}_{mode}.sdc" for mode in MODES]
    return {name: views / name for name in names}


# Metal and via layers of the kit, bottom up, from its technology LEF
def layer_order(tech_lef):
    layers = []
    name = None
    for line in tech_lef.read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            name = words[1]
        elif words[:1] == ["TYPE"] and name:
            if words[1] in ("ROUTING", "CUT"):
                layers.append((name, words[1]))
            name = None
    return layers


# Abstract
def read_lef(path):
    text = path.read_text()
    macro = re.search(rf"^MACRO {TOP}\b(.*?)^END {TOP}\b", text, re.M | re.S)
    if not macro:
        return None
    body = macro.group(1)
    size = tuple(float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin).group(1)
        pins[name] = (direction, shapes(pin))
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
    return size, pins, shapes(obstruction.group(1)) if obstruction else []


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(float(value) for value in words[-4:])))
    return found


# Routed layout: outline, pins and the layers that carry wires
def read_def(path):
    die = None
    pins = {}
    used = set()
    section = None
    units = 1000.0
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("PINS", "NETS", "SPECIALNETS", "COMPONENTS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    name = words[1]
                    direction = re.search(r"DIRECTION (\w+)", line)
                    pins[name] = [direction.group(1) if direction else None, [], []]
                else:
                    direction = re.search(r"DIRECTION (\w+)", line)
                    if direction:
                        pins[name][0] = direction.group(1)
                    layer = re.search(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                    if layer:
                        pins[name][1].append((layer.group(1), tuple(int(value) for value in layer.groups()[1:])))
                    placed = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if placed:
                        pins[name][2] = (int(placed.group(1)), int(placed.group(2)), placed.group(3))
            elif section in ("NETS", "SPECIALNETS"):
                used.update(re.findall(r"(?:ROUTED|NEW) (\w+)", line))
                for below, above in re.findall(r"\bVIA(\d)(\d)", line):
                    used.update((f"V{below}", f"M{above}"))
    placed_pins = {}
    for name, (direction, rects, place) in pins.items():
        x, y, orientation = place
        if orientation != "N":
            sys.exit(f"pin {name} is placed {orientation}; only N is read")
        placed_pins[name] = (direction, [(layer, ((x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units))
                                         for layer, (x0, y0, x1, y1) in rects])
        used.update(layer for layer, _ in rects)
    return die, placed_pins, used


def same_shapes(first, second):
    if len(first) != len(second):
        return False
    key = lambda shape: (shape[0], shape[1])
    return all(layer_a == layer_b and all(abs(a - b) <= SHAPE_TOLERANCE_UM for a, b in zip(rect_a, rect_b))
               for (layer_a, rect_a), (layer_b, rect_b) in zip(sorted(first, key=key), sorted(second, key=key)))


def check_abstract(views, layout_def, layers):
    names = [name for name, _ in layers]
    above = set(names[names.index(TOP_LAYER) + 1:])
    metals = [name for name, kind in layers if kind == "ROUTING"]
    lef = read_lef(views[f"{TOP}.lef"])
    if lef is None:
        item("lef/macro", False, f"no MACRO {TOP}")
        return
    size, lef_pins, obstructions = lef
    die, def_pins, used = read_def(layout_def)
    width, height = die[2] - die[0], die[3] - die[1]
    item("lef/size", die[:2] == (0.0, 0.0) and abs(size[0] - width) < SHAPE_TOLERANCE_UM
         and abs(size[1] - height) < SHAPE_TOLERANCE_UM, f"{size[0]} x {size[1]} um, die {width} x {height} um")

    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    item("lef/pins", not missing and not extra,
         f"{len(lef_pins)} pins, layout {len(def_pins)}; missing {missing[:5]}, not in the layout {extra[:5]}")
    moved = [name for name in sorted(set(def_pins) & set(lef_pins)) if not same_shapes(def_pins[name][1], lef_pins[name][1])]
    item("lef/pin_shapes", not moved, f"{len(moved)} pins differ from the layout in layer or shape {moved[:5]}")
    turned = [name for name in sorted(set(def_pins) & set(lef_pins)) if def_pins[name][0] != lef_pins[name][0]]
    item("lef/pin_directions", not turned, f"{len(turned)} pins differ in direction {turned[:5]}")
    inside = [name for name, (_, rects) in lef_pins.items() if name not in ("VDD", "VSS")
              and not any(rect[0] <= 0 or rect[1] <= 0 or rect[2] >= size[0] or rect[3] >= size[1] for _, rect in rects)]
    item("lef/pins_at_edge", not inside, f"{len(inside)} signal pins do not reach the outline {inside[:5]}")
    pin_layers = {}
    for name, (_, rects) in lef_pins.items():
        for layer, _ in rects:
            pin_layers.setdefault(layer, set()).add(name)
    item("lef/pin_layers", True, ", ".join(f"{layer} {len(names)}" for layer, names in sorted(pin_layers.items())))

    # Each metal and via layer that the layout uses must be blocked over the outline, and no shape of
    # the abstract may lie above the top layer.
    outline = kdb.Region(kdb.DBox(0, 0, size[0], size[1]).to_itype(0.001))
    blocked = {}
    for layer, rect in obstructions:
        blocked.setdefault(layer, kdb.Region()).insert(kdb.DBox(*rect).to_itype(0.001))
    uncovered = sorted(layer for layer in used & set(metals) if layer not in above
                       and not (outline - blocked.get(layer, kdb.Region())).is_empty())
    item("lef/obstructions", not uncovered,
         f"metal in use {' '.join(layer for layer in metals if layer in used)}; not blocked over the outline: {uncovered}")
    beyond = [layer for layer, region in blocked.items() if not (region - outline).is_empty()]
    item("lef/obstructions_inside", not beyond, f"obstructions beyond the outline on {beyond}")
    high = sorted({layer for layer, _ in obstructions} & above | set(pin_layers) & above)
    item("lef/top_layer", not high, f"shapes above {TOP_LAYER}: {high}")
    item("layout/top_layer", not used & above, f"wires above {TOP_LAYER} in the routed layout: {sorted(used & above)}")


def check_gds(views, layer_map, layers, size):
    names = [name for name, _ in layers]
    above = names[names.index(TOP_LAYER) + 1:]
    numbers = {name: (int(a), int(b)) for name, a, b in re.findall(r"'(\w+) : (\d+)/(\d+)'", layer_map.read_text())}
    layout = kdb.Layout()
    layout.read(str(views[f"{TOP}.gds"]))
    top = layout.top_cells()
    item("gds/top", len(top) == 1 and top[0].name == TOP, f"top cells {[cell.name for cell in top]}")
    if len(top) != 1:
        return
    box = top[0].dbbox()
    item("gds/size", abs(box.width() - size[0]) < SHAPE_TOLERANCE_UM and abs(box.height() - size[1]) < SHAPE_TOLERANCE_UM,
         f"{box.width():.3f} x {box.height():.3f} um")
    found = []
    for name in above:
        for datatype in (0, 2, 251):
            number, _ = numbers.get(name, (None, None))
            if number is None:
                continue
            index = layout.find_layer(number, datatype)
            if index is not None and not top[0].begin_shapes_rec(index).at_end():
                found.append(f"{name} ({number}/{datatype})")
    item("gds/top_layer", not found, f"shapes above {TOP_LAYER}: {found}")


# Ports of the netlist, the abstract and the models, bit by bit
def netlist_ports(path):
    text = path.read_text()
    start = text.index(f"module {TOP} ")
    header = text[start:text.index("endmodule", start)]
    ports = {}
    for direction, bus, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", header, re.M):
        if bus:
            high, low = (int(value) for value in bus[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports, re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", header, re.M)


def liberty_ports(path):
    text = path.read_text()
    return {name: direction for name, direction in re.findall(r'pin\("([^"]+)"\) \{\s*direction : (\w+);', text)}


def check_ports(views, lef_pins):
    ports, _ = netlist_ports(views[f"{TOP}.v"])
    signal = {name: direction.lower() for name, (direction, _) in lef_pins.items() if name not in ("VDD", "VSS")}
    item("netlist/ports", ports == signal, f"{len(ports)} ports, abstract {len(signal)}; "
         f"differing {sorted(set(ports.items()) ^ set(signal.items()))[:5]}")
    for corner in CORNERS:
        model = liberty_ports(views[f"{TOP}_{corner.lower()}.lib"])
        item(f"liberty/{corner}/ports", model == ports, f"{len(model)} pins; differing {sorted(set(model.items()) ^ set(ports.items()))[:5]}")


# Liberty tables: a one-dimensional table of the clock pin at a given input transition
def clock_tree_paths(path, clock):
    text = path.read_text()
    templates = {name: [float(value) for value in index.split(",")]
                 for name, index in re.findall(r"lu_table_template\((\w+)\) \{\s*variable_1 : input_net_transition;\s*index_1\(\"([^\"]+)\"\);", text)}
    pin = re.search(rf'pin\("{clock}"\) \{{(.*?)\n    \}}', text, re.S).group(1)
    found = {}
    for kind, template, values in re.findall(r"timing_type : (m\w+_clock_tree_path);\s*cell_rise\((\w+)\) \{\s*values\(\"([^\"]+)\"\)", pin):
        found[kind] = (templates[template], [float(value) for value in values.split(",")])
    return found


def lookup(table, slew):
    index, values = table
    for at in range(len(index) - 1):
        if slew <= index[at + 1] or at == len(index) - 2:
            share = (slew - index[at]) / (index[at + 1] - index[at])
            return values[at] + share * (values[at + 1] - values[at])


def run_layout(layout, environment, log):
    command = shlex.split(layout) + ["scripts/check_views.tcl"]
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=dict(os.environ, **environment)).returncode


def read_rows(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        rows.append(line.split())
    return rows


def top_netlist(views, out):
    _, declarations = netlist_ports(views[f"{TOP}.v"])
    names = [name for _, _, name in declarations]
    lines = [f"module views_top ({', '.join(names)});"]
    lines += [f"  {direction} {bus + ' ' if bus else ''}{name};" for direction, bus, name in declarations]
    lines.append(f"  {TOP} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path = out / "views_top.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def boundary(views, out, corner, block_rows):
    """Constraints of the model's top: the block's clocks, uncertainty, case analysis and loads, and the
    arrival and slew of the block's timing at each port of the paths compared."""
    sdc = views[f"{TOP}_func.sdc"].read_text()
    lines = []
    lines += re.findall(r"^create_clock .*$", sdc, re.M)
    lines += re.findall(r"^set_clock_uncertainty .*$", sdc, re.M)
    lines += re.findall(r"^set_case_analysis .*$", sdc, re.M)
    lines += re.findall(r"^set_load .*$", sdc, re.M)
    for row in block_rows:
        if row[2] == "port":
            clock = row[1]
            early, late, slew = row[5:8]
            lines.append(f"set_clock_latency -source -early {early} [get_clocks {clock}]")
            lines.append(f"set_clock_latency -source -late {late} [get_clocks {clock}]")
            lines.append(f"set_input_transition {slew} [get_ports {clock}]")
    lines.append("set_propagated_clock [all_clocks]")
    for row in block_rows:
        if row[2] == "input":
            _, _, _, check, port, _, arrival, slew, clock, _ = row
            lines.append(f"set_input_delay -{check} -add_delay {arrival} -source_latency_included -clock [get_clocks {clock}] "
                         f"[get_ports {{{port}}}]")
            lines.append(f"set_input_transition -{check} {slew} [get_ports {{{port}}}]")
        elif row[2] == "output":
            _, _, _, check, port, _, _, _, clock, _ = row
            lines.append(f"set_output_delay -{check} -add_delay 0 -clock [get_clocks {clock}] [get_ports {{{port}}}]")
    path = out / f"boundary_{corner.lower()}.tcl"
    path.write_text("\n".join(lines) + "\n")
    return path


def check_timing(views, out, layout, corner):
    block_report = out / f"block_{corner.lower()}.txt"
    model_report = out / f"model_{corner.lower()}.txt"
    common = {"VIEWS_DIR": str(views[f"{TOP}.lef"].parent), "VIEWS_CORNER": corner}
    status = run_layout(layout, dict(common, VIEWS_STEP="block", VIEWS_REPORT=str(block_report)), out / f"block_{corner.lower()}.log")
    if status != 0 or not block_report.exists():
        item(f"timing/{corner}/block", False, f"the block's timing did not run, see {out / f'block_{corner.lower()}.log'}")
        return
    block_rows = read_rows(block_report)
    paths = [row for row in block_rows if row[2] in ("input", "output")]
    if len(paths) != 12:
        item(f"timing/{corner}/block", False, f"{len(paths)} port paths of 12 in {block_report}")
        return
    top = top_netlist(views, out)
    constraints = boundary(views, out, corner, block_rows)
    requests = " ".join(f"{row[1]} {row[2]} {row[3]} {{{row[4]}}} {row[8]}" for row in paths)
    status = run_layout(layout, dict(common, VIEWS_STEP="model", VIEWS_REPORT=str(model_report), VIEWS_TOP=str(top),
                                     VIEWS_BOUNDARY=str(constraints), VIEWS_PATHS=requests), out / f"model_{corner.lower()}.log")
    model_rows = {(row[1], row[2], row[3], row[4]): row for row in read_rows(model_report)} if model_report.exists() else {}
    if status != 0 or len(model_rows) != len(paths):
        item(f"timing/{corner}/model", False, f"the model's timing did not run, see {out / f'model_{corner.lower()}.log'}")
        return

    # An input is compared by slack, since the model's top starts it with the block's own arrival and
    # slew. An output is compared by its arrival at the port after the launching clock's edge, which is
    # what the model states, and its slack in the model is the block's moved by the difference.
    for row in paths:
        _, side, direction, check, port, slack, arrival = row[:7]
        model = model_rows[(side, direction, check, port)]
        block_value = float(slack) if direction == "input" else float(arrival)
        model_value = float(model[5]) if direction == "input" else float(model[6])
        difference = model_value - block_value
        model_slack = float(model[5]) if direction == "input" else float(slack) - difference
        if direction == "output" and check == "min":
            model_slack = float(slack) + difference
        kind = "setup" if check == "max" else "hold"
        item(f"timing/{corner}/{side}/{direction}/{kind}", abs(difference) <= TIMING_TOLERANCE_PS,
             f"{port}: block slack {float(slack):.1f} ps, model {model_slack:.1f} ps "
             f"({'slack' if direction == 'input' else 'arrival'} {difference:+.1f} ps, at most {TIMING_TOLERANCE_PS})")

    # Insertion delay from the clock pin, against the model's clock-tree paths at the pin's transition
    for row in block_rows:
        if row[2] != "insertion":
            continue
        clock, least, most = row[1], float(row[5]), float(row[6])
        slew = next(float(other[7]) for other in block_rows if other[2] == "port" and other[1] == clock)
        tables = clock_tree_paths(views[f"{TOP}_{corner.lower()}.lib"], clock)
        if set(tables) != {"min_clock_tree_path", "max_clock_tree_path"}:
            item(f"timing/{corner}/{clock}/insertion", False, "the model gives no clock-tree paths")
            continue
        model_least = lookup(tables["min_clock_tree_path"], slew)
        model_most = lookup(tables["max_clock_tree_path"], slew)
        worst = max(abs(model_least - least), abs(model_most - most))
        item(f"timing/{corner}/{clock}/insertion", worst <= TIMING_TOLERANCE_PS,
             f"block {least:.1f} to {most:.1f} ps, model {model_least:.1f} to {model_most:.1f} ps "
             f"(differences {model_least - least:+.1f} and {model_most - most:+.1f} ps)")


def check_mode(views, out, layout, mode, corner):
    """The other mode's constraints must read at every corner, and the block must meet them there."""
    report = out / f"{mode}_{corner.lower()}.txt"
    common = {"VIEWS_DIR": str(views[f"{TOP}.lef"].parent), "VIEWS_CORNER": corner, "VIEWS_MODE": mode}
    status = run_layout(layout, dict(common, VIEWS_STEP="mode", VIEWS_REPORT=str(report)), out / f"{mode}_{corner.lower()}.log")
    rows = read_rows(report) if report.exists() else []
    if status != 0 or len(rows) != 1:
        item(f"sdc/{mode}/{corner}", False, f"the {mode} constraints did not read, see {out / f'{mode}_{corner.lower()}.log'}")
        return
    setup, hold = float(rows[0][3]), float(rows[0][4])
    item(f"sdc/{mode}/{corner}", setup >= 0 and hold >= 0, f"reads; worst setup slack {setup:+.1f} ps, hold {hold:+.1f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("--def", dest="layout_def", required=True, help="the routed layout (DEF)")
    parser.add_argument("--layout", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--out", default="build/checks/views")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    platform = Path(os.environ["PLATFORM_DIR"])
    views = view_files(Path(args.views).resolve())
    missing = [name for name, path in views.items() if not path.exists()]
    item("files", not missing, f"{len(views) - len(missing)} of {len(views)} views; missing {missing}")
    if missing:
        print("CHECK views FAIL missing -")
        sys.exit(1)

    layers = layer_order(platform / "lef" / "asap7_tech_1x_201209.lef")
    check_abstract(views, Path(args.layout_def), layers)
    size, lef_pins, _ = read_lef(views[f"{TOP}.lef"])
    check_gds(views, platform / "KLayout" / "asap7.lyt", layers, size)
    check_ports(views, lef_pins)
    for corner in CORNERS:
        check_timing(views, out, args.layout, corner)
    for mode in MODES[1:]:
        for corner in CORNERS:
            check_mode(views, out, args.layout, mode, corner)

    failed = [name for name, passed in results if not passed]
    print(f"CHECK views {'PASS' if not failed else 'FAIL'} {len(failed)} -")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
