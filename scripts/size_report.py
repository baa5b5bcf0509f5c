#!/usr/bin/env python3
"""Size as built: synthesized cells and flops by unit, and the cells that layout adds, by kind."""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Units by instance name
# The synthesized netlist is flat. Registers, clock gates, macros and the cells the RTL places keep their
# path (u_mac_unit.acc_q[3]$_DFF_P_), while every other logic cell is numbered (_012345_).
UNITS = [
    ("keystream lane", r"u_keystream\.u_lane\[\d+\]\."),
    ("keystream entry and output", r"u_keystream\."),
    ("MAC unit", r"u_mac_unit\."),
    ("write buffer", r"u_write_buffer\."),
    ("counter cache", r"u_counter_cache\."),
    ("MAC cache", r"u_mac_cache\."),
    ("reorder buffer", r"u_reorder_buffer\."),
    ("request and scheduler interface", r"u_(request|lookup|sched_if)\."),
    ("key store and register port", r"u_(key_store|reg_port)\."),
    ("status", r"u_status\."),
    ("other", r"u_core_reset\."),
]
SHARED = "other"

# Plan estimates (cells, flops), for one lane; the lane's figure covers the whole keystream
PLAN = {
    "keystream lane": (19000, 3000),
    "MAC unit": (20000, 1000),
    "write buffer": (11000, 6500),
    "counter cache": (2500, 700),
    "MAC cache": (2500, 700),
    "reorder buffer": (3000, 1200),
    "request and scheduler interface": (6000, 3000),
    "key store and register port": (1500, 700),
}
PLAN_BUFFERS = 4000

# Layout kinds: name and master of each cell that the flow adds, by the script that adds it
ADDED = [
    ("tap cells", r"TAP_TAPCELL_ROW_\d+(_\d+)*", r"TAPCELL_"),
    ("row end cells", r"PHY_EDGE_ROW_\d+(_\d+)*_(Left|Right)_\d+", r"TAPCELL_"),
    ("tie cells", r".+", r"TIE(HI|LO)x"),
    ("port buffers", r"(input|output)\d+", r"(BUF|HB)"),
    ("design-rule buffers (fanout, slew)", r"(fanout|load_slew)\d+", r"(BUF|HB)"),
    ("setup repair buffers and inverters", r"rebuffer\d+", r"(BUF|HB|INV|CKINV)"),
    ("setup repair rebuilt logic", r"remap\d+", r"(?!TIE|BUF|HB|DFF|SDF|ICG|TAP|DECAP|FILL)"),
    ("clock tree buffers and inverters", r"clkbuf_\w+|sram_clock_\w+_buffer", r"(BUF|INV|CKINV)"),
    ("hold buffers", r"(eco_)?hold\d*", r"(BUF|HB)"),
    ("scan link buffers", r"scan_link\d+|scan_out_buffer_\d+", r"(BUF|HB)"),
    ("decap cells", r"FILLER_\d+_\d+", r"DECAP"),
    ("filler cells", r"FILLER_\d+_\d+", r"FILLER"),
]
PHYSICAL = {"tap cells", "row end cells", "decap cells", "filler cells"}

MACRO = re.compile(r"fakeram")
FLOP = re.compile(r"(DFF|SDF)")
SCAN = re.compile(r"SDF")
INVERTER = re.compile(r"(INV|CKINV)")
ICG = re.compile(r"ICG")


def plain(name):
    return name.replace("\\", "")


def read_directions(lef_files):
    outputs = defaultdict(set)
    known = set()
    for path in lef_files:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                known.add(master)
            elif words[0] == "PIN" and master:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and master and pin and words[1].startswith("OUTPUT"):
                outputs[master].add(pin)
    return known, outputs


def read_netlist(path):
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"SIZE FAIL no module in {path}")
    ports = set(module.group(1).replace(",", " ").split())
    body = module.group(2)
    cells = {}
    token = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
    for master, name, pins in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
            connections[pin] = [plain(net) for net in token.findall(nets)]
        cells[plain(name)] = (master, connections)
    return cells, ports


def read_components(path):
    components = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                components[plain(words[1])] = words[2]
    if not inside:
        sys.exit(f"SIZE FAIL no components in {path}")
    return components


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="synthesized netlist")
parser.add_argument("layout", help="DEF of the final layout")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, for pin directions")
parser.add_argument("--out", help="file for the report")
args = parser.parse_args()

known, output_pins = read_directions(args.lef)
cells, ports = read_netlist(args.netlist)
components = read_components(args.layout)
problems = []

# Netlist graph
unknown = sorted({master for master, _ in cells.values() if master not in known})
if unknown:
    sys.exit(f"SIZE FAIL masters without a LEF view: {' '.join(unknown[:10])}")
driver = {}
loads = defaultdict(list)
for name, (master, connections) in cells.items():
    for pin, nets in connections.items():
        for net in nets:
            if pin in output_pins[master]:
                driver[net] = name
            else:
                loads[net].append(name)

named = {name: unit_of(name) for name, (master, _) in cells.items()
         if "." in name or FLOP.match(master) or ICG.match(master) or MACRO.match(master)}
for name, unit in named.items():
    if unit is None:
        problems.append(f"no unit for {name}")


def fanin(name):
    master, connections = cells[name]
    return [driver[net] for pin, nets in connections.items() if pin not in output_pins[master]
            for net in nets if net in driver]


def at_port(name):
    return any(re.sub(r"\[\d+\]$", "", net) in ports for nets in cells[name][1].values() for net in nets)


def fanout(name):
    master, connections = cells[name]
    return [load for pin, nets in connections.items() if pin in output_pins[master]
            for net in nets for load in loads[net]]


# Units reached through logic: forward to the registers, gates and macros that a cell feeds, and back to
# those that feed it, in topological order of the numbered cells
logic = [name for name in cells if name not in named]
waiting = {name: sum(1 for source in fanin(name) if source not in named) for name in logic}
order = [name for name, count in waiting.items() if count == 0]
for name in order:
    for load in fanout(name):
        if load not in named:
            waiting[load] -= 1
            if waiting[load] == 0:
                order.append(load)
if len(order) != len(logic):
    problems.append(f"{len(logic) - len(order)} logic cells on combinational loops")

sources = {}
for name in order:
    sources[name] = set()
    for source in fanin(name):
        sources[name] |= {named[source]} if source in named else sources[source]
sinks = {}
for name in reversed(order):
    sinks[name] = set()
    for load in fanout(name):
        sinks[name] |= {named[load]} if load in named else sinks[load]

# Attribution
# A flop has only an inverted output, so the inverter behind it counts with the flop. Other logic counts
# with the one unit that it feeds, or else with the one unit that feeds it. Logic between several units
# on both sides is shared, and logic that meets only ports (the scan outputs tied low) is the top's.
unit_cells = Counter()
unit_flops = Counter()
unit_macros = Counter()
unit_gates = Counter()
unit_inverters = Counter()
how = Counter()
for name, unit in named.items():
    master = cells[name][0]
    if MACRO.match(master):
        unit_macros[unit] += 1
        continue
    unit_cells[unit] += 1
    unit_flops[unit] += bool(FLOP.match(master))
    unit_gates[unit] += bool(ICG.match(master))
    how["named"] += 1
for name in order:
    master = cells[name][0]
    feeders = fanin(name)
    if INVERTER.match(master) and len(feeders) == 1 and feeders[0] in named and FLOP.match(cells[feeders[0]][0]):
        unit = named[feeders[0]]
        how["flop output inverter"] += 1
        unit_inverters[unit] += 1
    elif len(sinks[name]) == 1:
        unit = next(iter(sinks[name]))
        how["by the unit fed"] += 1
    elif len(sources[name]) == 1:
        unit = next(iter(sources[name]))
        how["by the unit feeding"] += 1
    elif sinks[name] or sources[name]:
        unit = SHARED
        how["shared"] += 1
    elif at_port(name):
        unit = SHARED
        how["top level"] += 1
    else:
        problems.append(f"{name} ({master}) reaches no unit")
        continue
    unit_cells[unit] += 1

synth_cells = sum(1 for master, _ in cells.values() if not MACRO.match(master))
synth_flops = sum(1 for master, _ in cells.values() if FLOP.match(master))
for unit, _ in UNITS:
    if not unit_cells[unit]:
        problems.append(f"no cells in unit {unit}")
if sum(unit_cells.values()) != synth_cells:
    problems.append(f"units hold {sum(unit_cells.values())} cells, the netlist {synth_cells}")

# Layout kinds
# A cell of the synthesized netlist keeps its name through layout, though repair may resize it or change
# its threshold flavour, and the floorplan swaps every flop for its scan twin.
kinds = Counter()
placed = Counter()
changes = Counter()
for name, master in components.items():
    if name in cells:
        before = cells[name][0]
        if MACRO.match(master):
            kinds["macros"] += 1
        elif master == before:
            changes["unchanged"] += 1
        elif FLOP.match(before) and SCAN.match(master):
            changes["flops swapped to scan flops"] += 1
        elif re.sub(r"_ASAP7_75t_\w+$", "", master) == re.sub(r"_ASAP7_75t_\w+$", "", before):
            changes["threshold flavour changed"] += 1
        else:
            changes["resized"] += 1
        continue
    matches = [kind for kind, name_pattern, master_pattern in ADDED
               if re.fullmatch(name_pattern, name) and re.match(master_pattern, master)]
    if len(matches) != 1:
        problems.append(f"{name} ({master}) is in {len(matches)} kinds: {', '.join(matches) or 'none'}")
        continue
    kinds[matches[0]] += 1
removed = Counter()
for name, (master, _) in cells.items():
    if name not in components:
        removed["flop" if FLOP.match(master) else re.sub(r"x\w+$", "", master)] += 1
removed_total = sum(removed.values())
for kind, _, _ in ADDED:
    if not kinds[kind]:
        problems.append(f"no {kind} in the layout")
if not kinds["macros"]:
    problems.append("no macros in the layout")

added_logic = sum(count for kind, count in kinds.items() if kind not in PHYSICAL and kind != "macros")
placed_total = sum(changes.values()) + added_logic
if sum(changes.values()) != synth_cells - removed_total:
    problems.append(f"{synth_cells} synthesized cells, {removed_total} removed, but {sum(changes.values())} kept")
if sum(kinds.values()) + sum(changes.values()) != len(components):
    problems.append(f"kinds hold {sum(kinds.values()) + sum(changes.values())} of {len(components)} components")

# Report
lines = [f"Generated by scripts/size_report.py (make size-report) from {args.netlist} and {args.layout}", ""]
lines.append(f"Synthesized netlist {args.netlist}: {synth_cells} cells, {synth_flops} flops, "
             f"{sum(unit_macros.values())} macros")
lines.append("")
lines.append(f"{'unit':34s} {'cells':>7s} {'flops':>7s} {'output inverters':>16s} {'gates':>6s} {'macros':>6s}"
             f"   {'plan cells':>10s} {'plan flops':>10s}")
for unit, _ in UNITS:
    plan_cells, plan_flops = PLAN.get(unit, ("", ""))
    lines.append(f"{unit:34s} {unit_cells[unit]:7d} {unit_flops[unit]:7d} {unit_inverters[unit]:16d} {unit_gates[unit]:6d}"
                 f" {unit_macros[unit]:6d}   {plan_cells:>10} {plan_flops:>10}")
lines.append(f"{'hold and port buffers':34s} {0:7d} {0:7d} {0:16d} {0:6d} {0:6d}   {PLAN_BUFFERS:>10} {'':>10}")
lines.append(f"{'total':34s} {sum(unit_cells.values()):7d} {sum(unit_flops.values()):7d} {sum(unit_inverters.values()):16d}"
             f" {sum(unit_gates.values()):6d} {sum(unit_macros.values()):6d}"
             f"   {sum(cells for cells, _ in PLAN.values()) + PLAN_BUFFERS:>10} {sum(flops for _, flops in PLAN.values()):>10}")
lines.append("")
lines.append("The plan's total at two lanes is 88,500 cells and 19,800 flops, with 19,000 cells and 3,000 flops a lane.")
lines.append("logic cells by rule: " + ", ".join(f"{rule} {count}" for rule, count in how.items()))
lines.append("")
lines.append(f"Final layout {args.layout}: {len(components)} components")
lines.append("")
lines.append(f"{'kind':44s} {'cells':>7s}")
lines.append(f"{'synthesized cells':44s} {synth_cells:7d}")
lines.append(f"{'  removed by layout':44s} {-removed_total:7d}")
for change, count in changes.most_common():
    lines.append(f"{'  kept, ' + change:44s} {count:7d}")
for kind, _, _ in ADDED:
    if kind not in PHYSICAL:
        lines.append(f"{'added: ' + kind:44s} {kinds[kind]:7d}")
lines.append(f"{'placed cells':44s} {placed_total:7d}")
for kind in ["macros"] + [kind for kind, _, _ in ADDED if kind in PHYSICAL]:
    lines.append(f"{'not counted: ' + kind:44s} {kinds[kind]:7d}")
lines.append(f"{'components':44s} {len(components):7d}")
lines.append("")
lines.append("removed by layout: " + (", ".join(f"{master} {count}" for master, count in removed.most_common()) or "none"))

report = "\n".join(lines) + "\n"
print(report, end="")
if args.out:
    Path(args.out).write_text(report)
if problems:
    for problem in problems[:40]:
        print(f"  {problem}")
    if len(problems) > 40:
        print(f"  and {len(problems) - 40} more")
    print(f"SIZE FAIL {len(problems)} problems")
    sys.exit(1)
print(f"SIZE PASS {synth_cells} synthesized, {placed_total} placed, every cell in exactly one unit and one kind")
