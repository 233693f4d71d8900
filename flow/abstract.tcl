# Abstract and netlists of the routed block

source [file dirname [info script]]/common.tcl

set out_dir $::env(OUT_DIR)
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Netlists. minv.v leaves out the supplies and the cells without signal pins (taps, fill and
# decaps), and minv_power.v keeps both.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $out_dir/minv.v
write_verilog -include_pwr_gnd $out_dir/minv_power.v

# Reserved tracks. The database blocks them with routing obstructions, which the abstract
# would pass on to the top as OBS. We delete them in this session only, and never write the
# database back.
set die [$block getDieArea]
set track_step [expr {round($reserved_every * $reserved_pitch * $dbu)}]
set track_first [expr {[$die xMin] + round($reserved_offset * $dbu)}]
set track_width [expr {round($reserved_width * $dbu)}]
set expected 0
for {set x $track_first} {$x < [$die xMax]} {incr x $track_step} {
  incr expected
}
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne $reserved_layer} {
    continue
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box getDX] == $track_width && ($centre - $track_first) % $track_step == 0} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != $expected} {
  error "abstract: removed $removed reserved $reserved_layer obstructions, expected $expected"
}

# write_abstract_lef grows each layer's shapes by ten of its pitches, merges them and shrinks
# them back, so every gap under twenty pitches closes. On M7 that fills each reserved track
# with a wire on both sides, and -bloat_occupied_layers covers the whole layer. We set the
# reserved layer's pitch to one database unit, so that M7 is written as drawn and the other
# layers keep their merged form.
[[ord::get_db_tech] findLayer $reserved_layer] setPitch 1
write_abstract_lef $out_dir/minv.lef
