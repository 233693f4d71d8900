#!/usr/bin/env bash
# Scan shift simulation of a gate-level netlist: scripts/scan_shift.sh NETLIST [OUT_DIR]
set -uo pipefail

fail() {
    echo "scan_shift: FAIL $*"
    exit 1
}

netlist=${1:-${SCAN_NETLIST:-}}
[ -n "$netlist" ] || fail "no netlist given"
netlist=$(realpath -m "$netlist")
out=${2:-${SCAN_OUT:-}}
[ -z "$out" ] || out=$(realpath -m "$out")
[ -z "${STITCH_REPORT:-}" ] || STITCH_REPORT=$(realpath -m "$STITCH_REPORT")
cd "$(dirname "$0")/.."
out=${out:-build/scan}
[ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
mkdir -p "$out/models" || fail "cannot create $out"

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=/tmp
threads=${THREADS:-4}
[ "$threads" -le 4 ] || threads=4

# Stitch report from beside the netlist, unless STITCH_REPORT names one
stitch_report=${STITCH_REPORT:-$(dirname "$netlist")/global_place.json}
if [ -n "${STITCH_REPORT:-}" ] && [ ! -s "$stitch_report" ]; then
    fail "stitch report $stitch_report is missing"
fi
stitch_option=()
if [ -s "$stitch_report" ]; then
    stitch_option=(--stitch-report "$stitch_report")
else
    echo "scan_shift: note: no stitch report beside the netlist, chain lengths come from the netlist alone"
fi

# Cell models from the kit's Liberty, at one corner since only the function counts
liberty=$(echo 'source flow/settings/kit.tcl; puts [corner_libs TT {LVT RVT SLVT}]' | tclsh) \
    || fail "cannot list the Liberty files from flow/settings/kit.tcl"
[ -n "$liberty" ] || fail "flow/settings/kit.tcl lists no Liberty files"
for file in $liberty; do
    [ -s "$file" ] || fail "Liberty $file is missing"
done
yosys -q -l "$out/models/yosys.log" \
    -p "read_liberty -overwrite -ignore_miss_func -ignore_miss_data_latch $liberty; write_verilog -noattr $out/models/cells.v" \
    > /dev/null 2>&1 || fail "yosys cannot turn the Liberty into models, see $out/models/yosys.log"

# The Liberty reader leaves out the clock gates, whose function is a state table
sequential=$(echo "$liberty" | tr ' ' '\n' | grep '_SEQ_')
python3 tests/scan/cell_models.py --netlist "$netlist" --generated "$out/models/cells.v" \
    --gate-template sim/ICGx1_ASAP7_75t_R.sv --macros sim/fakeram_256x128.v sim/fakeram7_64x256.v \
    --liberty $sequential --out "$out/models/extra.sv" || fail "cell models"
models=("$out/models/cells.v" "$out/models/extra.sv" sim/fakeram_256x128.v sim/fakeram7_64x256.v)

verilate() {
    local top=$1
    local objects=$2
    shift 2
    rm -rf "$objects"
    verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$top" -Mdir "$objects" -o "$top" "$@"
}

# Flop and clock gate models against their function
verilate cell_check_tb "$out/cells_obj" tests/scan/cell_check_tb.sv "${models[@]}" \
    > "$out/cells_build.log" 2>&1 || fail "cell check does not build, see $out/cells_build.log"
"$out/cells_obj/cell_check_tb" > "$out/cells_run.log" 2>&1
if [ "$(grep '^CELLS' "$out/cells_run.log" | tail -n 1 | cut -d: -f1)" != "CELLS PASS" ]; then
    grep '^CELLS' "$out/cells_run.log" | head -12
    fail "cell models do not behave as the kit's cells, see $out/cells_run.log"
fi
echo "scan_shift: $(grep '^CELLS' "$out/cells_run.log" | tail -n 1)"

# Chains as the netlist wires them
python3 tests/scan/trace_chains.py "$netlist" --models "${models[@]}" "${stitch_option[@]}" \
    --plusargs "$out/chains.args" --summary "$out/chains.json" | tee "$out/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chain structure, see $out/trace.log"

# Shift simulation
start=$(date +%s)
verilate scan_shift_tb "$out/obj" tests/scan/scan_shift_tb.sv "${models[@]}" "$netlist" \
    > "$out/build.log" 2>&1 || fail "the netlist bench does not build, see $out/build.log"
built=$(date +%s)
mapfile -t plusargs < <(tr ' ' '\n' < "$out/chains.args" | grep .)
timeout 1800 "$out/obj/scan_shift_tb" "${plusargs[@]}" > "$out/run.log" 2>&1
status=$?
finished=$(date +%s)
grep '^SCAN' "$out/run.log"
echo "scan_shift: build $((built - start)) s, shift $((finished - built)) s, Verilator $(verilator --version | cut -d' ' -f2)"

passes=$(grep -c '^SCAN resets .* PASS$' "$out/run.log")
last=$(grep -v '^[[:space:]]*$' "$out/run.log" | grep -v -e '^- ' -e '\$finish' | tail -n 1)
if [ $status -ne 0 ] || [ "$passes" -ne 16 ] || [ "${last%%:*}" != "SCAN PASS" ]; then
    fail "$passes of 16 chain checks passed, see $out/run.log"
fi
echo "scan_shift: PASS 8 chains of $(python3 -c 'import json,sys; print(",".join(str(c["length"]) for c in json.load(open(sys.argv[1]))["chains"]))' "$out/chains.json") flops"
