#!/usr/bin/env bash
# ------------------------------------------------------------------
# equiv.sh  eqcheck of a stage netlist against the RTL
# ------------------------------------------------------------------
#
# usage: equiv.sh TOP BUILD STAGE "RTL FILES" "LIBERTY FILES"

set -euo pipefail

top=$1
build=$2
stage=$3
rtl=$4
libs=$5

# eqcheck refuses paths through a link and inputs in its own folder:
# it runs in the real build folder, with every input one folder below.
root=$(realpath "$build")
work=$root/eqcheck
mkdir -p "$work"
rm -f "$work"/ref.v* "$work"/job.yaml "$work"/report.json

lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done

# Reference of the RTL, with the SRAMs as boxes. The scan outputs stay,
# since the RTL ties them low until the chains are stitched.
$GATESYN ref --top "$top" "${lib_args[@]}" -o "$work/ref.v" --findings "$work/ref.findings" $rtl \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# An open value in the RTL (x, undriven nets, full_case or
# parallel_case) would let the proof pass on either value, so it stops
# the check instead.
open_values=$(grep -E '^(x|undriven|full_case|parallel_case) ' "$work/ref.findings" || true)
if [ -n "$open_values" ]; then
  echo "eqcheck: the RTL leaves values open, which the proof would take as free:"
  echo "$open_values" | sed 's/^/  /'
  exit 1
fi

lib_list=$(printf "'%s', " $libs)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['eqcheck/ref.v', 'eqcheck/ref.v.boxes']
  - ['$stage/$top.v', 'eqcheck/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['synth/stages']
report_json: 'eqcheck/report.json'
log_file: 'eqcheck/eqcheck.log'
threads: $THREADS
budget_wall_s: $EQUIV_BUDGET
EOF

cd "$root"
status=0
$EQCHECK --config eqcheck/job.yaml > eqcheck/run.log 2>&1 || status=$?
tail -5 eqcheck/run.log
case $status in
  0) echo "eqcheck: $stage netlist equals the RTL" ;;
  1) echo "eqcheck: $stage netlist differs from the RTL" ;;
  *) echo "eqcheck: no answer for the $stage netlist (exit $status)" ;;
esac
exit $status
