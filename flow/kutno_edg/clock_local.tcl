# Local buffers for far clock sinks
# On the first routed run the tree builder had hung the registers of lane 2's camera
# interface straight on a level-6 net 770 um long, with 844 ps of slew at the typical
# corner. Each register or gate that lies farther than a limit from its net's driver gets a
# buffer on the way to it, shared with the far sinks of the same net around it, up to the
# kit's fanout limit of 8. The tree's own buffers are left out, since the tree builder spaces
# them.
# The nets that a sink can hang from, from its own net up through the buffers above it.
# The walk ends at a clock gate, whose weak output must drive nothing far, and at a tap or
# port branch, whose nets are the trunk's.
proc clock_ancestors {net} {
  set found [list $net]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]
        || [regexp {^clk_(trunk|lane\d|east)} [$driver getName]]} {
      return $found
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return $found
    }
    set above ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set above [$iterm getInst]
      }
    }
    if {$above eq "" || ![string match sg13g2_buf_* [[$above getMaster] getName]]} {
      return $found
    }
    lappend found $net
  }
}

# The highest of those nets whose driver lies no farther than the given distance from a
# site and that has room for one more load
proc highest_start {net x y reach} {
  set best $net
  foreach candidate [clock_ancestors $net] {
    set loads 0
    set driver ""
    foreach iterm [$candidate getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    lassign [$driver getAvgXY] found dx dy
    if {abs($x - $dx) + abs($y - $dy) <= $reach && $loads < $::cts_leaf_fanout} {
      set best $candidate
    }
  }
  return $best
}

proc buffer_far_clock_sinks {limit_um cluster_um} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set limit [expr {round($limit_um * $dbu)}]
  set reach [expr {round($cluster_um * $dbu)}]
  set count 0
  set moved 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set far {}
    foreach iterm [$net getITerms] {
      set sink_master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] || [lsearch -exact $::cts_buffers $sink_master] >= 0} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $dx) + abs($y - $dy) > $limit} {
        lappend far [list $iterm $x $y]
      }
    }
    # Greedy groups: the farthest sink left starts a group and takes the nearest others
    # within reach.
    while {[llength $far]} {
      set far [lsort -real -decreasing -index 3 [lmap entry $far {
        lassign $entry iterm x y
        list $iterm $x $y [expr {abs($x - $dx) + abs($y - $dy)}]
      }]]
      lassign [lindex $far 0] seed sx sy
      set group {}
      set rest {}
      foreach entry [lsort -real -index 3 [lmap entry $far {
        lassign $entry iterm x y
        list $iterm $x $y [expr {abs($x - $sx) + abs($y - $sy)}]
      }]] {
        lassign $entry iterm x y distance
        if {$distance <= $reach && [llength $group] < 8} {
          lappend group [list $iterm $x $y]
        } else {
          lappend rest [list $iterm $x $y]
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      # A group hangs from the highest net above its leaf whose driver is no farther away.
      # Its chain arrives a buffer level later for every 300 um or so, and on the leaf this
      # made a register at the far end of a strip 0.9 ns late, which the balance then passed
      # on to its neighbours. Starting higher up makes the chain early instead, and padding
      # can correct that.
      set x [expr {$sum_x / double([llength $group])}]
      set y [expr {$sum_y / double([llength $group])}]
      set input_net [highest_start $net $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
      foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] found start_x start_y
        }
      }

      # The driver's wire is cut into equal pieces of at most the limit, with the group's
      # buffer at the last cut, since a small buffer cannot hold the slew over several
      # hundred microns. A group up to twice the limit away thus gets one buffer halfway.
      set distance [expr {abs($x - $start_x) + abs($y - $start_y)}]
      set pieces [expr {max(2, int(ceil($distance / double($limit))))}]
      set rise [expr {abs($y - $start_y)}]
      for {set step 1} {$step < $pieces} {incr step} {
        set along [expr {$distance * $step / double($pieces)}]
        if {$along <= $rise} {
          set buffer_x $start_x
          set buffer_y [expr {$start_y + ($y > $start_y ? $along : -$along)}]
        } else {
          set buffer_x [expr {$start_x + ($x > $start_x ? 1 : -1) * ($along - $rise)}]
          set buffer_y $y
        }
        set name clkfar_${count}_$step
        if {$step == $pieces - 1} {
          set name clkfar_$count
        }
        set buffer [place_buffer $name $buffer_x $buffer_y]
        [$buffer findITerm A] connect $input_net
        set input_net [[$buffer findITerm X] getNet]
      }
      set new_net $input_net
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $new_net
      }
      incr count
      incr moved [llength $group]
    }
  }
  puts "clock: $count local buffers for $moved sinks farther than $limit_um um from their drivers,\
    [drop_idle_clock_buffers] buffers left idle removed"
}

# Buffers that drive nothing once their sinks have moved up the tree
proc drop_idle_clock_buffers {} {
  set block [ord::get_db_block]
  set dropped 0
  set again 1
  while {$again} {
    set again 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
        continue
      }
      set iterms [$net getITerms]
      if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
        continue
      }
      set inst [[lindex $iterms 0] getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr dropped
      set again 1
    }
  }
  return $dropped
}
