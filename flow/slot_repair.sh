#!/bin/sh
# Slot repair in rounds: flow/slot_repair.sh IN_DB OUT_DB WORK_DIR LOG_PREFIX
#
# Each round writes an abstract of the database, runs the top-level route test on it
# (scripts/check_top_route.py) and, when the test moves a reserved-track wire, reroutes the
# block nets beside the moved track (flow/slot_repair.py: plan, route, splice). A round whose
# test moves no track ends the stage, and its database is the output. After SLOT_ROUNDS
# repairs, or when a test fails with no moved track or a plan names no net, the stage stops,
# writes the last database and says so; sign-off's own check-top-route judges the result.
# The test's failure is expected input, so its status is ignored, but the stage stops unless
# the test printed its summary line.
#
# Environment: THREADS, RULES_DIR, SLOT_ROUNDS (3 if unset).
set -eu

in_db=$1
out_db=$2
work=$3
logs=$4
rounds=${SLOT_ROUNDS:-3}
python_session="openroad -python -no_splash -exit -threads $THREADS flow/slot_repair.py"

rm -rf "$work"
mkdir -p "$work"
db=$in_db
round=1
# Plans of the earlier rounds, whose windows stay barred
prior=
while :; do
  dir=$work/round_$round
  mkdir -p "$dir/views"
  IN_DB=$db OUT_DIR=$dir/views openroad -no_splash -exit -threads "$THREADS" flow/abstract.tcl \
    > "${logs}_abstract_$round.log" 2>&1
  python3 scripts/check_top_route.py --lef "$dir/views/minv.lef" --rules "$RULES_DIR/rules.json" \
    --out "$dir/top_route" --threads "$THREADS" > "${logs}_top_route_$round.log" 2>&1 || true
  grep '^check_top_route: .* nets on reserved tracks' "${logs}_top_route_$round.log"
  if grep -q '^check_top_route: PASS$' "${logs}_top_route_$round.log"; then
    echo "slot_repair: round $round: the top-level route test passes"
    break
  fi
  grep '^FAIL ' "${logs}_top_route_$round.log" || true
  if [ "$round" -gt "$rounds" ]; then
    echo "slot_repair: round $round: the test still fails after $rounds repairs; the stage stops here"
    break
  fi
  SLOT_STEP=plan IN_DB=$db TOP_ROUTE_DIR=$dir/top_route WORK_DIR=$dir $python_session \
    > "${logs}_plan_$round.log" 2>&1
  grep '^slot_repair:' "${logs}_plan_$round.log"
  if [ ! -f "$dir/route.def" ]; then
    echo "slot_repair: round $round: the test fails but the plan names no net to route; the stage stops here"
    break
  fi
  SLOT_STEP=route WORK_DIR=$dir PRIOR_PLANS=$prior $python_session > "${logs}_route_$round.log" 2>&1
  grep '^slot_repair:' "${logs}_route_$round.log"
  SLOT_STEP=splice IN_DB=$db WORK_DIR=$dir PRIOR_PLANS=$prior OUT_DB=$dir/repaired.odb $python_session \
    > "${logs}_splice_$round.log" 2>&1
  grep '^slot_repair:' "${logs}_splice_$round.log"
  rm -f "$dir/route.def" "$dir/routed.odb"
  db=$dir/repaired.odb
  prior="$prior $dir/plan.json"
  round=$((round + 1))
done
cp "$db" "$out_db"
echo "slot_repair: $out_db written from $db"
