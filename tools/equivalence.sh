#!/bin/bash
# Equivalence of a layout netlist with the RTL (eqcheck)
#
# equivalence.sh NETLIST TOP FOLDER, with EQ_SOURCES, EQ_PARAMETERS,
# EQ_STAGES (the synthesis stages), EQ_LIBS and EQ_SCAN_OUTPUTS set.
# eqcheck refuses paths through a link and inputs in its working folder,
# so it runs in the folder's real path, its inputs one folder below.
#
# EQ_COPIES, if set, is the folder 'copies' of the synthesis's write_hints:
# the netlist then holds register copies (set_register_copies), which a job
# that pairs registers refuses, so the proof takes two jobs, as gatesyn's
# manual gives it (set_register_copies):
#   1. the RTL against single.v, the synthesis netlist without its copies,
#      with the synthesis stages as hints;
#   2. the layout netlist as golden against single.v, mode replace, with
#      the folder 'alike' as hints: each power-up of single.v acts as one
#      of the netlist's in which the copies power up like their sources.
# Both must pass.
set -euo pipefail

netlist=$(realpath "$1")
top=$2
mkdir -p "$3/inputs"
folder=$(realpath "$3")
root=$(pwd)
copies=${EQ_COPIES:+$(realpath "$EQ_COPIES")}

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

# job FILE GOLDEN CANDIDATE HINTS NAME: writes one job file
job() {
  cat > "$folder/$1" <<EOF
input_paths:
  - ['inputs/$2', 'inputs/reference.v.boxes']
  - ['inputs/$3', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_core, clk_ring]
control_rule: off
constants: {scan_en: 0}
hints: ['$4']
threads: ${THREADS:-8}
budget_wall_s: ${EQ_BUDGET_S:-1200}
report_json: 'report_$5.json'
log_file: 'eqcheck_$5.log'
EOF
}

cd "$folder"
if [ -z "$copies" ]; then
  job job.yaml reference.v netlist.v "$(realpath "$EQ_STAGES")" netlist
  echo "equivalence: eqcheck in $folder, the RTL against $(basename "$netlist")"
  eqcheck --config job.yaml
  exit
fi

test -f "$copies/single.v" -a -f "$copies/alike/hints.lec" || {
  echo "equivalence: FAIL, no single.v or alike/hints.lec in $copies"
  exit 1
}
python3 "$root/tools/drop_outputs.py" "$copies/single.v" inputs/single.v $EQ_SCAN_OUTPUTS
job job_single.yaml reference.v single.v "$(realpath "$EQ_STAGES")" single
job job_copies.yaml netlist.v single.v "$(realpath "$copies/alike")" copies
echo "equivalence: job 1 of 2, eqcheck in $folder, the RTL against single.v (the synthesis netlist without its register copies)"
eqcheck --config job_single.yaml
echo "equivalence: job 2 of 2, eqcheck in $folder, $(basename "$netlist") against single.v, its $(grep -c '^word c.*_copy[0-9]' "$copies/alike/hints.lec") register copies alike their sources"
eqcheck --config job_copies.yaml
echo "equivalence: both jobs passed"
