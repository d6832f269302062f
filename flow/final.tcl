# Stage 6: the final database, DEF and netlist
source flow/lib.tcl

read_corner_libraries
read_db $build/5_3_eco.odb
set ::clock_tree_built 1

# The final figures are taken on the functional SDC as sign-off reads it, with scan_en held.
read_mode_sdc func
source $platform/setRC.tcl

if {![design_is_routed]} {
  error "final: the design has unrouted nets"
}
global_connect
check_supplies

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v

# Figures on extracted parasitics
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
report_stage 6_final
