#!/usr/bin/env python3
"""Four-state reset check of the RTL: no control output unknown after both resets at their minimum length."""
import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

BENCH = "tb/iowaite_ime_xcheck_tb.sv"
TOP = "iowaite_ime_xcheck_tb"

# The lane count that the defines give the top, read back from a copy of the top built from the same files
PROBE = """\
module reset_x_lanes;
  iowaite_ime dut ();
  initial $display("LANES %0d", dut.LANES);
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="four-state simulator command, given files by -f")
    parser.add_argument("--rtl", default="rtl", help="folder that stands in for rtl/, for a changed copy")
    parser.add_argument("--out", default="build/checks/reset_x")
    parser.add_argument("--design", default="design.json", help="design file, whose files and defines are simulated")
    parser.add_argument("--name", default="reset-x", help="name of the check in its verdict")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())
    files = [f"+define+{name}={value}" for name, value in design.get("defines", {}).items()]
    files += [re.sub(r"^rtl/", args.rtl.rstrip("/") + "/", name) for name in design["files"]]
    files += sorted(str(path) for path in Path("tb/models").glob("*.sv"))
    files.append(BENCH)
    file_list = out / "files.f"
    file_list.write_text("\n".join(files) + "\n")

    log = out / "simulate.log"
    command = shlex.split(args.simulator) + ["-f", str(file_list), "--top", TOP]
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)

    report = log.read_text()
    problems = []
    lanes = design.get("defines", {}).get("IME_LANES")
    if lanes is not None:
        probe = out / "lanes.sv"
        probe.write_text(PROBE)
        probe_list = out / "lanes.f"
        probe_list.write_text("\n".join(files[:-1] + [str(probe)]) + "\n")
        built = subprocess.run(shlex.split(args.simulator) + ["-f", str(probe_list), "--top", "reset_x_lanes"],
                               capture_output=True, text=True)
        seen = re.search(r"^LANES (\d+)", built.stdout, re.M)
        print(f"simulated with {seen.group(1) if seen else 'an unknown number of'} lanes, {lanes} defined")
        if not seen or seen.group(1) != str(lanes):
            problems.append("lanes")
    for line in report.splitlines():
        if re.search(r": \w+ is |did not finish|ERROR|[Ee]rror:", line):
            print(line.strip())
    found = re.search(r"^XCHECK unknown (\d+)", report, re.M)
    if not found:
        print(f"no result from {shlex.join(command)}, see {log}")
    unknown = int(found.group(1)) if found else -1
    verdict = "PASS" if unknown == 0 and result.returncode == 0 and not problems else "FAIL"
    print(f"CHECK {args.name} {verdict} {unknown} 0")
    sys.exit(verdict != "PASS")


if __name__ == "__main__":
    main()
