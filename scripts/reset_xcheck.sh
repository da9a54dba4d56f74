#!/usr/bin/env bash
# ============================================================================
# reset_xcheck.sh
# Four-state reset simulation of the RTL in Icarus
# ============================================================================

# Usage: scripts/reset_xcheck.sh [--planted]
# --planted leaves rst_n unknown at power-up, which the check must catch.

set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p "${out}"
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "${cells}" ] || { echo "missing ${cells}"; exit 1; }

plusargs=""
expect="XCHECK PASS"
if [ "${1:-}" = "--planted" ]; then
  plusargs="+no_core_reset"
  expect="XCHECK FAIL"
fi

# Build
iverilog -g2012 -o "${out}/xcheck.vvp" -s tmu_reset_xcheck_tb \
  rtl/tmu_pkg.sv rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv \
  tb/models/fakeram_256x64.v "${cells}" \
  tests/xcheck/tmu_reset_xcheck_tb.sv > "${out}/build.log" 2>&1 \
  || { cat "${out}/build.log"; echo "reset xcheck: build failed"; exit 1; }

# Run
timeout 600 vvp -n "${out}/xcheck.vvp" ${plusargs} > "${out}/run${plusargs:+_planted}.log" 2>&1 || true
tail -5 "${out}/run${plusargs:+_planted}.log"

if grep -q "^${expect}" "${out}/run${plusargs:+_planted}.log"; then
  echo "reset xcheck: ${expect} as expected"
  exit 0
fi
echo "reset xcheck: expected ${expect}"
exit 1
