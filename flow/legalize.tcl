# Legal placement of the global placement without repair, for the landing checks

source [file dirname [info script]]/common.tcl
source $flow_dir/settings/place.tcl

read_libraries $slow_corner
read_stage $::env(IN_DB)
read_constraints $::env(SDC)
set_parasitic_estimates

apply_padding
detailed_placement
check_placement -verbose
global_connect
set check_grid 1
source $flow_dir/check_design.tcl
write_stage $::env(OUT_DB)
