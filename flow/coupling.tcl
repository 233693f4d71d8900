# Top wires on the reserved M7 tracks. A session without CORNER extracts, one with it times.

source [file dirname [info script]]/common.tcl

set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set top_prefix reserved_track_

# The SPEFs that the timing reads for each case, late (setup paths and the hold capture
# clock) and early. Doubled gives every path the top's coupling twice, and switching bounds
# it by taking none on the early side.
set cases {
  baseline {baseline baseline}
  quiet {quiet quiet}
  doubled {switching_late switching_late}
  switching {switching_late switching_early}
}

proc write_json {file pairs} {
  set lines {}
  foreach {key value} $pairs {
    lappend lines "  \"$key\": $value"
  }
  set out [open $file w]
  puts $out "\{\n[join $lines ",\n"]\n\}"
  close $out
}

proc json_string {text} {
  string map {\\ \\\\ \" \\\"} $text
}

proc extract {spef} {
  global platform_dir
  # Coupling under the threshold is grounded. The default of 0.1 fF would hide most of the
  # short runs beside a top wire, so we keep everything above 1 aF.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -coupling_threshold 0.001
  file delete -force $spef
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    error "coupling: no SPEF written to $spef, is $::env(IN_DB) routed?"
  }
}

# A SPEF name escapes every special character, and the database only the brackets
proc find_block_net {spef_name} {
  set name [string map {\\ {}} $spef_name]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [[ord::get_db_block] findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "coupling: net $spef_name of the SPEF is not in the database"
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

proc path_slack {to delay} {
  set path [find_timing_paths -to $to -path_delay $delay -group_path_count 1]
  if {![llength $path]} {
    return null
  }
  format %.1f [get_property [lindex $path 0] slack]
}

if {$corner eq ""} {
  read_db $::env(IN_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  define_process_corner -ext_model_index 0 X

  # Baseline, reserved tracks empty
  extract $out_dir/baseline.spef

  # Reserved tracks, as in flow/abstract.tcl. We delete the obstructions and add the top's
  # wires in this session only, and never write the database back.
  set die [$block getDieArea]
  set track_step [expr {round($reserved_every * $reserved_pitch * $dbu)}]
  set track_first [expr {[$die xMin] + round($reserved_offset * $dbu)}]
  set track_width [expr {round($reserved_width * $dbu)}]
  set tracks {}
  for {set x $track_first} {$x < [$die xMax]} {incr x $track_step} {
    lappend tracks $x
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
  if {$removed != [llength $tracks]} {
    error "coupling: removed $removed reserved $reserved_layer obstructions, expected [llength $tracks]"
  }

  # One minimum-width wire a track, die edge to die edge
  set layer [[ord::get_db_tech] findLayer $reserved_layer]
  set encoder [odb::dbWireEncoder]
  set index 0
  foreach x $tracks {
    set net [odb::dbNet_create $block [format %s%04d $top_prefix $index]]
    incr index
    $net setSigType SIGNAL
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x [$die yMin]
    $encoder addPoint $x [$die yMax]
    $encoder end
  }

  # The top's nets have no terminals, which the extraction warns about once for each
  suppress_message RCX 114
  extract $out_dir/reserved.spef

  # Coupling between a block net and a top wire is folded to a capacitor to ground on the
  # block's node, scaled by a Miller factor: 1 with the top wires quiet, 2 late and 0 early
  # with every top wire switching against the block's nets. OpenSTA has no crosstalk delay
  # analysis, so this bound stands in for one. We scale in the SPEF because read_spef
  # -coupling_reduction_factor times 0.5, 2 and 100 exactly like 1 in this build, and would
  # scale the coupling between block nets too. That coupling stays as extracted. The top's
  # nets are left out, since the block's netlist does not have them.
  set factors {quiet 1 switching_late 2 switching_early 0}
  set outputs {}
  foreach {name factor} $factors {
    set channel [open $out_dir/$name.spef w]
    fconfigure $channel -translation binary -buffersize 1048576
    lappend outputs $channel $factor
  }
  set in [open $out_dir/reserved.spef]
  fconfigure $in -translation binary -buffersize 1048576
  set top_indices {}
  set names {}
  set cap_scale 1.0
  set top_sections 0
  set coupled_tops {}
  set net_coupling {}
  set net_total {}
  set in_section 0
  while {[gets $in line] >= 0} {
    if {!$in_section} {
      if {[string match {\*D_NET *} $line]} {
        lassign [split $line " "] - net total
        set top_net [dict exists $top_indices $net]
        set lines {}
        set folded {}
        set coupling 0.0
        set in_caps 0
        set in_section 1
        continue
      }
      if {[regexp {^\*C_UNIT ([0-9.eE+-]+) (PF|FF)$} $line -> value unit]} {
        set cap_scale [expr {$value * ($unit eq "PF" ? 1000.0 : 1.0)}]
      } elseif {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
        dict set names $index $name
        if {[string match $top_prefix* $name]} {
          dict set top_indices $index 1
        }
      }
      foreach {channel factor} $outputs {
        puts $channel $line
      }
      continue
    }

    # A line of a net. We split at spaces, since escaped names would lose their backslashes
    # as Tcl lists. A node is NET:INDEX, INSTANCE:PIN or a port's plain name.
    if {$line ne "*END"} {
      if {[string index $line 0] eq "*"} {
        set in_caps [expr {$line eq "*CAP"}]
      } elseif {$in_caps && [llength [set fields [split $line " "]]] == 4} {
        lassign $fields id first second value
        set first_top [dict exists $top_indices [lindex [split $first :] 0]]
        if {$first_top != [dict exists $top_indices [lindex [split $second :] 0]]} {
          if {$top_net} {
            dict set coupled_tops $net 1
          } else {
            set coupling [expr {$coupling + $value}]
            dict set folded [llength $lines] [list $id [expr {$first_top ? $second : $first}] $value]
          }
        }
      }
      lappend lines $line
      continue
    }
    lappend lines $line
    set in_section 0
    if {$top_net} {
      incr top_sections
      continue
    }
    set total [expr {$total * $cap_scale}]
    set coupling [expr {$coupling * $cap_scale}]
    if {$coupling > 0} {
      dict set net_coupling $net $coupling
      dict set net_total $net $total
    }
    foreach {channel factor} $outputs {
      puts $channel "*D_NET $net [expr {($total + ($factor - 1) * $coupling) / $cap_scale}]"
      set scaled $lines
      dict for {position entry} $folded {
        lassign $entry id node value
        lset scaled $position "$id $node [expr {$factor * $value}]"
      }
      puts $channel [join $scaled \n]
    }
  }
  close $in
  foreach {channel factor} $outputs {
    close $channel
  }

  # The study fails where the top's wires did not reach the extraction
  if {$top_sections != [llength $tracks]} {
    error "coupling: reserved.spef has $top_sections top nets for [llength $tracks] reserved tracks"
  }
  set coupling_total 0.0
  dict for {net value} $net_coupling {
    set coupling_total [expr {$coupling_total + $value}]
  }
  if {$coupling_total <= 0} {
    error "coupling: no block net couples to a top wire"
  }

  # Block nets with the most coupling to the top's wires, and the clock trunks among them
  set clock_coupling 0.0
  set clock_nets 0
  set ranked {}
  dict for {net value} $net_coupling {
    set db_net [find_block_net [dict get $names $net]]
    set type [$db_net getSigType]
    if {$type eq "CLOCK"} {
      set clock_coupling [expr {$clock_coupling + $value}]
      incr clock_nets
    }
    lappend ranked [list [$db_net getName] $type $value [dict get $net_total $net]]
  }
  set worst {}
  foreach entry [lrange [lsort -real -decreasing -index 2 $ranked] 0 39] {
    lassign $entry name type value total
    lappend worst [format {{"net": "%s", "type": "%s", "coupling_ff": %.3f, "total_ff": %.3f}} \
      [json_string $name] $type $value $total]
    puts [format "coupling: %-60s %-6s %8.3f fF of %8.3f fF" $name $type $value $total]
  }
  puts [format "coupling: %d top wires, %d coupled to block nets, %d block nets, %.1f fF in all,\
    %.1f fF on %d clock trunk nets" [llength $tracks] [dict size $coupled_tops] \
    [dict size $net_coupling] $coupling_total $clock_coupling $clock_nets]
  write_json $out_dir/coupling.json [list \
    tracks [llength $tracks] \
    top_nets $top_sections \
    top_nets_coupled [dict size $coupled_tops] \
    block_nets_coupled [dict size $net_coupling] \
    coupling_ff [format %.3f $coupling_total] \
    clock_trunk_nets_coupled $clock_nets \
    clock_trunk_coupling_ff [format %.3f $clock_coupling] \
    worst_nets "\[\n    [join $worst ",\n    "]\n  \]"]
} else {
  # Timing at one corner
  read_libraries $corner
  read_db $::env(IN_DB)
  set ::clock_tree_built 1

  # The port budgets count from the mean clock arrival as the SDC finds it, which we take
  # from the baseline, as the top would
  read_spef -max $out_dir/baseline.spef
  read_spef -min $out_dir/baseline.spef
  read_constraints $::env(SDC)

  # The worst endpoints are chosen in the switching case, so it is timed first
  set endpoints {max {} min {}}
  set figures {}
  foreach case [lreverse [dict keys $cases]] {
    lassign [dict get $cases $case] late early
    foreach spef [list $late $early] {
      if {![file exists $out_dir/$spef.spef]} {
        error "coupling: $out_dir/$spef.spef is missing"
      }
    }
    read_spef -max $out_dir/$late.spef
    read_spef -min $out_dir/$early.spef
    utl::teeStringBegin
    report_parasitic_annotation
    set annotation [utl::teeStringEnd]
    regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
    dict set figures $case unannotated $unannotated

    foreach {delay check} {max setup min hold} {
      if {![llength [dict get $endpoints $delay]]} {
        set paths [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
          -sort_by_slack]
        set pins {}
        foreach path [lrange $paths 0 9] {
          lappend pins [get_property $path endpoint]
        }
        dict set endpoints $delay $pins
      }
      set slacks {}
      foreach pin [dict get $endpoints $delay] {
        lappend slacks [path_slack $pin $delay]
      }
      dict set figures $case $check [list \
        wns [ps [sta::worst_slack_cmd $delay]] \
        tns [ps [sta::total_negative_slack_cmd $delay]] \
        violations [sta::endpoint_violation_count $delay] \
        endpoints $slacks]
      set report $out_dir/paths_${corner}_${case}_$check.txt
      report_checks -path_delay $delay -format full_clock_expanded -fields {capacitance slew} \
        -digits 1 > $report
      report_clock_skew -$check -digits 1 >> $report
    }
  }

  # Table and figures
  set lines [list "Coupling study at $corner on [file normalize $::env(IN_DB)], slack in ps" \
    [format "%-10s %10s %12s %6s %10s %12s %6s" case "setup WNS" TNS count "hold WNS" TNS count]]
  set pairs {}
  foreach case [dict keys $cases] {
    set row [list $case]
    set object {}
    foreach check {setup hold} {
      set values [dict get $figures $case $check]
      lappend row [dict get $values wns] [dict get $values tns] [dict get $values violations]
      lappend object [format {"%s": {"wns_ps": %s, "tns_ps": %s, "violations": %d}} $check \
        [dict get $values wns] [dict get $values tns] [dict get $values violations]]
    }
    lappend lines [format "%-10s %10s %12s %6s %10s %12s %6s" {*}$row]
    lappend object "\"unannotated_drivers\": [dict get $figures $case unannotated]"
    lappend pairs $case "\{[join $object {, }]\}"
  }
  foreach {delay check} {max setup min hold} {
    lappend lines "" "Worst $check endpoints of the switching case" \
      [format "%-64s %10s %10s %10s %10s" endpoint {*}[dict keys $cases]]
    set rows {}
    foreach pin [dict get $endpoints $delay] index {0 1 2 3 4 5 6 7 8 9} {
      if {$pin eq ""} {
        continue
      }
      set row [list [get_full_name $pin]]
      foreach case [dict keys $cases] {
        lappend row [lindex [dict get $figures $case $check endpoints] $index]
      }
      lappend lines [format "%-64s %10s %10s %10s %10s" {*}$row]
      set object [list "\"endpoint\": \"[json_string [lindex $row 0]]\""]
      foreach case [dict keys $cases] slack [lrange $row 1 end] {
        lappend object "\"${case}_ps\": $slack"
      }
      lappend rows "\{[join $object {, }]\}"
    }
    lappend pairs ${check}_endpoints "\[\n    [join $rows ",\n    "]\n  \]"
  }
  set out [open $out_dir/timing_$corner.txt w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
  write_json $out_dir/timing_$corner.json $pairs
}
