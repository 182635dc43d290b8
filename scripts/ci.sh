#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh  Landing checks of the ncf block
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL"
    fi
}

# Function
step signoff-function  signoff run signoff/ncf.toml --only lock,design,bench,coverage,mutants
step halfband-design   python3 -B model/halfband_design.py
step halfband-bad      bash -c '! python3 -B model/halfband_design.py --spec tests/cases/halfband_bad/spec_table.rst'
step vectors           python3 -B model/gen_vectors.py --check
step lms-short         make check-lms-convergence-short
step tap-latency       scripts/check_tap_latency.sh
step tap-latency-bad   scripts/check_tap_latency.sh fault
step skip-window       make check-skip-window
step skip-window-bad   make check-skip-window-bad
step cr2               make check-cr2

# Kit and flow through placement
step platform          make platform
step platform-bad      make check-derive-bad-fails
step flow-placed       make scan
step signoff-early     signoff run signoff/ncf.toml --early build/ncf/3_scan.odb
step floorplan         make check-floorplan
step floorplan-bad     make check-floorplan-bad

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
