# Repair of the routed database on its own extraction

source [file dirname [info script]]/common.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/eco.tcl
source $flow_dir/clock_nets.tcl
source $flow_dir/eco_figures.tcl

set started [clock seconds]

# The stage runs in two steps, each a session of its own (ECO_STEP): vt changes threshold
# voltages only, and buffers repairs what is left on the result with new cells and wires. The
# timer of this version failed an internal check when a cell was swapped under it, so the
# second step needs a fresh session.
set eco_step buffers
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) ne ""} {
  set eco_step $::env(ECO_STEP)
}

# The vt step also times FF on the extraction with a grounded wire on every reserved M7 track
# (QUIET_SPEF, flow/coupling.tcl on the routed database), as a corner of its own with FF's
# Liberty, so that its swaps also cover the hold that the top's wires cost
set quiet_corner ""
if {$eco_step eq "vt" && [info exists ::env(QUIET_SPEF)] && $::env(QUIET_SPEF) ne ""} {
  set quiet_corner FF_quiet
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$eco_corners $quiet_corner
  foreach {name libs_corner} [concat {*}[lmap corner $eco_corners {list $corner $corner}] [list $quiet_corner FF]] {
    foreach lib [concat [corner_libs $libs_corner $repair_vts] $macro_libs] {
      read_liberty -corner $name $lib
    }
  }
} else {
  read_libraries $eco_corners
}
read_stage $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# setRC.tcl gives the estimates for new wires
set_parasitic_estimates
set ::clock_tree_built 1
read_constraints $::env(SDC)

# scan_en is free as at global route, so that the shift paths are timed too
unset_case_analysis [get_ports scan_en]
set_max_delay 5000 -from [get_ports scan_en]

read_parasitics $::env(SPEF)
if {$quiet_corner ne ""} {
  read_spef -corner $quiet_corner $::env(QUIET_SPEF)
  lappend eco_corners $quiet_corner
}
set before [corner_figures]
report_figures before $before
set cells_before [lindex [count_cells] 0]

# Hold first by a slower threshold voltage on the hold path's own cells. The three flavours of a
# cell share one footprint and one pin layout, so a swap needs no new placement or wire, and the
# extracted parasitics stay valid. Cells are chosen on every path that misses the step's hold
# margin at FF, from the launching register to the endpoint, where the setup slack through the
# cell is at least eco_vt_setup_reserve_ps. A launching register goes to RVT only where its own
# inputs also keep that setup slack and eco_vt_flop_hold_reserve_ps of hold slack, since the
# RVT register's setup and hold times differ from the LVT one's. The swaps are made in the
# database after the timer's last query, and the stage's own extraction (eco_timing.json)
# times the result.
proc slower_flavour {name} {
  foreach {suffix slower} {_75t_SL _75t_L _75t_L _75t_R} {
    if {[string match "*$suffix" $name]} {
      return "[string range $name 0 end-[string length $suffix]]$slower"
    }
  }
  return ""
}
proc register_inputs_keep {cell setup_reserve hold_reserve} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {($setup ne "" && $setup < $setup_reserve) || ($hold ne "" && $hold < $hold_reserve)} {
      return 0
    }
  }
  return 1
}
proc vt_swaps_for_hold {corner_margins setup_reserve flop_hold_reserve} {
  set db [ord::get_db]
  # The output pins on the data part of each path, by name first: a later timing query frees
  # the paths that find_timing_paths returned. Several paths an endpoint, so that a second path
  # to the same endpoint that also misses the margin is treated too.
  set outputs {}
  set launch_clocks {}
  foreach {hold_corner hold_margin} $corner_margins {
    foreach end [find_timing_paths -scenes $hold_corner -path_delay min -group_path_count 1000 \
        -endpoint_path_count 10 -slack_max $hold_margin] {
      foreach pin [[$end path] pins] {
        # The path's pins run from the endpoint back; the launching register's clock pin ends
        # the data part
        set pin_name [get_full_name $pin]
        if {[string match */CLK $pin_name]} {
          dict set launch_clocks $pin_name 1
          break
        }
        if {[get_property $pin direction] eq "output"} {
          dict set outputs $pin_name 1
        }
      }
    }
  }
  set chosen {}
  foreach pin_name [dict keys $outputs] {
    set pin [get_pins $pin_name]
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[dict exists $chosen $name] || [regexp {^(fakeram|ICG)} $master]} {
      continue
    }
    set slower [slower_flavour $master]
    if {$slower eq "" || [$db findMaster $slower] eq "NULL"} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup < $setup_reserve} {
      continue
    }
    if {[regexp {^(SDF|DFF)} $master] && ![register_inputs_keep $cell $setup_reserve $flop_hold_reserve]} {
      continue
    }
    # The database's own name, whose bus brackets may be escaped where the timer's are not
    set kind [expr {[regexp {^(SDF|DFF)} $master] ? "register" : "data"}]
    dict set chosen $name [list $master $slower $setup [[sta::sta_to_db_inst $cell] getName] $kind]
  }

  # A launching register that is RVT already gets its clock later instead: its leaf clock
  # buffer goes one flavour slower, where that buffer drives only register clock pins and every
  # register on it keeps the setup reserve through its output and the register hold reserve at
  # its inputs. The leaf's later clock delays every launch from it and every capture into it by
  # the same few ps, so setup at the registers' inputs only gains.
  dict for {clock_pin_name unused} $launch_clocks {
    set clock_pin [get_pins $clock_pin_name]
    set register [get_cells -of_objects $clock_pin]
    if {[slower_flavour [get_property $register ref_name]] ne ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $clock_pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set leaf [get_cells -of_objects $driver]
    set name [get_full_name $leaf]
    set master [get_property $leaf ref_name]
    set slower [slower_flavour $master]
    if {[dict exists $chosen $name] || ![string match BUF* $master] || $slower eq ""
        || [$db findMaster $slower] eq "NULL"} {
      continue
    }
    set usable 1
    set worst_setup ""
    foreach sink [get_pins -of_objects $net -filter "direction == input"] {
      set sink_cell [get_cells -of_objects $sink]
      # The tree builder's dummy loads, whose outputs are open, carry no clock on
      set sink_outputs [get_pins -of_objects $sink_cell -filter "direction == output"]
      set sink_nets [get_nets -quiet -of_objects $sink_outputs]
      if {[regexp {^(BUF|INV)} [get_property $sink_cell ref_name]]
          && ($sink_nets eq "" || $sink_nets eq "NULL")} {
        continue
      }
      if {![regexp {^(SDF|DFF)} [get_property $sink_cell ref_name]]
          || ![register_inputs_keep $sink_cell -1e9 $flop_hold_reserve]} {
        set usable 0
        break
      }
      foreach output [get_pins -of_objects $sink_cell -filter "direction == output"] {
        set setup [get_property $output slack_max]
        if {$setup ne "" && $setup < $setup_reserve} {
          set usable 0
        }
        if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} {
          set worst_setup $setup
        }
      }
    }
    if {$usable && $worst_setup ne ""} {
      dict set chosen $name [list $master $slower $worst_setup [[sta::sta_to_db_inst $leaf] getName] clock]
    }
  }
  return $chosen
}
if {$eco_step eq "vt"} {
  set corner_margins [list FF $eco_vt_hold_margin_ps]
  if {$quiet_corner ne ""} {
    lappend corner_margins $quiet_corner $eco_vt_quiet_hold_margin_ps
  }
  set vt_chosen [vt_swaps_for_hold $corner_margins $eco_vt_setup_reserve_ps $eco_vt_flop_hold_reserve_ps]
  set db [ord::get_db]
  set registers 0
  set clock_buffers 0
  dict for {name entry} $vt_chosen {
    lassign $entry from to setup db_name kind
    puts "eco: $name $from -> $to for hold (setup slack through it [format %.1f $setup] ps)"
    [$block findInst $db_name] swapMaster [$db findMaster $to]
    if {$kind eq "register"} {
      incr registers
    } elseif {$kind eq "clock"} {
      incr clock_buffers
    }
  }
  puts "eco: [dict size $vt_chosen] cells swapped to a slower threshold voltage ($registers of them\
    registers, $clock_buffers leaf clock buffers), no new cell or wire"
  write_stage $::env(OUT_DB)
  write_metrics $::env(STAGE_DIR)/eco_vt.json [concat [list vt_swaps [dict size $vt_chosen] \
    vt_register_swaps $registers vt_clock_buffer_swaps $clock_buffers minutes [format %.1f [expr {([clock seconds] - $started) / 60.0}]]] \
    [figure_metrics before $before]]
  exit
}

# Every SRAM clock pin is driven by a buffer whose input lies on core_clk's tree ahead of the
# clock gates. One that sits behind a gate moves to the input net of the nearest leaf buffer
# that does not.
set ungated [clock_nets core_clk {^(BUF|INV|CKINV|HB)}]
set leaves [leaf_buffers core_clk]
set sram_moves {}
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
  set new_net [[$nearest findITerm A] getNet]
  puts "eco: [$inst getName] clock buffer moves from [[$input getNet] getName] to [$new_net getName]"
  lappend sram_moves $input [$input getNet] $new_net
}

# Clock nets whose own wire gives a register, SRAM or clock-gate clock pin more slew at TT than
# sign-off allows, listed by flow/clock_slew.tcl in a session of its own at TT
set clock_splits {}
if {$eco_step eq "buffers" && [info exists ::env(CLOCK_SLEW_JSON)] && $::env(CLOCK_SLEW_JSON) ne ""} {
  package require json
  set channel [open $::env(CLOCK_SLEW_JSON)]
  set clock_splits [dict get [json::json2dict [read $channel]] splits]
  close $channel
}

# Endpoints whose hold at FF in the switching case of the reserved-track study lies below the
# floor, with the delay that each needs (flow/switching_hold.tcl on this step's input), and
# their hold slack on the routed extraction before any change here
set switching_ends {}
if {$eco_step eq "buffers" && [info exists ::env(SWITCHING_HOLD_LIST)] && $::env(SWITCHING_HOLD_LIST) ne ""} {
  set channel [open $::env(SWITCHING_HOLD_LIST)]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(-?[0-9.]+) (\S+)$} $line -> needed name]} {
      error "eco: line of $::env(SWITCHING_HOLD_LIST) not understood: $line"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco: switching-case endpoint $name not found"
    }
    lappend switching_ends $name $needed [get_property $pin slack_min]
  }
  close $channel
}

# What misses sign-off's bars
set slew_pins {}
foreach corner $eco_corners {
  foreach {check pin} [limit_violators $corner] {
    dict set slew_pins $pin $check
  }
}
set setup_worst [worst_figure $before setup]
set hold_worst [worst_figure $before hold]
set repair_setup [expr {$setup_worst < $eco_setup_trigger_ps}]
set repair_hold [expr {$hold_worst < $eco_hold_trigger_ps}]

set metrics [list sram_clock_buffers_moved [expr {[llength $sram_moves] / 3}] \
  slew_pins [dict size $slew_pins] repair_setup $repair_setup repair_hold $repair_hold \
  clock_splits [llength $clock_splits] switching_endpoints [expr {[llength $switching_ends] / 3}]]

if {![llength $sram_moves] && ![dict size $slew_pins] && !$repair_setup && !$repair_hold
    && ![llength $clock_splits] && ![llength $switching_ends]} {
  puts "eco: nothing left to repair (setup $setup_worst ps, hold $hold_worst ps, no slew or\
    capacitance violation, no SRAM clock buffer to move)"
  puts "eco: $::env(IN_DB) passes through unchanged"
  file copy -force $::env(IN_DB) $::env(OUT_DB)
  file mtime $::env(OUT_DB) [clock seconds]
  lappend metrics repaired 0 cells_added 0 cells_changed 0 nets_rerouted 0 router_violations 0 \
    minutes [format %.1f [expr {([clock seconds] - $started) / 60.0}]]
  write_metrics $::env(STAGE_DIR)/eco.json [concat $metrics [figure_metrics before $before]]
  exit
}

# Each cell's master and place, and each net's pins, so that we can tell afterwards which nets
# need new wires
proc placement_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
proc net_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set state [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return $state
}

# Fill and decap come out, so that new cells find sites, and go back before routing
remove_fillers
set instances_before [placement_state]
set nets_before [net_state]

# The global router follows changed nets only once incremental routing has started, so it
# starts ahead of the first change
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

foreach {input old_net new_net} $sram_moves {
  $input disconnect
  $input connect $new_net
}

# Repair keeps the extraction of every net that it leaves alone and estimates each net that it
# changes. The nets of the SRAM clock moves above changed before a source was named, so they are
# estimated here.
est::set_parasitics_src placement
foreach {input old_net new_net} $sram_moves {
  est::estimate_parasitic_net [sta::find_net [$old_net getName]]
  est::estimate_parasitic_net [sta::find_net [$new_net getName]]
}

# Each split puts a buffer of the driver's master in front of the far loads, halfway between the
# driver and their centre. A new net that drives the tree's buffers or gates is a trunk, with the
# trunk rule, and one that clocks only registers and SRAMs routes as a leaf.
foreach split $clock_splits {
  set loads [lmap name [dict get $split loads] {sta::find_pin $name}]
  set inst [insert_buffer -buffer_cell [dict get $split master] -load_pins $loads \
    -location [list [dict get $split x_um] [dict get $split y_um]] -buffer_name clock_slew \
    -net_name clock_slew_net]
  set db_inst [$block findInst [get_full_name $inst]]
  set old_net [[[$db_inst findITerm A] getNet] getName]
  set new_net [[$db_inst findITerm Y] getNet]
  set drives_tree 0
  foreach iterm [$new_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|ICG|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set drives_tree 1
    }
  }
  if {$drives_tree} {
    $new_net setSigType CLOCK
    assign_ndr -ndr $trunk_ndr_name -net [$new_net getName]
  } else {
    $new_net setSigType SIGNAL
  }
  est::estimate_parasitic_net [sta::find_net $old_net]
  est::estimate_parasitic_net [sta::find_net [$new_net getName]]
  puts "eco: [$db_inst getName] takes [llength $loads] loads of $old_net\
    (TT slew [dict get $split worst_ps] ps) onto [$new_net getName]"
}

# A change may cost setup only down to the margin, or nothing where setup is already below it
proc worst_setup {} {
  sta::time_sta_ui [sta::worst_slack_cmd max]
}
proc setup_floor {} {
  global eco_setup_margin_ps
  expr {min([worst_setup], $eco_setup_margin_ps) - 0.1}
}

# Slew and capacitance, by sizing up the driver of each failing net. repair_design buffers
# from estimated wires instead: on a test database it put 83 buffers into 17 nets that missed
# their limit by 1 ps and left setup 600 ps worse, and with the routed source it stopped with
# RSZ-0074 (global route to 1 pin of 2). Of the driver's larger sizes, the smallest that clears
# its net without new violations at its inputs, with setup kept, replaces it.
proc net_violations {net} {
  global eco_corners
  set count 0
  free_ports 1
  foreach corner $eco_corners {
    sta::redirect_string_begin
    report_check_types -scenes $corner -max_slew -max_capacitance -violators -no_line_splits -net $net
    incr count [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
  }
  free_ports 0
  return $count
}

# Larger sizes of a master in its own threshold voltage, smallest first. The resizer's list marks
# barred cells with a star, and delay cells drive no better.
proc larger_sizes {master} {
  global dont_use_repair
  sta::redirect_string_begin
  report_equiv_cells [lindex [get_lib_cells */$master] 0]
  set text [sta::redirect_string_end]
  set area ""
  set sizes {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\*?)(\S+)\s+([0-9.]+)\s} $line -> star name cell_area]} {
      continue
    }
    if {$name eq $master} {
      set area $cell_area
    }
    set usable [expr {$star eq "" && ![string match HB* $name]}]
    foreach pattern $dont_use_repair {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable} {
      lappend sizes [list $name $cell_area]
    }
  }
  set larger {}
  foreach size [lsort -real -index 1 $sizes] {
    if {$area ne "" && [lindex $size 1] > $area} {
      lappend larger [lindex $size 0]
    }
  }

  # Then the same size and the larger ones in SLVT. Where a long net's own wire sets the slew
  # at its far pins, a larger size in the same threshold voltage may not clear it.
  foreach name [concat [list $master] $larger] {
    set fast [regsub {_75t_[A-Z]+$} $name _75t_SL]
    if {$fast ne $name && [llength [get_lib_cells -quiet */$fast]] && $fast ni $larger} {
      lappend larger $fast
    }
  }
  return $larger
}
set slew_nets {}
foreach pin [dict keys $slew_pins] {
  set object [sta::find_pin $pin]
  if {$object eq "NULL"} {
    set object [get_ports -quiet $pin]
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net ne ""} {
    dict set slew_nets [get_full_name $net] $net
  }
}
set resized 0
set slew_leftovers {}
dict for {name net} $slew_nets {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "eco: $name has no cell driver to size"
    lappend slew_leftovers $name
    continue
  }
  set inst [get_cells -of_objects $driver]
  set inst_name [get_full_name $inst]
  set master [get_property $inst ref_name]
  set inputs [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
  set choice ""
  set setup_floor [setup_floor]
  set upstream_before 0
  foreach input $inputs {
    incr upstream_before [net_violations $input]
  }
  foreach cell_name [larger_sizes $master] {
    replace_cell $inst $cell_name
    set upstream 0
    foreach input $inputs {
      incr upstream [net_violations $input]
    }
    if {[net_violations $net] == 0 && $upstream <= $upstream_before
        && [worst_setup] >= $setup_floor} {
      set choice $cell_name
      break
    }
  }
  if {$choice eq ""} {
    replace_cell $inst $master
    puts "eco: $name stays over its limit, no size of $master clears it"
    lappend slew_leftovers $name
    continue
  }
  puts "eco: $name cleared by $inst_name $master -> $choice"
  incr resized
}
lappend metrics slew_nets [dict size $slew_nets] slew_drivers_resized $resized slew_leftovers [llength $slew_leftovers]

# Setup on the failing paths, by sizing and pin swaps. On a routed database repair_timing takes
# the new nets' parasitics from incremental global routes, and any move that buffers builds
# its tree from them and stops with RSZ-0074, so buffering, cloning and buffer removal are off.
if {$repair_setup} {
  repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal
}

# Hold in both corners, keeping setup. Repair walks each failing path from its start and puts
# a delay on the first net whose failing loads have the setup slack for it, so a register that
# feeds a setup-critical mux gets its delay ahead of the mux and not at the mux output.
set hold_buffers_before [lindex [count_cells] 0]
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $eco_hold_trigger_ps} {
  set repair_hold 1
}
if {$repair_hold} {
  repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin $eco_setup_margin_ps
}
lappend metrics hold_buffers [expr {[lindex [count_cells] 0] - $hold_buffers_before}]

# Repair can leave endpoints below the margin (RSZ-0064), where no single net of the path had
# the setup slack for a whole buffer. Each one gets a delay cell of its own on the path's own
# branch: in front of the input pin nearest the endpoint whose setup slack covers the shortfall
# (for the reorder SRAM write data, the mux input from the mirror register, never wd_in). Of the
# delay cells, the first that brings hold to the margin with setup kept stays, or else the one
# that gains the most.
proc estimate_nets {inst} {
  foreach pin [get_pins -of_objects [get_cells $inst]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      est::estimate_parasitic_net $net
    }
  }
}

# Pins are copied out of the paths first, endpoint first: a later slack query can free the path
# objects
set shortfalls {}
if {$repair_hold} {
  foreach end [find_timing_paths -path_delay min -slack_max $eco_hold_margin_ps -group_path_count 100000 \
      -endpoint_path_count 1] {
    lappend shortfalls [lrange [[$end path] pins] 0 end-1]
  }
}
# One delay cell for the endpoint of a path, to bring its hold slack to margin: "met" where it
# already stands there, "added" or "left" otherwise
proc delay_cell {path_pins margin} {
  global eco_setup_margin_ps eco_delay_cells
  set end [lindex $path_pins 0]
  set end_name [get_full_name $end]
  if {[$end is_top_level_port]} {
    puts "eco: port $end_name is below the hold margin"
    return left
  }
  set hold [get_property $end slack_min]
  if {$hold >= $margin} {
    return met
  }
  set needed [expr {$margin - $hold}]

  set target ""
  set most_setup $eco_setup_margin_ps
  foreach pin $path_pins {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup >= $needed + $eco_setup_margin_ps} {
      set target $pin
      break
    }
    if {$setup > $most_setup} {
      set target $pin
      set most_setup $setup
    }
  }
  if {$target eq ""} {
    puts "eco: $end_name hold [format %.1f $hold] ps, no pin on its path has setup slack for a delay"
    return left
  }

  set setup_floor [setup_floor]
  set inst [get_full_name [insert_buffer -buffer_cell [lindex $eco_delay_cells 0] -load_pins [list $target] \
    -buffer_name eco_hold -net_name eco_hold_net]]
  estimate_nets $inst
  set choice ""
  set best_hold $hold
  foreach cell $eco_delay_cells {
    replace_cell $inst $cell
    set cell_hold [get_property $end slack_min]
    if {[get_property $target slack_max] < $eco_setup_margin_ps || [worst_setup] < $setup_floor
        || $cell_hold <= $best_hold} {
      continue
    }
    set choice $cell
    set best_hold $cell_hold
    if {$cell_hold >= $margin} {
      break
    }
  }
  if {$choice eq ""} {
    remove_buffers $inst
    puts "eco: $end_name hold [format %.1f $hold] ps, no delay cell at [get_full_name $target] keeps setup"
    return left
  }
  replace_cell $inst $choice
  puts "eco: $end_name hold [format %.1f $hold] -> [format %.1f $best_hold] ps with $choice at [get_full_name $target]"
  return added
}

set leftovers {}
set delay_cells 0
foreach path_pins [lrange $shortfalls 0 [expr {$eco_delay_endpoints - 1}]] {
  switch [delay_cell $path_pins $eco_hold_margin_ps] {
    left {lappend leftovers [get_full_name [lindex $path_pins 0]]}
    added {incr delay_cells}
  }
}
# Each endpoint below the switching-case floor gets a delay cell that raises its hold slack on
# the routed extraction by the shortfall that the study found. The delay lies on the data path,
# which the study leaves as it is on the early side, so the switching case gains the same.
set switching_cells 0
set switching_left 0
foreach {name needed hold_before} $switching_ends {
  set margin [expr {$hold_before + $needed}]
  # Pins are copied out of the path at once, as above
  set path_pins {}
  foreach end [find_timing_paths -to [sta::find_pin $name] -path_delay min -group_path_count 1 \
      -endpoint_path_count 1] {
    set path_pins [lrange [[$end path] pins] 0 end-1]
  }
  if {![llength $path_pins]} {
    error "eco: no hold path to $name"
  }
  puts [format "eco: %s is %.1f ps below the switching-case floor, hold %.1f ps to reach %.1f ps" \
    $name $needed $hold_before $margin]
  switch [delay_cell $path_pins $margin] {
    left {incr switching_left}
    added {incr switching_cells}
    met {puts [format "eco: %s hold %.1f ps after the repair above" $name [get_property [sta::find_pin $name] slack_min]]}
  }
}
lappend metrics switching_delay_cells $switching_cells switching_left $switching_left

if {[llength $shortfalls] > $eco_delay_endpoints} {
  puts "eco: [expr {[llength $shortfalls] - $eco_delay_endpoints}] more endpoints below the hold margin left as they are"
}
lappend metrics delay_cells $delay_cells hold_leftovers [llength $leftovers]

set repaired [corner_figures]
report_figures "after repair, new wires estimated," $repaired

# Only new and changed cells move: the rest stay locked while we legalize. A cell that finds no
# site frees its unchanged neighbours, first within the smaller window.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $instances_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $instances_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
apply_padding
set attempt 0
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_placement} message]
  set messages [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set stranded [regexp -all -inline -line {DPL-0035\]\s+(\S+)$} $messages]
  if {![llength $stranded] || $attempt >= [llength $eco_unlock_windows_um]} {
    error "eco: legalization failed: $message"
  }
  set window [expr {round([lindex $eco_unlock_windows_um $attempt] * $dbu)}]
  incr attempt
  set freed 0
  foreach {line name} $stranded {
    lassign [[$block findInst $name] getLocation] stranded_x stranded_y
    foreach inst $locked {
      lassign [$inst getLocation] x y
      if {[$inst getPlacementStatus] eq "LOCKED" && abs($x - $stranded_x) <= $window
          && abs($y - $stranded_y) <= $window} {
        $inst setPlacementStatus PLACED
        incr freed
      }
    }
  }
  puts "eco: [expr {[llength $stranded] / 2}] cells found no site, $freed unchanged cells near them may move"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# New wires for every net whose pins changed, and for every net on a cell that is new, resized
# or moved. Nothing else loses its wires.
set rerouted {}
dict for {name pins} [net_state] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set rerouted $name 1
  }
}
set changed 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $instances_before $name]} {
    set was [dict get $instances_before $name]
    if {$was eq $now} {
      continue
    }
    if {[lindex $was 0] eq [lindex $now 0]} {
      incr moved
    } else {
      incr changed
    }
  } else {
    incr changed
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] 1
    }
  }
}
puts "eco: $changed cells new or resized, $moved moved, [dict size $rerouted] of [dict size $nets_before] nets routed again"
if {[dict size $rerouted] > $eco_max_rerouted_nets} {
  error "eco: [dict size $rerouted] nets would lose their wires, more than $eco_max_rerouted_nets"
}
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# A sizing trial that was undone still marks its nets for the incremental global router, which
# drops their wires (net13675 and net13676 of run 16 went to sign-off open). Every net left
# with pins and no wire is routed again too.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    if {![dict exists $rerouted [$net getName]]} {
      puts "eco: [$net getName] has no wires and is routed again"
    }
    dict set rerouted [$net getName] 1
  }
}

# Fill goes back before routing, as in the route stage, and the new cells reach the supplies
filler_placement $fill_masters
global_connect
check_placement -verbose

# The router works on every net that has guides, and global routing gives every net guides.
# Only the nets routed again and their neighbours keep them, so that the router may still move
# the wires next to the new ones, and the rest of the block stays as it is. Note that this does
# not bound the router's memory: on the routed database of run 10 its first pass grew by 5 to 6
# GB over the first tenth of the die (to 12.2 to 12.9 GB) whether every net, the neighbours
# within 10 um or those within 1 um kept guides, and with every net it reached 21 GB at 30%.
proc route_scope {rerouted window} {
  set block [ord::get_db_block]
  set zones {}
  foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend zones [pin_box $net $window]
    }
  }
  set kept 0
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} {
      continue
    }
    lassign [pin_box $net 0] x0 y0 x1 y1
    set near 0
    foreach zone $zones {
      lassign $zone zx0 zy0 zx1 zy1
      if {$x0 <= $zx1 && $x1 >= $zx0 && $y0 <= $zy1 && $y1 >= $zy0} {
        set near 1
        break
      }
    }
    if {$near} {
      incr kept
    } else {
      $net clearGuides
      incr cleared
    }
  }
  puts "eco: [dict size $rerouted] nets routed again, $kept neighbours free to move, $cleared nets held"
}
proc pin_box {net margin} {
  set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
  if {![llength $boxes]} {
    return {0 0 -1 -1}
  }
  list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]
}
set window [expr {round($eco_route_window_um * $dbu)}]
route_scope $rerouted $window

# With no net to route again the router would find no guide at all and stop (DRT-0626)
set attempts 0
if {![dict size $rerouted]} {
  close [open $::env(STAGE_DIR)/eco_drc.rpt w]
}

# The router can stop on a pin that it finds no access point for (DRT-1231), also on a net that
# was not changed. That net loses its wires too, global routing gives it guides again, and the
# router runs again.
while {[dict size $rerouted]} {
  incr attempts
  utl::teeStringBegin
  set failed [catch {
    detailed_route -droute_end_iter $detail_route_iterations -output_drc $::env(STAGE_DIR)/eco_drc.rpt \
      -verbose 1
  } message]
  set messages [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} "$messages\n$message"]
  if {![llength $pins] || $attempts >= $eco_route_attempts} {
    error "eco: detailed routing failed: $message"
  }
  global_route -start_incremental
  foreach {line pin} $pins {
    # The router prints the database's name, whose bus brackets may be escaped
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$split - 1}]]]]
    }
    if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]] eq "NULL"
        || [$iterm getNet] eq "NULL"} {
      error "eco: detailed routing stopped at $pin, which is on no net"
    }
    set net [$iterm getNet]
    puts "eco: [$net getName] loses its wires for the access point of $pin"
    dict set rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }

    # Connecting the pin again marks the net for the global router
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
  route_scope $rerouted $window
}

# The router's own count of what it left
set violations 0
set drc [open $::env(STAGE_DIR)/eco_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $drc
puts "eco: $violations router violations left"

lassign [count_cells] cells area slvt
lappend metrics repaired 1 cells_added [expr {$cells - $cells_before}] cells_changed $changed \
  cells_moved $moved nets_rerouted [dict size $rerouted] route_attempts $attempts \
  router_violations $violations cells $cells slvt_cells $slvt \
  minutes [format %.1f [expr {([clock seconds] - $started) / 60.0}]]
write_metrics $::env(STAGE_DIR)/eco.json [concat $metrics [figure_metrics before $before] \
  [figure_metrics estimated $repaired]]
write_stage $::env(OUT_DB)
