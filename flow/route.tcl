# Stage 5: global route with repair, detailed route, antennas and fill
source flow/lib.tcl

read_corner_libraries
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use

# Global route
# Metal2 and Metal3 are kept a little emptier than the layers above. At 0.65 and 0.5 the
# lanes' east ends overflowed, and the detailed router then refused the antenna round's
# congested guides (DRT-0352).
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
# A gcell or two can overflow where the lanes' nets pass the SRAM rows' east end, and the
# detailed router clears those, so global routing may end with them.
global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion.rpt \
  -allow_congestion -verbose

# Repair on global-route parasitics
# Incremental global routing ran for over half an hour on the congested gcells here, so the
# repaired and legalized design is routed again from scratch instead.
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair
repair_design
repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100
remove_rebuffer_chains
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion.rpt \
  -allow_congestion -verbose

estimate_parasitics -global_routing
report_stage 5_1_grt

# Detailed route
# Antennas are repaired on the detailed routes, since on the global routes each round took
# over ten minutes of incremental routing here.
detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $build/reports/antennas.txt

# Fill without decap cells, which break the kit's rule M1.b
filler_placement $fill_cells
check_placement -verbose
finish_stage 5_route
