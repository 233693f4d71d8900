# SRAM clock sources on the routed database, and their repair

source [file dirname [info script]]/common.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/clock_nets.tcl

read_libraries $slow_corner
read_stage $::env(IN_DB)
set block [ord::get_db_block]

# Every SRAM clock pin is driven by a buffer whose input lies on core_clk's tree ahead of the
# clock gates. One that sits behind a gate moves to the input net of the nearest leaf buffer
# that does not.
set ungated [clock_nets core_clk {^(BUF|INV|CKINV|HB)}]
set leaves [leaf_buffers core_clk]
set touched {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "eco: the clock pin of [$inst getName] has no buffer of its own"
  }
  set buffer [$driver getInst]
  set input [$buffer findITerm A]
  if {[dict exists $ungated [[$input getNet] getName]]} {
    continue
  }
  lassign [$buffer getLocation] buffer_x buffer_y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set old_net [$input getNet]
  set new_net [[$nearest findITerm A] getNet]
  puts "eco: [$inst getName] clock buffer moves from [$old_net getName] to [$new_net getName]"
  lappend touched $old_net $new_net
  $input disconnect
  $input connect $new_net
}

# Only the nets whose pins changed are routed again
if {[llength $touched]} {
  set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter $detail_route_iterations -output_drc $::env(STAGE_DIR)/eco_drc.rpt \
    -verbose 1
}
puts "eco: [expr {[llength $touched] / 2}] SRAM clock buffers moved"
write_stage $::env(OUT_DB)
