# Stage 5, second part: repair on extracted parasitics and an incremental route of what changed
source flow/lib.tcl

read_corner_libraries
read_db $build/5_route.odb
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use

# The estimates behind the global-route repair missed long detoured nets by up to 2 ns at the
# slow corner, so timing is repaired once more on the routed wires.
remove_fillers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_2_routed.spef
}
report_stage 5_2_before_repair

# A net is rerouted when any of its pins is new, gone or moved.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

set before [net_pins]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
check_placement -verbose
global_connect

set block [ord::get_db_block]
set rerouted 0
dict for {name entries} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $entries} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "route repair: $rerouted nets to reroute"
global_route -end_incremental

detailed_route -output_drc $build/reports/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/5_2_antennas.txt

filler_placement $fill_cells
check_placement -verbose
finish_stage 5_2_route_repair
