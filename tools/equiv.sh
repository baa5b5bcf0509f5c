#!/usr/bin/env bash
# Equivalence of a layout netlist to the RTL: gatesyn writes the reference, eqcheck proves the netlist
# Usage: tools/equiv.sh NETLIST RTL_FILES..
# From make: EQUIV_DIR (a folder beside the synthesis stages), EQUIV_TOP, EQUIV_PARAMETERS, PLATFORM_DIR,
# EQUIV_MACROS, EQUIV_VT, EQUIV_WALL_S, THREADS, EQUIV_CLOCKS where the clock ports are not the
# block's core_clk and reg_clk, EQUIV_DEFINES, and EQUIV_BLOCKS ("module liberty" pairs of hardened
# blocks, compared at their pins like the SRAMs)
set -euo pipefail
netlist=$1
shift

# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real folder
# above the inputs.
work=$(realpath "$(dirname "$EQUIV_DIR")")
inputs=$(basename "$EQUIV_DIR")
mkdir -p "$work/$inputs"
rm -f "$work/$inputs/passed"

lib_dir=$PLATFORM_DIR/lib/NLDM
macro_libs=()
for macro in $EQUIV_MACROS; do
  macro_libs+=("$lib_dir/$macro.lib")
done
boxes=()
blocks=(${EQUIV_BLOCKS:-})
for ((index = 0; index < ${#blocks[@]}; index += 2)); do
  boxes+=(--blackbox "${blocks[index]}")
  macro_libs+=("$(realpath "${blocks[index + 1]}")")
done
cell_libs=()
for vt in $EQUIV_VT; do
  for family in INVBUF SIMPLE AO OA; do
    cell_libs+=("$(ls "$lib_dir"/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib.gz | head -1)")
  done
  cell_libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done

# Reference from the RTL, without the scan outputs, which the RTL ties low and layout stitches. The RTL's
# clock gates are kit cells, so the reference reads the cell libraries too.
library_flags=()
for library in "${cell_libs[@]}" "${macro_libs[@]}"; do
  library_flags+=(--lib "$library")
done
parameters=()
for parameter in $EQUIV_PARAMETERS; do
  parameters+=(-G "$parameter")
done
for define in ${EQUIV_DEFINES:-}; do
  parameters+=(-D "$define")
done
gatesyn ref --top "$EQUIV_TOP" "${parameters[@]}" "${boxes[@]}" "${library_flags[@]}" --remove-port scan_out \
  --findings "$work/$inputs/ref.findings" -o "$work/$inputs/ref.v" "$@"

# The netlist keeps the chain ends as internal wires
python3 - "$netlist" "$work/$inputs/netlist.v" "$EQUIV_TOP" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
if count != 1:
    sys.exit("no scan_out output in " + source)
open(target, "w").write(text)
EOF

# An x in the reference (a read past the end of an array, an undriven bit) may take any value in the
# netlist. The findings tell whether the reference holds one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/$inputs/ref.findings"; then
  golden_x=dont_care
fi

clocks=(${EQUIV_CLOCKS:-core_clk reg_clk})

# With several clocks eqcheck cannot check glitches on clocks and resets, so that rule is off.
control_rule=""
if [ "${#clocks[@]}" -gt 1 ]; then
  control_rule="control_rule: off"
fi

quoted() {
  local list=""
  for item in "$@"; do
    list+="${list:+, }'$item'"
  done
  echo "[$list]"
}
cat > "$work/$inputs/job.yaml" <<EOF
input_paths:
  - ['$inputs/ref.v', '$inputs/ref.v.boxes']
  - ['$inputs/netlist.v', '$inputs/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: $(quoted "${cell_libs[@]}" "${macro_libs[@]}")
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $(quoted "${clocks[@]}")
$control_rule
constants: {scan_en: 0}
hints: ['stages']
threads: $THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: '$inputs/report.json'
log_file: '$inputs/eqcheck.log'
EOF

# Only exit 0 is a proof: 1 is a difference, 2 no answer
cd "$work"
status=0
eqcheck --config "$inputs/job.yaml" || status=$?
echo "eqcheck exit $status"
if [ "$status" -eq 0 ]; then
  touch "$inputs/passed"
fi
exit "$status"
