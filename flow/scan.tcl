# Scan enable and chain stitching on the database

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc connect_scan_enable {} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [scan_flops] {
    [$inst findITerm SCE] connect $enable
    incr count
  }
  puts "scan: $count flops, enables on scan_en"
}

# The clock port behind a flop, through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan: no clock driver for [$inst getName]"
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL" || ![string match sg13g2_slgcp_* [[$cell getMaster] getName]]
        && ![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      error "scan: [$inst getName] is clocked through [[$cell getMaster] getName] [$cell getName]"
    }
    set net [$input getNet]
  }
}

# Orders units by placement: the flops are split into bands of equal count from south to
# north, and each chain runs east along the south half of its band and back west along the
# north half, so that both its ends lie at the west.
proc order_chains {units count} {
  set units [lsort -real -index 2 $units]
  set size [expr {double([llength $units]) / $count}]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $units [expr {round($chain * $size)}] [expr {round(($chain + 1) * $size) - 1}]]
    set half [expr {[llength $band] / 2}]
    set outward [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set inward [lsort -real -decreasing -index 1 [lrange $band $half end]]
    set flops {}
    foreach unit [concat $outward $inward] {
      lappend flops {*}[lindex $unit 0]
    }
    lappend chains $flops
  }
  return $chains
}

proc connect_chain {flops scan_in scan_out} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm $scan_in] getNet]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The RTL ties each scan output low, and the last flop takes the port over.
  set port [$block findBTerm $scan_out]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  set iterms [$tied getITerms]
  if {[llength $iterms] == 1 && ![llength [$tied getBTerms]]} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $tied
    }
  }
}

# A flop without a reset has its RESET_B tied high.
proc has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL"} {
    return 0
  }
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# A chain's last flop drives its scan_out port, which must be known after reset in every
# mode. The first routed run's pclk chain ended on a flop of the APB crossing's held bundle,
# which has no reset, and left scan_out[8] unknown in the four-state simulation. Where the
# last flop has no reset, the nearest flop before it that has one, and is no synchronizer
# stage, moves to the end.
proc end_on_reset {flops followers firsts} {
  set last [lindex $flops end]
  if {[has_reset $last]} {
    return $flops
  }
  for {set i [expr {[llength $flops] - 2}]} {$i >= 0} {incr i -1} {
    set inst [lindex $flops $i]
    set name [$inst getName]
    if {[has_reset $inst] && ![dict exists $followers $name] && ![dict exists $firsts $name]} {
      puts "scan: [$inst getName] moves to the end of its chain, after [$last getName], which has no reset"
      return [concat [lreplace $flops $i $i] [list $inst]]
    }
  }
  error "scan: no flop with a reset to end the chain that ends on [$last getName]"
}

# Stitches the chains of each clock by placement. A synchronizer's first stage is always
# followed by its second, so no chain ends on a first stage and no other flop reads it.
proc stitch_scan_chains {domains first_stages report} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  set by_name {}
  foreach inst [scan_flops] {
    dict set by_name [$inst getName] $inst
  }
  set followers {}
  set firsts {}
  dict for {name inst} $by_name {
    foreach pattern $first_stages {
      if {[string match $pattern $name]} {
        set second [string map {stage1 stage2} $name]
        if {![dict exists $by_name $second]} {
          error "scan: no second stage $second after $name"
        }
        dict set followers $second $inst
        dict set firsts $name 1
      }
    }
  }

  set units {}
  dict for {name inst} $by_name {
    if {[dict exists $firsts $name]} {
      continue
    }
    set group [list $inst]
    if {[dict exists $followers $name]} {
      set group [list [dict get $followers $name] $inst]
    }
    lassign [$inst getLocation] x y
    dict lappend units [clock_root $inst] [list $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }

  set file [open $report w]
  set index 0
  foreach {clock count} $domains {
    if {![dict exists $units $clock]} {
      error "scan: no flop on $clock"
    }
    set flop_count 0
    foreach flops [order_chains [dict get $units $clock] $count] {
      set flops [end_on_reset $flops $followers $firsts]
      connect_chain $flops "scan_in\[$index\]" "scan_out\[$index\]"
      puts $file "chain $index $clock [llength $flops]"
      foreach inst $flops {
        puts $file "  [$inst getName]"
      }
      puts "scan: chain $index on $clock, [llength $flops] flops"
      incr flop_count [llength $flops]
      incr index
    }
    dict unset units $clock
  }
  close $file
  if {[dict size $units]} {
    error "scan: flops on clocks without chains: [dict keys $units]"
  }
}
