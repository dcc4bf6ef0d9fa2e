#!/usr/bin/env bash
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real folder
# with its inputs one folder below
set -euo pipefail

netlist=$(realpath "$1")
folder=$2
scan=${3:-}
top=$DESIGN_NAME
root=$(pwd)

rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(realpath "$folder")

libs=()
for lib in $SLOW_LIB_FILES $MACRO_LIB_FILES; do
  libs+=(--lib "$(realpath "$lib")")
done
sources=()
for source in $VERILOG_FILES; do
  sources+=("$root/$source")
done

# reference and netlist; with scan, scan_out leaves both and scan_en is held low
remove=()
if [ -n "$scan" ]; then
  remove=(--remove-port scan_out)
  python3 "$root/scripts/drop_port.py" scan_out "$netlist" "$folder/in/netlist.v"
else
  cp "$netlist" "$folder/in/netlist.v"
fi
gatesyn ref --top "$top" "${libs[@]}" "${remove[@]}" --threads "$THREADS" \
  --findings "$folder/in/reference.findings" -o "$folder/in/reference.v" "${sources[@]}"
cp -r "$(realpath "$SYNTH_STAGES")" "$folder/in/stages"

# an x in the RTL (undriven, a read past an end, full_case) lets the netlist take any value there
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' "$folder/in/reference.findings"; then
  golden_x=dont_care
fi

liberty=$(printf "'%s', " $(for lib in $SLOW_LIB_FILES $MACRO_LIB_FILES; do realpath "$lib"; done))
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [${liberty%, }]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'reg_clk']"
  echo "control_rule: off"
  echo "reset: {rst_n: 0, reg_rst_n: 0}"
  echo "reset_cycles: 4"
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: $EQUIV_BUDGET"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  if [ -n "$scan" ]; then
    echo "constants: {scan_en: 0}"
  fi
} > "$folder/job.yaml"

cd "$folder"
eqcheck --config job.yaml
