# Stage 6: the final database, DEF and netlist
source flow/lib.tcl

read_corner_libraries
read_db $build/5_route.odb
set ::clock_tree_built 1
read_constraints func

if {![design_is_routed]} {
  error "final: the design has unrouted nets"
}
finish_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells [concat $fill_cells] $build/6_final.v
