#!/usr/bin/env python3
"""Power of the routed netlist at full load, 30% load and idle, from the testbench's own runs, standard cells and macros apart."""
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_scan_shift import cell_models  # noqa: E402

RUNS = ["workload", "load30", "idle"]
PERIOD_NS = 0.709
SCOPE = "power_activity/bench/dut"
CHECK_NAME = "power"

# The bench can't write files, so this top dumps the block's nets over the measured window, when it is
# given one. The simulator ignores $dumpoff, so the run ends a few cycles after the window instead.
WRAPPER = """\
`timescale 1ns/1ps
module power_activity;

  iowaite_ime_tb bench ();

  real from_ns;
  real to_ns;
  string dump;

  initial begin
    if ($value$plusargs("power_dump=%s", dump)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns)) $fatal(1, "no +power_from_ns");
      if (!$value$plusargs("power_to_ns=%f", to_ns)) $fatal(1, "no +power_to_ns");
      #(from_ns);
      $dumpfile(dump);
      $dumpvars(0, power_activity.bench.dut);
      #(to_ns - from_ns + 10.0);
      $display("POWER window %0.1f to %0.1f ns dumped", from_ns, to_ns);
      $finish;
    end
  end

endmodule
"""

# Only the block is dumped, since the bench's own variables add nothing to its power. Verilator 5.046
# can't trace this bench with its gate optimization on (an internal error in V3Localize at the bench's
# clock fork), so the build turns that optimization off.
CONFIG = """\
`verilator_config
tracing_off -scope "power_activity.bench" -levels 1
"""


def run(command, log, **options):
    started = time.time()
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, **options)
    if result.returncode != 0:
        print(f"{shlex.join(command)} failed, see {log}")
        print(f"CHECK {CHECK_NAME} FAIL none -")
        sys.exit(1)
    return time.time() - started


def verilate(top, files, build, log, jobs, options=()):
    # A lower optimization than the default shortens the build of the large generated files, which here
    # takes longer than the runs.
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "--timescale", "1ns/1ps", "--top-module", top, "--Mdir", str(build), "-o", top]
    return run(command + list(options) + [str(path) for path in files], log)


def windows(log):
    """The run's measuring window in ns, from the FIGURE lines that it prints."""
    text = Path(log).read_text()
    found = dict(re.findall(r"^FIGURE (power_from_ns|power_to_ns) ([\d.]+)", text, re.M))
    if len(found) != 2:
        return None
    return float(found["power_from_ns"]), float(found["power_to_ns"])


def bench_passed(log):
    return "BENCH PASS" in Path(log).read_text()


def power_table(path):
    """Group rows of a power report, in mW: {group: (internal, switching, leakage, total)}."""
    rows = {}
    if not Path(path).is_file():
        print(f"no power report {path}")
        print(f"CHECK {CHECK_NAME} FAIL none -")
        sys.exit(1)
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            rows[words[0]] = tuple(float(word) * 1e3 for word in words[1:5])
    return rows


def annotated_share(path):
    counts = dict(re.findall(r"^(\w+)\s+(\d+)\s*$", Path(path).read_text(), re.M))
    counts = {name: int(value) for name, value in counts.items()}
    total = sum(counts.values())
    return 1.0 - counts.get("unannotated", 0) / total if total else 0.0


def macro_allowance(netlist, config):
    """Macro instances by master, and the power that the sign-off configuration adds to each in mW."""
    allowance = tomllib.loads(Path(config).read_text())["power"]["macro_mw"]
    counts = {}
    for master in re.findall(r"^\s*(\w+)\s+\S+\s*\(", Path(netlist).read_text(), re.M):
        if master in allowance:
            counts[master] = counts.get(master, 0) + 1
    return counts, sum(count * allowance[master] for master, count in counts.items())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="routed database (.odb or .def)")
    parser.add_argument("--layout", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--spef", default="", help="extracted parasitics; extracted afresh when empty")
    parser.add_argument("--out", default="build/checks/power")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs and simulations side by side")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--idle-limit", type=float, default=0.15, help="idle power over full-load power")
    parser.add_argument("--load30-limit", type=float, default=0.45, help="30%%-load power over full-load power")
    parser.add_argument("--config", default="signoff/iowaite_ime.toml", help="sign-off configuration with the macro allowance")
    parser.add_argument("--judge-only", action="store_true", help="judge the power reports already in --out")
    parser.add_argument("--design", default="design.json", help="design file, whose bench and defines are simulated")
    parser.add_argument("--block", default="", help="routed database of a hardened block that the top places")
    parser.add_argument("--block-spef", default="", help="that block's extracted parasitics")
    parser.add_argument("--block-instances", default="", help="the block's instances in the top, each timed with its own activity")
    parser.add_argument("--block-clock", default="clk", help="the block's clock port")
    parser.add_argument("--name", default="power", help="name of the check in its verdict")
    args = parser.parse_args()
    global CHECK_NAME
    CHECK_NAME = args.name

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    copies = block_copies(args, out)
    if args.judge_only:
        judge(args, out, {name: windows(out / f"{name}.log") for name in RUNS}, {}, copies)

    for path in [args.database, args.block, args.spef, args.block_spef]:
        if path and not Path(path).is_file():
            print(f"no file {path}")
            print(f"CHECK {CHECK_NAME} FAIL none -")
            sys.exit(1)

    # The netlist and the power step read one copy of the layout, since the flow may write a new one
    # while the check runs.
    layout_copy = out / ("layout" + Path(args.database).suffix)
    shutil.copyfile(args.database, layout_copy)
    environment = dict(os.environ, CHECK_DB=str(layout_copy), CHECK_SPEF=args.spef, POWER_OUT=str(out))
    layout = shlex.split(args.layout) + ["scripts/check_power.tcl"]
    timings = {}

    # Netlist of the layout, and of the hardened block that it places
    timings["netlist"] = run(layout, out / "netlist.log", env=dict(environment, POWER_STEP="netlist"))
    netlist = out / "netlist.v"
    sources = [netlist]
    if args.block:
        block_copy = out / "block" / ("layout" + Path(args.block).suffix)
        block_copy.parent.mkdir(exist_ok=True)
        shutil.copyfile(args.block, block_copy)
        run(layout, out / "block" / "netlist.log",
            env=dict(environment, CHECK_DB=str(block_copy), POWER_OUT=str(out / "block"), POWER_STEP="netlist"))
        sources.append(out / "block" / "netlist.v")

    # Netlist simulation
    design = json.loads(Path(args.design).read_text())
    bench_files = design["bench"]["files"]
    defines = [f"-D{name}={value}" for name, value in design["bench"].get("defines", {}).items()]
    macro_models = sorted(Path("tb/models").glob("*.sv"))
    defined = set()
    for path in macro_models:
        defined.update(re.findall(r"^module\s+(\w+)", path.read_text(), re.M))
    models = macro_models + [cell_models(os.environ["PLATFORM_DIR"], out, defined)]
    defined.update(re.findall(r"^module\s+(\w+)", models[-1].read_text(), re.M))
    # Tap, fill and decap cells have no logic, and the netlist shows them without pins.
    pinless = set()
    for source in sources:
        pinless |= set(re.findall(r"^\s*([A-Za-z]\w*)\s+\S+\s*\(\s*\);", source.read_text(), re.M))
    physical = out / "physical.v"
    physical.write_text("".join(f"module {name};\nendmodule\n" for name in sorted(pinless - defined)))
    wrapper = out / "power_activity.sv"
    wrapper.write_text(WRAPPER)
    config = out / "power_activity.vlt"
    config.write_text(CONFIG)
    timings["build"] = verilate("power_activity", [config] + bench_files + [wrapper] + sources + [physical] + models,
                                out / "gates", out / "build.log", args.jobs,
                                ["--trace", "--trace-underscore", "-fno-gate"] + defines)
    simulator = str(out / "gates" / "power_activity")
    plusargs = [f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2", f"+period_ns={PERIOD_NS}"]

    # Each run twice: whole, for its window and its verdict on the netlist, then up to the window's end
    # with the dump. The two follow the same course, since the seed and the plusargs of the bench are
    # the same.
    def whole(name):
        return run([simulator, f"+test={name}"] + plusargs, out / f"{name}.log")

    def dumped(name):
        start, end = window[name]
        return run([simulator, f"+test={name}", f"+power_from_ns={start}", f"+power_to_ns={end}",
                    f"+power_dump={out / f'{name}.vcd'}"] + plusargs, out / f"{name}_dump.log")

    workers = min(args.jobs, len(RUNS))
    with ThreadPoolExecutor(max_workers=workers) as pool:
        for name, seconds in zip(RUNS, pool.map(whole, RUNS)):
            timings[f"{name}_run"] = seconds
    window = {}
    for name in RUNS:
        window[name] = windows(out / f"{name}.log")
        if window[name] is None:
            print(f"{name}: the run on the netlist printed no window, see {out / f'{name}.log'}")
            print(f"CHECK {CHECK_NAME} FAIL none -")
            sys.exit(1)
    with ThreadPoolExecutor(max_workers=workers) as pool:
        for name, seconds in zip(RUNS, pool.map(dumped, RUNS)):
            timings[f"{name}_dump"] = seconds

    # Power over each window, in the VCD's picoseconds
    runs = []
    for name in RUNS:
        start, end = window[name]
        runs += [name, str(round(start * 1000)), str(round(end * 1000)), str(out / f"{name}.vcd")]
    timings["power"] = run(layout, out / "power.log",
                           env=dict(environment, POWER_STEP="report", POWER_RUNS=" ".join(runs), POWER_SCOPE=SCOPE))

    # Each copy of the block with its own parasitics and the activity of its own instance
    for index, (instance, folder) in enumerate(copies):
        timings[f"power_{index}"] = run(layout, folder / "power.log", env=dict(
            environment, CHECK_DB=str(out / "block" / ("layout" + Path(args.block).suffix)), CHECK_SPEF=args.block_spef,
            POWER_OUT=str(folder), POWER_STEP="report", POWER_RUNS=" ".join(runs), POWER_CLOCK_PORT=args.block_clock,
            POWER_CLOCK_PERIOD=str(PERIOD_NS * 1000),
            POWER_SCOPE=f"{SCOPE}/{instance}"))
    judge(args, out, window, timings, copies)


def block_copies(args, out):
    """Each instance of the hardened block with the folder of its power reports."""
    copies = []
    for index, instance in enumerate(args.block_instances.split()):
        folder = out / f"copy{index}"
        folder.mkdir(exist_ok=True)
        copies.append((instance, folder))
    return copies


def judge(args, out, window, timings, copies=()):
    # Standard cells alone: the SRAM macros' group is taken off every column, since the targets count
    # standard cells only. The macros are reported apart, as their timing views' figure (about 3.8 mW
    # each, which hardly moves with activity) plus the allowance that the sign-off configuration gives
    # each macro for IR analysis.
    cells = {}
    macros = {}
    levels = {}
    for name in RUNS:
        table = power_table(out / f"{name}.power.txt")
        cells[name] = [total - macro for total, macro in zip(table["Total"], table["Macro"])] + [table["Clock"][3]]
        macros[name] = table["Macro"][3]
        levels[name] = [cells[name][3]]
        for instance, folder in copies:
            copy = power_table(folder / f"{name}.power.txt")
            copy_cells = [total - macro for total, macro in zip(copy["Total"], copy["Macro"])] + [copy["Clock"][3]]
            cells[name] = [mine + theirs for mine, theirs in zip(cells[name], copy_cells)]
            levels[name].append(copy_cells[3])
    counts, allowance = macro_allowance(out / "netlist.v", args.config)
    full = cells["workload"][3]
    lines = [f"{'run':<9} {'window ns':>17} {'cells mW':>9} {'internal':>9} {'switching':>9} {'leakage':>9}"
             f" {'clock mW':>9} {'clock %':>8} {'of full':>8} {'annotated':>9}"]
    for name in RUNS:
        internal, switching, leakage, total, clock = cells[name]
        start, end = window[name]
        lines.append(f"{name:<9} {start:>8.1f}-{end:<8.1f} {total:>9.3f} {internal:>9.3f} {switching:>9.3f}"
                     f" {leakage:>9.4f} {clock:>9.3f} {100 * clock / total:>7.1f}% {100 * total / full:>7.1f}%"
                     f" {100 * annotated_share(out / f'{name}.annotation.txt'):>8.1f}%")
    lines.append("Standard cells at the typical corner with extracted parasitics, the SRAM macros excluded.")
    if copies:
        lines.append("Cells by level, mW: " + "; ".join(
            f"{name} top {levels[name][0]:.3f}, " + ", ".join(f"{instance} {value:.3f}" for (instance, _), value
                                                               in zip(copies, levels[name][1:])) for name in RUNS))
    lines.append("")
    lines.append(f"{'run':<9} {'macro views':>11} {'allowance':>10} {'macros mW':>10} {'cells mW':>9} {'block mW':>9}")
    for name in RUNS:
        lines.append(f"{name:<9} {macros[name]:>11.3f} {allowance:>10.3f} {macros[name] + allowance:>9.3f}* "
                     f"{cells[name][3]:>9.3f} {cells[name][3] + macros[name] + allowance:>8.3f}*")
    lines.append(f"* estimate, since the SRAM views are typical only and their power hardly follows activity. Macros are "
                 f"the views' figure plus the allowance of the sign-off configuration ({sum(counts.values())} macros: "
                 + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())) + ").")
    idle = cells["idle"][3] / full
    load30 = cells["load30"][3] / full
    annotated = min(annotated_share(folder / f"{name}.annotation.txt") for name in RUNS
                    for folder in [out] + [folder for _, folder in copies])
    if timings:
        lines.append("run times: " + ", ".join(f"{step} {seconds:.0f} s" for step, seconds in timings.items()))
    # Pins that the dump misses take a default activity, so a run that covers less than 95% of them
    # measures nothing.
    if annotated < 0.95:
        lines.append(f"only {100 * annotated:.1f}% of the pins have activity from the dump, 95% needed")
    if sum(counts.values()) == 0:
        lines.append("no macro found in the netlist")
    # A run that fails its own checks on the netlist is measured and reported, but passes nothing, since its
    # activity may not be that of the block at work.
    failing = [name for name in RUNS if not bench_passed(out / f"{name}.log")]
    if failing:
        lines.append(f"the bench failed on the netlist in {', '.join(failing)}, see {out}")
    passed = idle <= args.idle_limit and load30 <= args.load30_limit and annotated >= 0.95 and sum(counts.values()) > 0 \
        and not failing
    lines.append(f"CHECK {args.name} {'PASS' if passed else 'FAIL'} {idle:.3f}/{load30:.3f} {args.idle_limit}/{args.load30_limit}")
    report = "\n".join(lines)
    (out / "report.txt").write_text(report + "\n")
    print(report)
    sys.exit(not passed)


if __name__ == "__main__":
    main()
