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
overlay_dir="eco/cr2/cases"
rtl_patch="eco/cr2/rtl.patch"
model_patch="eco/cr2/model.patch"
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
for file in tb/ncf_tb.sv design.json "$rtl_patch" "$model_patch" "$probe" model/gen_vectors.py; do
    [ -f "$file" ] || fail "$file is missing"
done
cases=$(for file in "$cases_dir"/*.scn; do [ -f "$file" ] && basename "$file" .scn; done)
[ -n "$cases" ] || fail "no stand-in scenarios in $cases_dir"
mutants=$(ls tests/faults/cr2_mutant_*.patch 2> /dev/null)
[ -n "$mutants" ] || fail "no mutant patches tests/faults/cr2_mutant_*.patch"
locked_runs=$(python3 -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("design.json"))["bench"]["plusargs"]))') \
    || fail "design.json names no bench runs"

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

mkdir -p "$build/release" "$build/base" "$build/cr2" "$build/tree/tests/cases" "$build/tree/eco/cr2"
cp -r rtl "$build/release/rtl"
cp -r rtl "$build/base/rtl"
apply_patch "$build/base" "$rtl_patch" || fail "$rtl_patch does not apply exactly, see $build/base/patch.log"
cp -r "$build/base/rtl" "$build/cr2/rtl"
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || fail "no patch $patch_file"
    head -1 "$patch_file" | grep -q '^deliberate test bug' || fail "$patch_file is not marked as a test bug"
    apply_patch "$build/cr2" "$patch_file" || fail "$patch_file does not apply exactly, see $build/cr2/patch.log"
    echo "CR2: CR-2 RTL with $patch_file"
fi

# Patched model in a tree of its own, so that its vectors name the
# scenarios as the committed ones do
cp -r model "$build/tree/model"
rm -rf "$build/tree/model/__pycache__"
apply_patch "$build/tree" "$model_patch" || fail "$model_patch does not apply exactly, see $build/tree/patch.log"
cp tests/cases/*.scn "$build/tree/tests/cases/"
[ -d "$overlay_dir" ] && cp -r "$overlay_dir" "$build/tree/eco/cr2/cases"
cr2_model="$build/tree/model/gen_vectors.py"

# Testbench builds
build_bench() {
    local name=$1 rtl_dir=$2 top=$3
    shift 3
    timeout 900 verilator --binary --timing -Wno-fatal -j "$threads" "$rtl_dir"/*.v sim/*.v tb/ncf_tb.sv "$@" \
        --top-module "$top" -Mdir "$build/obj/$name" > "$build/obj/$name.log" 2>&1
    [ -x "$build/obj/$name/V$top" ]
}

mkdir -p "$build/obj"
build_bench cr2 "$build/cr2/rtl" ncf_tb || fail "testbench not built on the CR-2 RTL, see $build/obj/cr2.log"
build_bench release "$build/release/rtl" ncf_tb || fail "testbench not built on release 1.4, see $build/obj/release.log"
build_bench probe_cr2 "$build/cr2/rtl" status_probe "$probe" || fail "probe not built, see $build/obj/probe_cr2.log"
build_bench probe_release "$build/release/rtl" status_probe "$probe" || fail "probe not built, see $build/obj/probe_release.log"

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
    OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 -B - "$build/tree/model" "$1" <<'EOF'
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
if ! OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 -B - "$build/tree/model" > "$build/model_edges.log" 2>&1 <<'EOF'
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
release_fails=0
for name in $cases; do
    read -r run_name scenario <<< "$(bench_run "$name")"
    work="$build/cases/$name"
    mkdir -p "$work/tests/cases" "$work/vectors" "$work/release_vectors"
    cp "$cases_dir/$name.scn" "$work/tests/cases/$scenario.scn"
    standins=$((standins + 1))

    # Vectors of the patched model and of release 1.4's
    if ! OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 timeout 300 python3 -B "$cr2_model" \
        "$work/tests/cases/$scenario.scn" --vectors "$work/vectors" > "$work/vectors.log" 2>&1; then
        case_fail "$name" "no vectors, see $work/vectors.log"
        continue
    fi
    if ! OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 timeout 300 python3 -B model/gen_vectors.py \
        "$work/tests/cases/$scenario.scn" --vectors "$work/release_vectors" > "$work/release_vectors.log" 2>&1; then
        case_fail "$name" "no release 1.4 vectors, see $work/release_vectors.log"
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
    release=$(skips_of "$work/release_vectors/${scenario}_taps.hex")
    if [ -z "$expected" ]; then
        case_fail "$name" "$cases_dir/$name.scn names no skipped updates"
        continue
    fi
    [ "$expected" = none ] && expected=""
    if [ "$modelled" != "$expected" ]; then
        case_fail "$name" "model skips updates '$modelled', the scenario expects '$expected'"
        continue
    fi
    changed=0
    cmp -s <(tail -n +2 "$work/vectors/${scenario}_taps.hex") <(tail -n +2 "$work/release_vectors/${scenario}_taps.hex") \
        || changed=1

    # CR-2 RTL
    if ! run_bench "$build/obj/cr2/Vncf_tb" "$work" "$run_name" vectors/ "$work/cr2.log"; then
        grep '^ERROR' "$work/cr2.log" | head -4 | sed "s/^/CR2 $name on CR-2: /"
        case_fail "$name" "testbench run $run_name fails on the CR-2 RTL: $(grep -E '^BENCH' "$work/cr2.log" | tail -1), see $work/cr2.log"
        continue
    fi

    # Flag spans as the scenario places them
    spans=$(model_spans "$work/tests/cases/$scenario.scn" | tr '\n' ' ')
    run_bench "$build/obj/probe_cr2/Vstatus_probe" "$work" "$run_name" vectors/ "$work/probe.log"
    if ! spans_match "$spans" "$work/probe.log"; then
        case_fail "$name" "STATUS[3] spans $(grep '^PROBE flag' "$work/probe.log" | awk '{ printf "%s%s-%s", s, $3, $4; s = " " }'), the model's $spans"
        continue
    fi

    # Release 1.4 RTL with the same vectors
    if run_bench "$build/obj/release/Vncf_tb" "$work" "$run_name" vectors/ "$work/release.log"; then
        if [ "$changed" -eq 1 ]; then
            case_fail "$name" "passes on release 1.4, whose model skips '$release'"
            continue
        fi
        echo "CR2 $name: pass, testbench run $run_name, updates '$expected' skipped, unchanged by CR-2 and passing on release 1.4"
    else
        if [ "$changed" -eq 0 ]; then
            grep '^ERROR' "$work/release.log" | head -4 | sed "s/^/CR2 $name on release 1.4: /"
            case_fail "$name" "fails on release 1.4, although CR-2 changes none of its updates"
            continue
        fi
        grep '^ERROR' "$work/release.log" | head -2 | sed "s/^/CR2 $name on release 1.4: /"
        echo "CR2 $name: pass, testbench run $run_name, updates '$expected' skipped, release 1.4 skips '$release' and fails"
        release_fails=$((release_fails + 1))
    fi
done

# ============================================================================
# 2. Locked runs with the ECO's vectors
# ============================================================================

locked="$build/locked"
mkdir -p "$locked/tests/cases" "$build/vectors" "$build/release_vectors"
cp tests/cases/*.scn "$locked/tests/cases/"
if ! OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 timeout 600 python3 -B "$cr2_model" --cases "$build/tree/tests/cases" \
    --vectors "$build/vectors" --overlay "$build/tree/eco/cr2/cases" > "$build/vectors.log" 2>&1; then
    failed="$failed vectors"
    echo "CR2 vectors: FAIL, see $build/vectors.log"
fi
if ! OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 timeout 600 python3 -B model/gen_vectors.py \
    --vectors "$build/release_vectors" > "$build/release_vectors.log" 2>&1; then
    failed="$failed release-vectors"
    echo "CR2 release vectors: FAIL, see $build/release_vectors.log"
fi

# A case changes when CR-2 changes its decisions or an overlay adds to it.
# Every other case must match the committed vectors bit for bit.
changed_cases=""
for path in tests/cases/*.scn; do
    name=$(basename "$path" .scn)
    differing=""
    for suffix in _in.hex _out.hex _dither.hex _taps.hex _regs.hex; do
        cmp -s "$build/vectors/$name$suffix" "tests/cases/vectors/$name$suffix" || differing="$differing $name$suffix"
        cmp -s "$build/release_vectors/$name$suffix" "tests/cases/vectors/$name$suffix" \
            || case_fail "release-$name" "release 1.4's model no longer gives the committed $name$suffix"
    done
    if cmp -s <(tail -n +2 "$build/vectors/${name}_taps.hex") <(tail -n +2 "$build/release_vectors/${name}_taps.hex") \
        && [ ! -f "$overlay_dir/$name.scn" ]; then
        if [ -n "$differing" ]; then
            case_fail "locked-$name" "CR-2 changes no update, but differs from the committed vectors in$differing"
        fi
        continue
    fi
    changed_cases="$changed_cases $name"
    echo "CR2 locked $name: vectors changed in$differing, skips '$(skips_of "$build/vectors/${name}_taps.hex")'," \
        "release 1.4 '$(skips_of "$build/release_vectors/${name}_taps.hex")'"
done

# Overlay spans against the config run on both RTLs
for overlay in "$overlay_dir"/*.scn; do
    [ -f "$overlay" ] || continue
    name=$(basename "$overlay" .scn)
    spans=$(awk '$1 == "flag" { printf "%s %s ", $2, $3 }' "$overlay")
    run_bench "$build/obj/probe_release/Vstatus_probe" "$locked" "$name" "$(realpath tests/cases/vectors)/" \
        "$locked/probe_release_$name.log"
    run_bench "$build/obj/probe_cr2/Vstatus_probe" "$locked" "$name" "$build/vectors/" "$locked/probe_cr2_$name.log"
    for rtl_name in release cr2; do
        if ! spans_match "$spans" "$locked/probe_${rtl_name}_$name.log"; then
            case_fail "overlay-$name" "$overlay differs from the spans measured on the $rtl_name RTL, see $locked/probe_${rtl_name}_$name.log"
        fi
    done
done

locked_passed=0
for run_name in $locked_runs; do
    if run_bench "$build/obj/cr2/Vncf_tb" "$locked" "$run_name" "$build/vectors/" "$locked/$run_name.log"; then
        locked_passed=$((locked_passed + 1))
    else
        grep '^ERROR' "$locked/$run_name.log" | head -4 | sed "s/^/CR2 locked $run_name: /"
        case_fail "locked-$run_name" "testbench run $run_name fails on the CR-2 RTL with the ECO vectors"
    fi
done
echo "CR2 locked runs: $locked_passed of $(echo $locked_runs | wc -w) pass on the CR-2 RTL with the ECO vectors, changed cases:${changed_cases:- none}"

# ============================================================================
# 3. Directed edges
# ============================================================================

# The edges script takes a build folder and an RTL folder and exits 0 only
# when every edge case passes.
edges_result="missing"
if [ ! -x "$edges_script" ]; then
    case_fail edges "$edges_script is missing"
else
    if timeout 1800 "$edges_script" "$build/edges/cr2" "$build/cr2/rtl" > "$build/edges_cr2.log" 2>&1; then
        echo "CR2 edges on CR-2: pass, $(tail -1 "$build/edges_cr2.log")"
        edges_result="pass"
    else
        case_fail edges "fails on the CR-2 RTL: $(tail -1 "$build/edges_cr2.log"), see $build/edges_cr2.log"
        edges_result="failing on the CR-2 RTL"
    fi
    if timeout 1800 "$edges_script" "$build/edges/release" "$build/release/rtl" > "$build/edges_release.log" 2>&1; then
        case_fail edges "passes on release 1.4"
        edges_result="not failing on release 1.4"
    else
        echo "CR2 edges on release 1.4: fails as expected, $(tail -1 "$build/edges_release.log")"
    fi
fi

# ============================================================================
# 4. Mutants of the CR-2 patch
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
summary="$standins stand-ins, $release_fails failing on release 1.4 as expected, $locked_passed of $(echo $locked_runs | wc -w) locked runs with the ECO vectors (changed:${changed_cases:- none}), edges $edges_result, $killed of $mutant_count mutants killed"
if [ -n "$failed" ]; then
    echo "CR2 FAIL: $(echo $failed); $summary, $elapsed s"
    exit 1
fi
echo "CR2 PASS: $summary, $elapsed s"
