# Clock trees of clk and pclk, with the SRAM clock pins on the register tree

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, balanced apart from the
# registers that feed and read them. We take their clock pins off before the tree and hang
# each on the register tree afterwards. A clock is known by its source, the port or the
# clock gate that drives the net.
proc clock_source {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    lappend sram_clock_pins [list $pin [clock_source [$pin getNet]]]
    $pin disconnect
  }
}

# Trees
# Leaves take at most eight sinks, since the kit's Liberty limits every output to a fanout
# of 8, clock nets too.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_leaf_fanout \
  -sink_clustering_max_diameter 60 -distance_between_buffers $cts_buffer_distance \
  -balance_levels -obstruction_aware -apply_ndr none -repair_clock_nets

# Each SRAM clock pin joins the nearest net of its own clock's tree that has room for one
# more sink. A net that drives flops gives the SRAM the registers' arrival, and one that
# drives buffers gives it a little earlier.
proc tree_source {net} {
  while {1} {
    set source [clock_source $net]
    set inst [[ord::get_db_block] findInst $source]
    if {$inst eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $source
    }
    set net [[$inst findITerm A] getNet]
  }
}

set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend clock_nets [list $net $iterm]
    }
  }
}

foreach entry $sram_clock_pins {
  lassign $entry pin source
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach candidate $clock_nets {
    lassign $candidate net driver
    if {[llength [$net getITerms]] > $cts_leaf_fanout || [tree_source $net] ne $source} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock: no net of the tree of $source has room for [[$pin getInst] getName]/A_CLK"
  }
  $pin connect $best
  puts [format "clock: %s/A_CLK on %s, %.0f um from its driver" \
    [[$pin getInst] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Far sinks get a local buffer (see clock_local.tcl). At 200 um the placed database of the
# first routed run went from 408 ps to 122 ps of worst clock-pin slew at the slow corner,
# with 205 buffers for 307 sinks and the same setup and hold before repair.
source flow/kutno_edg/clock_local.tcl
buffer_far_clock_sinks 200 60 sg13g2_buf_8
