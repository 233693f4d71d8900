# Hold at FF in the switching case of the reserved-track study on the routed database, and the
# delay that each endpoint below the ECO's floor needs (make eco). OUT_LIST gets one line for
# each such endpoint, the delay in ps and the pin's name, which the buffers step reads.
#
# The switching case is make coupling-study's bound: every block net gets twice its coupling to
# the top's wires on the late side and none on the early side (flow/coupling.tcl). This session
# times it as the study does, on the routed database's extraction with a wire on every reserved
# M7 track (COUPLING_DIR: baseline, switching_late and switching_early), and lists each endpoint
# whose hold slack lies below eco_switching_hold_floor_ps with the delay that lifts it to the
# floor. The buffers step of flow/eco.tcl adds that delay at the endpoint on top of its hold
# slack at FF on the routed extraction. The threshold-voltage swaps of the first step change no
# wire, so the extraction of the routed database stays valid for its result.

source [file dirname [info script]]/common.tcl
source $flow_dir/settings/eco.tcl

set coupling_dir $::env(COUPLING_DIR)
foreach spef {baseline switching_late switching_early} {
  if {![file exists $coupling_dir/$spef.spef]} {
    error "switching_hold: $coupling_dir/$spef.spef is missing"
  }
}
read_libraries FF
read_db $::env(IN_DB)
set ::clock_tree_built 1

# The port budgets count from the mean clock arrival as the SDC finds it, which is taken from
# the baseline, as in the study
read_spef -max $coupling_dir/baseline.spef
read_spef -min $coupling_dir/baseline.spef
read_constraints $::env(SDC)
read_spef -max $coupling_dir/switching_late.spef
read_spef -min $coupling_dir/switching_early.spef
utl::teeStringBegin
report_parasitic_annotation
set annotation [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "switching_hold: no annotation count in the report"
}
# As in the study, whose tables give the same count (312 on run 21's database)
puts "switching_hold: $unannotated drivers without parasitics"

set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set lines {}
foreach end [find_timing_paths -path_delay min -slack_max $eco_switching_hold_floor_ps -group_path_count 100000 \
    -endpoint_path_count 1] {
  set pin [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  set needed [expr {$eco_switching_hold_floor_ps - $slack}]
  puts [format "switching_hold: %s hold %.1f ps, %.1f ps below the floor" $pin $slack $needed]
  lappend lines [format "%.1f %s" $needed $pin]
}
puts [format "switching_hold: worst hold %.1f ps at FF in the switching case, %d endpoints below %.1f ps" \
  $worst [llength $lines] $eco_switching_hold_floor_ps]
set channel [open $::env(OUT_LIST) w]
foreach line $lines {
  puts $channel $line
}
close $channel
