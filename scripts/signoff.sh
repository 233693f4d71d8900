#!/usr/bin/env bash
# Sign-off of the built design: the project's own checks, then the signoff command
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/flow}
out=$build/own
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failed=0

source scripts/own_check.sh

check floorplan make check-floorplan BUILD="$build"
check layout make check-layout BUILD="$build"
check clock_trunks make check-trunks BUILD="$build"
check clock_tree make check-clock BUILD="$build"
check scan_shift make check-scan BUILD="$build"
check abstract make check-abstract BUILD="$build"
check top_route make check-top-route BUILD="$build"
check views make check-views BUILD="$build"
check coupling make check-coupling BUILD="$build"
check drc_die make check-drc-die BUILD="$build"
check fourstate scripts/fourstate.sh

echo "== signoff"
signoff run signoff/minv.toml -j "${SIGNOFF_JOBS:-8}" ${SIGNOFF_ARGS:-} 2>&1 | tee "$out/signoff.log"
verdict=$(tail -1 "$out/signoff.log")
echo "signoff: $verdict" | tee -a "$summary"
case "$verdict" in
    "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
    *) failed=$((failed + 1)) ;;
esac

echo "$failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
