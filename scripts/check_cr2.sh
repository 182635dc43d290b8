#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_cr2.sh  CR-2 packet-error skips against the model
# ----------------------------------------------------------------------------

set -uo pipefail

cd "$(dirname "$0")/.."
build=${1:-build/bench/cr2/check}
patch_file=${2:-}
threads=${THREADS:-3}
cases_dir="tests/cases/cr2"
overlay_dir="tests/cases/flags"
probe="tests/cr2/status_probe.sv"
edges_script="scripts/check_cr2_edges.sh"
started=$(date +%s)

fail() {
    echo "CR2 FAIL: $*, $(( $(date +%s) - started )) s"
    exit 1
}

# Testbench run and the scenario name it loads, for each stand-in
bench_run() {
    case "$1" in
        reset) echo "reset_mod traffic" ;;
        *)     echo "workload workload" ;;
    esac
}

for tool in verilator python3 patch timeout awk cmp; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in tb/ncf_tb.sv design.json "$probe" model/gen_vectors.py; do
    [ -f "$file" ] || fail "$file is missing"
done
cases=$(for file in "$cases_dir"/*.scn; do [ -f "$file" ] && basename "$file" .scn; done)
[ -n "$cases" ] || fail "no stand-in scenarios in $cases_dir"
mutants=$(ls tests/faults/cr2_mutant_*.patch 2> /dev/null)
[ -n "$mutants" ] || fail "no mutant patches tests/faults/cr2_mutant_*.patch"

case "$build" in
    ""|/) fail "build folder '$build' refused" ;;
esac
rm -rf "$build"
mkdir -p "$build"
build=$(realpath "$build")

# ============================================================================
# Sources
# ============================================================================

# Exact application only: no fuzz, no offset
apply_patch() {
    patch -d "$1" -p1 -F0 --forward --batch < "$2" > "$1/patch.log" 2>&1 && ! grep -q "offset" "$1/patch.log"
}

mkdir -p "$build/base" "$build/cr2"
cp -r rtl "$build/base/rtl"
cp -r rtl "$build/cr2/rtl"
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || fail "no patch $patch_file"
    head -1 "$patch_file" | grep -q '^deliberate test bug' || fail "$patch_file is not marked as a test bug"
    apply_patch "$build/cr2" "$patch_file" || fail "$patch_file does not apply exactly, see $build/cr2/patch.log"
    echo "CR2: RTL with $patch_file"
fi

# Testbench builds
build_bench() {
    local name=$1 rtl_dir=$2 top=$3
    shift 3
    timeout 900 verilator --binary --timing -Wno-fatal -j "$threads" "$rtl_dir"/*.v sim/*.v tb/ncf_tb.sv "$@" \
        --top-module "$top" -Mdir "$build/obj/$name" > "$build/obj/$name.log" 2>&1
    [ -x "$build/obj/$name/V$top" ]
}

mkdir -p "$build/obj"
build_bench cr2 "$build/cr2/rtl" ncf_tb || fail "testbench not built, see $build/obj/cr2.log"
build_bench probe_cr2 "$build/cr2/rtl" status_probe "$probe" || fail "probe not built, see $build/obj/probe_cr2.log"

# ============================================================================
# Functions
# ============================================================================

failed=""

case_fail() {
    echo "CR2 $1: FAIL, $2"
    failed="$failed $1"
}

# Skipped decisions of a taps file, by number
skips_of() {
    awk 'NR > 1 && $NF == 0 { printf "%s%d", separator, NR - 2; separator = " " }' "$1"
}

# run_bench BENCH FOLDER RUN VECTORS LOG: 0 on BENCH PASS
run_bench() {
    (cd "$2" && timeout 300 "$1" +test="$3" +vectors="$4" +period_ns=1.0 > "$5" 2>&1)
    local status=$?
    [ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$5" && ! grep -q '^BENCH FAIL' "$5"
}

# STATUS[3] spans that the patched model tracks from a scenario's writes
model_spans() {
    OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 -B - model "$1" <<'EOF'
import sys
sys.path.insert(0, sys.argv[1])
import ncf_model

cycles, taps, writes = None, 12, []
for line in open(sys.argv[2]):
    tokens = line.split("#", 1)[0].split()
    if tokens[:1] == ["cycles"]:
        cycles = int(tokens[1])
    elif tokens[:1] == ["taps"]:
        taps = int(tokens[1])
    elif tokens[:1] == ["write"]:
        writes.append((int(tokens[1]), int(tokens[2], 16), int(tokens[3], 16)))
flag = ncf_model.build_timeline(writes, cycles, taps).packet_error()[:cycles]
first = None
for cycle, value in enumerate(flag):
    if value and first is None:
        first = cycle
    if not value and first is not None:
        print(first, cycle - 1)
        first = None
if first is not None:
    print(first, cycles - 1)
EOF
}

# Spans of the first segment that the probe saw, against the model's. The
# testbench lands a write up to a cycle late, and a span cut by a reset or
# by the end of the run may end early.
spans_match() {
    awk -v model="$1" '
        BEGIN { count = split(model, cycle, " ") / 2; seen = 0; bad = 0 }
        $1 == "PROBE" && $2 == "flag" && $6 ~ /^1,?$/ {
            seen++
            first = cycle[2 * seen - 1]; last = cycle[2 * seen]
            cut = ($0 ~ /cut by reset|open at the end/)
            if (seen > count || $3 < first || $3 > first + 1 || $4 > last + 1 || (!cut && $4 < last))
                bad = 1
        }
        END { exit (bad || seen != count) }' "$2"
}

# ============================================================================
# 1. Window edges in the model, and the stand-ins on both RTLs
# ============================================================================

# A flag set in one cycle only, one cycle either side of each end of the
# flag's window, for a buffer 1 block (1) and a buffer 0 block (2)
if ! OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 -B - model > "$build/model_edges.log" 2>&1 <<'EOF'
import sys
sys.path.insert(0, sys.argv[1])
import numpy as np
import modulator
import ncf_model

cycles = 2600
draws = modulator.uniform(7, 16 * cycles).reshape(cycles, 16)
s1 = np.floor(draws[:, :8] * 16).astype(np.int64) - 8
s2 = np.floor(draws[:, 8:] * 12).astype(np.int64) - 6
faults = 0
for block in (1, 2):
    opened = 512 * block - 24
    update = 512 * block + 780
    for cycle in (opened - 1, opened, update - 1, update):
        decisions = ncf_model.run(s1, s2, flags=[(cycle, cycle)]).decisions
        skipped = not decisions[block][3]
        expected = opened <= cycle < update
        print("block %d, flag in cycle %d only: %s, expected %s" % (
            block, cycle, "skipped" if skipped else "applied", "skipped" if expected else "applied"))
        faults += skipped != expected
sys.exit(1 if faults else 0)
EOF
then
    case_fail model-edges "the model's flag window differs from the rule, see $build/model_edges.log"
else
    echo "CR2 model edges: pass, a flag in one cycle skips a block from its window's first cycle to the cycle before its update"
fi

standins=0
for name in $cases; do
    read -r run_name scenario <<< "$(bench_run "$name")"
    work="$build/cases/$name"
    mkdir -p "$work/tests/cases" "$work/vectors"
    cp "$cases_dir/$name.scn" "$work/tests/cases/$scenario.scn"
    standins=$((standins + 1))

    if ! OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 timeout 300 python3 -B model/gen_vectors.py \
        "$work/tests/cases/$scenario.scn" --vectors "$work/vectors" > "$work/vectors.log" 2>&1; then
        case_fail "$name" "no vectors, see $work/vectors.log"
        continue
    fi

    # The testbench sends the writes in the order of the file
    if ! awk '$1 == "write" { if (seen && $2 <= last) exit 1; seen = 1; last = $2 }' "$cases_dir/$name.scn"; then
        case_fail "$name" "writes of $cases_dir/$name.scn are not in the order of their cycles"
        continue
    fi

    # The model's skips against those the header derives from the rule
    expected=$(sed -n 's/^# Updates skipped: *//p' "$cases_dir/$name.scn")
    modelled=$(skips_of "$work/vectors/${scenario}_taps.hex")
    if [ -z "$expected" ]; then
        case_fail "$name" "$cases_dir/$name.scn names no skipped updates"
        continue
    fi
    [ "$expected" = none ] && expected=""
    if [ "$modelled" != "$expected" ]; then
        case_fail "$name" "model skips updates '$modelled', the scenario expects '$expected'"
        continue
    fi

    if ! run_bench "$build/obj/cr2/Vncf_tb" "$work" "$run_name" vectors/ "$work/cr2.log"; then
        grep '^ERROR' "$work/cr2.log" | head -4 | sed "s/^/CR2 $name: /"
        case_fail "$name" "testbench run $run_name fails: $(grep -E '^BENCH' "$work/cr2.log" | tail -1), see $work/cr2.log"
        continue
    fi

    # Flag spans as the scenario places them
    spans=$(model_spans "$work/tests/cases/$scenario.scn" | tr '\n' ' ')
    run_bench "$build/obj/probe_cr2/Vstatus_probe" "$work" "$run_name" vectors/ "$work/probe.log"
    if ! spans_match "$spans" "$work/probe.log"; then
        case_fail "$name" "STATUS[3] spans $(grep '^PROBE flag' "$work/probe.log" | awk '{ printf "%s%s-%s", s, $3, $4; s = " " }'), the model's $spans"
        continue
    fi
    echo "CR2 $name: pass, testbench run $run_name, updates '${expected:-none}' skipped"
done

# ============================================================================
# 2. Flag spans of the locked config run
# ============================================================================

# The model reads the config run's own packet errors from the overlay. The
# probe measures them again on the RTL with the committed vectors.
locked="$build/locked"
mkdir -p "$locked/tests/cases"
cp tests/cases/*.scn "$locked/tests/cases/"
overlays=0
for overlay in "$overlay_dir"/*.scn; do
    [ -f "$overlay" ] || continue
    name=$(basename "$overlay" .scn)
    overlays=$((overlays + 1))
    spans=$(awk '$1 == "flag" { printf "%s %s ", $2, $3 }' "$overlay")
    run_bench "$build/obj/probe_cr2/Vstatus_probe" "$locked" "$name" "$(realpath tests/cases/vectors)/" "$locked/probe_$name.log"
    if spans_match "$spans" "$locked/probe_$name.log"; then
        echo "CR2 overlay $name: pass, $(echo $spans | wc -w | awk '{ print $1 / 2 }') spans as measured"
    else
        case_fail "overlay-$name" "$overlay differs from the spans measured on the RTL, see $locked/probe_$name.log"
    fi
done
[ "$overlays" -gt 0 ] || case_fail overlay "no flag overlay in $overlay_dir"

# ============================================================================
# 3. Directed edges
# ============================================================================

# The edges script takes a build folder and an RTL folder and exits 0 only
# when every edge case passes.
edges_result="missing"
if [ ! -x "$edges_script" ]; then
    case_fail edges "$edges_script is missing"
elif timeout 1800 "$edges_script" "$build/edges/cr2" "$build/cr2/rtl" > "$build/edges_cr2.log" 2>&1; then
    echo "CR2 edges: pass, $(tail -1 "$build/edges_cr2.log")"
    edges_result="pass"
else
    case_fail edges "fails: $(tail -1 "$build/edges_cr2.log"), see $build/edges_cr2.log"
    edges_result="fail"
fi

# ============================================================================
# 4. Mutants of the CR-2 lines
# ============================================================================

killed=0
survivors=""
for mutant in $mutants; do
    label=$(basename "$mutant" .patch)
    folder="$build/mutants/$label"
    mkdir -p "$folder"
    if ! head -1 "$mutant" | grep -q '^deliberate test bug'; then
        case_fail "$label" "$mutant is not marked as a test bug"
        continue
    fi
    cp -r "$build/base/rtl" "$folder/rtl"
    if ! apply_patch "$folder" "$mutant"; then
        case_fail "$label" "$mutant does not apply exactly, see $folder/patch.log"
        continue
    fi
    if ! build_bench "mutant_$label" "$folder/rtl" ncf_tb; then
        case_fail "$label" "testbench not built, see $build/obj/mutant_$label.log"
        continue
    fi
    killers=""
    for name in $cases; do
        read -r run_name scenario <<< "$(bench_run "$name")"
        work="$build/cases/$name"
        [ -f "$work/vectors/${scenario}_taps.hex" ] || continue
        run_bench "$build/obj/mutant_$label/Vncf_tb" "$work" "$run_name" vectors/ "$folder/$name.log" \
            || killers="$killers $name"
    done
    if [ -x "$edges_script" ]; then
        timeout 1800 "$edges_script" "$build/edges/$label" "$folder/rtl" > "$folder/edges.log" 2>&1 || killers="$killers edges"
    fi
    if [ -n "$killers" ]; then
        echo "CR2 $label: killed by$killers"
        killed=$((killed + 1))
    else
        echo "CR2 $label: survives every case"
        survivors="$survivors $label"
    fi
done
[ -z "$survivors" ] || failed="$failed survivors($(echo $survivors))"

# ============================================================================
# Verdict
# ============================================================================

elapsed=$(( $(date +%s) - started ))
mutant_count=$(echo $mutants | wc -w)
summary="$standins stand-ins, $overlays overlay, edges $edges_result, $killed of $mutant_count mutants killed"
if [ -n "$failed" ]; then
    echo "CR2 FAIL: $(echo $failed); $summary, $elapsed s"
    exit 1
fi
echo "CR2 PASS: $summary, $elapsed s"
