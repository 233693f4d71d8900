# core_clk insertion delay and skew of a routed database at one corner (make check-clock)

source [file dirname [info script]]/../flow/common.tcl

set corner $::env(CORNER)
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 350}]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_libraries $corner
read_db $::env(ODB)

# Parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  set spef $out_dir/clock_tree_$corner.spef
  file delete $spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  if {![file exists $spef]} {
    error "clock_tree: extraction gave no parasitics, so $::env(ODB) is not routed"
  }
  read_spef $spef
}

set ::clock_tree_built 1
read_constraints $::env(SDC)

# Tree nets and sinks, from the port through buffers, inverters and clock gates as in
# clock_nets of flow/cts.tcl. Every other load on a tree net is a sink.
set tree_cell {^(BUF|INV|CKINV|ICG|HB)}
set pending [get_nets [[[[ord::get_db_block] findBTerm core_clk] getNet] getName]]
set seen {}
set drivers {}
set flop_sinks {}
set sram_sinks {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [get_full_name $net]]} {
    continue
  }
  dict set seen [get_full_name $net] 1
  foreach pin [get_pins -quiet -of_objects $net] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin direction] eq "output"} {
      lappend drivers [get_full_name $pin]
      continue
    }
    if {[regexp $tree_cell [get_property $cell ref_name]]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        # The tree builder's dummy loads leave their outputs open, which gives a NULL net
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next] && $next ne "NULL"} {
          lappend pending $next
        }
      }
    } elseif {[get_property $cell ref_name] in $macro_masters} {
      lappend sram_sinks $pin
    } else {
      lappend flop_sinks $pin
    }
  }
}

# A tree net without parasitics would time as an ideal wire, so the measurement stops
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set unannotated 0
foreach driver [concat core_clk $drivers] {
  if {[lsearch -exact $annotation $driver] >= 0} {
    incr unannotated
  }
}
if {$unannotated} {
  error "clock_tree: $unannotated core_clk tree nets have no parasitics"
}

# Rising-edge arrivals of the late analysis at every sink, with the SDC's derates
proc arrival_range {pins} {
  set earliest {}
  set latest {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  return [list $earliest $latest]
}

if {![llength $flop_sinks] || ![llength $sram_sinks]} {
  error "clock_tree: found [llength $flop_sinks] flop and [llength $sram_sinks] SRAM clock pins on core_clk"
}
lassign [arrival_range [concat $flop_sinks $sram_sinks]] earliest latest
lassign [arrival_range $flop_sinks] flop_earliest flop_latest
set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]
set flop_insertion [lindex $flop_latest 0]
set flop_skew [expr {$flop_insertion - [lindex $flop_earliest 0]}]

puts [format "clock_tree: %s: %d flop and %d SRAM clock pins on core_clk" $corner \
  [llength $flop_sinks] [llength $sram_sinks]]
puts [format "clock_tree: %s: insertion %.1f ps at %s, earliest %.1f ps at %s" $corner \
  $insertion [lindex $latest 1] [lindex $earliest 0] [lindex $earliest 1]]
puts [format "clock_tree: %s: skew %.1f ps (limit %s), insertion %.1f ps (limit %s), SRAM clock pins included" \
  $corner $skew $skew_limit $insertion $insertion_limit]
puts [format "clock_tree: %s: flops alone skew %.1f ps, insertion %.1f ps" $corner $flop_skew $flop_insertion]

set failures {}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.1f ps over %s ps" $skew $skew_limit]
}
if {$insertion > $insertion_limit} {
  lappend failures [format "insertion delay %.1f ps over %s ps" $insertion $insertion_limit]
}
write_metrics $out_dir/clock_tree_$corner.json [list \
  corner "\"$corner\"" skew_ps [format %.1f $skew] insertion_ps [format %.1f $insertion] \
  flop_skew_ps [format %.1f $flop_skew] flop_insertion_ps [format %.1f $flop_insertion] \
  flop_sinks [llength $flop_sinks] sram_sinks [llength $sram_sinks] \
  skew_limit_ps $skew_limit insertion_limit_ps $insertion_limit \
  pass [expr {[llength $failures] ? "false" : "true"}]]

foreach failure $failures {
  puts "FAIL clock_tree: $corner: $failure"
}
if {[llength $failures]} {
  puts "clock_tree: $corner: FAIL"
  exit 1
}
puts "clock_tree: $corner: PASS"
