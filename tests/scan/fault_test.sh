#!/usr/bin/env bash
# Scan shift check on a good netlist and on two broken copies: tests/scan/fault_test.sh NETLIST [OUT_DIR]
set -uo pipefail

fail() {
    echo "scan fault test: FAIL $*"
    exit 1
}

netlist=${1:-}
[ -n "$netlist" ] || fail "no netlist given"
netlist=$(realpath -m "$netlist")
out=${2:-}
[ -z "$out" ] || out=$(realpath -m "$out")
[ -z "${STITCH_REPORT:-}" ] || STITCH_REPORT=$(realpath -m "$STITCH_REPORT")
cd "$(dirname "$0")/../.."
out=${out:-build/scan_fault}
[ -s "$netlist" ] || fail "netlist '$netlist' is missing or empty"
mkdir -p "$out" || fail "cannot create $out"
export STITCH_REPORT=${STITCH_REPORT:-$(dirname "$netlist")/global_place.json}
[ -s "$STITCH_REPORT" ] || unset STITCH_REPORT

# The good netlist must pass first, so that a failure below comes from the fault
scripts/scan_shift.sh "$netlist" "$out/good" > "$out/good.log" 2>&1 \
    || fail "the good netlist does not pass, see $out/good.log"
echo "scan fault test: good netlist passes"

# Swapped scan inputs must fail the trace on chains 1 and 2
python3 tests/scan/make_fault.py "$netlist" "$out/good/chains.json" swap "$out/swap.v" || fail "cannot make the swap fault"
if scripts/scan_shift.sh "$out/swap.v" "$out/swap" > "$out/swap.log" 2>&1; then
    fail "the swapped netlist passes, see $out/swap.log"
fi
for chain in 1 2; do
    grep -q "scan trace: FAIL chain $chain: broken" "$out/swap.log" \
        || fail "the swap is not reported as a broken chain $chain, see $out/swap.log"
done
echo "scan fault test: swapped scan inputs fail the trace of chains 1 and 2"

# A flop without scan enable keeps the wiring intact, so only the shift itself can see it
python3 tests/scan/make_fault.py "$netlist" "$out/good/chains.json" enable "$out/enable.v" \
    || fail "cannot make the enable fault"
if scripts/scan_shift.sh "$out/enable.v" "$out/enable" > "$out/enable.log" 2>&1; then
    fail "the netlist with a flop out of scan passes, see $out/enable.log"
fi
grep -q 'scan trace: FAIL' "$out/enable.log" && fail "the enable fault should pass the trace, see $out/enable.log"
for chain in 0 1 2 3 4 5 6 7; do
    verdicts=$(grep -c "^SCAN resets [01] chain $chain .* FAIL$" "$out/enable.log")
    expected=0
    [ $chain -eq 1 ] && expected=2
    [ "$verdicts" -eq $expected ] || fail "chain $chain failed $verdicts of 2 passes with the enable fault, expected $expected"
done
echo "scan fault test: the flop out of scan fails the shift of chain 1 only"
echo "scan fault test: PASS"
