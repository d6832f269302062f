# Procedures of the clock stage

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# Buffers stay off the SRAM rows, where the spine channel takes no cells: one that would
# fall in a row goes to the nearer strip edge beside it.
proc place_buffer {name x y} {
  global block cts_root_buffer sram_rows
  set margin [expr {20 * [$block getDefUnits]}]
  foreach row $sram_rows {
    lassign $row bottom top
    if {$y > $bottom && $y < $top} {
      set y [expr {$y - $bottom < $top - $y ? $bottom - $margin : $top + $margin}]
    }
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] $name]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

# The driver of a clock net: its port, or the instance on its output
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

# Register and SRAM clock pins, as the timer lists them in register_pins
proc is_register {iterm} {
  global register_pins
  return [dict exists $register_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
}

# The centre of the registers under a set of clock-tree pins
proc register_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set queue $iterms
  while {[llength $queue]} {
    set queue [lassign $queue iterm]
    set inst [$iterm getInst]
    if {[is_register $iterm]} {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach below [[$output getNet] getITerms] {
          if {![$below isOutputSignal]} {
            lappend queue $below
          }
        }
      }
    }
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

# A chain of buffers from a driver to a site, spread evenly over an L-shaped path that runs
# upright first, returning the last buffer
proc build_arm {name driver from_x from_y to_x to_y count} {
  set length [expr {abs($to_y - $from_y) + abs($to_x - $from_x)}]
  set rise [expr {abs($to_y - $from_y)}]
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {$length * $step / double($count)}]
    if {$along <= $rise} {
      set x $from_x
      set y [expr {$from_y + ($to_y > $from_y ? $along : -$along)}]
    } else {
      set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * ($along - $rise)}]
      set y $to_y
    }
    set buffer [place_buffer ${name}_$step $x $y]
    [$buffer findITerm A] connect [[$driver findITerm X] getNet]
    set driver $buffer
  }
  return $driver
}

# The register clock pins that a set of ports reaches, directly or through buffers
proc port_registers {patterns} {
  set block [ord::get_db_block]
  set insts {}
  set inputs {}
  set outputs {}
  foreach port [get_ports -quiet $patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      foreach cell [get_cells -quiet -of_objects $pin] {
        lappend insts [sta::sta_to_db_inst $cell]
      }
    }
  }
  foreach port $outputs {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set driver_inputs [lmap iterm [$driver getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
      if {[llength [lmap iterm $driver_inputs {expr {[is_register $iterm] ? $iterm : [continue]}}]]
          || [llength $driver_inputs] != 1} {
        lappend insts $driver
        break
      }
      set net [[lindex $driver_inputs 0] getNet]
    }
  }
  set found {}
  foreach inst [lsort -unique $insts] {
    foreach iterm [$inst getITerms] {
      if {[is_register $iterm]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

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

# Whether a net drives buffers only, each of them the given number of buffer levels above
# the registers
proc levels_above_registers {net levels} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    # The tree builder's dummy loads drive nothing.
    set drives 0
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set drives 1
      }
    }
    if {$drives || [is_register $iterm]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    return 0
  }
  foreach iterm $loads {
    if {$levels == 0} {
      if {![is_register $iterm]} {
        return 0
      }
      continue
    }
    if {[is_register $iterm] || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
    set below [[[$iterm getInst] findITerm X] getNet]
    if {$below eq "NULL" || ![levels_above_registers $below [expr {$levels - 1}]]} {
      return 0
    }
  }
  return 1
}

# The registers under a clock-tree pin, found through buffers and clock gates
proc branch_registers {iterm} {
  set found {}
  set queue [list $iterm]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    if {[is_register $pin]} {
      lappend found $pin
      continue
    }
    foreach output [[$pin getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach below [[$output getNet] getITerms] {
          if {![$below isOutputSignal]} {
            lappend queue $below
          }
        }
      }
    }
  }
  return $found
}

proc pin_key {iterm} {
  return [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]
}

# A chain of buffers in front of one clock-tree pin, placed beside it
proc delay_chain {iterm count buffer_cell} {
  global block
  set master [[ord::get_db] findMaster $buffer_cell]
  lassign [$iterm getAvgXY] found x y
  for {set step 0} {$step < $count} {incr step} {
    set name clkpad_[incr ::clock_pad_count]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight])}]
    $buffer setPlacementStatus PLACED
    set net [$iterm getNet]
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    $iterm connect $new_net
  }
}

# Walks the tree from the leaves up. At each net that drives more than registers, every
# branch (a buffer, a gate or a register) whose registers arrive on average more than the
# tolerance before those of the latest branch gets a delay chain in front of it. The
# arrivals below a padded branch move by the padding, so one timing update serves the
# whole walk, and each net sees its branches as already padded below. A walk pads only a
# share of each gap, since a chain's delay depends on what it drives.
proc balance_tree {root_net tolerance unit share buffer_cell} {
  set arrival {}
  foreach pin [all_registers -clock_pins] {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      dict set arrival [get_full_name $pin] $value
    }
  }
  set nets {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [is_register $iterm]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }

  set added 0
  foreach net [lreverse $nets] {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {![llength [lmap iterm $loads {expr {[is_register $iterm] ? [continue] : $iterm}}]]} {
      continue
    }
    set branches {}
    foreach iterm $loads {
      set pins [lmap register [branch_registers $iterm] {
        set key [pin_key $register]
        expr {[dict exists $arrival $key] ? $key : [continue]}
      }]
      if {![llength $pins]} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}[lmap key $pins {dict get $arrival $key}]] / [llength $pins]}]
      lappend branches [list $iterm $mean $pins]
    }
    # The target is the latest branch of eight registers or more, so that one far register
    # does not pull a whole net later.
    set large [lmap branch $branches {expr {[llength [lindex $branch 2]] >= 8 ? [lindex $branch 1] : [continue]}}]
    if {![llength $large]} {
      set large [lmap branch $branches {lindex $branch 1}]
    }
    set latest [tcl::mathfunc::max {*}$large]
    foreach branch $branches {
      lassign $branch iterm mean pins
      set count [expr {int(round($share * ($latest - $mean) / $unit))}]
      if {$latest - $mean > $tolerance && $count > 0} {
        delay_chain $iterm $count $buffer_cell
        puts [format "clock: %d buffers ahead of %s, %.3f ns early against %.3f ns" $count \
          [pin_key $iterm] [expr {$latest - $mean}] $latest]
        incr added $count
        foreach key $pins {
          dict set arrival $key [expr {[dict get $arrival $key] + $count * $unit}]
        }
      }
    }
  }
  return $added
}

# Splits every clock net that drives more than the fanout limit. Its loads, sorted west to
# east, go in groups of at most the limit behind new buffers at the groups' centres.
proc split_clock_fanout {limit buffer_cell} {
  global block
  set master [[ord::get_db] findMaster $buffer_cell]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
      }
    }
    set count [llength $loads]
    if {$count <= $limit} {
      continue
    }
    set groups [expr {($count + $limit - 1) / $limit}]
    if {$groups > $limit} {
      error "clock: [$net getName] drives $count pins, too many to split once"
    }
    set size [expr {($count + $groups - 1) / $groups}]
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < $count} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 0]
        incr sum_y [lindex $load 1]
      }
      set name clkfan_[incr ::clock_fanout_count]
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {$sum_x / [llength $group] - [$master getWidth] / 2}] \
        [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block ${name}_net]
      $new_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $new_net
      }
    }
    puts "clock: [$net getName] drove $count pins, now $groups buffers"
    incr split
  }
  return $split
}

# The clock buffers below a set of nets in levels, deepest first. A clock gate passes the
# walk on without being counted.
proc clock_buffers {root_nets} {
  set found {}
  set seen {}
  set queue [lmap net $root_nets {list $net 0}]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [is_register $iterm]} {
        continue
      }
      set inst [$iterm getInst]
      set below $depth
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend found [list $inst $depth]
        set below [expr {$depth + 1}]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $below]
        }
      }
    }
  }
  set levels {}
  foreach entry $found {
    dict lappend levels [lindex $entry 1] [lindex $entry 0]
  }
  return [lmap depth [lsort -integer -decreasing [dict keys $levels]] {dict get $levels $depth}]
}

# The loads of a buffer with the slew that each may see: the sink bound at register, SRAM
# and clock gate pins, the inner bound at buffer inputs
proc load_bounds {inst sink_bound inner_bound} {
  set bounds {}
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set bound $sink_bound
    if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
      set bound $inner_bound
    }
    lappend bounds [get_pins [plain_name $load]/[[$iterm getMTerm] getName]] $bound
  }
  return $bounds
}

proc slews_within {bounds} {
  foreach {pin bound} $bounds {
    if {[get_property $pin slew_max] > $bound} {
      return 0
    }
  }
  return 1
}

# Gives each buffer the smallest of the cells, listed from small to large, under which every
# load's slew at the slow corner is within its bound. Levels go deepest first, so each buffer
# sees the input pins of the cells that it drives as they will stay. A new cell drops the
# estimated wire of its input net, so the wires are estimated again before each level. With
# grow_only a buffer never gets a smaller cell than it has.
proc size_clock_buffers {levels cells sink_bound inner_bound {grow_only 0}} {
  set db [ord::get_db]
  set changed 0
  set over {}
  foreach level $levels {
    if {![llength $level]} {
      continue
    }
    estimate_parasitics -placement
    foreach inst $level {
      set bounds [load_bounds $inst $sink_bound $inner_bound]
      set current [[$inst getMaster] getName]
      set candidates $cells
      if {$grow_only} {
        if {[slews_within $bounds]} {
          continue
        }
        set candidates [lrange $cells [expr {[lsearch -exact $cells $current] + 1}] end]
      }
      set chosen ""
      foreach cell $candidates {
        if {[[$inst getMaster] getName] ne $cell} {
          $inst swapMaster [$db findMaster $cell]
        }
        if {[slews_within $bounds]} {
          set chosen $cell
          break
        }
      }
      if {$chosen eq ""} {
        lappend over [plain_name $inst]
      }
      if {[[$inst getMaster] getName] ne $current} {
        incr changed
      }
    }
  }
  estimate_parasitics -placement
  if {[llength $over]} {
    puts "clock: [llength $over] buffers over their slew bound at the largest cell, such as [lrange $over 0 4]"
  }
  return $changed
}

# Clock buffers by cell
proc report_clock_cells {levels} {
  set counts {}
  foreach inst [concat {*}$levels] {
    dict incr counts [[$inst getMaster] getName]
  }
  puts "clock: [join [lmap cell [lsort [dict keys $counts]] {format "%s %d" $cell [dict get $counts $cell]}] {, }]"
}
