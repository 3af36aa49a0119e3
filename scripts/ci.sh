#!/bin/bash
# Each step runs even when an earlier one failed, so one landing shows every fault.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    echo "=== $name: FAIL"
  fi
}

# MUTANT PROOFS
# They take about 5 minutes and run beside the bench and the flow.
mkdir -p build/bield
make mutant-equiv > build/bield/mutant_equiv.log 2>&1 &
proofs=$!

# FUNCTION
step function signoff run signoff/bield.toml --only lock,design,bench,coverage,mutants

# THE REPAIR'S RUNS AT LINK_FIFO_DEPTH 8
step bench_depth make bench-depth
step bench_depth_fault make bench-depth-fault

# MEMORY FAULTS, OUTSIDE THE SIGN-OFF BENCH
step mbist_faults make mbist-faults
step mbist_faults_fault make mbist-faults-fault

# FLOW THROUGH GLOBAL PLACEMENT AND SCAN
step flow make scan

# CONSTRAINTS, PLACEMENT AND SCAN RULES
step early signoff run signoff/bield.toml --early build/bield/scanned.odb
step floorplan make check-floorplan CHECK_STAGE=scanned
step floorplan_fault make check-floorplan-fault
step scan_shift make scan-check
step scan_shift_fault make scan-check-fault

# STUCK-AT SIMULATOR
step stuck_at_case make stuck-at-case
step stuck_at_fault make stuck-at-fault

step mutant_equiv wait $proofs
tail -3 build/bield/mutant_equiv.log
step mutant_equiv_fault make mutant-equiv-fault

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
