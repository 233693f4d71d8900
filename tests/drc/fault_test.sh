#!/usr/bin/env bash
# Fault test of the whole-die DRC check: tests/drc/fault_test.sh GDS WORK_DIR
#
# Runs scripts/drc_die.py on a 20 um window of GDS with a V7 cut planted flush with the end of
# an M7 wire, which must fail and list V7.M7.EN.1 at the cut, and on the same window without it,
# where that rule must have no marker there. A window's clipped edges can break other rules, so
# the clean window's verdict is not judged. Then the latch-up rule ACTIVE.LUP.1, whose reach is
# 30 um: the first 10 um window of GDS whose 12 um holds a logic cell and no tap, with the cells
# within 10 um round it (tests/drc/plant_latchup.py), must have no counted marker in it; the same
# cells with one more logic cell planted 65 um east of them, far from every tap, must fail with
# ACTIVE.LUP.1 at that cell. A wire rule made to reach past the windows' border must go to the
# whole-die part, and a deck without its DRC section and a PATH without the signoff command must
# stop the check before it runs. Then the marker reader on a report without its rules and on an
# unreadable one, which must both stop with status 2.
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

# Latch-up: a window without a tap of its own, and a cell far from every tap
if klayout -zz -r tests/drc/plant_latchup.py -rd gds="$gds" -rd out="$work/latchup.gds" > "$work/latchup_plant.log" 2>&1 &&
   klayout -zz -r tests/drc/plant_latchup.py -rd gds="$gds" -rd out="$work/latchup_far.gds" -rd plant=1 \
     > "$work/latchup_far_plant.log" 2>&1; then
  read -r wx1 wy1 wx2 wy2 < <(sed -n 's/^plant_latchup: window //p' "$work/latchup_plant.log")
  read -r px1 py1 px2 py2 < <(sed -n 's/^plant_latchup: planted [^ ]* at //p' "$work/latchup_far_plant.log")

  "$python" scripts/drc_die.py "$work/latchup.gds" "$work/latchup" > "$work/latchup.log" 2>&1
  status=$?
  inside=$(awk -v x1="$wx1" -v y1="$wy1" -v x2="$wx2" -v y2="$wy2" \
    '$1 == "counted" && $3 >= x1 && $3 < x2 && $4 >= y1 && $4 < y2' "$work/latchup/places.txt" 2>/dev/null | wc -l)
  if [ $status -le 1 ] && [ -f "$work/latchup/places.txt" ] && [ "$inside" -eq 0 ]; then
    echo "pass window $wx1 $wy1 $wx2 $wy2, with cells and no tap within 1 um, has no counted marker (status $status)"
  else
    echo "FAIL window $wx1 $wy1 $wx2 $wy2 without a tap: status $status, $inside counted markers in it (log $work/latchup.log)"
    awk '$1 == "counted"' "$work/latchup/places.txt" 2>/dev/null | head -5
    failed=1
  fi

  "$python" scripts/drc_die.py "$work/latchup_far.gds" "$work/latchup_far" > "$work/latchup_far.log" 2>&1
  status=$?
  far=$(awk -v x1="$px1" -v y1="$py1" -v x2="$px2" -v y2="$py2" \
    '$1 == "counted" && $2 == "ACTIVE.LUP.1" && $3 >= x1 && $3 <= x2 && $4 >= y1 && $4 <= y2' \
    "$work/latchup_far/places.txt" 2>/dev/null | wc -l)
  if [ $status -eq 1 ] && [ "$far" -gt 0 ]; then
    echo "pass cell planted 65 um from every tap fails the check with ACTIVE.LUP.1 at $px1 $py1 ($far markers)"
  else
    echo "FAIL planted cell far from every tap: status $status, no ACTIVE.LUP.1 at $px1 $py1 $px2 $py2 (log $work/latchup_far.log)"
    failed=1
  fi
else
  cat "$work/latchup_plant.log" "$work/latchup_far_plant.log" 2>/dev/null
  echo "FAIL tests/drc: the latch-up cases were not cut"
  failed=1
fi

# A wire rule that reaches 1.2 um, past the border, must run on the whole die; a deck without its
# DRC section, and a PATH without the signoff command, must stop the check
deck="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/drc/asap7.lydrc"
sed 's/m4\.space(25\.nm, projection)\(.*"M4\.S\.5"\)/m4.space(1200.nm, projection)\1/' "$deck" > "$work/far_reach.lydrc"
"$python" -c '
import sys
sys.path.insert(0, "scripts")
import drc_die
text = open(sys.argv[1], encoding="utf-8").read()
die, windows, _ = drc_die.split_deck(text)
rule = "\"M4.S.5\""
print("planted", "m4.space(1200.nm" in text, "whole die", rule in die, "windows", rule in windows)
sys.exit(0 if "m4.space(1200.nm" in text and rule in die and rule not in windows else 1)
' "$work/far_reach.lydrc" > "$work/far_reach.log" 2>&1
if [ $? -eq 0 ]; then
  echo "pass M4.S.5 reaching 1.2 um runs on the whole die"
else
  echo "FAIL M4.S.5 reaching 1.2 um: $(tail -1 "$work/far_reach.log")"
  failed=1
fi
deck_home="$work/flow_home/platforms/asap7/drc"
mkdir -p "$deck_home"
sed 's/^# DRC section/# rules/' "$deck" > "$deck_home/asap7.lydrc"
FLOW_HOME="$work/flow_home" "$python" scripts/drc_die.py "$work/clean.gds" "$work/no_section" > "$work/no_section.log" 2>&1
status=$?
if [ $status -eq 1 ] && grep -q "no longer has its DRC section" "$work/no_section.log"; then
  echo "pass a deck without its DRC section stops the check"
else
  echo "FAIL deck without its DRC section: status $status (log $work/no_section.log)"
  failed=1
fi
interpreter=$("$python" -c 'import sys; print(sys.executable)')
PATH=/nonexistent "$interpreter" scripts/drc_die.py "$work/clean.gds" "$work/no_signoff" > "$work/no_signoff.log" 2>&1
status=$?
if [ $status -eq 1 ] && grep -q "no signoff command" "$work/no_signoff.log"; then
  echo "pass no signoff command on PATH stops the check"
else
  echo "FAIL no signoff command: status $status (log $work/no_signoff.log)"
  failed=1
fi

# A report that stops before the deck's rules, and one that is not XML
first=$(ls "$work"/fault/windows/*.lyrdb | head -1)
sed '/<categories>/,/<\/categories>/{/<category>/,/<\/category>/d}' "$first" > "$work/no_rules.lyrdb"
echo "not a report" > "$work/garbled.lyrdb"
for report in no_rules garbled; do
  python3 scripts/drc_markers.py "$work/$report.lyrdb" "$work/fault/windows.lydrc" > "$work/$report.log" 2>&1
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
