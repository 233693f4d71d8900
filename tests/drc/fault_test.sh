#!/usr/bin/env bash
# Fault test of the whole-die DRC check: tests/drc/fault_test.sh GDS WORK_DIR
#
# Runs scripts/drc_die.py on a 20 um window of GDS with a V7 cut planted flush with the end of
# an M7 wire, which must fail and list V7.M7.EN.1 at the cut, and on the same window without it,
# where that rule must have no marker there. A window's clipped edges can break other rules, so
# the clean window's verdict is not judged. Then the marker reader on a report without its rules
# and on an unreadable one, which must both stop with status 2.
set -uo pipefail
cd "$(dirname "$0")/../.."

gds=${1:?GDS}
work=${2:?WORK_DIR}
box=${DRC_FAULT_BOX:-120,90,140,110}
python=python3
mkdir -p "$work"
failed=0

if [ ! -f "$gds" ]; then
  echo "FAIL tests/drc: no layout $gds"
  exit 1
fi

if ! klayout -zz -r tests/drc/plant_fault.py -rd gds="$gds" -rd box="$box" -rd out="$work/fault.gds" \
    > "$work/plant.log" 2>&1; then
  cat "$work/plant.log"
  echo "FAIL tests/drc: the fault was not planted"
  exit 1
fi
read -r x y < <(sed -n 's/^plant_fault: V7 cut at //p' "$work/plant.log")
klayout -zz -r tests/drc/plant_fault.py -rd gds="$gds" -rd box="$box" -rd out="$work/clean.gds" -rd plant=0 \
  > "$work/clean_plant.log" 2>&1 || { echo "FAIL tests/drc: no clean window"; exit 1; }

# markers.txt lists at most five places a rule; these windows have far fewer V7 markers
near_cut() {
  grep '^V7\.M7\.EN\.1:' "$1" 2>/dev/null | grep -oE '\(-?[0-9.]+, -?[0-9.]+\)' | tr -d '(),' |
    awk -v x="$x" -v y="$y" '{ if (($1 - x)^2 + ($2 - y)^2 < 0.05^2) found = 1 } END { exit !found }'
}

"$python" scripts/drc_die.py "$work/fault.gds" "$work/fault" > "$work/fault.log" 2>&1
status=$?
if [ $status -eq 1 ] && near_cut "$work/fault/markers.txt"; then
  echo "pass planted V7 cut fails the check with V7.M7.EN.1 at $x $y"
else
  echo "FAIL planted V7 cut: status $status, V7.M7.EN.1 at $x $y not listed (log $work/fault.log)"
  failed=1
fi

"$python" scripts/drc_die.py "$work/clean.gds" "$work/clean" > "$work/clean.log" 2>&1
status=$?
if [ $status -le 1 ] && [ -f "$work/clean/markers.txt" ] && ! near_cut "$work/clean/markers.txt"; then
  echo "pass same window without the cut has no V7.M7.EN.1 marker there (status $status)"
else
  echo "FAIL clean window: status $status, or a V7.M7.EN.1 marker at $x $y (log $work/clean.log)"
  failed=1
fi

# A report that stops before the deck's rules, and one that is not XML
first=$(ls "$work"/fault/windows/*.lyrdb | head -1)
sed '/<categories>/,/<\/categories>/{/<category>/,/<\/category>/d}' "$first" > "$work/no_rules.lyrdb"
echo "not a report" > "$work/garbled.lyrdb"
for report in no_rules garbled; do
  python3 scripts/drc_markers.py "$work/$report.lyrdb" "$work/fault/deck.lydrc" > "$work/$report.log" 2>&1
  status=$?
  if [ $status -eq 2 ]; then
    echo "pass $report report stops the reader (status 2)"
  else
    echo "FAIL $report report: status $status, not 2"
    failed=1
  fi
done

[ $failed -eq 0 ] && echo "PASS tests/drc" || echo "FAIL tests/drc"
exit $failed
