# Setup and hold at one corner for each case of flow/coupling_split.py

source [file dirname [info script]]/common.tcl

set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)
read_libraries $corner
read_db $::env(IN_DB)
set ::clock_tree_built 1

# Port budgets from the baseline's clock arrivals, as in flow/coupling.tcl
read_spef -max $out_dir/baseline.spef
read_spef -min $out_dir/baseline.spef
read_constraints $::env(SDC)

set cases {
  quiet {quiet quiet}
  switching {switching_late switching_early}
  clock {split_clock_late split_clock_early}
  signal {split_signal_late split_signal_early}
  clock_half {split_clock_half_late split_clock_half_early}
  clock_quarter {split_clock_quarter_late split_clock_quarter_early}
}
set lines [list "Coupling split at $corner on [file normalize $::env(IN_DB)], slack in ps" \
  [format "%-14s %10s %10s" case "setup WNS" "hold WNS"]]
set pairs {}
if {[file exists $out_dir/split_named_quiet_late.spef]} {
  lappend cases named_quiet {split_named_quiet_late split_named_quiet_early}
}
foreach {case files} $cases {
  lassign $files late early
  foreach name $files {
    if {![file exists $out_dir/$name.spef]} {
      error "coupling split: $out_dir/$name.spef is missing"
    }
  }
  read_spef -max $out_dir/$late.spef
  read_spef -min $out_dir/$early.spef
  set setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  set hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  lappend lines [format "%-14s %10s %10s" $case $setup $hold]
  lappend pairs "\"$case\": {\"setup_wns_ps\": $setup, \"hold_wns_ps\": $hold}"
  foreach {delay check} {max setup min hold} {
    report_checks -path_delay $delay -format full_clock_expanded -fields {capacitance slew} -digits 1 \
      > $out_dir/split_paths_${corner}_${case}_$check.txt
  }
}

set out [open $out_dir/split_$corner.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
set out [open $out_dir/split_$corner.json w]
puts $out "\{\n  [join $pairs ",\n  "]\n\}"
close $out
