#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh
# Runs the landing checks and counts their results
# ============================================================================

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== ${name}"
  local started=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: pass ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAIL ($((SECONDS - started)) s)"
  fi
}

# Sign-off on the sources
step "signoff-top-function" signoff run signoff/tmu.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-top
step "signoff-slice-function" signoff run signoff/tmu_slice.toml --only lock,design --out build/ci/signoff-slice

# Four-state reset simulation
step "reset-xcheck" make --no-print-directory reset-xcheck

# Flow of the main partition through global placement
step "slice-flow" make --no-print-directory slice-ci
step "slice-floorplan-targets" make --no-print-directory slice-check
step "slice-early" signoff run signoff/tmu_slice.toml --early build/slice/place/tmu_slice.odb --out build/ci/early-slice

# Top level on its synthesized netlist
step "top-synth" make --no-print-directory top-synth
step "top-early" signoff run signoff/tmu.toml --early build/top/synth/tmu.v --out build/ci/early-top

echo
for name in "${failures[@]}"; do
  echo "failed: ${name}"
done
echo "ci: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
