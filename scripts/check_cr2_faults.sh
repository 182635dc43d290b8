#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_cr2_faults.sh  Scan reach of the CR-2 stuck-at faults
# ----------------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath -m "${1:?usage: check_cr2_faults.sh DATABASE [BUILD_DIR] [WORK_DIR]}")
build=$(realpath -m "${2:-$root/build}")
work=$(realpath -m "${3:-$root/build/cr2_faults}")
library=$build/platform/asap7_m7/lib/NLDM
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cd "$root"
started=$(date +%s)

fail() {
    echo "CR2 FAULTS CHECK FAIL: $*, $(( $(date +%s) - started )) s"
    exit 1
}

for tool in openroad yosys python3 iverilog vvp timeout realpath; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$database" ] || fail "$database is missing"
for file in eco/cr2/cr2.rewire constraints/ncf_func.sdc signoff/ncf.toml tests/scan/scan_cells.v \
    sim/ICGx1_ASAP7_75t_L.v sim/fakeram7_256x32.v; do
    [ -f "$file" ] || fail "$file is missing"
done

# Liberty of the derived platform
combinational=()
for kind in AO INVBUF OA SIMPLE; do
    for threshold in LVT RVT SLVT; do
        files=("$library"/asap7sc7p5t_${kind}_${threshold}_TT_nldm_*.lib.gz)
        [ ${#files[@]} -eq 1 ] && [ -f "${files[0]}" ] || fail "no single $kind $threshold Liberty in $library"
        combinational+=("${files[0]}")
    done
done
sequential=()
for threshold in LVT RVT SLVT; do
    files=("$library"/asap7sc7p5t_SEQ_${threshold}_TT_nldm_*.lib)
    [ ${#files[@]} -eq 1 ] && [ -f "${files[0]}" ] || fail "no single SEQ $threshold Liberty in $library"
    sequential+=("${files[0]}")
done
memory=$library/fakeram7_256x32.lib
[ -f "$memory" ] || fail "$memory is missing"
[ -d "$kit_models" ] || fail "no kit models in $kit_models"

case "$work" in
    /|"$root"|"$build") fail "work folder $work would remove the build" ;;
esac
case "$database" in
    "$work"/*) fail "work folder $work holds the database" ;;
esac
rm -rf "$work"
mkdir -p "$work"
echo "CR2 FAULTS database: $database"

# Connectivity
FAULT_DB=$database FAULT_NETLIST=$work/netlist.txt FAULT_VERILOG=$work/netlist.v timeout 600 \
    openroad -no_init -exit -threads 1 scripts/cr2_faults_netlist.tcl > "$work/netlist.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "netlist dump ended with status $status, see $work/netlist.log"
grep -q '^FAULT NETLIST:' "$work/netlist.log" || fail "no netlist dump, see $work/netlist.log"

# Cell functions, flip-flops and SRAM as black boxes
commands=""
for file in "${combinational[@]}"; do
    commands+="read_liberty -ignore_miss_func $file; "
done
for file in "${sequential[@]}" "$memory"; do
    commands+="read_liberty -lib $file; "
done
timeout 300 yosys -p "${commands}write_json $work/cells.json" > "$work/cells.log" 2>&1 \
    || fail "Liberty read failed, see $work/cells.log"

# Kit models for the confirmation
python3 scripts/scan_library.py --netlist "$work/netlist.v" --kit "$kit_models" \
    --models tests/scan/scan_cells.v --given sim/ICGx1_ASAP7_75t_L.v sim/fakeram7_256x32.v \
    --out "$work/cells.v" > "$work/models.log" 2>&1 || fail "no cell models, see $work/models.log"

# Faults
timeout 1800 python3 scripts/cr2_faults.py --netlist "$work/netlist.txt" --cells "$work/cells.json" \
    --sequential "${sequential[@]}" --rewire eco/cr2/cr2.rewire --sdc constraints/ncf_func.sdc \
    --signoff signoff/ncf.toml --verilog "$work/netlist.v" \
    --models "$work/cells.v" sim/ICGx1_ASAP7_75t_L.v sim/fakeram7_256x32.v \
    --out "$work" > "$work/faults.log" 2>&1
status=$?
cat "$work/faults.log"
elapsed=$(( $(date +%s) - started ))
[ $status -eq 124 ] && fail "fault analysis timed out"
summary=$(grep -E '^CR2 FAULTS: ' "$work/faults.log" | tail -1)
[ -n "$summary" ] || fail "no summary line, see $work/faults.log"
if [ $status -eq 0 ] && [[ "$summary" =~ ,\ 0\ not\ detected$ ]]; then
    echo "CR2 FAULTS CHECK PASS: $database, $elapsed s"
    exit 0
fi
echo "CR2 FAULTS CHECK FAIL: $database, $elapsed s"
exit 1
