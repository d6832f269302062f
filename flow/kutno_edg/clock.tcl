# Clock trees: the clk trunk up the spine with its taps, trees under the taps, and pclk

source flow/kutno_edg/clock_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, balanced apart from the
# registers that feed and read them. Their clock pins come off now and join the register
# tree at the end.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    lappend sram_clock_pins [list $pin [clock_source [$pin getNet]]]
    $pin disconnect
  }
}

# Clock gates
# Every cell below the clk port that is not a register gates the clock, and its output
# net gets a tree of its own, so the tree builder must be given it.
set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}

set clock_port_net [[$block findBTerm clk] getNet]
set gated_nets {}
set queue [list $clock_port_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [is_register $iterm]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend gated_nets [[$output getNet] getName]
        lappend queue [$output getNet]
      }
    }
  }
}

# Sink groups
# Each lane's sinks form one group by hierarchy, and everything else on clk (calibration,
# tracking, record output, register file) is the east column's.
set groups {lane0 lane1 lane2 east}
foreach group $groups {
  set sinks($group) {}
}
foreach iterm [$clock_port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[regexp {^g_lane\[(\d)\]\.} [plain_name [$iterm getInst]] -> lane]} {
    lappend sinks(lane$lane) $iterm
  } else {
    lappend sinks(east) $iterm
  }
}

# Tap sites
# A tap sits at the centre of the registers that it serves, gated ones included, so that
# the tree below it reaches all of them evenly.
foreach group $groups {
  lassign [register_centre $sinks($group)] x y count
  set tap_site($group) [list $x $y]
  puts [format "clock: %s, %d registers, centre (%.0f, %.0f) um" $group $count \
    [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Spine
# The trunk runs up the channel between the two SRAMs of each row.
set srams {}
set sram_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend srams [list [$box xMin] [$box xMax]]
    lappend sram_rows [list [$box yMin] [$box yMax]]
  }
}
set west_edge [tcl::mathfunc::min {*}[lmap sram $srams {lindex $sram 1}]]
set east_edge [tcl::mathfunc::min {*}[lmap sram $srams {
  expr {[lindex $sram 0] >= $west_edge ? [lindex $sram 0] : [continue]}}]]
set spine_x [expr {($west_edge + $east_edge) / 2}]

# The lane taps stand in the spine at the height of their registers.
foreach lane {0 1 2} {
  lset tap_site(lane$lane) 0 $spine_x
}

# Trunk
# From the clk pin the trunk climbs the spine to a hub at the mean height of the taps. Each
# tap then has an arm of its own from the hub with the same number of buffers, spread
# evenly over its length, so the four arms match and only their wire differs.
# A step of 350 um keeps the slew at the far end within the trunk's bound on the placement
# estimate, which charges 2.5 ohm/um, about four times the routed Metal4 and Metal5.
set trunk_step [expr {round(350 * $dbu)}]
set pin_y [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] yMax]
set hub_y [expr {round(([tcl::mathop::+ {*}[lmap group $groups {lindex $tap_site($group) 1}]]) / 4.0)}]

set root [place_buffer clk_trunk_0 $spine_x [expr {$pin_y + 10 * $dbu}]]
[$root findITerm A] connect $clock_port_net
set driver $root
set trunk_count [expr {max(1, int(ceil(($hub_y - $pin_y) / double($trunk_step))))}]
for {set step 1} {$step <= $trunk_count} {incr step} {
  set y [expr {$pin_y + ($hub_y - $pin_y) * $step / double($trunk_count)}]
  set buffer [place_buffer clk_trunk_$step $spine_x $y]
  [$buffer findITerm A] connect [[$driver findITerm X] getNet]
  set driver $buffer
}
set hub $driver

set longest 0
foreach group $groups {
  lassign $tap_site($group) x y
  set arm_length($group) [expr {abs($y - $hub_y) + abs($x - $spine_x)}]
  set longest [expr {max($longest, $arm_length($group))}]
}
set arm_count [expr {max(1, int(ceil($longest / double($trunk_step))))}]

set tap_nets {}
foreach group $groups {
  lassign $tap_site($group) tap_x tap_y
  set tap_buffer($group) [build_arm clk_$group $hub $spine_x $hub_y $tap_x $tap_y $arm_count]
  set tap_net [[$tap_buffer($group) findITerm X] getNet]
  foreach iterm $sinks($group) {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend tap_nets [$tap_net getName]
  puts [format "clock: %s tap at (%.0f, %.0f) um, arm %.0f um, %d sinks" $group \
    [expr {$tap_x / $dbu}] [expr {$tap_y / $dbu}] [expr {$arm_length($group) / $dbu}] \
    [llength $sinks($group)]]
}
puts [format "clock: trunk of %d buffers to the hub at %.0f um, arms of %d buffers" \
  [expr {$trunk_count + 1}] [expr {$hub_y / $dbu}] $arm_count]

# Port registers
# The registers that a camera or record-stream port reaches, directly or through buffers,
# leave the tap's tree for a branch of their own. It forks ahead of the tap buffer, runs to
# the centre of the port registers and ends in a small tree of equal-depth leaves there, so
# they arrive together and the branch as a whole is balanced against the rest below.
# The scan ports have budgets in operation too, and sign-off holds their registers to the
# same skew: in the clean run of commit 26d4977 a chain's first flip-flop, left on lane 1's
# tap tree, arrived 0.576 ns after the mean.
set port_pins {}
foreach pattern {cam0_* cam1_* cam2_* rec_* scan_in* scan_out*} {
  foreach iterm [port_registers $pattern] {
    dict set port_pins [pin_key $iterm] $iterm
  }
}
foreach group $groups {
  set tap_net [[$tap_buffer($group) findITerm X] getNet]
  set members [lmap iterm [dict values $port_pins] {
    expr {[$iterm getNet] eq $tap_net ? $iterm : [continue]}}]
  if {![llength $members]} {
    continue
  }
  lassign [register_centre $members] port_x port_y
  lassign $tap_site($group) tap_x tap_y
  set fork [[[$tap_buffer($group) findITerm A] getNet] getITerms]
  set fork_driver [[lindex [lmap iterm $fork {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
  set length [expr {abs($port_x - $tap_x) + abs($port_y - $tap_y)}]
  set count [expr {max(1, int(ceil($length / double($trunk_step))))}]
  set end [build_arm clk_${group}_ports $fork_driver $tap_x $tap_y $port_x $port_y $count]
  set port_net [[$end findITerm X] getNet]
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $port_net
  }
  lappend tap_nets [$port_net getName]
  puts [format "clock: %s port branch of %d buffers to (%.0f, %.0f) um, %d registers" $group \
    $count [expr {$port_x / $dbu}] [expr {$port_y / $dbu}] [llength $members]]
}

# Clock gates by their registers
# A clock gate is a weak cell, and where the placer left one far from its registers its
# output wire alone gave over 700 ps of slew at the slow corner. Such a gate moves to the
# centre of its registers, where the tree below it starts, and the tree above it carries
# the clock there instead. Its enable path grows by the same distance, which timing repair
# buffers.
foreach name $gated_nets {
  set net [$block findNet $name]
  set gate [[lindex [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
  lassign [$gate getLocation] gate_x gate_y
  lassign [register_centre [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]] x y
  set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
  if {$distance > 150 * $dbu} {
    $gate setLocation [expr {round($x)}] [expr {round($y)}]
    puts [format "clock: %s moved %.0f um to its registers" [plain_name $gate] [expr {$distance / $dbu}]]
  }
}

# Trees under the taps
# The tree builder starts at the tap nets, so it leaves the trunk as it is. A net behind a
# clock gate gets a tree only when it is listed too. The names go in as one string, since
# a Tcl list would brace the escaped brackets of the lane nets. Leaves take at most eight
# sinks, since the kit's Liberty limits every output to a fanout of 8, clock nets too. A
# buffer every 200 um instead of 100 took about three levels and 0.3 ns out of the trees.
set tree_nets [join [concat $tap_nets $gated_nets [[[$block findBTerm pclk] getNet] getName]]]
clock_tree_synthesis -clk_nets $tree_nets \
  -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_leaf_fanout \
  -sink_clustering_max_diameter 60 -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none -repair_clock_nets -dont_use_dummy_load

# Fanout
# The tree builder left some of its upper buffers (the pclk root, the record-stream port
# branch and the tracking unit's record clock) driving 16 buffers, over the kit's fanout
# limit of 8, which the first routed run of this structure failed at sign-off.
split_clock_fanout $cts_leaf_fanout [lindex $cts_buffers 0]

# Buffers behind the gates
# The tree builder puts the first buffer under a clock gate at the centre of the sinks that
# it serves, so the gate still drives a long wire when its registers and its queue gates lie
# apart. That buffer moves next to the gate and drives the wire itself.
foreach name $gated_nets {
  set net [$block findNet $name]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  lassign [$gate getLocation] gate_x gate_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > 50 * $dbu} {
      $inst setLocation $gate_x [expr {$gate_y + [[$gate getMaster] getHeight]}]
    }
  }
}

# Far sinks
# Some sinks still hang on a leaf several hundred microns away, such as a queue's clock
# gates and the few free registers of a lane at the strip's east end, with up to 400 ps of
# slew at the slow corner. Each sink farther than 300 um from its driver gets a buffer
# between them, shared with up to seven others, before the branches are balanced. The group
# hangs from the highest buffer above its leaf that lies no farther from it, so that it
# arrives early and padding brings it to time: hung from the leaf, the east-end registers of
# lanes 0 and 1 came 0.9 ns late, and the balance padded their neighbours after them.
source flow/kutno_edg/clock_local.tcl
buffer_far_clock_sinks 300 60

# Buffer sizes
# Every clock buffer gets the smallest cell that holds the slew of its loads at the slow
# corner, deepest first. The bounds sit below the specification's 150 ps at the sinks, since
# routed wires come out longer than the placement estimate.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_roots [list $clock_port_net [[$block findBTerm pclk] getNet]]
set resized [size_clock_buffers [clock_buffers $clock_roots] $cts_sizes $cts_sink_slew $cts_inner_slew]
puts "clock: $resized buffers resized"

# Every register shares the trunk, an arm and often a port branch, so these few buffers
# take a tighter bound. That takes about 0.1 ns per stage out of the whole tree's insertion
# delay for a few microwatts.
set shared_levels [lmap level [clock_buffers $clock_roots] {
  lmap inst $level {
    expr {[regexp {^clk_(trunk|lane\d|east)(_ports)?_\d+$} [$inst getName]] ? $inst : [continue]}
  }
}]
size_clock_buffers $shared_levels $cts_sizes $cts_sink_slew $cts_trunk_slew
report_clock_cells [clock_buffers $clock_roots]

# Branch balance
# The tree builder balances each net on its own, so a branch behind a clock gate arrives
# later than the free registers beside the gate, and the east arm earlier than the lanes.
# Early branches are padded with small buffers against their arrival at the slow corner
# with placement parasitics, one unit of delay per buffer. The first walks close most of
# each gap. Legalizing then spreads the stacked padding buffers, which slows long chains, so
# the last walk runs on the legal placement.
set padding 0
foreach share {0.6 0.9} {
  estimate_parasitics -placement
  incr padding [balance_tree $clock_port_net 0.1 $cts_pad_delay $share $cts_pad_buffer]
}
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
incr padding [balance_tree $clock_port_net 0.1 $cts_pad_delay 1.0 $cts_pad_buffer]
puts "clock: $padding padding buffers"

# SRAM clock pins
# Each SRAM clock pin joins the nearest net of its own gate's tree that lies one buffer
# level above the registers and has room for one more sink. A level of the sized tree takes
# about 0.3 ns at the slow corner, so the SRAM sees the clock that much ahead of the
# registers, which gives A_DOUT more time to reach the word register.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > $cts_leaf_fanout} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
        && [levels_above_registers $net 1]} {
      lappend clock_nets [list $net $iterm [tree_source $net]]
    }
  }
}

foreach entry $sram_clock_pins {
  lassign $entry pin source
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach candidate $clock_nets {
    lassign $candidate net driver net_source
    if {[llength [$net getITerms]] > $cts_leaf_fanout || $net_source ne $source} {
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

# Slew after padding
# Padding and the SRAM pins add load to nets that were sized without it, and legalizing
# spreads the last padding, so any buffer over its bound now takes the next larger cell.
detailed_placement
estimate_parasitics -placement
set resized [size_clock_buffers [clock_buffers $clock_roots] $cts_sizes $cts_sink_slew $cts_inner_slew 1]
puts "clock: $resized buffers enlarged"
report_clock_cells [clock_buffers $clock_roots]

# Every clock pin on a clock
# The tree builder can leave a sink unconnected without a message, as it did with the reset
# synchronizer's first stage, so the stage stops on any register or SRAM clock pin that the
# clocks reached before and that has no net now.
set unconnected {}
foreach key [dict keys $register_pins] {
  set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $key]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [file dirname $key]]
  }
  if {$inst eq "NULL" || [[$inst findITerm [file tail $key]] getNet] eq "NULL"} {
    lappend unconnected $key
  }
}
if {[llength $unconnected]} {
  error "clock: [llength $unconnected] clock pins left unconnected, such as [lrange $unconnected 0 4]"
}
puts "clock: [dict size $register_pins] register and SRAM clock pins on their clocks"
