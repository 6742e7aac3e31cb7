#!/usr/bin/env bash
# Equivalence of the placed netlist with the RTL
set -euo pipefail

top=$1
results=$2
shift 2
equiv=$(realpath "$results")/equiv
rm -rf "$equiv"
mkdir -p "$equiv/in"

echo "Writing the reference of $top"
gatesyn ref --top "$top" $(for file in $LIB_FILES $ADDITIONAL_LIBS; do echo --lib "$file"; done) \
  --remove-port scan_out -o "$equiv/in/ref.v" --findings "$equiv/in/findings.txt" "$@" > "$equiv/ref.log" 2>&1
if grep -Eq '^(x|z|undriven|full_case|parallel_case|stop) ' "$equiv/in/findings.txt"; then
  echo "The reference has findings that need dont_care:"
  grep -E '^(x|z|undriven|full_case|parallel_case|stop) ' "$equiv/in/findings.txt"
  exit 1
fi

echo "Writing the placed netlist without scan outputs"
RESULTS_DIR=$results EQUIV_DIR=$equiv laypnr -exit -no_init -no_splash tools/equiv_netlist.tcl > "$equiv/netlist.log" 2>&1
cp -r "$results/stages" "$equiv/in/stages"

libraries=$(for file in $LIB_FILES $ADDITIONAL_LIBS; do printf "'%s', " "$file"; done)
cat > "$equiv/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core']
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'equiv.log'
budget_wall_s: 900
JOB

echo "Proving the netlist equal to the RTL"
cd "$equiv"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
grep 'Verdict' run.log || tail -5 run.log
exit $status
