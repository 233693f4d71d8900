# Clock pins of registers, SRAMs and clock gates over the typical clock-slew limit on the routed
# database, and the split of each failing net that the repair stage makes (make eco). Sign-off
# judges these pins only, not the inputs of the tree's buffers.

source [file dirname [info script]]/common.tcl
source $flow_dir/settings/eco.tcl
source $flow_dir/clock_nets.tcl
package require json::write

read_libraries TT
read_stage $::env(IN_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_slew_ps {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# Twice the centre of a pin, in database units
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]
}

# A net whose own wire sets the slew at its far pins is not cleared by a larger driver (run 20:
# 76.6 ps at TT with BUFx16f, 74.9 ps with BUFx24), so a buffer of the driver's master takes the
# loads over the trigger. It sits halfway between the driver and their centre, which cuts the
# wire ahead of each pin to about half.
set splits {}
set worst 0
set over 0
dict for {name entry} [clock_nets] {
  lassign $entry net drives_tree
  set driver [$net getFirstOutput]
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set slew [pin_slew_ps [sta::find_pin [$iterm getName]]]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $eco_clock_slew_limit_ps} {
      incr over
    }
    if {$slew > $eco_clock_slew_trigger_ps} {
      lappend far $iterm $slew
    }
  }
  if {![llength $far]} {
    continue
  }
  if {$driver eq "NULL"} {
    puts "clock_slew: $name has no cell driver, left as it is"
    continue
  }
  set sum_x 0
  set sum_y 0
  set loads {}
  set net_worst 0
  foreach {iterm slew} $far {
    lassign [pin_center $iterm] x y
    set sum_x [expr {$sum_x + $x / 2.0}]
    set sum_y [expr {$sum_y + $y / 2.0}]
    lappend loads [$iterm getName]
    set net_worst [expr {max($net_worst, $slew)}]
  }
  set count [llength $loads]
  lassign [pin_center $driver] driver_x driver_y
  set x [expr {($driver_x / 2.0 + $sum_x / $count) / 2.0 / $dbu}]
  set y [expr {($driver_y / 2.0 + $sum_y / $count) / 2.0 / $dbu}]
  set master [[[$driver getInst] getMaster] getName]
  puts [format "clock_slew: %s worst %.1f ps at TT, %d of its loads over %.0f ps move behind a %s at (%.3f, %.3f) um" \
    $name $net_worst $count $eco_clock_slew_trigger_ps $master $x $y]
  lappend splits [json::write object net [json::write string $name] master [json::write string $master] \
    drives_tree $drives_tree worst_ps [format %.1f $net_worst] x_um [format %.3f $x] y_um [format %.3f $y] \
    loads [json::write array {*}[lmap load $loads {json::write string $load}]]]
}
puts [format "clock_slew: worst clock-pin slew %.1f ps at TT, %d pins over %.0f ps, %d nets to split" \
  $worst $over $eco_clock_slew_limit_ps [llength $splits]]

set out [open $::env(OUT_JSON) w]
puts $out [json::write object worst_ps [format %.1f $worst] pins_over_limit $over \
  splits [json::write array {*}$splits]]
close $out
