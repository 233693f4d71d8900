# Parasitics of the routed block

source [file dirname [info script]]/common.tcl

read_db $::env(IN_DB)

# ASAP7 has one extraction rule set, so this SPEF serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# write_spef only logs a note when nothing was extracted, as on an unrouted database, and
# leaves an older SPEF in place
file delete -force $::env(OUT_SPEF)
write_spef $::env(OUT_SPEF)
if {![file exists $::env(OUT_SPEF)] || [file size $::env(OUT_SPEF)] == 0} {
  error "parasitics: no SPEF written, is $::env(IN_DB) routed?"
}
