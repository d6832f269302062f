# Stage 4, first part: the clock trees
source flow/lib.tcl

read_corner_libraries
read_db $build/3_place.odb
read_constraints func
set_dont_use $dont_use
estimate_parasitics -placement

source flow/kutno_edg/reset_tree.tcl

# The reset tree moves the synchronizer's two stages and its bypass to one point at its
# root. Left stacked there, the second stage kept its clock and the first stage's clock
# pin came out of the tree builder unconnected (run of release 1.1's design), so the cells
# are legal before the clock tree is built.
set_placement_padding -global -left 1 -right 1
detailed_placement

source flow/kutno_edg/clock.tcl

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
finish_stage 4_1_cts
