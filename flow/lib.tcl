# Flow library: what the OpenROAD stages share

source flow/kutno_edg/setup.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(FLOW_THREADS)

proc read_libraries {} {
  global tech_lef cell_lefs corner_libs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_corner_libraries
}

proc read_corner_libraries {{corners {}}} {
  global corner_libs
  if {![llength $corners]} {
    set corners [dict keys $corner_libs]
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Reads a mode's SDC as sign-off does and stops on any warning from it, which is how
# OpenSTA reports a name that matches nothing.
proc read_mode_sdc {mode} {
  global mode_sdc
  utl::teeStringBegin
  set failed [catch {read_sdc [dict get $mode_sdc $mode]} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "constraints: $mode: $message"
  }
  set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $text]
  if {[llength $warnings]} {
    error "constraints: $mode: [llength $warnings] warnings while reading the SDC:\n[join $warnings \n]"
  }
}

# The flow's constraints: a mode's SDC, the platform's wire RC and, in func, a free scan_en
proc read_constraints {mode} {
  global platform
  read_mode_sdc $mode
  source $platform/setRC.tcl
  scale_wire_rc
  if {$mode eq "func"} {
    free_scan_enable
  }
}

# The estimates take sign-off's capacitance factors, 1.12 at the slow corner and 0.88 at
# the fast one, as the extracted parasitics do. Without them a repair round of the gated
# RTL's run ended at +0.300 ns on the estimates of the nets it had changed and its
# extraction read -0.633 ns; with them the same round from the same database read -0.415.
proc scale_wire_rc {} {
  global platform
  set channel [open $platform/setRC.tcl]
  set lines [split [read $channel] \n]
  close $channel
  set scaled 0
  foreach {corner factor} {slow 1.12 fast 0.88} {
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
        incr scaled
      } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
        set_wire_rc -corner $corner $kind -resistance $resistance -capacitance [expr {$capacitance * $factor}]
        incr scaled
      }
    }
  }
  if {$scaled != 14} {
    error "wire RC: $scaled values scaled from $platform/setRC.tcl, not 14"
  }
}

# Sign-off holds scan_en at 0 in func and at 1 in shift, so it never times the net itself.
# The flow lets it toggle, so that one session times the scan inputs of the flops (shift's
# hold paths) beside their functional inputs, and repair_design buffers the net. The port's
# own paths are false: timed against clk they showed -0.43 ns into the clock gates' test
# enables after every extraction, and hold repair put delay cells on the net, neither of
# which sign-off sees.
proc free_scan_enable {} {
  set port [get_ports scan_en]
  unset_case_analysis $port
  set_false_path -from $port
}

# Setup at the slow corner, hold at the fast one
proc report_stage {stage} {
  global build
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set dbu [$block getDefUnits]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  set wns [sta::worst_slack -max -corner slow]
  set tns [sta::total_negative_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  set line [format "%s: cells %d, area %.0f um2, setup WNS %.3f ns, TNS %.2f ns (slow), hold WNS %.3f ns (fast)" \
    $stage $cells $area $wns $tns $hold]
  puts $line
  set file [open $build/reports/$stage.metrics w]
  puts $file $line
  close $file
}

# A macro must be placed and fixed, lie inside the core on the manufacturing grid, and
# overlap no other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend macros [list $name $box]
  }
  if {![llength $macros]} {
    lappend faults "no macro found"
  }
  if {[llength $faults]} {
    error "macros:\n  [join $faults "\n  "]"
  }
  puts "macros: [llength $macros] placed legally"
}

# Every supply pin of every instance must sit on a supply net, and each supply net must
# pass the grid check. Before legalization the check looks at fixed instances only.
proc check_supplies {args} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "supplies: [llength $faults] supply pins unconnected, such as\n  [join [lrange $faults 0 9] "\n  "]"
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      lappend nets [$net getName]
      check_power_grid -net [$net getName] {*}$args
    }
  }
  if {![llength $nets]} {
    error "supplies: the design has no supply net"
  }
  puts "supplies: [join $nets {, }] connected"
}

# Endpoints without a clocked requirement, registers without a clock and outputs without
# a delay all fail the stage. Under the flow's free scan_en the test enables of the flops
# and clock gates have no timed path, so the stages exempt them, and the check of each
# mode's own SDC covers them.
proc check_constrained {{exempt_pins {}}} {
  set faults {}
  foreach fault [sta::check_timing_cmd 0 1 0 1 1 0 0] {
    set objects [lmap object [lrange $fault 1 end] {
      set exempt 0
      foreach pattern $exempt_pins {
        if {[string match $pattern $object]} {
          set exempt 1
        }
      }
      expr {$exempt ? [continue] : $object}
    }]
    if {[llength $objects]} {
      lappend faults [list [lindex $fault 0] {*}$objects]
    }
  }
  foreach fault $faults {
    puts [lindex $fault 0]
    foreach object [lrange $fault 1 10] {
      puts "  $object"
    }
  }
  if {[llength $faults]} {
    error "constraints: [llength $faults] kinds of unconstrained logic"
  }
  puts "constraints: every endpoint constrained"
}

# New cells get their supplies, then the stage's checks, figures and database
proc finish_stage {stage args} {
  global build
  global_connect
  check_supplies {*}$args
  report_stage $stage
  write_db $build/$stage.odb
}

# The worst endpoints at the slow corner with their logic depth, for the RTL's owners
proc report_long_paths {file count} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
  set out [open $file w]
  puts $out "slack_ns\tcells\tstart\tend"
  foreach path_end $ends {
    set cells 0
    foreach point [get_property $path_end points] {
      if {[get_property [get_property $point pin] direction] eq "output"} {
        incr cells
      }
    }
    puts $out [format "%.3f\t%d\t%s\t%s" [get_property $path_end slack] $cells \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  close $out
}

# Placement regions are exclusive and cover every row, so a cell that joined none (a buffer,
# a tie cell) could not be placed. Before each legalisation in placement such a cell joins
# the region that holds it or the nearest one. Before global placement, where new port
# buffers and tie cells stand only at their pin or the core's corner, it joins the region
# that most of its neighbours are in, where a neighbour that is a macro counts with the
# region nearest to the pin.
proc region_near {groups x y} {
  set best ""
  set best_distance 1e18
  foreach group $groups {
    foreach boundary [[$group getRegion] getBoundaries] {
      set dx [expr {max([$boundary xMin] - $x, 0, $x - [$boundary xMax])}]
      set dy [expr {max([$boundary yMin] - $y, 0, $y - [$boundary yMax])}]
      if {$dx + $dy < $best_distance} {
        set best $group
        set best_distance [expr {$dx + $dy}]
      }
    }
  }
  return $best
}

proc join_regions {{by connection}} {
  set block [ord::get_db_block]
  set groups [$block getGroups]
  if {![llength $groups]} {
    return
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set neighbours {}
    if {$by eq "connection"} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 64} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {[[$other_inst getMaster] isBlock]} {
            lassign [$other getAvgXY] found x y
            lappend neighbours [[region_near $groups $x $y] getName]
          } elseif {[$other_inst getGroup] ne "NULL"} {
            lappend neighbours [[$other_inst getGroup] getName]
          }
        }
      }
    }
    set target ""
    set best_count 0
    foreach name [lsort -unique $neighbours] {
      set count [llength [lsearch -all -exact $neighbours $name]]
      if {$count > $best_count} {
        set target [$block findGroup $name]
        set best_count $count
      }
    }
    if {$target eq ""} {
      set box [$inst getBBox]
      set target [region_near $groups [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    $target addInst $inst
    incr joined
  }
  puts "regions: $joined cells joined a region"
  pull_into_regions
}

# Setup repair can string a chain of rebuffer cells, each driving only the next, within a
# few microns: after the clock tree of the gated RTL, 35 sg13g2_buf_1 in a row put 4 ns on
# the tracking unit's match path (-0.65 ns). Chains of four or more are removed after each
# setup repair.
proc remove_rebuffer_chains {{shortest 4}} {
  set block [ord::get_db_block]
  set next [dict create]
  set previous [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
      set load [[[lindex $loads 0] getInst] getName]
      dict set next $name $load
      dict set previous $load $name
    }
  }
  set removed {}
  foreach head [dict keys $next] {
    if {[dict exists $previous $head]} {
      continue
    }
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $shortest} {
      lappend removed {*}$chain
    }
  }
  # remove_buffers without names strips every buffer, so it runs only with some.
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  puts "repair: [llength $removed] rebuffer cells removed from chains of $shortest or more"
}

# A cell that repair left straddling its region's edge stopped the legalizer with DPL-0017
# on another cell nearby (two rebuffer cells at the east column's west edge in the run of
# the register clock gates), so each such cell first moves into the nearest box of its region.
proc pull_into_regions {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    foreach boundary [[$group getRegion] getBoundaries] {
      set new_x [expr {min(max($x, [$boundary xMin]), [$boundary xMax] - $width)}]
      set new_y [expr {min(max($y, [$boundary yMin]), [$boundary yMax] - $height)}]
      set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
      if {$distance < $best_distance} {
        set best [list $new_x $new_y]
        set best_distance $distance
      }
    }
    if {$best_distance > 0} {
      $inst setLocation {*}$best
      incr moved
    }
  }
  puts "regions: $moved cells moved into their regions"
}

# Each mode's slack on a routed database, timed with sign-off's SDC in a session of its own
# (a second SDC read into one session left the first one's exceptions behind). Returns the
# worst setup and hold slack over the modes and corners.
# Loads of each net over the fanout limit, antenna diodes left out
# The timer counts a diode into its net's fanout, and sign-off does not.
proc nets_over_fanout {{with_diodes 0}} {
  global antenna_cell fanout_limit
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]
          && ($with_diodes || [[[$iterm getInst] getMaster] getName] ne $antenna_cell)} {
        incr loads
      }
    }
    if {$loads > $fanout_limit} {
      lappend nets $net
    }
  }
  return $nets
}

# Antenna diodes on nets over the fanout limit
# The resizer counts a diode as a load. On a net of eight gates and two diodes it moved the
# gates behind a new buffer and left a diode, 600 um away, on the driver's side, so each
# round added one more buffer to that net: in the clean run of commit 26d4977 the third one
# drove 702 fF against 600 and sign-off failed it. These diodes are removed ahead of a
# repair, and the antenna repair after the reroute puts back what the new wires need.
proc remove_diodes_over_fanout {stage} {
  global antenna_cell
  set diodes 0
  foreach net [nets_over_fanout 1] {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $antenna_cell} {
        odb::dbInst_destroy [$iterm getInst]
        incr diodes
      }
    }
  }
  puts "$stage: $diodes antenna diodes removed from nets over the fanout limit"
}

proc electrical_violations {} {
  report_check_types -max_slew -max_capacitance -violators
  set over [nets_over_fanout]
  foreach net $over {
    puts "fanout over the limit on [$net getName]"
  }
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                + [llength $over]}]
}

proc check_extracted_timing {stage database spef_prefix} {
  global build
  set threads [expr {max(1, $::env(FLOW_THREADS) / 2)}]
  set commands {}
  foreach mode {func shift} {
    file delete $build/reports/${stage}_$mode.timing
    lappend commands "env MODE=$mode STAGE=$stage DATABASE=$database SPEF_PREFIX=$spef_prefix\
      openroad -exit -no_init -threads $threads flow/check_timing.tcl\
      > $build/logs/${stage}_$mode.timing.log 2>&1 &"
  }
  exec bash -c "[join $commands { }] wait"
  set worst [dict create setup 1e9 hold 1e9]
  foreach mode {func shift} {
    set file $build/reports/${stage}_$mode.timing
    if {![file exists $file]} {
      error "timing: no figures from $mode, see $build/logs/${stage}_$mode.timing.log"
    }
    set channel [open $file]
    set lines [lrange [split [string trim [read $channel]] \n] 1 end]
    close $channel
    if {[llength $lines] != 4} {
      error "timing: $file holds [llength $lines] figures, not 4"
    }
    foreach line $lines {
      lassign [split $line \t] line_mode corner check wns tns violators
      puts [format "%s %s: %s %s WNS %.3f ns, TNS %.3f ns, %d endpoints negative" \
        $stage $line_mode $corner $check $wns $tns $violators]
      if {$wns < [dict get $worst $check]} {
        dict set worst $check $wns
      }
    }
  }
  return $worst
}
