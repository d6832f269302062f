# Stage 5, last part: electrical and timing ECO on the routed database
source flow/lib.tcl
source flow/antenna_diodes.tcl

# The repair rounds leave a pin or two over a limit, where the antenna diodes that a round
# adds after its repair sit on a net that it has just buffered: the run of commit 9cd7cb4
# ended with one buffer driving 319.5 fF against 300. This stage repairs slew, capacitance
# and fanout on the extracted wires with the diodes, and timing only where the extracted
# slack of a mode is under the closure margins. The Makefile runs it up to three times,
# and a round whose input already meets every margin copies it unchanged.
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_4_eco"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_5_eco"}]

read_corner_libraries
read_db $build/$eco_in.odb
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use

exec env DATABASE=$build/$eco_in.odb SPEF_PREFIX=$build/$eco_in \
  openroad -exit -no_init -threads $::env(FLOW_THREADS) flow/extract.tcl >@ stdout
set worst [check_extracted_timing ${eco_out}_before $build/$eco_in.odb $build/$eco_in]
remove_fillers
# The diodes go before any parasitics or incremental routing are set up: removed after
# global_route -start_incremental, they left the antenna repair a dangling cell (a crash in
# the first run of this change). Their nets are rerouted below.
set diode_nets [lmap net [nets_over_fanout 1] {$net getName}]
remove_diodes_over_fanout eco
renumber_diodes
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/${eco_in}_$corner.spef
}
report_stage ${eco_out}_before
set electrical [electrical_violations]
set setup_short [expr {[dict get $worst setup] < $closure_setup_ns}]
set hold_short [expr {[dict get $worst hold] < $closure_hold_ns}]
puts [format "eco: %s extracted, worst setup %.3f ns, hold %.3f ns, %d electrical violations" \
  $eco_in [dict get $worst setup] [dict get $worst hold] $electrical]
if {!$electrical && !$setup_short && !$hold_short} {
  puts "eco: $eco_in meets the closure margins, copied unchanged"
  file copy -force $build/$eco_in.odb $build/$eco_out.odb
  exit
}

# Output pins whose extracted load is over a share of their capacitance limit, as a dict of
# pin name to {load limit} in fF. OpenSTA gives no pin's limit but in its check report, so
# the report of the worst pins is read; a line that does not parse stops the stage.
proc pins_near_capacitance_limit {share {count 200}} {
  set_cmd_units -capacitance fF
  utl::teeStringBegin
  report_check_types -max_capacitance -max_count $count -no_line_splits
  set text [utl::teeStringEnd]
  set_cmd_units -capacitance pF
  set pins {}
  set rows 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max capacitance" || [string match Pin* $line]
        || [string match ---* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+\s+\((MET|VIOLATED)\)$} $line \
          -> pin limit load]} {
      error "capacitance report: unparsed line: $line"
    }
    incr rows
    if {$load > $share * $limit} {
      dict set pins $pin [list $load $limit]
    }
  }
  if {!$rows} {
    error "capacitance report: no pins"
  }
  return $pins
}

# Nets whose pins are new, gone or moved are rerouted.
proc pin_sets {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][$inst getOrient][[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

set before [pin_sets]
foreach name $diode_nets {
  dict unset before $name
}
global_route -start_incremental

# Slow drivers
# A logic cell can drive a long net just under its slew limit, where repair_design's margin
# does not reach it: in the run of commit 46e8466 an sg13g2_nand3_1 in the east column drove
# 186 fF over 450 um at 2.504 ns here, and sign-off read 2.529 ns against Liberty's 2.507.
# Every other cell whose extracted output slew is over 80% of that limit gets an
# sg13g2_buf_4 beside it, which then drives the whole net.
# Loaded drivers
# A logic cell or register can also sit just under or over its capacitance limit, where
# repair_design, which rebuilds a net from its placement estimate, adds nothing: in the
# release 1.1 candidate (commit ba023ae) u_regs.table_low_hold[27]_reg drove 602.4 fF
# against 600 to the three lanes, and three rounds each reported the net repaired with no
# buffer. Every such cell whose extracted load is over 90% of its limit gets a buffer beside
# it too: an sg13g2_buf_4 (1.2 pF), or an sg13g2_buf_8 for a load over 60% of that.
# This comes before the swaps below, since insert_buffer stops (EST-0104) on cells swapped
# after the parasitics were loaded.
set slew_limit_ns 2.507
set loaded [pins_near_capacitance_limit 0.9]
set inserted 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set cell [get_cells -of_objects $pin]
  set library_cell [get_lib_cells -of_objects $cell]
  if {[get_property $library_cell is_buffer] || [get_property $library_cell is_memory]} {
    continue
  }
  set name [get_full_name $pin]
  set slew_ns [get_property $pin slew_max]
  if {[dict exists $loaded $name]} {
    lassign [dict get $loaded $name] load_ff limit_ff
    set buffer [expr {$load_ff > 0.6 * 1200 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    set reason [format "%.1f fF of %.0f" $load_ff $limit_ff]
  } elseif {$slew_ns > 0.8 * $slew_limit_ns} {
    set buffer sg13g2_buf_4
    set reason [format "%.3f ns" $slew_ns]
  } else {
    continue
  }
  set net [get_nets -of_objects $pin]
  set inst [sta::sta_to_db_inst $cell]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $buffer -net $net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_drive -net_name eco_drive_net
  puts "eco: $buffer after $name, $reason before"
  incr inserted
}
puts "eco: $inserted slow or loaded drivers buffered"

# Weak drivers
# In the run of commit 5ddddcf repair_design left two sg13g2_buf_1 over their 300 fF limit
# after the reroute and its antenna diodes (315 and 360 fF), so every buffer whose extracted
# load is over 60% of its limit is first swapped in place for the next size up. A hold
# buffer is swapped only over its limit, since a stronger one gives up some of the delay
# that it was put there for.
set buffer_limits_pf {1 0.3 2 0.6 4 1.2 8 2.4}
set swapped 0
foreach cell [get_cells -filter "ref_name =~ sg13g2_buf_*"] {
  if {![regexp {^sg13g2_buf_([0-9]+)$} [get_property $cell ref_name] -> size]
      || ![dict exists $buffer_limits_pf $size]} {
    continue
  }
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set load_pf [expr {[sta::Net_capacitance $net [sta::cmd_scene] max] * 1e12}]
  set share [expr {[string match hold* [get_full_name $cell]] ? 1.0 : 0.6}]
  if {$load_pf > $share * [dict get $buffer_limits_pf $size]} {
    replace_cell [get_full_name $cell] sg13g2_buf_[expr {2 * $size}]
    puts [format "eco: %s to sg13g2_buf_%d, %.0f fF" [get_full_name $cell] [expr {2 * $size}] [expr {$load_pf * 1000}]]
    incr swapped
  }
}
puts "eco: $swapped buffers swapped for the next size"

# The resizer stops (EST-0104) on cells swapped after the parasitics were loaded, so they
# are loaded again.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/${eco_in}_$corner.spef
}

# A buffer that this repair adds drives a net that only the placement estimate knows. In
# the run of commit 2b7d79f it put an sg13g2_buf_1 on table write-data bit 60 to lanes 0 and
# 2, whose routed load came out at 325 fF against its 300 fF limit, so new buffers are at
# least sg13g2_buf_2 (600 fF) here.
set_dont_use [concat $dont_use sg13g2_buf_1]
repair_design -slew_margin 20 -cap_margin 20

# Timing, only where a mode's extracted slack is under its margin. The setup margin covers
# the gap between the placement estimate of a changed net and its routed extraction.
if {$setup_short} {
  repair_timing -setup -setup_margin [expr {$closure_setup_ns + 0.15}] -repair_tns 100 -skip_pin_swap
  remove_rebuffer_chains
}
if {$hold_short} {
  repair_timing -hold -hold_margin [expr {$closure_hold_ns + 0.03}]
}
if {$setup_short || $hold_short} {
  repair_design -slew_margin 20 -cap_margin 20
}
detailed_placement
check_placement -verbose
global_connect

set block [ord::get_db_block]
set rerouted 0
dict for {name entries} [pin_sets] {
  if {[dict exists $before $name] && [dict get $before $name] eq $entries} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to reroute"
global_route -end_incremental

detailed_route -output_drc $build/reports/${eco_out}_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $build/reports/${eco_out}_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $build/reports/${eco_out}_antennas.txt

filler_placement $fill_cells
check_placement -verbose
finish_stage $eco_out
