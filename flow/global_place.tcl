# Stage 3, first part: port buffers, global placement and scan chains
source flow/lib.tcl

read_corner_libraries
read_db $build/2_floorplan.odb
read_constraints func
set_dont_use $dont_use

# A port under case analysis is left out by buffer_ports, so test_mode gets its buffer by name.
buffer_ports
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets test_mode] \
  -buffer_name test_mode_buffer -net_name test_mode_buffered

# The timing-driven mode buffers nets on the fly, and with the placement regions it
# stopped with RSZ-2008 (wire step options empty) on nets into and across the regions, the
# reset net first. Placement is therefore driven by wirelength, and the setup repair after
# legalization does the timing.
join_regions
global_placement -density $place_density -pad_left 1 -pad_right 1

source flow/scan.tcl
stitch_scan_chains [list clk $scan_chains_clk pclk $scan_chains_pclk] $sync_first_stages \
  $build/reports/scan_chains.txt

estimate_parasitics -placement
check_constrained {*/SCE}
finish_stage 3_1_place_gp -floorplanning
