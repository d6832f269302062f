# Stage 4, first part: the clock trees
source flow/lib.tcl

read_corner_libraries
read_db $build/3_place.odb
read_constraints func
set_dont_use $dont_use
estimate_parasitics -placement

source flow/kutno_edg/reset_tree.tcl
source flow/kutno_edg/clock.tcl

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
finish_stage 4_1_cts
