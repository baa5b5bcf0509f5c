#!/usr/bin/env bash
# Unit benches: AES lanes at both sizes, MAC unit, register port with the key store, reference model,
# and the control units' smoke bench. Each must end with BENCH PASS.
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/unit
mkdir -p "$out"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
status=0

run() {
  local name=$1 top=$2
  shift 2
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module "$top" \
    -Mdir "$out/$name" "$@" > "$out/$name.build.log" 2>&1 || { echo "UNIT $name FAIL build"; status=1; return; }
  "$out/$name/V$top" +seed=1 > "$out/$name.log" 2>&1 || true
  if grep -Eq "^(BENCH|UNIT) PASS" "$out/$name.log" && ! grep -Eq "(BENCH|UNIT) FAIL" "$out/$name.log"; then
    echo "UNIT $name PASS"
  else
    echo "UNIT $name FAIL"
    status=1
  fi
}

run keystream_lanes1 ime_keystream_tb -GLANES=1 $rtl tb/models/*.sv tb/unit/ime_keystream_tb.sv
run keystream_lanes2 ime_keystream_tb -GLANES=2 $rtl tb/models/*.sv tb/unit/ime_keystream_tb.sv
run mac_unit ime_mac_unit_tb $rtl tb/models/*.sv tb/unit/ime_mac_unit_tb.sv
run reg_port ime_reg_port_tb $rtl tb/models/*.sv tb/unit/ime_reg_port_tb.sv
run reference ime_ref_tb tb/ime_ref_pkg.sv tb/unit/ime_ref_tb.sv
run smoke ime_smoke_tb $rtl tb/models/*.sv tb/unit/ime_smoke_tb.sv
exit $status
