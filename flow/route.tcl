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

# M7 is barred from signals outside the corridors that global routing gave the clock nets on
# M7 (the gcell columns of their M7 guides and one column either side), so that the block's
# signals stay off the layer of the top's reserved tracks. Each obstruction's east and west
# edges lie halfway between two M7 tracks, so that no track is cut lengthwise. The
# obstructions hold for this session only.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set step 570
set m7_offset 16
set m7_pitch 64
proc m7_edge {x} {
  global m7_offset m7_pitch
  set k [expr {round(double($x - $m7_offset - $m7_pitch / 2) / $m7_pitch)}]
  expr {$m7_offset + $m7_pitch / 2 + $k * $m7_pitch}
}
set die [$block getDieArea]
set columns [expr {([$die xMax] + $step - 1) / $step}]
set rows [expr {([$die yMax] + $step - 1) / $step}]
array set open {}
set guide_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $m7} continue
    incr guide_count
    set box [$guide getBox]
    for {set c [expr {[$box xMin] / $step - 1}]} {$c <= ([$box xMax] - 1) / $step + 1} {incr c} {
      for {set r [expr {[$box yMin] / $step}]} {$r <= ([$box yMax] - 1) / $step} {incr r} {
        set open($c,$r) 1
      }
    }
  }
}
set obstructions {}
for {set c 0} {$c < $columns} {incr c} {
  set x0 [expr {$c == 0 ? 0 : [m7_edge [expr {$c * $step}]]}]
  set x1 [expr {$c == $columns - 1 ? [$die xMax] : [m7_edge [expr {($c + 1) * $step}]]}]
  set start -1
  for {set r 0} {$r <= $rows} {incr r} {
    set blocked [expr {$r < $rows && ![info exists open($c,$r)]}]
    if {$blocked && $start < 0} { set start $r }
    if {!$blocked && $start >= 0} {
      lappend obstructions [odb::dbObstruction_create $block $m7 $x0 [expr {$start * $step}] \
        $x1 [expr {min($r * $step, [$die yMax])}]]
      set start -1
    }
  }
}
puts "route: $guide_count clock M7 guides, [array size open] open gcells, [llength $obstructions] M7 obstructions"

set_routing_layers -signal $detail_route_layers -clock [join $trunk_layers -]
detailed_route -droute_end_iter $detail_route_iterations -output_drc $::env(STAGE_DIR)/route_drc.rpt \
  -verbose 1

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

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
