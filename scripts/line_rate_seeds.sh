#!/usr/bin/env bash
# Line rate over many seeds, of the locked testbench's workload run or of a workload of the line-rate testbench.
# Usage: scripts/line_rate_seeds.sh [-w locked|a|b|c|c-random-key] [-j JOBS] [-c CSV] [-b BUDGET] LANES [FIRST LAST [GOAL]]
set -euo pipefail
cd "$(dirname "$0")/.."

workload=locked jobs=3 csv= budget=
while getopts "w:j:c:b:" option; do
  case $option in
    w) workload=$OPTARG ;;
    j) jobs=$OPTARG ;;
    c) csv=$OPTARG ;;
    b) budget=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
lanes=${1:?lanes} first=${2:-1} last=${3:-80} goal=${4:-$(( 10 / lanes )).0}

# The budget that the integration notes give a chip at two lanes
if [ -z "$budget" ] && [ "$lanes" = 2 ]; then budget=5.16; fi

case $workload in
  locked) top=iowaite_ime_tb bench=tb/iowaite_ime_tb.sv plusargs=+test=workload ;;
  a | b | c) top=ime_line_rate_tb bench=tb/directed/ime_line_rate_tb.sv plusargs=+workload=$workload ;;
  c-random-key) top=ime_line_rate_tb bench=tb/directed/ime_line_rate_tb.sv plusargs="+workload=c +random_key=1" ;;
  *) echo "unknown workload $workload" >&2; exit 2 ;;
esac

# One build per bench and size, shared by its workloads
out=${BUILD:-build}/line_rate/lanes$lanes
obj=$out/$top
logs=$out/$workload
mkdir -p "$obj" "$logs"
rm -f "$logs"/seed*.log "$logs"/seed*.row
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "$jobs" --top-module "$top" \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" +define+IME_LANES="$lanes" -Mdir "$obj" \
  $rtl tb/models/*.sv tb/ime_ref_pkg.sv tb/ime_sched_model.sv "$bench" > "$out/$top.build.log" 2>&1 \
  || { echo "build of $top at $lanes lanes failed, see $out/$top.build.log"; exit 1; }

# Seeds in parallel, one row each: seed, figure, verdict, seconds
run_seed() {
  local seed=$1 start end figure verdict
  start=$(date +%s.%N)
  "$obj/V$top" $plusargs +seed="$seed" +period_ns=0.709 > "$logs/seed$seed.log" 2>&1 || true
  end=$(date +%s.%N)
  figure=$(sed -n 's/^FIGURE line_cycles //p' "$logs/seed$seed.log" | head -n 1)
  verdict=FAIL
  if grep -q "^BENCH PASS" "$logs/seed$seed.log" && ! grep -q "BENCH FAIL" "$logs/seed$seed.log"; then
    verdict=PASS
  fi
  echo "$seed,$figure,$verdict,$(echo "$end - $start" | bc)" > "$logs/seed$seed.row"
}
export -f run_seed
export obj top plusargs logs
seq "$first" "$last" | xargs -P "$jobs" -I{} bash -c 'run_seed {}'

for seed in $(seq "$first" "$last"); do cat "$logs/seed$seed.row"; done > "$logs/rows.csv"
{
  echo "seed,line_cycles,verdict"
  cut -d, -f1-3 "$logs/rows.csv"
} > "$logs/rates.csv"
[ -z "$csv" ] || cp "$logs/rates.csv" "$csv"

awk -F, '$3 == "PASS" { print "seed " $1 " " $2 } $3 != "PASS" { print "seed " $1 " FAIL " $2 }' "$logs/rows.csv" \
  | tee "$logs/rates.txt"

# Mean and worst over the runs that passed, and every run that did not
awk -F, -v goal="$goal" -v budget="$budget" -v name="$workload" '
  $3 != "PASS" { failed = failed sprintf("%s%s (%s)", fails ? ", " : "", $1, $2 == "" ? "no figure" : $2); fails++; next }
  { n++; sum += $2; if (worst == "" || $2 > worst) { worst = $2; worst_seed = $1 } }
  $2 > goal { over++ }
  budget != "" && $2 > budget { over_budget++ }
  END {
    if (n == 0) { printf "workload %s: no run passed, seeds %s\n", name, failed; exit 1 }
    printf "workload %s: seeds %d, mean %.3f, worst %s at seed %s, above %s: %d", name, n, sum / n, worst, worst_seed,
      goal, over
    if (budget != "") printf ", above %s: %d", budget, over_budget
    printf ", failed: %s\n", fails ? fails ", seeds " failed : "none"
    if (fails) exit 1
  }' "$logs/rows.csv" | tee "$logs/summary.txt"
