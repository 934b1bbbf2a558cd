#!/usr/bin/env bash
# ------------------------------------------------------------------
# equiv.sh  eqcheck of a stage netlist against the RTL
# ------------------------------------------------------------------
#
# usage: equiv.sh TOP BUILD STAGE "RTL FILES" "LIBERTY FILES" ["REMOVED PORTS"]

set -euo pipefail

top=$1
build=$2
stage=$3
rtl=$4
libs=$5
removed=${6:-}

# eqcheck refuses paths through a link and inputs in its own folder:
# it runs in the real build folder, with every input one folder below.
root=$(realpath "$build")
work=$root/eqcheck
mkdir -p "$work"
rm -f "$work"/ref.v* "$work"/job.yaml "$work"/report.json "$work"/netlist.v

lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done

# Reference of the RTL, with the SRAMs as boxes. Outputs that the scan
# chains drive once stitched (the RTL ties them low) leave the reference,
# and become inner wires of a copy of the netlist.
remove_args=()
netlist=$stage/$top.v
if [ -n "$removed" ]; then
  netlist=eqcheck/netlist.v
  cp "$root/$stage/$top.v" "$root/$netlist"
  for port in $removed; do
    remove_args+=(--remove-port "$port")
    sed -i -E -e "s/^(\s*)$port,\s*$//" -e "s/^(\s*)output(\s*\[[0-9]+:[0-9]+\])?\s+$port;/\1wire\2 $port;/" \
      "$root/$netlist"
    # the last port of the header closes the list
    perl -0pi -e "s/,\s*\b$port\);/);/" "$root/$netlist"
    if grep -qE "^\s*output.*\b$port\b|^\s*$port\)" "$root/$netlist"; then
      echo "eqcheck: could not take port $port off the netlist copy"
      exit 1
    fi
  done
fi
$GATESYN ref --top "$top" "${lib_args[@]}" "${remove_args[@]}" -o "$work/ref.v" --findings "$work/ref.findings" $rtl \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# An open value in the RTL (x, undriven nets, full_case or
# parallel_case) would let the proof pass on either value, so it stops
# the check instead. With EQUIV_X=free an x constant goes on as a free
# input of the reference (golden_x: free), which the netlist must match
# for every value it takes, so an x that reaches an output or register
# fails the proof; the findings are printed.
open_kinds='x|undriven|full_case|parallel_case'
if [ "${EQUIV_X:-}" = free ]; then
  open_kinds='undriven|full_case|parallel_case'
  grep -E '^x ' "$work/ref.findings" | sed 's/^/eqcheck: free input of the reference: /' || true
fi
open_values=$(grep -E "^($open_kinds) " "$work/ref.findings" || true)
if [ -n "$open_values" ]; then
  echo "eqcheck: the RTL leaves values open, which the proof would take as free:"
  echo "$open_values" | sed 's/^/  /'
  exit 1
fi

# The job runs in the build folder, so a library under build/ goes in
# by its real path.
lib_list=$(for lib in $libs; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['eqcheck/ref.v', 'eqcheck/ref.v.boxes']
  - ['$netlist', 'eqcheck/ref.v.boxes']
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
