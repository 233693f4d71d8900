# Timing model of the routed block at one corner

source [file dirname [info script]]/common.tcl

set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)

# One corner per session. With several corners loaded, write_timing_model gives the fast
# view the slow corner's clock-to-output, which hides hold misses at the top.
read_libraries $corner
read_db $::env(IN_DB)
set ::clock_tree_built 1

# ASAP7 has one extraction rule set, so one SPEF serves every corner
read_spef $::env(SPEF)
report_parasitic_annotation

# The SDC is func.sdc without its set_driving_cell line, written by make. The driving cell
# on the clock port would add its delay to every arc of the model.
read_constraints $::env(SDC)

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name minv_$corner -cell_name minv $out_dir/minv_$corner.lib
