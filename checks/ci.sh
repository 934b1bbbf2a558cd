#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh  landing checks from a clean checkout
# ------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=()

# Each step runs to its end, so one failure does not hide the next.
step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name"
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED ($((SECONDS - started)) s), last lines of $OUT/$name.log:"
    tail -25 "$OUT/$name.log"
  fi
}

# A sign-off run passes on SIGNOFF PASS or PARTIAL only.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.out" 2>&1
  local status=$?
  cat "$log.out"
  [ $status -eq 0 ] && tail -1 "$log.out" | grep -Eq '^SIGNOFF (PASS|PARTIAL)'
}

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

step model-tests  python3 model/test_model.py
step documents    make docs
step cases        make check-cases

# ------------------------------------------------------------------
# Function
# ------------------------------------------------------------------

step crossbar-unit make sim-units SIM_DIR=build/ci/units
step crossbar-unit-eco make eco-sim-units
step port-proof       make eco-port-proof
step port-proof-bad   make eco-port-proof-bad
step gate-idle        make gate-idle
step gate-idle-bad    make gate-idle-bad
step gate-idle-eco    make eco-gate-idle
step gate-idle-eco-bad make eco-gate-idle-bad
step bench-eco        make eco-sim
step request-before   make eco-request-before

step cluster-function signoff_step "$OUT/cluster-function" signoff/pec_cluster.toml \
  --only "${CI_CLUSTER_CHECKS:-lock,design,bench,coverage,mutants}" --out "$OUT/signoff-cluster-function" -j 8
step engine-function signoff_step "$OUT/engine-function" signoff/pec_engine.toml \
  --only lock,design,bench --out "$OUT/signoff-engine-function" -j 8

# ------------------------------------------------------------------
# Engine flow through global placement
# ------------------------------------------------------------------

step engine-flow      make flow-ci
step engine-floorplan make check-floorplan
step engine-early     signoff_step "$OUT/engine-early" signoff/pec_engine.toml \
  --early build/pec_engine/global/pec_engine.def --out "$OUT/signoff-engine-early" -j 8

# ------------------------------------------------------------------
# Cluster constraints on its netlist
# ------------------------------------------------------------------

step cluster-synth    make cluster-synth
step cluster-early    signoff_step "$OUT/cluster-early" signoff/pec_cluster.toml \
  --early build/pec_cluster/synth/pec_cluster.v --out "$OUT/signoff-cluster-early" -j 8

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

[ $failed -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
