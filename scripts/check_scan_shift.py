#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist: a random pattern through each of the 32 chains."""
import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 32
CHAIN_LIMIT = 700
PERIOD_NS = 10
CHECK_NAME = "scan-shift"
CELL_FAMILIES = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]

BENCH = """\
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  bit pattern [CHAINS][CYCLES];
  bit observed [CHAINS][CYCLES];
  int failing = 0;

  always #{half}ns clk = ~clk;

  iowaite_ime dut (
{ports}
  );

  function automatic int mismatches(int chain, int length, bit inverted);
    int count = 0;
    for (int t = 0; t + length < CYCLES; t++) begin
      count += int'(observed[chain][t + length] != (pattern[chain][t] ^ inverted));
    end
    return count;
  endfunction

  initial begin
    // Shift
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][t] = scan_out[chain];
        pattern[chain][t] = 1'($urandom);
        scan_in[chain] = pattern[chain][t];
      end
    end

    // Compare each chain with its stitched length and polarity
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int errors = mismatches(chain, LENGTH[chain], INVERTED[chain]);
      if (errors != 0) begin
        automatic int seen = -1;
        automatic bit seen_inverted = 1'b0;
        failing++;
        for (int length = 0; length <= CYCLES / 2 && seen < 0; length++) begin
          for (int polarity = 0; polarity < 2; polarity++) begin
            if (seen < 0 && mismatches(chain, length, 1'(polarity)) == 0) begin
              seen = length;
              seen_inverted = 1'(polarity);
            end
          end
        end
        if (seen < 0) begin
          $display("chain %0d: %0d of %0d bits wrong, and no shift of any length up to %0d fits",
                   chain, errors, CYCLES - LENGTH[chain], CYCLES / 2);
        end else begin
          $display("chain %0d: stitched as %0d flops (inverted %0b), shifts as %0d (inverted %0b)",
                   chain, LENGTH[chain], INVERTED[chain], seen, seen_inverted);
        end
      end else begin
        $display("chain %0d: %0d flops, inverted %0b, %0d bits compared", chain, LENGTH[chain],
                 INVERTED[chain], CYCLES - LENGTH[chain]);
      end
    end
    $display("SCAN failing %0d", failing);
    $finish;
  end

endmodule
"""


def run(command, log, **options):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, **options)
    if result.returncode != 0:
        print(f"{shlex.join(command)} failed, see {log}")
        print(f"CHECK {CHECK_NAME} FAIL none 0")
        sys.exit(1)


TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_groups(path):
    """The groups of a Liberty file as nested (kind, name, attributes, subgroups)."""
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as source:
        text = re.sub(r"/\*.*?\*/|\\\n", " ", source.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0

    def group(kind, name):
        nonlocal position
        attributes, subgroups = {}, []
        while tokens[position] != "}":
            word = tokens[position]
            if tokens[position + 1] == ":":
                attributes[word] = tokens[position + 2].strip('"')
                position += 3
            else:
                end = tokens.index(")", position)
                arguments = "".join(tokens[position + 2:end]).strip('"')
                position = end + 1
                if tokens[position] == "{":
                    position += 1
                    subgroups.append(group(word, arguments))
            if tokens[position] == ";":
                position += 1
        position += 1
        return kind, name, attributes, subgroups

    while tokens[position] != "{":
        position += 1
    position += 1
    return group("library", "")


def parse_function(text):
    """A Liberty function as a tree of ('or'|'xor'|'and', left, right), ('not', x), names and 0/1."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def binary(operators, kind, operand):
        nonlocal position
        node = operand()
        while peek() is not None and (peek() in operators or kind == "and" and peek() not in ")+|^"):
            if peek() in operators:
                position += 1
            node = (kind, node, operand())
        return node

    def unary():
        nonlocal position
        word = peek()
        position += 1
        if word == "!":
            node = ("not", unary())
        elif word == "(":
            node = binary("+|", "or", lambda: binary("^", "xor", lambda: binary("*&", "and", unary)))
            position += 1
        else:
            node = word
        while peek() == "'":
            position += 1
            node = ("not", node)
        return node

    return binary("+|", "or", lambda: binary("^", "xor", lambda: binary("*&", "and", unary)))


def evaluate(node, values):
    if isinstance(node, str):
        return int(node) if node in "01" else values[node]
    if node[0] == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"or": left | right, "xor": left ^ right, "and": left & right}[node[0]]


OPERATORS = {"or": "|", "xor": "^", "and": "&"}


def inputs(node):
    if isinstance(node, str):
        return set() if node in "01" else {node}
    return set().union(*(inputs(operand) for operand in node[1:]))


def verilog(node):
    if isinstance(node, str):
        return {"0": "1'b0", "1": "1'b1"}.get(node, node)
    if node[0] == "not":
        return f"~{verilog(node[1])}"
    return f"({verilog(node[1])} {OPERATORS[node[0]]} {verilog(node[2])})"


def prime_cover(node):
    """The function as a sum of its prime implicants, so that a constant input removes every term it
    switches off. A scan flop's next state then loses its data input when scan enable is tied high."""
    names = sorted(inputs(node))
    count = len(names)
    ones = {row for row in range(1 << count)
            if evaluate(node, {name: row >> bit & 1 for bit, name in enumerate(names)})}
    if not ones:
        return "1'b0"
    implicants = {(row, 0) for row in ones}
    primes = set()
    while implicants:
        merged, used = set(), set()
        for value, mask in implicants:
            for bit in range(count):
                other = (value ^ (1 << bit), mask)
                if not mask >> bit & 1 and other in implicants:
                    merged.add((value & ~(1 << bit), mask | 1 << bit))
                    used.update({(value, mask), other})
        primes |= implicants - used
        implicants = merged
    if primes == {(0, (1 << count) - 1)}:
        return "1'b1"

    # Essential primes first, then the one that covers most of the rest
    covered = {prime: {row for row in ones if row & ~prime[1] == prime[0]} for prime in primes}
    chosen = {next(prime for prime in primes if row in covered[prime]) for row in ones
              if sum(row in rows for rows in covered.values()) == 1}
    remaining = ones - set().union(*(covered[prime] for prime in chosen))
    while remaining:
        best = max(sorted(primes), key=lambda prime: len(covered[prime] & remaining))
        chosen.add(best)
        remaining -= covered[best]

    terms = []
    for value, mask in sorted(chosen):
        literals = [("" if value >> bit & 1 else "~") + name
                    for bit, name in enumerate(names) if not mask >> bit & 1]
        terms.append("(" + " & ".join(literals) + ")")
    return " | ".join(terms)


def cell_models(platform, out, skip):
    """Models of the kit's combinational cells, flops and clock gates, from the Liberty functions of every
    threshold flavour, except the cells in skip, which have models of their own. Latch cells are left out."""
    lines = []
    for path in sorted((Path(platform) / "lib" / "NLDM").glob("asap7sc7p5t_*_SS_nldm_*.lib*")):
        family, flavour = path.name.split("_")[1:3]
        if family not in CELL_FAMILIES or flavour not in ("LVT", "SLVT", "RVT"):
            continue
        for kind, cell, cell_attributes, groups in liberty_groups(path)[3]:
            gate = cell_attributes.get("clock_gating_integrated_cell", "")
            inner = [group[0] for group in groups]
            if kind != "cell" or cell in skip or "latch" in inner or "statetable" in inner and not gate:
                continue
            if gate and not gate.startswith("latch_posedge"):
                continue
            pins = [(name, attributes) for sort, name, attributes, _ in groups
                    if sort == "pin" and attributes.get("direction") in ("input", "output")]
            flops = [(name, attributes) for sort, name, attributes, _ in groups if sort == "ff"]
            lines.append(f"module {cell} ({', '.join(name for name, _ in pins)});")
            lines += [f"  {attributes['direction']} {name};" for name, attributes in pins]
            for names, attributes in flops:
                state, complement = names.split(",")
                edge = "negedge" if attributes["clocked_on"].startswith("!") else "posedge"
                clock = attributes["clocked_on"].lstrip("!")
                lines += [f"  reg {state};", f"  wire {complement} = ~{state};"]
                events = [f"{edge} {clock}"]
                actions = []
                for control, value in (("clear", "1'b0"), ("preset", "1'b1")):
                    if control in attributes:
                        lines.append(f"  wire {state}_{control} = {verilog(parse_function(attributes[control]))};")
                        events.append(f"posedge {state}_{control}")
                        actions.append(f"if ({state}_{control}) {state} <= {value}; else ")
                next_state = prime_cover(parse_function(attributes["next_state"]))
                lines.append(f"  always @({' or '.join(events)}) {''.join(actions)}{state} <= {next_state};")
            if gate:
                # The gate's latch is open while the clock is low and holds the enable through the high phase.
                roles = {role: name for name, attributes in pins for role in ("clock", "enable", "test")
                         if attributes.get(f"clock_gate_{role}_pin") == "true"}
                enable = " | ".join(roles[role] for role in ("enable", "test") if role in roles)
                lines += ["  reg IQ;", f"  always_latch if (!{roles['clock']}) IQ = {enable};"]
            for name, attributes in pins:
                function = attributes.get("function", attributes.get("state_function"))
                if function:
                    lines.append(f"  assign {name} = {verilog(parse_function(function))};")
            lines.append("endmodule")
    models = out / "cells.v"
    models.write_text("\n".join(lines) + "\n")
    return models


def bench_ports(netlist):
    """Port connections for shift mode, from the netlist's own port declarations. Both clocks share one
    10 ns clock, and the reset ports are held inactive, since test mode passes them straight to the flops."""
    header = netlist.read_text()[:200000]
    ports = re.findall(r"^\s*(input|output)\s*(?:\[(\d+):0\])?\s*([A-Za-z_]\w*);", header, re.M)
    lines = []
    for direction, _, name in ports:
        if name in ("core_clk", "reg_clk"):
            value = "clk"
        elif name in ("core_rst_n", "reg_rst_n", "scan_en", "test_mode"):
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        lines.append(f"    .{name}({value})")
    return ",\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="placed or routed database (.odb or .def)")
    parser.add_argument("--layout", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--block", default="", help="database of a hardened block that the chains pass through")
    parser.add_argument("--block-chains", type=int, default=6, help="chains of that block")
    parser.add_argument("--name", default="scan-shift", help="name of the check in its verdict")
    args = parser.parse_args()
    global CHECK_NAME
    CHECK_NAME = args.name

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, CHECK_DB=args.database, CHECK_OUT=str(out))
    run(shlex.split(args.layout) + ["scripts/check_scan_shift.tcl"], out / "export.log", env=environment)

    # A hardened block's own chains, netlist and scan flops, which every copy adds
    block_chains = {}
    block_flops = 0
    sources = []
    if args.block:
        block_out = out / "block"
        block_out.mkdir(exist_ok=True)
        run(shlex.split(args.layout) + ["scripts/check_scan_shift.tcl"], block_out / "export.log",
            env=dict(os.environ, CHECK_DB=args.block, CHECK_OUT=str(block_out), CHECK_CHAINS=str(args.block_chains)))
        for line in (block_out / "chains.txt").read_text().splitlines():
            words = line.split()
            if words[0] == "scan_flops":
                block_flops = int(words[1])
            elif words[0] == "chain":
                block_chains[f"scan_in[{words[1]}]"] = (int(words[2]), int(words[3]), " ".join(words[4:]))
        sources.append(block_out / "netlist.v")

    # Chains as stitched
    lengths = [0] * CHAINS
    inverted = [0] * CHAINS
    problems = []
    copies = 0
    for line in (out / "chains.txt").read_text().splitlines():
        words = line.split()
        if words[0] == "scan_flops":
            scan_flops = int(words[1])
        elif words[0] == "via":
            chain, pin = int(words[1]), words[3]
            copies += 1
            length, polarity, end = block_chains.get(pin, (0, 0, "no block chain"))
            lengths[chain] += length
            inverted[chain] ^= polarity
            if end != pin.replace("scan_in", "scan_out"):
                problems.append(f"chain {chain} passes {words[2]} at {pin}, whose chain ends at {end}")
        else:
            chain, length, polarity, end = int(words[1]), int(words[2]), int(words[3]), " ".join(words[4:])
            lengths[chain] += length
            inverted[chain] ^= polarity
            if end != f"scan_out[{chain}]":
                problems.append(f"chain {chain} ends at {end} after {length} flops")
            if length > CHAIN_LIMIT:
                problems.append(f"chain {chain} has {length} flops, more than {CHAIN_LIMIT}")
    if args.block:
        scan_flops += copies // max(len(block_chains), 1) * block_flops
    if sum(lengths) != scan_flops:
        problems.append(f"{sum(lengths)} flops on the chains, {scan_flops} scan flops in the netlist")
    for problem in problems:
        print(problem)

    # Bench
    netlist = out / "netlist.v"
    models = sorted(str(path) for path in Path("tb/models").glob("*.sv"))
    defined = set()
    for path in models:
        defined.update(re.findall(r"^module\s+(\w+)", Path(path).read_text(), re.M))
    models.append(str(cell_models(os.environ["PLATFORM_DIR"], out, defined)))
    defined.update(re.findall(r"^module\s+(\w+)", Path(models[-1]).read_text(), re.M))
    # Tap, fill and decap cells have no logic, and the netlist shows them without pins.
    pinless = set()
    for source in [netlist] + sources:
        pinless |= set(re.findall(r"^\s*([A-Za-z]\w*)\s+\S+\s*\(\s*\);", source.read_text(), re.M))
    physical = out / "physical.v"
    physical.write_text("".join(f"module {name};\nendmodule\n" for name in sorted(pinless - defined)))

    cycles = 3 * max(max(lengths), 1)
    bench = out / "scan_shift_tb.sv"
    bench.write_text(BENCH.format(chains=CHAINS, cycles=cycles, half=PERIOD_NS / 2,
                                  lengths=", ".join(map(str, lengths)),
                                  inverted=", ".join(map(str, inverted)),
                                  ports=bench_ports(netlist)))

    build = out / "obj"
    run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_tb",
         "--Mdir", str(build), "-o", "scan_shift_tb", str(bench), str(netlist), str(physical)]
        + [str(source) for source in sources] + models,
        out / "verilate.log")
    simulation = out / "simulate.log"
    run([str(build / "scan_shift_tb"), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"], simulation)

    report = simulation.read_text()
    for line in report.splitlines():
        if line.startswith("chain") and "bits compared" not in line:
            print(line)
    print(f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all, shifted for {cycles} cycles")
    found = re.search(r"^SCAN failing (\d+)", report, re.M)
    failing = int(found.group(1)) if found else CHAINS
    verdict = "PASS" if failing == 0 and not problems else "FAIL"
    print(f"CHECK {args.name} {verdict} {failing + len(problems)} 0")
    sys.exit(verdict != "PASS")


if __name__ == "__main__":
    main()
