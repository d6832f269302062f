# Stage 3, second part: electrical repair, legal placement and setup repair
source flow/lib.tcl

read_corner_libraries
read_db $build/3_1_place_gp.odb
read_constraints func
set_dont_use $dont_use

estimate_parasitics -placement
repair_design

set_placement_padding -global -left 1 -right 1
join_regions location
detailed_placement
improve_placement
optimize_mirroring
estimate_parasitics -placement

# Setup repair comes after the wirelength passes, which would otherwise undo some of it.
repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100
remove_rebuffer_chains
join_regions location
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_long_paths $build/reports/3_place_paths.tsv 200

# The regions have done their work once every cell is legal in them. The tree builder
# stacks its buffers where the clock needs them, and under the regions the legalizer then
# failed to place cells (DPL-0017) or moved them by 80 um on average, so the regions go and
# later cells are legalized beside their neighbours.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
# Tie cells are placed beside the pins that they hold, most of them in the top row of a
# lane's strip under its SRAM row. With the regions gone, the tree's legalizer moved 13 of
# them a few microns into the spine and the east column (4_cts of the electrical ECO run),
# out of their lane's strip. A tie takes no part in timing, so each stays where the regions
# left it: FIRM keeps later legalizing from moving it.
set ties 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
    incr ties
  }
}
puts "place: $ties tie cells fixed in place"
finish_stage 3_place
