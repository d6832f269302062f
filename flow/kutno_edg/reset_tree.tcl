# Reset release tree of the clk domain

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc reset_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc is_reset_buffer {master} {
  global reset_cell_kind
  set name [$master getName]
  if {![info exists reset_cell_kind($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set reset_cell_kind($name) [expr {$cell eq "" ? "" :
      [get_property $cell is_buffer] ? "buffer" : [get_property $cell is_inverter] ? "inverter" : ""}]
  }
  return $reset_cell_kind($name)
}

# The larger of the two corners' input capacitances, in pF
proc reset_pin_cap {iterm} {
  global reset_pin_caps
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists reset_pin_caps($key)]} {
    set reset_pin_caps($key) [tcl::mathfunc::max {*}[lmap pin [get_lib_pins */$key] {
      get_property $pin capacitance}]]
  }
  return $reset_pin_caps($key)
}

# Synchronizer and bypass
# The second stage reaches the tree through the test_mode bypass, which synthesis built
# from an inverter and an o21ai. The bypass ends at its first gate with more than one
# input, whose output net is the one that repair buffered.
set stage1 [$block findInst u_core_reset.reset_stage1_reg]
set stage2 [$block findInst u_core_reset.reset_stage2_reg]
set bypass {}
set root_net [[$stage2 findITerm Q] getNet]
while {![llength $bypass] || [llength [lmap iterm [[lindex $bypass end] getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? 1 : [continue]}}]] == 1} {
  set gates [lmap iterm [$root_net getITerms] {
    expr {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential] ? [$iterm getInst] : [continue]}}]
  if {[llength $gates] != 1 || [llength $bypass] > 3} {
    error "reset: no single bypass path from [reset_name $stage2]"
  }
  lappend bypass [lindex $gates 0]
  set root_net [[lindex [lmap iterm [[lindex $gates 0] getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
}
puts "reset: bypass [join [lmap inst $bypass {[$inst getMaster] getName}] { and }], root net [reset_name $root_net]"

# Sinks
# Every pin behind the root net's buffers and inverters is a sink. The tree is built of
# buffers only, so a sink behind an odd number of inverters stops the script.
set reset_sinks {}
set repair_cells {}
set queue [list [list $root_net 0]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net inversions
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [is_reset_buffer [$inst getMaster]]
    if {$kind ne ""} {
      lappend repair_cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inversions + ($kind eq "inverter")}]]
        }
      }
    } elseif {$inversions % 2} {
      error "reset: [reset_name $inst]/[[$iterm getMTerm] getName] sits behind an odd number of inverters"
    } else {
      lappend reset_sinks $iterm
    }
  }
}
set kinds {}
foreach iterm $reset_sinks {
  dict incr kinds [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
}
puts "reset: [llength $reset_sinks] sinks ([join [lmap {kind count} $kinds {list $count $kind}] {, }]), [llength $repair_cells] repair cells removed"

# Repair buffers off
foreach iterm $reset_sinks {
  $iterm disconnect
}
foreach inst $repair_cells {
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# Floorplan facts
# SRAM rows and the keep-out have no cell rows. A buffer whose site falls in an SRAM row
# goes to the strip edge beside it, and one that falls in the keep-out goes to the nearest
# end of the cell rows at its height.
set core [$block getCoreArea]
set sram_rows {}
set sram_east [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sram_rows [list [$box yMin] [$box yMax]]
    set sram_east [expr {max($sram_east, [$box xMax])}]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array unset row_segments
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_segments([$box yMin]) [list [$box xMin] [$box xMax]]
}
set site_margin [expr {20 * $dbu}]

proc reset_site {x y} {
  global sram_rows sram_east row_segments row_height site_margin core
  foreach row $sram_rows {
    lassign $row bottom top
    if {$x < $sram_east && $y > $bottom && $y < $top} {
      set below [expr {$bottom - $site_margin}]
      set above [expr {$top + $site_margin}]
      set y [expr {$y - $bottom < $top - $y && $below > [$core yMin] || $above >= [$core yMax] ? $below : $above}]
    }
  }
  set row_y [expr {[$core yMin] + int(($y - [$core yMin]) / $row_height) * $row_height}]
  set best ""
  set best_distance 1e18
  foreach segment [expr {[info exists row_segments($row_y)] ? $row_segments($row_y) : {}}] {
    lassign $segment low high
    set distance [expr {max($low - $x, 0, $x - $high)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [expr {$distance == 0 ? $x : min(max($x, $low + $site_margin), $high - $site_margin)}]
    }
  }
  if {$best eq ""} {
    error "reset: no cell row at [expr {$y / 1000.0}] um"
  }
  return [list [expr {round($best)}] [expr {round($y)}]]
}

proc reset_place {inst x y} {
  lassign [reset_site $x $y] x y
  set master [$inst getMaster]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}

# A buffer with a net of its own on its output, placed at a site
proc reset_buffer {name x y} {
  global block reset_cells
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $reset_cells 0]] $name]
  reset_place $inst $x $y
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  return $inst
}

# Sizing
# A buffer takes the smallest cell whose drive covers its load. Each unit of drive takes
# 39 fF for a 0.26 ns output transition at the slow corner, and the wire is counted as the
# star from the buffer to its loads, which errs on the large side.
set reset_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set load_per_drive 0.039
# The platform's signal wire capacitance per micron, in pF
set wire_cap 1.73072e-4

proc reset_size {inst} {
  global reset_cells load_per_drive wire_cap dbu
  lassign [[$inst findITerm X] getAvgXY] found x y
  set load 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found load_x load_y
      set load [expr {$load + [reset_pin_cap $iterm] + $wire_cap * (abs($load_x - $x) + abs($load_y - $y)) / $dbu}]
    }
  }
  set chosen [lindex $reset_cells end]
  foreach cell $reset_cells {
    regexp {_(\d+)$} $cell -> drive
    if {$load <= $drive * $load_per_drive} {
      set chosen $cell
      break
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $chosen]
  return $load
}

# Splits points {x y object} into groups of at most size by halving them across their
# longer side, each half taking its share of the groups.
proc reset_groups {points size} {
  set count [llength $points]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -real -index $axis $points]
  set cut [expr {$count * ($groups / 2) / $groups}]
  return [concat [reset_groups [lrange $points 0 [expr {$cut - 1}]] $size] \
    [reset_groups [lrange $points $cut end] $size]]
}

# Bands
# The lanes' strips lie between the SRAM rows, and no reset net crosses a row. Each strip
# and the east column get a tree of their own, found by position.
set sram_tops [lsort -integer -decreasing [lsort -unique [lmap row $sram_rows {lindex $row 0}]]]
array unset band_points
foreach iterm $reset_sinks {
  lassign [$iterm getAvgXY] found x y
  if {$x >= $sram_east} {
    set band east
  } else {
    set band strip[llength [lmap top $sram_tops {expr {$top > $y ? 1 : [continue]}}]]
  }
  lappend band_points($band) [list $x $y $iterm]
}
set bands [lsort [array names band_points]]

# Trees of the bands
# From the sinks up, each level splits the pins below into groups of eight or fewer and
# gives each group a buffer at its centre, until one buffer heads the band.
set fanout 8
array unset level_cells
foreach band $bands {
  set points $band_points($band)
  set level 0
  while {$level == 0 || [llength $points] > 1} {
    incr level
    set next {}
    set index 0
    foreach group [reset_groups $points $fanout] {
      set sum_x 0.0
      set sum_y 0.0
      foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      set buffer [reset_buffer reset_${band}_${level}_[incr index] \
        [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      set net [[$buffer findITerm X] getNet]
      foreach point $group {
        [lindex $point 2] connect $net
      }
      reset_size $buffer
      lassign [[$buffer findITerm A] getAvgXY] found x y
      lappend next [list $x $y [$buffer findITerm A]]
      lappend level_cells($level) [[$buffer getMaster] getName]
    }
    set points $next
  }
  set band_head($band) [[lindex $points 0 2] getInst]
  set band_levels($band) $level
}

# Root site
# The tree starts at the east column's west edge, at the mean height of the sinks. That is
# the point nearest their centre from which every band is reached without crossing an SRAM
# row, and the east column's clock tree still serves the synchronizer there.
set sum_y 0.0
foreach iterm $reset_sinks {
  lassign [$iterm getAvgXY] found x y
  set sum_y [expr {$sum_y + $y}]
}
lassign [reset_site [expr {$sram_east + $site_margin}] [expr {$sum_y / [llength $reset_sinks]}]] root_x root_y

# Synchronizer at the root
# Its two stages, the bypass gates and the tie cell on the first stage's input move there,
# so the bypass drives a short net. The tie cell was fixed by placement and is freed for
# the legalizer.
set moved [concat [list $stage1 $stage2] $bypass]
foreach iterm [$stage1 getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        lappend moved [$driver getInst]
      }
    }
  }
}
foreach inst $moved {
  reset_place $inst $root_x $root_y
}

# The second stage also starts a scan chain segment to a register that now lies far away.
# A buffer beside the stage takes that wire, so the stage drives the bypass alone.
set stage_net [[$stage2 findITerm Q] getNet]
set chain_loads [lmap iterm [$stage_net getITerms] {
  expr {[$iterm isInputSignal] && [$iterm getInst] ne [lindex $bypass 0] ? $iterm : [continue]}}]
if {[llength $chain_loads]} {
  set chain_buffer [reset_buffer scan_reset_sync $root_x $root_y]
  foreach iterm $chain_loads {
    $iterm disconnect
    $iterm connect [[$chain_buffer findITerm X] getNet]
  }
  [$chain_buffer findITerm A] connect $stage_net
  reset_size $chain_buffer
}

# Arms
# The root buffer feeds one arm per band, an L that runs upright in the east column first
# and then along the band. Every arm has the same number of buffers, spread evenly, so the
# east column's short arm is as deep as the lanes' long ones. Arms are built from their
# heads back, so each buffer is sized for the one after it.
set arm_step [expr {450 * $dbu}]
set longest_arm 0
foreach band $bands {
  lassign [[$band_head($band) findITerm A] getAvgXY] found x y
  set reach($band) [expr {abs($y - $root_y) + abs($x - $root_x)}]
  set longest_arm [expr {max($longest_arm, $reach($band))}]
}
set reset_arm_count [expr {max(1, int(ceil($longest_arm / double($arm_step))) - 1)}]
set root_buffer [reset_buffer reset_root $root_x $root_y]
set arm_cells {}
foreach band $bands {
  lassign [[$band_head($band) findITerm A] getAvgXY] found head_x head_y
  set rise [expr {abs($head_y - $root_y)}]
  set next [$band_head($band) findITerm A]
  for {set step $reset_arm_count} {$step >= 1} {incr step -1} {
    set along [expr {$reach($band) * $step / double($reset_arm_count + 1)}]
    if {$along <= $rise} {
      set x $root_x
      set y [expr {$root_y + ($head_y > $root_y ? $along : -$along)}]
    } else {
      set x [expr {$root_x + ($head_x > $root_x ? 1 : -1) * ($along - $rise)}]
      set y $head_y
    }
    set buffer [reset_buffer reset_arm_${band}_$step $x $y]
    $next connect [[$buffer findITerm X] getNet]
    reset_size $buffer
    lappend arm_cells [[$buffer getMaster] getName]
    set next [$buffer findITerm A]
  }
  $next connect [[$root_buffer findITerm X] getNet]
}
reset_size $root_buffer
[$root_buffer findITerm A] connect $root_net

# Release delay
# No sink may be released earlier than 1.7 ns after the synchronizer's clock at the fast
# corner, or removal keeps less than 1 ns of slack once the clock tree's skew is in. Delay
# cells go between the bypass and the root buffer until the earliest sink is that late.
set leaf_nets [lsort -unique [lmap iterm $reset_sinks {[$iterm getNet] getName}]]
set sink_pins [get_pins -of_objects [get_nets $leaf_nets] -filter "direction==input"]
proc reset_arrival {pins min_max} {
  set values [lmap pin $pins {get_property $pin arrival_${min_max}_rise}]
  return [tcl::mathfunc::$min_max {*}$values]
}

estimate_parasitics -placement
set removal_target 1.7
set delay_cells {}
while {[reset_arrival $sink_pins min] < $removal_target} {
  if {[llength $delay_cells] >= 8} {
    error "reset: eight delay cells still leave the earliest sink before $removal_target ns"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] \
    reset_delay_[expr {[llength $delay_cells] + 1}]]
  reset_place $inst $root_x $root_y
  set net [odb::dbNet_create $block [$inst getName]_net]
  set head [lindex [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  $head disconnect
  $head connect $net
  [$inst findITerm X] connect $net
  [$inst findITerm A] connect $root_net
  lappend delay_cells $inst
  estimate_parasitics -placement
}

# Slew
# Removal needs slow edges and recovery fast ones, so every pin of the tree stays below
# 0.4 ns at the slow corner. A buffer whose net is over that is moved up a size.
set slew_limit 0.4
set tree_nets [concat [list $root_net] [lmap inst $delay_cells {[$inst findITerm X] getNet}]]
foreach inst [$block getInsts] {
  if {[string match reset_* [$inst getName]] && [[$inst getMaster] getName] in $reset_cells} {
    lappend tree_nets [[$inst findITerm X] getNet]
  }
}
proc reset_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
for {set pass 1} {$pass <= 3} {incr pass} {
  set resized 0
  foreach net $tree_nets {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    set index [lsearch -exact $reset_cells [[$driver getMaster] getName]]
    if {$index >= 0 && $index < [llength $reset_cells] - 1 && [reset_worst_slew $net] > $slew_limit} {
      $driver swapMaster [[ord::get_db] findMaster [lindex $reset_cells [expr {$index + 1}]]]
      incr resized
    }
  }
  if {!$resized} {
    break
  }
  puts "reset: $resized buffers moved up a size for slew"
  estimate_parasitics -placement
}

# Figures
set cell_count 0
foreach level [lsort -integer [array names level_cells]] {
  set counts {}
  foreach cell $level_cells($level) {
    dict incr counts $cell
  }
  incr cell_count [llength $level_cells($level)]
  puts "reset: level $level above the sinks, [llength $level_cells($level)] buffers ([join [lmap {cell count} $counts {list $count $cell}] {, }])"
}
set counts {}
foreach cell $arm_cells {
  dict incr counts $cell
}
puts "reset: arms of $reset_arm_count buffers to [join $bands {, }] ([join [lmap {cell count} $counts {list $count $cell}] {, }]), root [[$root_buffer getMaster] getName] at ([format %.0f [expr {$root_x / double($dbu)}]], [format %.0f [expr {$root_y / double($dbu)}]]) um, [llength $delay_cells] delay cells"
foreach band $bands {
  puts [format "reset: %s, %d sinks, %d levels, arm %.0f um" $band [llength $band_points($band)] \
    $band_levels($band) [expr {$reach($band) / double($dbu)}]]
}
set worst_slew 0.0
set worst_fanout 0
foreach net $tree_nets {
  set worst_slew [expr {max($worst_slew, [reset_worst_slew $net])}]
  set worst_fanout [expr {max($worst_fanout, [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]])}]
}
set root_pin [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction==output"]
set earliest [reset_arrival $sink_pins min]
set latest [reset_arrival $sink_pins max]
puts [format "reset: %d cells on %d nets, fanout at most %d, worst slew %.3f ns (slow)" \
  [expr {$cell_count + [llength $arm_cells] + 1 + [llength $delay_cells]}] [llength $tree_nets] $worst_fanout $worst_slew]
puts [format "reset: release from the synchronizer's clock %.3f ns at the earliest sink (fast), %.3f ns at the latest (slow), bypass output %.3f and %.3f ns" \
  $earliest $latest [get_property $root_pin arrival_min_rise] [get_property $root_pin arrival_max_rise]]

# Checks
# Every asynchronous pin of a clk register hangs on the tree, unless it is tied off or
# belongs to the synchronizer itself.
set tree_net_names {}
foreach net $tree_nets {
  dict set tree_net_names [$net getName] 1
}
set missing {}
foreach pin [all_registers -clock clk -async_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {[$iterm getInst] in [list $stage1 $stage2]
      || ($net ne "NULL" && [dict exists $tree_net_names [$net getName]])} {
    continue
  }
  set tied 0
  if {$net ne "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {!$tied} {
    lappend missing [get_full_name $pin]
  }
}
if {[llength $missing]} {
  error "reset: [llength $missing] reset pins of the clk domain are off the tree, such as\n  [join [lrange $missing 0 9] "\n  "]"
}
if {$worst_fanout > $fanout} {
  error "reset: a tree net drives $worst_fanout pins"
}
if {$worst_slew > $slew_limit} {
  error [format "reset: slew of %.3f ns on the tree, over %.1f ns" $worst_slew $slew_limit]
}
# Recovery keeps 1 ns of slack at the slow corner while the latest sink is released within
# 5.9 ns of the clock.
set recovery_bound 5.9
if {$latest > $recovery_bound} {
  error [format "reset: the latest sink is released %.3f ns after the clock, over %.1f ns" $latest $recovery_bound]
}
