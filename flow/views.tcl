# Hand-off views of the final layout at one corner
source flow/lib.tcl

# One corner a session, since with several loaded a timing model takes the slow corner's
# clock-to-output at the fast one too.
set corner $::env(CORNER)
read_corner_libraries $corner
read_db $build/6_final.odb
set ::clock_tree_built 1
read_mode_sdc func

file mkdir $build/views
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
  write_sdc -no_timestamp $build/views/$design.sdc
  file copy -force $build/6_final.v $build/views/$design.v
  file copy -force $build/6_final.gds $build/views/$design.gds
}
