# Clock trunks routed again on M6/M7 after the route (make route_trunks, flow/trunk_repair.sh)

# Detailed routing passes of each group's session. Run 11's groups stood at their last count by
# the sixth pass (run record 17).
set trunk_repair_iterations 8
# Rounds: each later round takes the trunks that the rounds before left below M6 away from
# their pins, with wider pin windows where a round's router left markers. Run 11's database
# stood at its last count after the third (run record 17).
set trunk_repair_rounds 3
