#!/bin/bash
# usage: equivalence.sh TOP NETLIST WORK_FOLDER STAGES_FOLDER RTL_FILES...
# SLOW_LIB_FILES names the libraries, EQUIVALENCE_CLOCKS the clock ports (clk if unset), and
# EQUIVALENCE_WALL_S bounds the run.
set -euo pipefail
top=$1 netlist=$2 work=$3 stages=$4
shift 4

# eqcheck refuses inputs in its working folder and paths through links
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
libs=()
for lib in $SLOW_LIB_FILES; do libs+=(--lib "$lib"); done

gatesyn ref --top "$top" "${libs[@]}" --remove-port scan_out -o "$work/in/ref.v" \
  --findings "$work/in/ref.findings" "$@" > "$work/ref.log" 2>&1
python3 "$(dirname "$0")/drop_ports.py" "$netlist" "$work/in/net.v" scan_out
cp -r "$stages" "$work/in/stages"

# Where the RTL leaves values open (x, undriven nets, full or parallel cases), the netlist may take any value
# there, so those findings make the job treat an x of the reference as don't care. The log names them.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "reference leaves values open, compared as don't care:"
  grep -E '^(x|undriven|full_case|parallel_case) |can pass the end' "$work/in/ref.findings" || true
fi

lib_list=$(printf "'%s', " $(realpath $SLOW_LIB_FILES))
clocks=${EQUIVALENCE_CLOCKS:-clk}
clock_list=$(printf "'%s', " $clocks)

# With two clocks the clock-domain rule is off: crossings are sign-off's to judge, not this check's.
control_rule=""
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  control_rule="control_rule: off"
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]
$control_rule
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: ${EQUIVALENCE_WALL_S:-1200}
threads: ${THREADS:-4}
JOB
cd "$work"
eqcheck --config job.yaml
