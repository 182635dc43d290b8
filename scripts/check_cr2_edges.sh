#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_cr2_edges.sh  Packet-error skips at the skip window edges
# ----------------------------------------------------------------------------

set -uo pipefail

# Arguments are taken from the caller's folder
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${1:-$root/build/bench/cr2/edges}")
rtl_dir=$(realpath -m "${2:-$root/rtl}")
cd "$root"
threads=${THREADS:-2}
bench="tests/cr2/cr2_tb.sv"
started=$(date +%s)

fail() {
    echo "CR2 EDGES CHECK FAIL: $*, $(( $(date +%s) - started )) s"
    exit 1
}

for tool in verilator timeout grep realpath; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$bench" ] || fail "$bench is missing"
[ -d "$rtl_dir" ] || fail "RTL folder $rtl_dir is missing"
ls "$rtl_dir"/*.v > /dev/null 2>&1 || fail "no RTL in $rtl_dir"
ls sim/*.v > /dev/null 2>&1 || fail "no simulation models in sim"

case "$build" in
    /|"$root") fail "build folder $build would remove the checkout" ;;
esac
rm -rf "$build"
mkdir -p "$build"

# Build
timeout 600 verilator --binary --timing -Wno-fatal -j "$threads" "$rtl_dir"/*.v sim/*.v "$bench" \
    --top-module cr2_tb -Mdir "$build/obj" > "$build/build.log" 2>&1
[ -x "$build/obj/Vcr2_tb" ] || fail "testbench not built from $rtl_dir, see $build/build.log"

# Run
timeout 120 "$build/obj/Vcr2_tb" > "$build/run.log" 2>&1
status=$?
grep -E '^CR2 EDGES (case [0-9]+|others):|^CR2 EDGES: ERROR' "$build/run.log"

elapsed=$(( $(date +%s) - started ))
[ "$status" -eq 124 ] && fail "testbench timed out, see $build/run.log"
[ "$status" -ne 0 ] && fail "testbench exited with $status, see $build/run.log"
verdict=$(grep -E '^CR2 EDGES (PASS|FAIL):' "$build/run.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict line in $build/run.log"
echo "$verdict"
case "$verdict" in
    "CR2 EDGES PASS:"*)
        echo "CR2 EDGES CHECK PASS: RTL $rtl_dir, $elapsed s"
        exit 0
        ;;
esac
echo "CR2 EDGES CHECK FAIL: RTL $rtl_dir, $elapsed s"
exit 1
