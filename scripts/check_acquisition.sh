#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_acquisition.sh  Long bench run past the end of acquisition
# ----------------------------------------------------------------------------

set -uo pipefail

cd "$(dirname "$0")/.."
build=${1:-build/bench/acquisition}
patch_file=${2:-}
threads=${THREADS:-4}
scenario="tests/cases/long/acquisition.scn"

fail() {
    echo "ACQUISITION FAIL: $*"
    exit 1
}

for tool in verilator python3 patch timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done

rm -rf "$build"
mkdir -p "$build/vectors/long"
started=$(date +%s)

# Sources, with a planted fault in a copy when a patch is given
rtl_dir="rtl"
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || fail "no patch $patch_file"
    head -1 "$patch_file" | grep -q '^deliberate test bug' || fail "$patch_file is not marked as a test bug"
    cp -r rtl "$build/rtl"
    if ! patch -d "$build" -p1 -F0 --forward --batch < "$patch_file" > "$build/patch.log" 2>&1 \
        || grep -q "offset" "$build/patch.log"; then
        fail "$patch_file does not apply exactly, see $build/patch.log"
    fi
    rtl_dir="$build/rtl"
    echo "ACQUISITION: RTL with $patch_file"
fi

# Vectors from the model
python3 -B model/gen_vectors.py "$scenario" --vectors "$build/vectors/long" > "$build/vectors.log" 2>&1 \
    || fail "no vectors, see $build/vectors.log"

# Build with room for every cycle and decision of the scenario
cycles=$(awk '$1 == "cycles" { print $2 }' "$scenario")
[ -n "$cycles" ] || fail "no cycles directive in $scenario"
rows=$((cycles / 512 + 1))
verilator --binary --timing -Wno-fatal -j "$threads" -GVECTOR_DEPTH="$cycles" -GTAP_ROWS="$rows" \
    "$rtl_dir"/*.v sim/*.v tb/ncf_tb.sv --top-module ncf_tb -Mdir "$build/obj" > "$build/build.log" 2>&1 \
    || fail "bench not built, see $build/build.log"

# Run
timeout 900 "$build/obj/Vncf_tb" +test=acquisition +vectors="$build/vectors/" +period_ns=1.0 \
    > "$build/run.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - started ))

# Verdict
grep -E "^ERROR|: scenario " "$build/run.log" | head -12
if [ "$status" -ne 0 ]; then
    fail "bench exited with $status after $elapsed s, see $build/run.log"
fi
if grep -q "^BENCH FAIL" "$build/run.log" || ! grep -q "^BENCH PASS$" "$build/run.log"; then
    fail "$(grep -E '^BENCH' "$build/run.log" | tail -1), $elapsed s, see $build/run.log"
fi
echo "ACQUISITION PASS: $cycles cycles, taps and counts as the model's through decision 2050, $elapsed s"
