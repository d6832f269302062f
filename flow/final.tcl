# Stage 6: the final database, DEF and netlist
source flow/lib.tcl

read_corner_libraries
read_db $build/5_5_eco.odb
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

# Figures on extracted parasitics, each corner with sign-off's capacitance factor
exec env DATABASE=$build/6_final.odb SPEF_PREFIX=$build/6_final \
  openroad -exit -no_init -threads $::env(FLOW_THREADS) flow/extract.tcl >@ stdout
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}
report_stage 6_final

# Each mode as sign-off times it. A miss is printed, not raised, so that make signoff still
# runs sign-off, the own checks and the views on this layout, and fails at its end.
set worst [check_extracted_timing 6_final $build/6_final.odb $build/6_final]
set setup_ns [dict get $worst setup]
set hold_ns [dict get $worst hold]
if {$setup_ns < 0 || $hold_ns < 0} {
  puts [format "final: TIMING MISS, worst setup %.3f ns and hold %.3f ns over both modes and corners, see %s" \
    $setup_ns $hold_ns $build/reports/6_final_*.timing]
} elseif {$setup_ns < $closure_setup_ns || $hold_ns < $closure_hold_ns} {
  puts [format "final: timing met, but under the closure margins (setup %.3f ns against %.2f, hold %.3f ns against %.2f)" \
    $setup_ns $closure_setup_ns $hold_ns $closure_hold_ns]
} else {
  puts [format "final: timing met in both modes, worst setup %.3f ns and hold %.3f ns" $setup_ns $hold_ns]
}

# Slew, capacitance and fanout on the same parasitics, as sign-off counts them
set electrical [electrical_violations]
if {$electrical} {
  puts "final: ELECTRICAL MISS, $electrical slew, capacitance or fanout violations"
} else {
  puts "final: slew, capacitance and fanout within their limits"
}
