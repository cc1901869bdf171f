#!/bin/bash
# Equivalence of a layout netlist with the RTL (eqcheck)
#
# equivalence.sh NETLIST TOP FOLDER, with EQ_SOURCES, EQ_PARAMETERS,
# EQ_STAGES (the synthesis stages), EQ_LIBS and EQ_SCAN_OUTPUTS set.
# eqcheck refuses paths through a link and inputs in its working folder,
# so it runs in the folder's real path, its inputs one folder below.
set -euo pipefail

netlist=$(realpath "$1")
top=$2
mkdir -p "$3/inputs"
folder=$(realpath "$3")
root=$(pwd)

echo "equivalence: reference of $top from the RTL"
parameters=()
for parameter in $EQ_PARAMETERS; do
  parameters+=(-G "$parameter")
done
for library in $EQ_LIBS; do
  parameters+=(--lib "$library")
done
removed=()
for port in $EQ_SCAN_OUTPUTS; do
  removed+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${parameters[@]}" "${removed[@]}" -o "$folder/inputs/reference.v" $EQ_SOURCES

echo "equivalence: netlist $(basename "$netlist") without its scan outputs"
python3 "$root/tools/drop_outputs.py" "$netlist" "$folder/inputs/netlist.v" $EQ_SCAN_OUTPUTS

libraries=$(printf "'%s', " $EQ_LIBS)
cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_core, clk_ring]
control_rule: off
constants: {scan_en: 0}
hints: ['$(realpath "$EQ_STAGES")']
threads: ${THREADS:-8}
budget_wall_s: ${EQ_BUDGET_S:-1200}
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

echo "equivalence: eqcheck in $folder"
cd "$folder"
eqcheck --config job.yaml
