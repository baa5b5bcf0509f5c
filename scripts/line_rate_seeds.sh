#!/usr/bin/env bash
# Line rate of the locked testbench's workload over many seeds: prints each seed's line_cycles, then the
# mean, the worst and the count above the goal. Usage: scripts/line_rate_seeds.sh LANES FIRST LAST [GOAL]
set -euo pipefail
cd "$(dirname "$0")/.."
lanes=${1:?lanes} first=${2:?first seed} last=${3:?last seed} goal=${4:-$(( 10 / lanes )).0}
out=${BUILD:-build}/line_rate/lanes$lanes
mkdir -p "$out"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module iowaite_ime_tb \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" +define+IME_LANES="$lanes" -Mdir "$out/obj" \
  $rtl tb/models/*.sv tb/ime_ref_pkg.sv tb/ime_sched_model.sv tb/iowaite_ime_tb.sv > "$out/build.log" 2>&1
for seed in $(seq "$first" "$last"); do
  "$out/obj/Viowaite_ime_tb" +test=workload +seed="$seed" +period_ns=0.709 > "$out/seed$seed.log" 2>&1 || true
  if ! grep -q "^BENCH PASS" "$out/seed$seed.log"; then
    echo "seed $seed FAIL"
    continue
  fi
  echo "seed $seed $(sed -n 's/^FIGURE line_cycles //p' "$out/seed$seed.log")"
done | tee "$out/rates.txt"
awk -v goal="$goal" '$3 == "FAIL" { fail++ } $3 != "FAIL" { n++; sum += $3; if ($3 > worst) worst = $3; if ($3 > goal) over++ }
  END { printf "seeds %d, mean %.3f, worst %.2f, above %s: %d, failed: %d\n", n, sum / n, worst, goal, over, fail }' "$out/rates.txt"
