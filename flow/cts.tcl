# Clock tree

source [file dirname [info script]]/common.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/clock_arrivals.tcl
source $flow_dir/clock_nets.tcl

read_libraries $cts_corners
read_stage $::env(IN_DB)
read_constraints $::env(SDC)
set block [ord::get_db_block]

# SLVT tree. Each clock gate drives the root of a branch of 3,700 to 5,000 flops, so it takes
# the strongest gate, and the tree buffers are the kit's list in the same Vt.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate]
  }
}
set tree_buffers [lmap name $clock_buffers {regsub {_75t_[A-Z]+$} $name _75t_$clock_vt}]

# The core_clk port sits on the south edge, about 140 um from the tree's root. A strong
# buffer beside it drives that run, so that the port's own driver sees one short wire.
set port_net [$block findNet core_clk]
set port_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_port_buffer] clkbuf_port_core_clk]
set tree_net [odb::dbNet_create $block core_clk_port]
foreach load [$port_net getITerms] {
  $load disconnect
  $load connect $tree_net
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $tree_net
$tree_net setSigType CLOCK
$port_buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [[$block getCoreArea] yMin]
$port_buffer setPlacementStatus PLACED

# That run ends in one buffer at the core's centre, where every branch of the tree starts.
# With the gated branches and the register tree fed apart from the port buffer, the run was
# in neither branch's common path, so the top's wires beside it counted against every check
# between them. Now reconvergence credit takes it out.
set centre_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $root_buffer] clkbuf_centre_core_clk]
set root_net [odb::dbNet_create $block core_clk_centre]
foreach load [$tree_net getITerms] {
  if {[$load getInst] ne $port_buffer} {
    $load disconnect
    $load connect $root_net
  }
}
[$centre_buffer findITerm A] connect $tree_net
[$centre_buffer findITerm Y] connect $root_net
$root_net setSigType CLOCK
set core [$block getCoreArea]
$centre_buffer setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
$centre_buffer setPlacementStatus PLACED
detailed_placement

set_parasitic_estimates
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]

# The tree's wires are estimated on the trunk layer, and its own root rule stays off because
# a wider or wider-spaced M7 wire would not fit between the reserved tracks
set_wire_rc -clock -layer $trunk_wire_layer

# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from
# their flops, which costs hold buffers at every macro input. We take their clock pins off
# now and give each a leaf buffer of its own on the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}

clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer -sink_clustering_enable \
  -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter -apply_ndr none

# The tree builder starts each of its trees on the centre net with a root buffer of its own,
# a few microns from the centre buffer (the gated branches' root, and the first buffer of the
# register tree's delay chain). We take those out, so that the centre buffer is the root and
# every path keeps the stage count it had with the port buffer as the driver.
set bypassed 0
foreach load [$root_net getITerms] {
  set inst [$load getInst]
  if {$inst eq $centre_buffer || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output_net [[$inst findITerm Y] getNet]
  foreach next [$output_net getITerms] {
    if {[$next getInst] ne $inst} {
      $next disconnect
      $next connect $root_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr bypassed
}
puts "cts: $bypassed root buffers of the tree builder taken out beside the centre buffer"

# Each SRAM clock pin gets a buffer beside it, fed from the input of the nearest leaf buffer
# of its own clock, so that it is clocked at its flops' level of the tree. Only leaves ahead of
# the clock gates qualify, since the SRAMs' clock is never gated.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set leaves [leaf_buffers core_clk]
foreach entry $sram_pins {
  lassign $entry pin net_name
  set macro [$pin getInst]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf buffer for [$macro getName]"
  }
  # Just outside the pin edge, in the channel
  set side [expr {$pin_x - [[$macro getBBox] xMin] < [[$macro getBBox] xMax] - $pin_x ? -1 : 1}]
  set x [expr {$pin_x + $side * int(1.5 * $dbu)}]
  set name "clkbuf_sram_[string map {. _ / _ [ _ ] _} [$macro getName]]"
  set buffer [odb::dbInst_create [ord::get_db_block] [$nearest getMaster] $name]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_clk]
  [$buffer findITerm Y] connect $net
  $pin connect $net
}
puts "cts: [llength $sram_pins] SRAM clock pins on buffers of their own"

# Trunks carry the wide rule on M6 and route on M6 and M7. Leaf nets, from the last
# buffer level to the flops, route as signals.
set trunks 0
set leaves 0
dict for {name entry} [clock_nets] {
  lassign $entry net drives_tree
  if {$drives_tree} {
    $net setSigType CLOCK
    assign_ndr -ndr $trunk_ndr_name -net $name
    incr trunks
  } else {
    $net setSigType SIGNAL
    incr leaves
  }
}
puts "cts: $trunks trunk nets, $leaves leaf nets"

global_connect
apply_padding
detailed_placement

# Port budgets follow the tree's mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC)

# The flow leaves scan_en free, so that repair buffers its fanout to every scan flop and hold
# repair sees the shift paths. It is a static control that sign-off holds by case analysis in
# each mode, so here its own paths only get a loose bound of half the shift period. test_mode
# stays at 0, since it would join the clocks through the reset bypass.
unset_case_analysis [get_ports scan_en]
set_max_delay 5000 -from [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
apply_padding
detailed_placement
check_placement -verbose
global_connect

set report $::env(STAGE_DIR)/cts_timing.txt
report_clock_skew > $report
report_clock_latency >> $report
report_checks -path_delay max -group_path_count $report_paths -digits 1 >> $report
report_checks -path_delay min -group_path_count $report_paths -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

lassign [count_cells] cells area slvt
lassign [clock_arrivals core_clk] earliest latest mean
puts "cts: core_clk arrivals [format %.1f $earliest] to [format %.1f $latest] ps, mean [format %.1f $mean]"
write_metrics $::env(STAGE_DIR)/cts.json [list \
  cells $cells cell_area_um2 [format %.1f $area] slvt_cells $slvt trunk_nets $trunks \
  core_clk_arrival_ps "\[[format %.1f $earliest], [format %.1f $latest]\]" \
  setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
write_stage $::env(OUT_DB)
