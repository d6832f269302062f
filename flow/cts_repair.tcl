# Stage 4, second part: timing repair on the built tree
source flow/lib.tcl

read_corner_libraries
read_db $build/4_1_cts.odb

# Port budgets follow the tree once it is built, so the SDC is read with that flag set.
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100
remove_rebuffer_chains
repair_timing -hold -hold_margin $hold_margin_ns

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
finish_stage 4_cts
