#!/usr/bin/env python3
"""Timing sessions over both levels of the two-lane block, one for each mode and corner, and the verdict over all of them."""
import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPTS = {
    "flat-timing": "scripts/check_flat_timing.tcl",
    "levels-clock-tree": "scripts/check_clock_tree_levels.tcl",
}


def top_module(netlist):
    with open(netlist) as source:
        names = re.findall(r"^\s*module\s+(\S+?)\s*\(", source.read(), re.M)
    return names[0] if len(names) == 1 else None


def corner_file(pattern, corner):
    """A path that may hold {corner}, for flows that write parasitics for each corner."""
    return pattern.replace("{corner}", corner)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=SCRIPTS)
    parser.add_argument("--layout", required=True, help="command that runs an OpenROAD Tcl script on one thread")
    parser.add_argument("--netlist", required=True, help="top netlist")
    parser.add_argument("--spef", required=True, help="top parasitics; {corner} stands for the corner")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("INSTANCE", "NETLIST", "SPEF"),
                        help="a hardened block copy; its parasitics path may hold {corner}")
    parser.add_argument("--top", default="", help="top module; the netlist's only module when not given")
    parser.add_argument("--sdc", required=True, help="constraints of each mode; {mode} stands for the mode")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--jobs", type=int, default=3, help="sessions side by side")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    name = args.check
    top = args.top
    if not top and Path(args.netlist).is_file():
        top = top_module(args.netlist)
    if not top:
        print(f"no top module found in {args.netlist}")
        print(f"CHECK {name} FAIL none -")
        sys.exit(1)

    sessions = [(mode, corner) for mode in args.modes.split() for corner in args.corners.split()]

    def session(item):
        mode, corner = item
        stem = out / f"{mode}_{corner}"
        blocks = []
        for instance, netlist, spef in args.block:
            blocks += [instance, netlist, corner_file(spef, corner)]
        environment = dict(os.environ, CHECK_MODE=mode, CHECK_CORNER=corner,
                           CHECK_SDC=args.sdc.replace("{mode}", mode), CHECK_REPORT=f"{stem}.txt",
                           LEVELS_TOP=top, LEVELS_NETLIST=args.netlist,
                           LEVELS_SPEF=corner_file(args.spef, corner),
                           LEVELS_BLOCKS=" ".join("{" + word + "}" for word in blocks))
        Path(f"{stem}.txt").unlink(missing_ok=True)
        command = shlex.split(args.layout) + [SCRIPTS[name]]
        with open(f"{stem}.log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment)
        return result.returncode

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        codes = list(pool.map(session, sessions))

    # Each session's own lines, or the end of its log where it stopped short
    verdicts = []
    for (mode, corner), code in zip(sessions, codes):
        report = out / f"{mode}_{corner}.txt"
        text = report.read_text() if report.is_file() else ""
        found = re.search(rf"^CHECK {name}-{mode}-{corner} (PASS|FAIL) (\S+) (\S+)$", text, re.M)
        if found:
            print(text.rstrip())
        else:
            print(f"{mode} {corner}: the session ended without a verdict (exit {code}), see {out / f'{mode}_{corner}.log'}")
            log = (out / f"{mode}_{corner}.log").read_text(errors="replace").splitlines()
            print("\n".join(line[:300] for line in log[-15:]))
        passed = bool(found) and found.group(1) == "PASS" and code == 0
        verdicts.append((mode, corner, passed, found.group(2) if found else "none", found.group(3) if found else "-"))

    passed = all(verdict[2] for verdict in verdicts)
    figures = [verdict[3] for verdict in verdicts]
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {combine(name, figures)} {verdicts[0][4]}")
    sys.exit(not passed)


def combine(name, figures):
    """The worst of the sessions' figures, part by part: least slack, or most delay and skew."""
    parts = [figure.split("/") for figure in figures]
    worst = []
    for index in range(max(len(part) for part in parts)):
        values = []
        for part in parts:
            try:
                values.append(float(part[index]))
            except (IndexError, ValueError):
                return "none"
        worst.append(min(values) if name == "flat-timing" else max(values))
    return "/".join(f"{value:.1f}" for value in worst)


if __name__ == "__main__":
    main()
