#!/usr/bin/env bash
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real folder
# with its inputs one folder below
set -euo pipefail

placed=$(realpath "$1")
routed=$(realpath "$2")
folder=$3
top=$DESIGN_NAME
root=$(pwd)

rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(realpath "$folder")

# reference: the placed netlist with a copy of its clock gate for each copy in the routed one, on the
# original's master and input nets, so that every register, gate latches included, pairs by name
lefs=()
for lef in $SC_LEF $MACRO_LEFS; do
  lefs+=("$(realpath "$lef")")
done
python3 "$root/scripts/gate_copies.py" --placed "$placed" --routed "$routed" --lef "${lefs[@]}" \
  --gate-cell "$CTS_CLOCK_GATE_CELL" --out "$folder/in/placed.v"
cp "$routed" "$folder/in/routed.v"

# both netlists hold the scan chains, so scan_en and scan_out stay free
liberty=$(printf "'%s', " $(for lib in $SLOW_LIB_FILES $MACRO_LIB_FILES; do realpath "$lib"; done))
{
  echo "input_paths: ['in/placed.v', 'in/routed.v']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [${liberty%, }]"
  echo "registers: paired"
  echo "mode: strict"
  echo "clock: ['clk', 'reg_clk']"
  echo "control_rule: on"
  echo "threads: $THREADS"
  echo "budget_wall_s: $EQUIV_BUDGET"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$folder/job.yaml"

cd "$folder"
eqcheck --config job.yaml
