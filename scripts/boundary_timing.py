#!/usr/bin/env python3
"""Slack through every functional pin of the lane copies, with the lanes timed by their models and flat, pin by pin."""
import argparse
import os
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path
from statistics import mean

from check_levels import corner_file, top_module

NAME = "boundary-timing"
WAYS = ("view", "flat")
CHECKS = ("setup", "hold")


def read_pins(path):
    """{(instance, port): (direction, {check: slack or None})} from one session's pin listing."""
    pins = {}
    for line in path.read_text().splitlines():
        instance, port, direction, *slacks = line.split()
        values = [None if value == "none" else float(value) for value in slacks]
        pins[(instance, port)] = (direction, dict(zip(CHECKS, values)))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="command that runs an OpenROAD Tcl script on one thread")
    parser.add_argument("--netlist", required=True, help="top netlist")
    parser.add_argument("--spef", required=True, help="top parasitics; {corner} stands for the corner")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("INSTANCE", "NETLIST", "SPEF"),
                        help="a hardened block copy; its parasitics path may hold {corner}")
    parser.add_argument("--lane-model", required=True, help="the lane's Liberty view; {corner} stands for the corner")
    parser.add_argument("--top", default="")
    parser.add_argument("--sdc", required=True, help="constraints of each mode; {mode} stands for the mode")
    parser.add_argument("--modes", default="func")
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--margin", type=float, default=5.0, help="ps by which a model may be more optimistic than flat")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    top = args.top or (top_module(args.netlist) if Path(args.netlist).is_file() else None)
    if not top or not args.block:
        print(f"no top module in {args.netlist} or no lane copy given")
        print(f"CHECK {NAME} FAIL none -")
        sys.exit(1)
    instances = [instance for instance, _, _ in args.block]

    sessions = [(mode, corner, way) for mode in args.modes.split() for corner in args.corners.split() for way in WAYS]

    def session(item):
        mode, corner, way = item
        stem = out / f"{way}_{mode}_{corner}"
        blocks = []
        if way == "flat":
            for instance, netlist, spef in args.block:
                blocks += [instance, netlist, corner_file(spef, corner)]
        environment = dict(os.environ, CHECK_MODE=mode, CHECK_CORNER=corner, CHECK_REPORT=f"{stem}.txt",
                           CHECK_SDC=args.sdc.replace("{mode}", mode), BOUNDARY_WAY=way,
                           BOUNDARY_LANE_MODEL=args.lane_model,
                           BOUNDARY_INSTANCES=" ".join("{" + instance + "}" for instance in instances),
                           LEVELS_TOP=top, LEVELS_NETLIST=args.netlist, LEVELS_SPEF=corner_file(args.spef, corner),
                           LEVELS_BLOCKS=" ".join("{" + word + "}" for word in blocks))
        for suffix in ("txt", "txt.pins"):
            Path(f"{stem}.{suffix}").unlink(missing_ok=True)
        with open(f"{stem}.log", "w") as log:
            result = subprocess.run(shlex.split(args.layout) + ["scripts/boundary_timing.tcl"],
                                    stdout=log, stderr=subprocess.STDOUT, env=environment)
        return result.returncode

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        codes = dict(zip(sessions, pool.map(session, sessions)))

    failures = []
    largest = None
    for mode in args.modes.split():
        for corner in args.corners.split():
            # Each way's pins, or the end of its log where the session stopped short
            found = {}
            for way in WAYS:
                stem = out / f"{way}_{mode}_{corner}"
                report = Path(f"{stem}.txt")
                text = report.read_text() if report.is_file() else ""
                print(text.rstrip())
                if codes[(mode, corner, way)] != 0 or f"CHECK {NAME}-{way}-{mode}-{corner} PASS" not in text:
                    failures.append(f"{way} {mode} {corner}: the session failed (exit {codes[(mode, corner, way)]})")
                    log = Path(f"{stem}.log").read_text(errors="replace").splitlines()
                    print("\n".join(line[:300] for line in log[-15:]))
                    continue
                found[way] = read_pins(Path(f"{stem}.txt.pins"))
            if len(found) < len(WAYS):
                continue
            view, flat = found["view"], found["flat"]
            for key in sorted(set(view) ^ set(flat)):
                failures.append(f"{mode} {corner}: {'/'.join(key)} timed one way only")

            # Pin by pin: slack by the model, flat, and the model's excess over flat
            groups = {}
            with open(out / f"{mode}_{corner}.pins", "w") as listing:
                listing.write(f"{'lane':24} {'pin':18} dir {'setup view':>10} {'flat':>8} {'view-flat':>9}"
                              f" {'hold view':>10} {'flat':>8} {'view-flat':>9}\n")
                for key in sorted(set(view) & set(flat)):
                    direction = view[key][0]
                    columns = []
                    for check in CHECKS:
                        by_view, by_flat = view[key][1][check], flat[key][1][check]
                        if by_view is None and by_flat is None:
                            columns.append(f"{'none':>10} {'none':>8} {'':>9}")
                            continue
                        if by_view is None or by_flat is None:
                            failures.append(f"{mode} {corner}: {check} at {'/'.join(key)} timed one way only")
                            columns.append(f"{str(by_view):>10} {str(by_flat):>8} {'':>9}")
                            continue
                        difference = by_view - by_flat
                        groups.setdefault((key[0], direction, check), []).append((by_view, by_flat, difference, key[1]))
                        columns.append(f"{by_view:10.1f} {by_flat:8.1f} {difference:9.1f}")
                    listing.write(f"{key[0]:24} {key[1]:18} {direction:3} {' '.join(columns)}\n")

            # Each lane, direction and check: worst slack both ways, and the model's excess over flat
            print(f"{'mode':5} {'':2} {'lane':24} dir {'check':5} {'pins':>5} {'worst view':>10} {'flat':>8}"
                  f" {'mean diff':>9} {'max diff':>8} {'min diff':>8}  optimistic   largest at")
            for (instance, direction, check), rows in sorted(groups.items()):
                differences = [row[2] for row in rows]
                average = mean(differences)
                most = max(rows, key=lambda row: row[2])
                side = "view" if average > 0.05 else "flat" if average < -0.05 else "neither"
                print(f"{mode:5} {corner:2} {instance:24} {direction:3} {check:5} {len(rows):5}"
                      f" {min(row[0] for row in rows):10.1f} {min(row[1] for row in rows):8.1f} {average:9.1f}"
                      f" {most[2]:8.1f} {min(differences):8.1f}  {side:11}  {most[3]}")
                if largest is None or most[2] > largest:
                    largest = most[2]
                if most[2] > args.margin:
                    over = sum(difference > args.margin for difference in differences)
                    failures.append(f"{mode} {corner} {instance} {direction} {check}: the model is more optimistic than"
                                    f" flat by up to {most[2]:.1f} ps ({most[3]}, {over} pins over {args.margin:g} ps)")
            if not groups:
                failures.append(f"{mode} {corner}: no lane pin timed both ways")

    for failure in failures:
        print(f"over: {failure}")
    figure = "none" if largest is None else f"{largest:.1f}"
    print(f"CHECK {NAME} {'FAIL' if failures else 'PASS'} {figure} -")
    sys.exit(bool(failures))


if __name__ == "__main__":
    main()
