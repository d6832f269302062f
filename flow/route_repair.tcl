# Stage 5, second part: repair on extracted parasitics and an incremental route of what changed
source flow/lib.tcl

read_corner_libraries
read_db $build/5_route.odb
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use

# The estimates behind the global-route repair missed long detoured nets by up to 2 ns at the
# slow corner, so timing is repaired once more on the routed wires.
exec env DATABASE=$build/5_route.odb SPEF=$build/5_route.spef \
  openroad -exit -no_init -threads $::env(FLOW_THREADS) flow/extract.tcl >@ stdout
remove_fillers
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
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

# Sign-off extracts with the same rules and adds 12% of capacitance at the slow corner, and a
# changed net is only estimated here, so slew, capacitance and setup are repaired with margin.
set before [net_pins]
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 0.3 -repair_tns 100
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
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $build/reports/5_2_route_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $build/reports/5_2_antennas.txt

filler_placement $fill_cells
check_placement -verbose
finish_stage 5_2_route_repair
