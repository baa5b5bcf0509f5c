#!/usr/bin/env bash
# Directed testbenches of the top at both sizes. Each must end with BENCH PASS.
set -euo pipefail
cd "$(dirname "$0")/.."
out=${BUILD:-build}/directed
mkdir -p "$out"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
status=0

run() {
  local name=$1 top=$2 lanes=$3
  shift 3
  # The C++ is compiled with little optimization. At the default level the top's bench took about
  # eleven minutes to compile, and each of these runs for seconds.
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module "$top" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    +define+IME_LANES="$lanes" -Mdir "$out/$name" $rtl tb/models/*.sv tb/ime_ref_pkg.sv tb/ime_sched_model.sv "$@" \
    > "$out/$name.build.log" 2>&1 || { echo "DIRECTED $name FAIL build"; status=1; return; }
  "$out/$name/V$top" +seed=1 +period_ns=0.709 > "$out/$name.log" 2>&1 || true
  if grep -q "^BENCH PASS" "$out/$name.log" && ! grep -q "BENCH FAIL" "$out/$name.log"; then
    echo "DIRECTED $name PASS"
  else
    grep -m1 "BENCH FAIL" "$out/$name.log" || true
    echo "DIRECTED $name FAIL"
    status=1
  fi
}

for lanes in ${DIRECTED_LANES:-1 2}; do
  for bench in ${DIRECTED_BENCHES:-flush_traffic flush_fills fill_wake early_return held_fill late_fill cold_stream release_pad hold_wait \
      refused_idle write_rate spread_return flush_east flush_amid set_conflict flush_steady fill_protect port_patience}; do
    run ${bench}_lanes$lanes ime_${bench}_tb "$lanes" tb/directed/ime_${bench}_tb.sv
  done
done
exit $status
