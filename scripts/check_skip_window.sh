#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_skip_window.sh  Update skips for writes inside skip windows
# ----------------------------------------------------------------------------

set -uo pipefail

cd "$(dirname "$0")/.."
build=${1:-build/bench/skip_window/check}
patch_file=${2:-}
threads=${THREADS:-4}
cases_dir="tests/cases/skip_window"
edges_bench="tests/skip_window/skip_window_tb.sv"
started=$(date +%s)

fail() {
    echo "SKIP WINDOW FAIL: $*, $(( $(date +%s) - started )) s"
    exit 1
}

# Testbench run and the scenario name it loads, for each case. The edges
# case is the directed testbench.
cases="capture correlation overlap edges freeze mu ctrl reset"

bench_run() {
    case "$1" in
        reset) echo "reset_mod traffic" ;;
        *)     echo "workload workload" ;;
    esac
}

for tool in verilator python3 patch timeout awk; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in tb/ncf_tb.sv "$edges_bench" model/gen_vectors.py; do
    [ -f "$file" ] || fail "$file is missing"
done
for name in $cases; do
    [ "$name" = edges ] || [ -f "$cases_dir/$name.scn" ] || fail "$cases_dir/$name.scn is missing"
done
for file in "$cases_dir"/*.scn; do
    name=$(basename "$file" .scn)
    [[ " $cases " == *" $name "* ]] || fail "$file has no testbench run"
done

rm -rf "$build"
mkdir -p "$build"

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
    echo "SKIP WINDOW: RTL with $patch_file"
fi

# One build of each testbench serves every case
timeout 900 verilator --binary --timing -Wno-fatal -j "$threads" "$rtl_dir"/*.v sim/*.v tb/ncf_tb.sv \
    --top-module ncf_tb -Mdir "$build/bench" > "$build/bench.log" 2>&1
[ -x "$build/bench/Vncf_tb" ] || fail "testbench not built, see $build/bench.log"
timeout 900 verilator --binary --timing -Wno-fatal -j "$threads" "$rtl_dir"/*.v sim/*.v "$edges_bench" \
    --top-module skip_window_tb -Mdir "$build/edges" > "$build/edges.log" 2>&1
[ -x "$build/edges/Vskip_window_tb" ] || fail "directed testbench not built, see $build/edges.log"
bench=$(realpath "$build/bench/Vncf_tb")

# ============================================================================
# Cases
# ============================================================================

passed=0
failed=""
bench_runs=0

case_fail() {
    echo "SKIP WINDOW $1: FAIL, $2"
    failed="$failed $1"
}

errors_of() {
    grep -E "$2" "$1" | head -"${3:-4}" | sed "s/^\(SKIP WINDOW EDGES: \)\?/SKIP WINDOW $name: /"
}

for name in $cases; do

    # Directed testbench
    if [ "$name" = edges ]; then
        timeout 300 "$build/edges/Vskip_window_tb" > "$build/edges/run.log" 2>&1
        status=$?
        errors_of "$build/edges/run.log" 'ERROR' 6
        if [ "$status" -ne 0 ]; then
            case_fail edges "directed testbench exited with $status, see $build/edges/run.log"
        elif ! grep -q '^SKIP WINDOW EDGES PASS' "$build/edges/run.log"; then
            case_fail edges "$(grep -E '^SKIP WINDOW EDGES (PASS|FAIL)' "$build/edges/run.log" | tail -1), see $build/edges/run.log"
        else
            echo "SKIP WINDOW edges: pass, $(sed -n 's/^SKIP WINDOW EDGES PASS: //p' "$build/edges/run.log")"
            passed=$((passed + 1))
        fi
        continue
    fi

    # The locked testbench reads tests/cases/NAME.scn from its own folder
    read -r run_name scenario <<< "$(bench_run "$name")"
    work="$build/cases/$name"
    mkdir -p "$work/tests/cases" "$work/vectors"
    cp "$cases_dir/$name.scn" "$work/tests/cases/$scenario.scn"

    # Vectors, and the model's skips against those the scenario derives
    # from the rule
    if ! OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 timeout 300 \
        python3 -B model/gen_vectors.py "$work/tests/cases/$scenario.scn" --vectors "$work/vectors" \
        > "$work/vectors.log" 2>&1; then
        case_fail "$name" "no vectors, see $work/vectors.log"
        continue
    fi
    expected=$(sed -n 's/^# Updates skipped: *//p' "$cases_dir/$name.scn")
    modelled=$(awk 'NR > 1 && $NF == 0 { printf "%s%d", separator, NR - 2; separator = " " }' \
        "$work/vectors/${scenario}_taps.hex")
    decisions=$(awk 'NR > 1' "$work/vectors/${scenario}_taps.hex" | wc -l)
    if [ -z "$expected" ]; then
        case_fail "$name" "$cases_dir/$name.scn names no skipped updates"
        continue
    fi
    if [ "$modelled" != "$expected" ]; then
        case_fail "$name" "model skips updates $modelled, the scenario expects $expected"
        continue
    fi

    # Run
    (cd "$work" && timeout 300 "$bench" +test="$run_name" +vectors=vectors/ +period_ns=1.0 > run.log 2>&1)
    status=$?
    bench_runs=$((bench_runs + 1))
    errors_of "$work/run.log" '^ERROR' 4
    if [ "$status" -ne 0 ]; then
        case_fail "$name" "testbench run $run_name exited with $status, see $work/run.log"
    elif grep -q '^BENCH FAIL' "$work/run.log" || ! grep -q '^BENCH PASS$' "$work/run.log"; then
        case_fail "$name" "testbench run $run_name: $(grep -E '^BENCH' "$work/run.log" | tail -1), see $work/run.log"
    else
        echo "SKIP WINDOW $name: pass, testbench run $run_name, updates $expected of $decisions skipped"
        passed=$((passed + 1))
    fi
done

# ============================================================================
# Verdict
# ============================================================================

total=$(echo $cases | wc -w)
elapsed=$(( $(date +%s) - started ))
if [ -n "$failed" ]; then
    echo "SKIP WINDOW FAIL: $((total - passed)) of $total cases failed ($(echo $failed)), $elapsed s"
    exit 1
fi
echo "SKIP WINDOW PASS: $total of $total cases, $bench_runs testbench runs and the directed edges, $elapsed s"
