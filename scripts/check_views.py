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

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
TOP_LAYER = "M7"

# Agreement asked of the model: its table lookups may differ from the flat timing by a picosecond or two.
TIMING_TOLERANCE_PS = 3.0
# Edges of a pin may differ by the database unit
SHAPE_TOLERANCE_UM = 0.001

# DEF orientations as KLayout names them
ORIENTATIONS = {"N": "r0", "W": "r90", "S": "r180", "E": "r270", "FS": "m0", "FW": "m45", "FN": "m90", "FE": "m135"}

results = []


def item(name, passed, text):
    results.append((name, passed))
    print(f"{'pass' if passed else 'FAIL'}  {name}: {text}")


def note(text):
    print(f"note  {text}")


def view_files(views, name, corner_case):
    spelled = str.lower if corner_case == "lower" else str.upper
    files = {"gds": views / f"{name}.gds", "lef": views / f"{name}.lef", "netlist": views / f"{name}.v"}
    for corner in CORNERS:
        for kind in ("lib", "spef"):
            files[kind, corner] = views / f"{name}_{spelled(corner)}.{kind}"
    for mode in MODES:
        files["sdc", mode] = views / f"{name}_{mode}.sdc"
    return files


class Block:
    """A hardened block placed in the layout: its abstract, and its Liberty at each corner, which the
    block's own timing reads"""

    def __init__(self, lef, liberty):
        self.lef = Path(lef).resolve()
        self.libs = {corner: Path(liberty.replace("{corner}", corner)).resolve() for corner in CORNERS}
        self.name = None
        if self.lef.exists():
            found = re.search(r"^MACRO (\S+)", self.lef.read_text(), re.M)
            self.name = found.group(1) if found else None

    def files(self):
        return [self.lef] + list(self.libs.values())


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
def read_lef(path, cell):
    text = path.read_text()
    macro = re.search(rf"^MACRO {cell}\b(.*?)^END {cell}\b", text, re.M | re.S)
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


# Routed layout: outline, pins, the layers that carry wires, and where the hardened blocks are placed
def read_def(path, masters=()):
    die = None
    pins = {}
    used = set()
    placed = []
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
            elif section == "COMPONENTS":
                if words[0] == "-" and len(words) > 2 and words[2] in masters:
                    location = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if not location:
                        sys.exit(f"instance {words[1]} of {words[2]} has no placement on its line")
                    placed.append((words[1].replace("\\", ""), words[2], int(location.group(1)) / units,
                                   int(location.group(2)) / units, location.group(3)))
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
                    location = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if location:
                        pins[name][2] = (int(location.group(1)), int(location.group(2)), location.group(3))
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
    return die, placed_pins, used, placed


def same_shapes(first, second):
    if len(first) != len(second):
        return False
    key = lambda shape: (shape[0], shape[1])
    return all(layer_a == layer_b and all(abs(a - b) <= SHAPE_TOLERANCE_UM for a, b in zip(rect_a, rect_b))
               for (layer_a, rect_a), (layer_b, rect_b) in zip(sorted(first, key=key), sorted(second, key=key)))


def check_abstract(views, cell, layout_def, layers, blocks):
    names = [name for name, _ in layers]
    above = set(names[names.index(TOP_LAYER) + 1:])
    metals = [name for name, kind in layers if kind == "ROUTING"]
    lef = read_lef(views["lef"], cell)
    if lef is None:
        item("lef/macro", False, f"no MACRO {cell}")
        return []
    size, lef_pins, obstructions = lef
    die, def_pins, used, placed = read_def(layout_def, {block.name for block in blocks})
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

    # A hardened block's own wires are not in the layout's DEF, so the layers of its abstract count as
    # used wherever the block is placed.
    inner = set()
    for block in blocks:
        if any(master == block.name for _, master, *_ in placed):
            _, block_pins, block_obstructions = read_lef(block.lef, block.name)
            inner.update(layer for _, rects in block_pins.values() for layer, _ in rects)
            inner.update(layer for layer, _ in block_obstructions)
    inner_text = ""
    if blocks:
        inner_text = f" ({' '.join(layer for layer in names if layer in inner)} from {', '.join(block.name for block in blocks)})"
    used = used | inner

    # Each metal and via layer that the layout uses must be blocked over the outline, and no shape of
    # the abstract may lie above the top layer.
    outline = kdb.Region(kdb.DBox(0, 0, size[0], size[1]).to_itype(0.001))
    blocked = {}
    for layer, rect in obstructions:
        blocked.setdefault(layer, kdb.Region()).insert(kdb.DBox(*rect).to_itype(0.001))
    uncovered = sorted(layer for layer in used & set(metals) if layer not in above
                       and not (outline - blocked.get(layer, kdb.Region())).is_empty())
    item("lef/obstructions", not uncovered,
         f"metal in use {' '.join(layer for layer in metals if layer in used)}{inner_text}; "
         f"not blocked over the outline: {uncovered}")
    beyond = [layer for layer, region in blocked.items() if not (region - outline).is_empty()]
    item("lef/obstructions_inside", not beyond, f"obstructions beyond the outline on {beyond}")
    high = sorted({layer for layer, _ in obstructions} & above | set(pin_layers) & above)
    item("lef/top_layer", not high, f"shapes above {TOP_LAYER}: {high}")
    item("layout/top_layer", not used & above, f"wires above {TOP_LAYER} in the routed layout: {sorted(used & above)}")
    return placed


def check_gds(views, cell, layer_map, layers, size, blocks, placed):
    names = [name for name, _ in layers]
    above = names[names.index(TOP_LAYER) + 1:]
    numbers = {name: (int(a), int(b)) for name, a, b in re.findall(r"'(\w+) : (\d+)/(\d+)'", layer_map.read_text())}
    layout = kdb.Layout()
    layout.read(str(views["gds"]))
    top = layout.top_cells()
    item("gds/top", len(top) == 1 and top[0].name == cell, f"top cells {[each.name for each in top]}")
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

    # Each hardened block must be in the GDS with its own layout, of its abstract's size, and placed
    # where the layout places it. A merge that reads the block's abstract wrongly shifts a mirrored copy.
    for block in blocks:
        block_size = read_lef(block.lef, block.name)[0]
        wanted = []
        for instance, master, x, y, orientation in placed:
            if master != block.name:
                continue
            width, height = block_size if orientation in ("N", "S", "FN", "FS") else block_size[::-1]
            wanted.append((instance, ORIENTATIONS[orientation], (x, y, x + width, y + height)))
        inner = layout.cell(block.name)
        if inner is None or inner.is_empty():
            item(f"gds/{block.name}", False, f"no layout of {block.name} in the GDS")
            continue
        inner_box = inner.dbbox()
        shell = [inner_box.left, inner_box.bottom, inner_box.width(), inner_box.height()]
        copies = []
        for instance in top[0].each_inst():
            if instance.cell_index == inner.cell_index():
                bounds = instance.dbbox()
                copies.append((str(instance.dtrans).split()[0], (bounds.left, bounds.bottom, bounds.right, bounds.top)))
        astray = [name for name, orientation, bounds in wanted
                  if not any(orientation == placed_orientation
                             and all(abs(a - b) < SHAPE_TOLERANCE_UM for a, b in zip(bounds, placed_bounds))
                             for placed_orientation, placed_bounds in copies)]
        sized = all(abs(a - b) < SHAPE_TOLERANCE_UM for a, b in zip(shell, (0, 0) + block_size))
        item(f"gds/{block.name}", sized and not astray and len(copies) == len(wanted),
             f"{len(copies)} copies in the GDS, layout {len(wanted)}, {inner_box.width():.3f} x {inner_box.height():.3f} um "
             f"from {inner_box.left:.3f},{inner_box.bottom:.3f}; out of place {astray}")


# Ports of the netlist, the abstract and the models, bit by bit
def netlist_ports(path, cell):
    text = path.read_text()
    start = text.index(f"module {cell} ")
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


def check_ports(views, cell, lef_pins):
    ports, _ = netlist_ports(views["netlist"], cell)
    signal = {name: direction.lower() for name, (direction, _) in lef_pins.items() if name not in ("VDD", "VSS")}
    item("netlist/ports", ports == signal, f"{len(ports)} ports, abstract {len(signal)}; "
         f"differing {sorted(set(ports.items()) ^ set(signal.items()))[:5]}")
    for corner in CORNERS:
        model = liberty_ports(views["lib", corner])
        item(f"liberty/{corner}/ports", model == ports, f"{len(model)} pins; differing {sorted(set(model.items()) ^ set(ports.items()))[:5]}")


def liberty_cell(path):
    found = re.search(r'^\s*cell\s*\("?([^")]+)"?\)', path.read_text(), re.M)
    return found.group(1) if found else None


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


def top_netlist(views, cell, out):
    _, declarations = netlist_ports(views["netlist"], cell)
    names = [name for _, _, name in declarations]
    lines = [f"module views_top ({', '.join(names)});"]
    lines += [f"  {direction} {bus + ' ' if bus else ''}{name};" for direction, bus, name in declarations]
    lines.append(f"  {cell} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path = out / "views_top.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def boundary(views, out, corner, block_rows):
    """Constraints of the model's top: the block's clocks, uncertainty, case analysis and loads, and the
    arrival and slew of the block's timing at each port of the paths compared."""
    sdc = views["sdc", "func"].read_text()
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
            _, _, _, check, port, _, arrival, slew, clock, _ = row[:10]
            lines.append(f"set_input_delay -{check} -add_delay {arrival} -source_latency_included -clock [get_clocks {clock}] "
                         f"[get_ports {{{port}}}]")
            lines.append(f"set_input_transition -{check} {slew} [get_ports {{{port}}}]")
        elif row[2] == "output":
            _, _, _, check, port, _, _, _, clock, _ = row[:10]
            lines.append(f"set_output_delay -{check} -add_delay 0 -clock [get_clocks {clock}] [get_ports {{{port}}}]")
    path = out / f"boundary_{corner.lower()}.tcl"
    path.write_text("\n".join(lines) + "\n")
    return path


def timing_environment(views, cell, corner, blocks):
    return {"VIEWS_CORNER": corner, "VIEWS_CELL": cell, "VIEWS_NETLIST": str(views["netlist"]),
            "VIEWS_SPEF": str(views["spef", corner]), "VIEWS_LIB": str(views["lib", corner]),
            "VIEWS_BLOCKS": " ".join(block.name for block in blocks),
            "VIEWS_BLOCK_LIBS": " ".join(str(block.libs[corner]) for block in blocks)}


def check_timing(views, cell, out, layout, corner, blocks):
    block_report = out / f"block_{corner.lower()}.txt"
    model_report = out / f"model_{corner.lower()}.txt"
    common = dict(timing_environment(views, cell, corner, blocks), VIEWS_SDC=str(views["sdc", "func"]))
    status = run_layout(layout, dict(common, VIEWS_STEP="block", VIEWS_REPORT=str(block_report)), out / f"block_{corner.lower()}.log")
    if status != 0 or not block_report.exists():
        item(f"timing/{corner}/block", False, f"the block's timing did not run, see {out / f'block_{corner.lower()}.log'}")
        return
    block_rows = read_rows(block_report)
    paths = [row for row in block_rows if row[2] in ("input", "output")]
    if len(paths) != 12:
        item(f"timing/{corner}/block", False, f"{len(paths)} port paths of 12 in {block_report}")
        return
    top = top_netlist(views, cell, out)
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
        through = f", through {row[10]}" if len(row) > 10 and row[10] != "-" else ""
        item(f"timing/{corner}/{side}/{direction}/{kind}", abs(difference) <= TIMING_TOLERANCE_PS,
             f"{port}: block slack {float(slack):.1f} ps, model {model_slack:.1f} ps "
             f"({'slack' if direction == 'input' else 'arrival'} {difference:+.1f} ps, at most {TIMING_TOLERANCE_PS}){through}")

    # Insertion delay from the clock pin, against the model's clock-tree paths at the pin's transition.
    # A register inside a hardened block is reached through the block's clock pin and then the block's
    # own clock-tree paths, read from its Liberty at the pin's transition, as the model states them too.
    by_name = {block.name: block for block in blocks}
    for row in block_rows:
        if row[2] != "insertion":
            continue
        clock, least, most = row[1], float(row[5]), float(row[6])
        slew = next(float(other[7]) for other in block_rows if other[2] == "port" and other[1] == clock)
        inner = []
        for sink in (other for other in block_rows if other[2] == "block_sink" and other[1] == clock):
            pin, early, late, slew_early, slew_late, master = sink[4:10]
            block_tables = clock_tree_paths(by_name[master].libs[corner], pin.rsplit("/", 1)[1])
            if set(block_tables) != {"min_clock_tree_path", "max_clock_tree_path"}:
                inner = None
                break
            inner.append((float(early) + lookup(block_tables["min_clock_tree_path"], float(slew_early)),
                          float(late) + lookup(block_tables["max_clock_tree_path"], float(slew_late))))
        if inner is None:
            item(f"timing/{corner}/{clock}/insertion", False, f"the view of {master} gives no clock-tree paths")
            continue
        own = f"{least:.1f} to {most:.1f} ps"
        if inner:
            least = min([least] + [early for early, _ in inner])
            most = max([most] + [late for _, late in inner])
        tables = clock_tree_paths(views["lib", corner], clock)
        if set(tables) != {"min_clock_tree_path", "max_clock_tree_path"}:
            item(f"timing/{corner}/{clock}/insertion", False, "the model gives no clock-tree paths")
            continue
        model_least = lookup(tables["min_clock_tree_path"], slew)
        model_most = lookup(tables["max_clock_tree_path"], slew)
        worst = max(abs(model_least - least), abs(model_most - most))
        inner_text = ""
        if inner:
            pins = [(float(other[5]), float(other[6])) for other in block_rows if other[2] == "block_sink" and other[1] == clock]
            inner_text = (f" (own registers {own}; {len(inner)} block clock pins at {min(early for early, _ in pins):.1f} to "
                          f"{max(late for _, late in pins):.1f} ps, their registers {min(early for early, _ in inner):.1f} to "
                          f"{max(late for _, late in inner):.1f} ps)")
        item(f"timing/{corner}/{clock}/insertion", worst <= TIMING_TOLERANCE_PS,
             f"block {least:.1f} to {most:.1f} ps{inner_text}, model {model_least:.1f} to {model_most:.1f} ps "
             f"(differences {model_least - least:+.1f} and {model_most - most:+.1f} ps)")

    # The model's shortest period comes from the block's paths between its own registers, which are
    # judged by the block's own sign-off, so it is given for the record only.
    model_text = views["lib", corner].read_text()
    periods = dict(re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", views["sdc", "func"].read_text(), re.M))
    worst = {row[1]: float(row[5]) for row in block_rows if row[2] == "worst"}
    for clock, period in periods.items():
        pin = re.search(rf'pin\("{clock}"\) \{{(.*?)\n    \}}', model_text, re.S)
        found = pin and re.search(r'timing_type : minimum_period;\s*rise_constraint\(\w+\) \{\s*values\("([\d.]+)"\)', pin.group(1))
        if found and clock in worst:
            note(f"timing/{corner}: the model's minimum period of {clock} is {float(found.group(1)):.1f} ps against "
                 f"{float(period):.1f} ps; the block's worst setup slack captured by {clock} is {worst[clock]:+.1f} ps")

    # Paths between the block's own registers and a hardened block's pins lie inside the model, which
    # holds only the port paths and the clock, so they are given for the record. The flat timing of
    # both levels judges them.
    for row in block_rows:
        if row[2] == "block_path":
            note(f"timing/{corner}: worst {'setup' if row[3] == 'max' else 'hold'} slack {row[4]} {row[1]} "
                 f"{float(row[5]):+.1f} ps at {row[9]}, inside the model and not compared")


def check_mode(views, cell, out, layout, mode, corner, blocks):
    """The other mode's constraints must read at every corner, and the block must meet them there."""
    report = out / f"{mode}_{corner.lower()}.txt"
    common = dict(timing_environment(views, cell, corner, blocks), VIEWS_SDC=str(views["sdc", mode]), VIEWS_MODE=mode)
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
    parser.add_argument("--name", default="iowaite_ime", help="file name of the views, before the corner or mode")
    parser.add_argument("--cell", help="cell and module name in the views (default: --name)")
    parser.add_argument("--corner-case", choices=("lower", "upper"), default="lower",
                        help="how the corner is spelled in the Liberty and SPEF file names")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("LEF", "LIBERTY"),
                        help="a hardened block placed in the layout: its abstract, and its Liberty with {corner} "
                             "for SS, TT or FF; repeat for each")
    parser.add_argument("--check", default="views", help="name of the check in its verdict line")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    platform = Path(os.environ["PLATFORM_DIR"])
    cell = args.cell or args.name
    views = view_files(Path(args.views).resolve(), args.name, args.corner_case)
    blocks = [Block(lef, liberty) for lef, liberty in args.block]
    missing = [path.name for path in views.values() if not path.exists()]
    text = f"{len(views) - len(missing)} of {len(views)} views"
    if blocks:
        block_files = [path for block in blocks for path in block.files()]
        missing_blocks = [str(path) for path in block_files if not path.exists()]
        missing += missing_blocks
        text += f", {len(block_files) - len(missing_blocks)} of {len(block_files)} views of the blocks inside"
    item("files", not missing, f"{text}; missing {missing}")
    if missing:
        print(f"CHECK {args.check} FAIL missing -")
        sys.exit(1)
    unnamed = [str(block.lef) for block in blocks if block.name is None]
    unnamed += [str(path) for block in blocks for path in block.libs.values() if liberty_cell(path) != block.name]
    if blocks:
        item("files/blocks", not unnamed, f"{', '.join(block.name or '?' for block in blocks)}; "
             f"abstract or Liberty of another cell {unnamed}")
        if unnamed:
            print(f"CHECK {args.check} FAIL blocks -")
            sys.exit(1)

    layers = layer_order(platform / "lef" / "asap7_tech_1x_201209.lef")
    placed = check_abstract(views, cell, Path(args.layout_def), layers, blocks)
    lef = read_lef(views["lef"], cell)
    if lef is None:
        print(f"CHECK {args.check} FAIL abstract -")
        sys.exit(1)
    size, lef_pins, _ = lef
    check_gds(views, cell, platform / "KLayout" / "asap7.lyt", layers, size, blocks, placed)
    check_ports(views, cell, lef_pins)
    for corner in CORNERS:
        check_timing(views, cell, out, args.layout, corner, blocks)
    for mode in MODES[1:]:
        for corner in CORNERS:
            check_mode(views, cell, out, args.layout, mode, corner, blocks)

    failed = [name for name, passed in results if not passed]
    print(f"CHECK {args.check} {'PASS' if not failed else 'FAIL'} {len(failed)} -")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
