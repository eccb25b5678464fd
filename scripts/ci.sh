#!/usr/bin/env bash
# ==============================================================
# ci.sh   the checks that every landing must pass
# ==============================================================
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# Sign-off: lock, design, testbench, coverage and mutants on the RTL
step function signoff run signoff/tsa.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function

# Flow through global placement, with its own checks
step flow make -s flow

# The placed netlist against the RTL
step equivalence make -s equivalence

# Constraints and taps of the placed design in every mode
step early make -s early

# Floorplan and scan targets, and the checks seen to fail once
step floorplan make -s check-floorplan

# Scan shift through every chain of the placed netlist, and the
# broken chain that must fail
step scan-shift make -s scan-shift scan-shift-case

# No control output unknown after reset, and the case that must fail
step reset-xcheck make -s reset-xcheck reset-xcheck-case

# Clock mux switch in both directions under traffic, and the case
# that must fail
step mux-switch make -s mux-switch mux-switch-case

# Synchronizer wrappers at random clock phases, and the two faulty
# copies that must fail
step sync-check make -s sync-check sync-check-case

# Registers steered by an asynchronously asserted reset without being
# cleared by it, and the two copies with a hazard put back that must fail
step reset-steering make -s reset-steering reset-steering-case

# Index checks of the two array reads in the main bench, and the two
# changed copies that must fail
step index-check make -s index-check index-check-case

if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
