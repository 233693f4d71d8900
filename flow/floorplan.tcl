# Floorplan

source [file dirname [info script]]/common.tcl
source $flow_dir/settings/floorplan.tcl

read_kit_lefs
read_libraries $slow_corner
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc pdn_args {strap} {
  set args {}
  dict for {key value} $strap {
    lappend args -$key $value
  }
  return $args
}

proc snap {value grid} {
  return [expr {round(floor($value / $grid + 1e-6)) * $grid}]
}

source $flow_dir/scan_swap.tcl

# Outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_width [expr {[[$lib findSite $site] getWidth] / double($dbu)}]
  }
}

# The core's height is a multiple of both the row height and the M4 pitch, so that macros
# flush with its north and south edges have their pins on M4 tracks
set height_grid 2.16
if {[llength $die_size]} {
  lassign $die_size die_width die_height
} else {
  set core_target [expr {($cell_area + $macro_area) / $utilization}]
  set m $core_margin
  set b [expr {-2 * $m * ($aspect_ratio + 1)}]
  set c [expr {4 * $m * $m - $core_target}]
  set die_height [expr {(-$b + sqrt($b * $b - 4 * $aspect_ratio * $c)) / (2 * $aspect_ratio)}]
  set die_height [expr {[snap [expr {$die_height - 2 * $core_margin}] $height_grid] + 2 * $core_margin}]
  set die_width [expr {[snap [expr {$aspect_ratio * $die_height - 2 * $core_margin}] $site_width] + 2 * $core_margin}]
}
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" $cell_area $macro_area $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
source $track_file

# Clock trunk rule: wide on M6 only, the default rule on M7
create_ndr -name $trunk_ndr_name -width [list $trunk_ndr_layer $trunk_ndr_width] \
  -spacing [list $trunk_ndr_layer $trunk_ndr_spacing]

# Macros by master
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_fixed {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set store_macros [macros_of $store_master]
set reorder_macros [macros_of $reorder_master]
set store_width [expr {[[$db findMaster $store_master] getWidth] / double($dbu)}]
set reorder_width [expr {[[$db findMaster $reorder_master] getWidth] / double($dbu)}]
set reorder_height [expr {[[$db findMaster $reorder_master] getHeight] / double($dbu)}]

# Reorder pairs flush with the east corners, pins facing each other across their channel
set reorder_east_x [expr {$core_x1 - $reorder_width}]
set reorder_west_x [expr {$reorder_east_x - $reorder_channel - $reorder_width}]
set reorder_north_y [expr {$core_y1 - $reorder_height}]
lassign $reorder_macros north_west north_east south_west south_east
place_fixed $north_west $reorder_west_x $reorder_north_y MY
place_fixed $north_east $reorder_east_x $reorder_north_y R0
place_fixed $south_west $reorder_west_x $core_y0 MY
place_fixed $south_east $reorder_east_x $core_y0 R0

# Base store flush with the south edge in the middle, pins facing west. It abuts the south
# reorder pair where a gap between them would be too narrow for tapped rows.
set store_pitch [expr {$store_width + $store_channel}]
set store_group [expr {[llength $store_macros] * $store_pitch - $store_channel}]
set store_east [expr {$core_x0 + [snap [expr {($core_x1 - $core_x0 + $store_group) / 2}] $site_width]}]
if {$reorder_west_x - $store_east < $min_tapped_row} {
  set store_east $reorder_west_x
}
set store_west [expr {$store_east - $store_group}]
set store_x $store_west
foreach name $store_macros {
  place_fixed $name $store_x $core_y0 R0
  set store_x [expr {$store_x + $store_pitch}]
}

# Rows around the macros, with taps in every segment
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo -halo_width_y $row_halo
source $flow_dir/channel_taps.tcl

# Pins by interface
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set east_low [expr {$core_y0 + $reorder_height + $row_halo}]
set east_high [expr {$reorder_north_y - $row_halo}]
set north_low [expr {$core_x0 + ($core_x1 - $core_x0) / 3}]
set north_high [expr {$reorder_west_x - $row_halo}]
set south_high [expr {$store_west - $store_channel}]
set_io_pin_constraint -pin_names [ports_matching [dict get $pin_groups west]] -region left:$core_y0-$core_y1
set_io_pin_constraint -pin_names [ports_matching [dict get $pin_groups east]] -region right:$east_low-$east_high
set_io_pin_constraint -pin_names [ports_matching [dict get $pin_groups north]] -region top:$north_low-$north_high
set_io_pin_constraint -pin_names [ports_matching [dict get $pin_groups south]] -region bottom:$core_x0-$south_high
place_pins -hor_layers $west_layer -ver_layers $north_layer -corner_avoidance 2

# Power grid
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

proc build_grid {m7_offset} {
  global rail_width m5_strap m6_strap m8_strap m9_strap macro_m5_strap strap_width
  global reserved_pitch m7_strap_triples reserved_every m6_m7_cut_pitch m8_m9_cut_pitch
  global store_master reorder_master row_halo power_net ground_net
  pdngen -reset
  set_voltage_domain -name CORE -power $power_net -ground $ground_net
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M5 {*}[pdn_args $m5_strap]
  add_pdn_stripe -grid core -layer M6 {*}[pdn_args $m6_strap]
  add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing [expr {$reserved_pitch - $strap_width}] \
    -pitch [expr {$m7_strap_triples * $reserved_every * $reserved_pitch}] -offset $m7_offset -starts_with POWER
  add_pdn_stripe -grid core -layer M8 {*}[pdn_args $m8_strap]
  add_pdn_stripe -grid core -layer M9 {*}[pdn_args $m9_strap]
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

  # Macro supply pins are M4 stripes, reached by M5 straps over each macro
  define_pdn_grid -name macros -macro -cells [list $store_master $reorder_master] \
    -voltage_domains CORE -halo [list $row_halo $row_halo $row_halo $row_halo]
  add_pdn_stripe -grid macros -layer M5 {*}[pdn_args $macro_m5_strap]
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
  pdngen
}

# pdngen trims each strap to its last via. Where that via is a V7 array, the kit's M8_M7 rule
# gives the strap no enclosure, so its end is flush with the last cut, while the kit's deck wants
# M7 on two opposite sides of every V7 cut (rule V7.M7.EN.1); on a strap as wide as the cut those
# are its ends. Each such end is lengthened to the enclosure, and the stage stops if a cut is
# still short of it. Returns the number of ends lengthened.
proc lengthen_strap_ends {metal cut enclosure} {
  global power_net ground_net
  set block [ord::get_db_block]
  set need [um $enclosure]
  set lengthened 0
  foreach net [list $power_net $ground_net] {
    foreach swire [[$block findNet $net] getSWires] {
      set cuts {}
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x0 y0
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getName] eq $cut} {
            lappend cuts [list [expr {$x0 + [$shape xMin]}] [expr {$y0 + [$shape yMin]}] \
              [expr {$x0 + [$shape xMax]}] [expr {$y0 + [$shape yMax]}]]
          }
        }
      }
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $metal} {
          continue
        }
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        # Along the strap: y for an upright strap, x for a level one
        set along [expr {[$box yMax] - [$box yMin] >= [$box xMax] - [$box xMin] ? 1 : 0}]
        set across [expr {1 - $along}]
        set low ""
        set high ""
        foreach c $cuts {
          if {[lindex $c $across] >= [lindex $rect $across] && [lindex $c [expr {$across + 2}]] <= [lindex $rect [expr {$across + 2}]]
              && [lindex $c $along] >= [lindex $rect $along] && [lindex $c [expr {$along + 2}]] <= [lindex $rect [expr {$along + 2}]]} {
            if {$low eq "" || [lindex $c $along] < $low} {
              set low [lindex $c $along]
            }
            if {$high eq "" || [lindex $c [expr {$along + 2}]] > $high} {
              set high [lindex $c [expr {$along + 2}]]
            }
          }
        }
        if {$low eq ""} {
          continue
        }
        set new $rect
        if {$low - [lindex $rect $along] < $need} {
          lset new $along [expr {$low - $need}]
        }
        if {[lindex $rect [expr {$along + 2}]] - $high < $need} {
          lset new [expr {$along + 2}] [expr {$high + $need}]
        }
        if {$new ne $rect} {
          set layer [$box getTechLayer]
          set type [$box getWireShapeType]
          odb::dbSBox_destroy $box
          odb::dbSBox_create $swire $layer {*}$new $type
          incr lengthened
        }
      }
    }
  }
  return $lengthened
}

# Centre of the westmost M7 strap of the power net
proc first_m7_strap {} {
  global power_net reserved_layer dbu
  set west {}
  foreach swire [[[ord::get_db_block] findNet $power_net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $reserved_layer} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {$west eq "" || $centre < $west} {
          set west $centre
        }
      }
    }
  }
  return $west
}

# M7 straps are single minimum-width wires, VDD and VSS on the two free tracks of one group
# of three, since a wider M7 wire would need 0.072 um to the reserved track beside it.
# pdngen counts a strap's offset to its centre.
set m7_vdd [expr {$reserved_offset + $reserved_pitch}]
while {$m7_vdd - $strap_width / 2 < $core_x0 + 1.0} {
  set m7_vdd [expr {$m7_vdd + $reserved_every * $reserved_pitch}]
}
build_grid [expr {$m7_vdd - $core_x0}]
set lengthened_ends [lengthen_strap_ends $reserved_layer V7 $v7_m7_enclosure]
puts "floorplan: $lengthened_ends $reserved_layer strap ends lengthened over their last V7 cut"
if {[lengthen_strap_ends $reserved_layer V7 $v7_m7_enclosure] != 0} {
  error "floorplan: $reserved_layer strap ends still short of $v7_m7_enclosure um round a V7 cut"
}
if {abs([first_m7_strap] - $m7_vdd) > 0.0005} {
  error "floorplan: first M7 VDD strap at [first_m7_strap] um, not on track $m7_vdd um"
}

# Reserved M7 tracks, blocked after the grid since pdngen keeps its straps clear of
# obstructions by more than the spacing that the free tracks leave
set reserved_tech_layer [[$block getTech] findLayer $reserved_layer]
set reserved_count 0
for {set x $reserved_offset} {$x < $die_width} {set x [expr {$x + $reserved_every * $reserved_pitch}]} {
  odb::dbObstruction_create $block $reserved_tech_layer \
    [um [expr {$x - $reserved_width / 2}]] 0 [um [expr {$x + $reserved_width / 2}]] [um $die_height]
  incr reserved_count
}
puts "floorplan: $reserved_count reserved $reserved_layer tracks blocked"

# Macros and taps on the grid
foreach net [list $power_net $ground_net] {
  if {[check_power_grid -net $net] != 1} {
    error "floorplan: $net grid does not reach every macro and tap"
  }
}

write_stage $::env(OUT_DB)
write_metrics $::env(STAGE_DIR)/floorplan.json [list \
  die_width_um $die_width die_height_um $die_height \
  cell_area_um2 [format %.1f $cell_area] macro_area_um2 [format %.1f $macro_area] \
  scan_flops $swapped reserved_tracks $reserved_count lengthened_strap_ends $lengthened_ends]
