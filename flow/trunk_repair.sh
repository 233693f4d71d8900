#!/bin/bash
# Clock trunks routed again on M6/M7 after the route (make route_trunks)
#
# usage: flow/trunk_repair.sh IN_DB OUT_DB WORK_DIR
#
# Each round plans groups of trunks with lower metal away from their pins (flow/trunk_repair.py
# plan), then routes the groups one after another: each group's session reads the database with
# the groups before it spliced in and holds their new wires with every other wire, so that no two
# groups' new wires can meet. A trunk named in a router marker keeps its old wire, and the next
# round gives its pins wider windows. The rounds end when a plan finds no trunk to route or after
# the last round that flow/settings/trunks.tcl allows; make check-layout judges what is left.
set -euo pipefail
in_db=$1
out_db=$2
work=$3
flow=$(cd "$(dirname "$0")" && pwd)
rounds=$(sed -n 's/^set trunk_repair_rounds \([0-9]\+\)$/\1/p' "$flow/settings/trunks.tcl")
if [ -z "$rounds" ]; then
  echo "trunk_repair: no trunk_repair_rounds in flow/settings/trunks.tcl" >&2
  exit 1
fi
py() { openroad -python -no_splash -exit "$flow/trunk_repair.py"; }
rm -rf "$work"
current=$in_db
markers=
for round in $(seq 1 "$rounds"); do
  dir=$work/$round
  mkdir -p "$dir"
  TRUNK_STEP=plan IN_DB=$current WORK_DIR=$dir MARKERS=$markers OUT_DEF=$dir/in.def py
  groups=$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["groups"]))' "$dir/plan.json")
  if [ "$groups" -eq 0 ]; then
    echo "trunk_repair: round $round: no trunk left below M6 away from its pins"
    break
  fi
  def=$dir/in.def
  for group in $(seq 0 $((groups - 1))); do
    TRUNK_STEP=group TRUNK_GROUP=$group WORK_DIR=$dir DEF=$def py
    TRUNK_STEP=splice TRUNK_GROUPS=$group IN_DB=$current WORK_DIR=$dir OUT_DB=$dir/spliced$group.odb \
      OUT_DEF=$dir/spliced$group.def py
    rm -f "$def" "$dir/group$group.odb"
    current=$dir/spliced$group.odb
    def=$dir/spliced$group.def
  done
  rm -f "$def"
  markers=$dir/markers.json
done
cp "$current" "$out_db"
