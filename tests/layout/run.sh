#!/bin/bash
# Own layout and clock checks against faulty copies of a routed database: tests/layout/run.sh [ODB]

set -o pipefail
base=$(realpath -m "${1:-$(dirname "$0")/../../build/flow/final.odb}")
cd "$(dirname "$0")/../.."

rules=${RULES:-build/flow/rules/rules.json}
work=${WORK:-build/flow/checks/tests}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export RULES_DIR=${RULES_DIR:-$(dirname "$rules")}
export THREADS=${THREADS:-4}
mkdir -p "$work"
failed=0

# check_layout ODB LOG [SCOPE]
check_layout() {
  SCOPE=${3:-layout} ODB=$1 RULES=$rules openroad -python -no_splash -exit scripts/check_layout.py > "$2" 2>&1
}

if [ ! -f "$base" ]; then
  echo "FAIL tests/layout: no database $base"
  exit 1
fi

# Clean database, both scopes
for scope in layout trunks; do
  if check_layout "$base" "$work/clean_$scope.log" $scope; then
    echo "pass clean database passes ($scope)"
  else
    echo "FAIL clean database fails ($scope), see $work/clean_$scope.log"
    failed=1
  fi
done

# Faults and the failure each must add to the clean database's, {net} standing for the net
# that the fault was put on
faults=(
  "reserved_wire|FAIL reserved track: segment of fault_reserved_wire on M7 .* overlaps a reserved wire"
  "reserved_spacing|FAIL reserved track: segment of fault_reserved_spacing on M7 .* is 0.016 um \(spacing 0.032\)"
  "reserved_via|FAIL reserved track: via of fault_reserved_via on M7 .* overlaps a reserved wire"
  "reserved_special|FAIL reserved track: special wire of VDD on M7 .* overlaps a reserved wire"
  "reserved_fill|FAIL reserved track: shape of metal fill on M7 .* overlaps a reserved wire"
  "reserved_pin|FAIL reserved track: port pin of fault_reserved_pin on M7 .* overlaps a reserved wire"
  "trunk_low|FAIL clock trunk: {net} has .* away from its pins, the longest a 12.0[0-9]* um segment on M3"
  "trunk_stub|FAIL clock trunk: {net} has [0-9]+ lower-metal shapes? away from its pins"
  "trunk_high|FAIL clock trunk: {net} has 1 shape above the trunk layers, the longest a 3.0[0-9]* um segment on M8"
  "padding|FAIL padding: .* has gaps .* 0.000 um"
  "slvt|FAIL SLVT: .* over 35%"
  "utilization_high|FAIL utilization: .* is outside 50% to 70%"
  "utilization_low|FAIL utilization: .* is outside 50% to 70%"
)
# A padding fault must fail sign-off's layout check although the trunk rule is listed pending,
# and the trunk rule alone must stand open
pending_case() {
  local out=$work/pending summary=$work/pending/summary.txt failed=0
  mkdir -p "$out"
  : > "$summary"
  source scripts/own_check.sh
  check layout check_layout "$1" "$out/layout_scope.log" layout > /dev/null
  check clock_trunks check_layout "$base" "$out/trunks_scope.log" trunks > /dev/null
  if grep -qx "layout FAIL (log $out/layout.log)" "$summary"; then
    echo "pass pending: the padding fault fails the layout check in sign-off"
  else
    echo "FAIL pending: the padding fault does not fail the layout check in sign-off, see $summary"
    pending_failed=1
  fi
  if grep -qE "^clock_trunks (PASS|OPEN, listed in signoff/pending)" "$summary"; then
    echo "pass pending: $(grep '^clock_trunks' "$summary" | cut -d' ' -f1-2 | tr -d ,) on the clean database"
  else
    echo "FAIL pending: clock_trunks neither passes nor stands open, see $summary"
    pending_failed=1
  fi
}
pending_failed=0

for entry in "${faults[@]}"; do
  fault=${entry%%|*}
  expected=${entry#*|}
  copy=$work/$fault.odb
  if ! FAULT=$fault ODB=$base OUT=$copy RULES=$rules \
      openroad -python -no_splash -exit tests/layout/faults.py > "$work/$fault.make.log" 2>&1; then
    echo "FAIL $fault: no faulty copy, see $work/$fault.make.log"
    failed=1
    continue
  fi
  net=$(sed -n 's/^faults: net //p' "$work/$fault.make.log" | sed 's/[][\.*^$+?(){}|]/\\&/g')
  expected=${expected//\{net\}/"$net"}
  scope=layout
  [[ $fault == trunk_* ]] && scope=trunks
  check_layout "$copy" "$work/$fault.log" $scope
  status=$?
  added=$(grep '^FAIL' "$work/$fault.log" | grep -vxF -f <(grep '^FAIL' "$work/clean_$scope.log") | grep -E "$expected")
  if [ $status -eq 0 ]; then
    echo "FAIL $fault: the check passes"
    failed=1
  elif [ -n "$added" ]; then
    echo "pass $fault: $(head -1 <<< "$added")"
  else
    echo "FAIL $fault: fails without the expected line, see $work/$fault.log"
    failed=1
  fi
  if [ "$fault" = padding ]; then
    pending_case "$copy"
  fi
  rm -f "$copy"
done

# Clock tree limits below any real tree
log=$work/clock_limits.log
if CORNER=TT ODB=$base SDC=constraints/func.sdc OUT_DIR=$work SKEW_LIMIT_PS=1 INSERTION_LIMIT_PS=1 \
    openroad -no_splash -exit -threads "$THREADS" scripts/clock_tree.tcl > "$log" 2>&1; then
  echo "FAIL clock_limits: the check passes"
  failed=1
elif grep -q "^FAIL clock_tree: TT: skew" "$log" && grep -q "^FAIL clock_tree: TT: insertion delay" "$log"; then
  echo "pass clock_limits: $(grep "^FAIL clock_tree: TT: skew" "$log")"
else
  echo "FAIL clock_limits: fails without the expected lines, see $log"
  failed=1
fi

[ $pending_failed -eq 0 ] || failed=1

if [ $failed -ne 0 ]; then
  echo "tests/layout: FAIL"
  exit 1
fi
echo "tests/layout: PASS"
