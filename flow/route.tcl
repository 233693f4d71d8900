# Detailed routing, with the fill cells already in the rows

source [file dirname [info script]]/common.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/route.tcl

read_libraries $slow_corner
read_stage $::env(IN_DB)

# Fill cells have no pins, so the router sees their rails from the start
filler_placement $fill_masters
global_connect
check_placement -verbose

set_routing_layers -signal $detail_route_layers -clock [join $trunk_layers -]
detailed_route -droute_end_iter $detail_route_iterations -output_drc $::env(STAGE_DIR)/route_drc.rpt \
  -verbose 1

# The router's own count of what it left
set violations 0
set drc [open $::env(STAGE_DIR)/route_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $drc
puts "route: $violations violations left"
write_metrics $::env(STAGE_DIR)/route.json [list router_violations $violations]
write_stage $::env(OUT_DB)
