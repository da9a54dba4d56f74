#!/bin/bash
# ============================================================================
# run.sh
# Model selftest, planted faults and performance summary
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."
out=build/model
mkdir -p "$out"

# Reference model
python3 model/tmu_model.py selftest | tee "$out/checks.txt"

# Planted faults
if python3 model/tmu_model.py selftest --check-fails > "$out/planted_field.txt"; then
    echo "FAIL: planted field-rule error passed the selftest" | tee -a "$out/checks.txt"
    exit 1
fi
echo "planted field-rule error caught" | tee -a "$out/checks.txt"

if python3 model/tmu_model.py selftest --check-sign-fails > "$out/planted_sign.txt"; then
    echo "FAIL: planted sign extension of a 3-byte field passed the selftest" | tee -a "$out/checks.txt"
    exit 1
fi
echo "planted sign-extension error caught" | tee -a "$out/checks.txt"

if python3 model/tmu_perf.py rate --queue-depth 2 --cycles 20000 --expect-target > "$out/planted_queue.txt"; then
    echo "FAIL: QUEUE_DEPTH 2 passed the rate check" | tee -a "$out/checks.txt"
    exit 1
fi
echo "QUEUE_DEPTH 2 fails the rate check" | tee -a "$out/checks.txt"

if python3 model/tmu_perf.py rate --extractors 3 --ready-probability 0.75 --no-order-hold \
        --cycles 20000 > "$out/planted_order.txt"; then
    echo "FAIL: scheduler without the order hold kept row order" | tee -a "$out/checks.txt"
    exit 1
fi
echo "scheduler without the order hold breaks row order" | tee -a "$out/checks.txt"

# Performance summary
python3 model/tmu_perf.py report --threads 2 --out "$out/summary.txt"
