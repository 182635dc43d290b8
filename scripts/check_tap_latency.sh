#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_tap_latency.sh  Tap update latency from last buffer read
# ----------------------------------------------------------------------------

set -euo pipefail

cd "$(dirname "$0")/.."
mode="${1:-check}"
limit=6
build="build/bench/tap_latency/$mode"
patch_file="tests/faults/late_strobe.patch"

rm -rf "$build"
mkdir -p "$build"

# Sources, with the late strobe planted in a copy for mode fault
rtl_dir="rtl"
if [ "$mode" = "fault" ]; then
    mkdir -p "$build/copy"
    cp -r rtl "$build/copy/rtl"
    # A stale patch must fail here, so neither fuzz nor an offset is accepted.
    if ! patch -d "$build/copy" -p1 -F0 --forward --batch < "$patch_file" > "$build/patch.log" 2>&1 \
        || grep -q "offset" "$build/patch.log"; then
        cat "$build/patch.log" >&2
        echo "check_tap_latency: $patch_file does not apply exactly" >&2
        exit 1
    fi
    rtl_dir="$build/copy/rtl"
elif [ "$mode" != "check" ]; then
    echo "check_tap_latency: unknown mode $mode" >&2
    exit 2
fi

# Build and run
verilator --binary --timing -Wno-fatal -j 2 -I"$rtl_dir" "$rtl_dir"/*.v sim/*.v \
    tests/tap_latency/tap_latency_tb.sv --top-module tap_latency_tb \
    -Mdir "$build/obj" > "$build/build.log" 2>&1
"$build/obj/Vtap_latency_tb" > "$build/run.log" 2>&1
grep "^TAP LATENCY" "$build/run.log"

# Verdict
if [ "$mode" = "check" ]; then
    grep -q "^TAP LATENCY PASS" "$build/run.log"
    exit 0
fi

# The planted fault passes only as a clean failure over the limit
worst=$(sed -n 's/^TAP LATENCY FAIL: [0-9]* updates, worst \([0-9]*\) cycles.*/\1/p' "$build/run.log")
if [ -z "$worst" ] || [ "$worst" -le "$limit" ]; then
    echo "check_tap_latency: late strobe not caught" >&2
    exit 1
fi
echo "check_tap_latency: late strobe caught, $worst cycles"
