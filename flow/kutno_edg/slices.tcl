# Bit-slice sites of the lanes' correction, gradient and fit pipelines

# Units in data-flow order, west to east, with the pixels each stage holds
set slice_units {ffc 1 grad 2 fit 1}
set column_rows 60

# The widest register a site takes is sg13g2_sdfrbp_1, and placement pads every cell by a
# site on each side, so the narrowest column is two sites wider than that flop.
set register_width [expr {18.24 + 2 * $site_width}]
set slice_density 0.6
set register_pattern {^sg13g2_s?df}

proc is_register {inst pattern} {
  return [regexp $pattern [[$inst getMaster] getName]]
}

# Registers by lane, unit and stage
# Synthesis names a register after its output (g_lane[0].u_lane.g_tap[1].u_ffc.pipe_s1_gain[3]_reg).
array unset stage_bits
set stage_keys {}
foreach inst [$block getInsts] {
  if {![is_register $inst $register_pattern]} {
    continue
  }
  regsub {_reg$} [regsub {\$.*$} [plain_name $inst] ""] "" name
  if {![regexp {^(.*)[./]pipe_s([0-9]+)_([A-Za-z0-9_]+)((?:\[[0-9]+\])*)$} $name -> unit stage signal index]} {
    continue
  }
  if {![regexp {g_lane\[([0-9])\]} $unit -> lane]} {
    continue
  }
  set kind {}
  foreach {candidate pixels} $slice_units {
    if {[regexp "${candidate}\[^./\]*$" $unit]} {
      set kind $candidate
    }
  }
  if {$kind eq {}} {
    continue
  }
  set key [list $lane $kind $unit $stage]
  if {![info exists stage_bits($key)]} {
    lappend stage_keys $key
  }
  lappend stage_bits($key) [list $signal [regsub -all {[\[\]]+} $index " "] $inst]
}

# Stage logic
# Each stage's column is widened by the logic between it and the stages before it.
# Walking the stages in data-flow order, a cell is counted for the first stage whose
# D inputs reach it without passing a register.
set stage_keys [lsort -dictionary -index 2 $stage_keys]
set stage_keys [lsort -integer -index 3 $stage_keys]
set ordered_keys {}
foreach {kind pixels} $slice_units {
  foreach key $stage_keys {
    if {[lindex $key 1] eq $kind} {
      lappend ordered_keys $key
    }
  }
}

array unset counted
foreach key $ordered_keys {
  set area 0.0
  set pending {}
  foreach bit $stage_bits($key) {
    set data_pin [[lindex $bit 2] findITerm D]
    if {$data_pin ne "NULL" && [$data_pin getNet] ne "NULL"} {
      lappend pending [$data_pin getNet]
    }
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[info exists counted($inst)] || [is_register $inst $register_pattern]
        || [[$inst getMaster] isBlock]} {
      continue
    }
    set counted($inst) 1
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  set stage_logic($key) $area
}

# Sub-columns
# A stage gets one sub-column for each pixel it holds, and more when it has over
# column_rows bits. A signal longer than its share is cut in equal pieces, and the
# pieces go to the emptiest sub-column, widest first, so each signal's bits stay in
# consecutive rows.
foreach key $ordered_keys {
  set kind [lindex $key 1]
  set bit_count [llength $stage_bits($key)]
  set columns [expr {max([dict get $slice_units $kind], int(ceil($bit_count / double($column_rows))))}]
  set share [expr {int(ceil($bit_count / double($columns)))}]

  set signals {}
  foreach bit [lsort -dictionary -index 1 $stage_bits($key)] {
    dict lappend signals [lindex $bit 0] [lindex $bit 2]
  }
  set pieces {}
  dict for {signal bits} $signals {
    set piece_count [expr {int(ceil([llength $bits] / double($share)))}]
    set piece_length [expr {int(ceil([llength $bits] / double($piece_count)))}]
    for {set first 0} {$first < [llength $bits]} {incr first $piece_length} {
      lappend pieces [lrange $bits $first [expr {$first + $piece_length - 1}]]
    }
  }
  set pieces [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $pieces]

  set fill [lrepeat $columns {}]
  foreach piece $pieces {
    set emptiest 0
    for {set column 1} {$column < $columns} {incr column} {
      if {[llength [lindex $fill $column]] < [llength [lindex $fill $emptiest]]} {
        set emptiest $column
      }
    }
    lset fill $emptiest [concat [lindex $fill $emptiest] $piece]
  }
  set stage_columns($key) $fill
}

# Column pitch
# A stage's logic is spread over the full column height, whatever its bit count, since
# the placer puts it around the registers and not in their rows alone.
proc column_pitch {logic_area height register_width density site_width} {
  set logic_width [expr {$logic_area / $height / $density}]
  return [expr {ceil(($register_width + $logic_width) / $site_width) * $site_width}]
}

# Sites
# Each lane's columns start west of its spine so that the two taps' correction stages,
# interleaved stage by stage, straddle it, and run east through the gradient and fit
# stages. Bit rows start four rows under the SRAM row, below the pin channel and the
# word registers.
foreach row [$block getRows] {
  set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}

set sites_file [file join $::env(BUILD_DIR) slice_sites.tsv]
set sites [open $sites_file w]
puts $sites "# Bit-slice register sites, written by flow/kutno_edg/slices.tcl (lower-left corner, um)"
puts $sites "instance\tx\ty"

foreach lane {0 1 2} {
  set ffc_width 0.0
  set lane_keys {}
  foreach key $ordered_keys {
    if {[lindex $key 0] != $lane} {
      continue
    }
    lappend lane_keys $key
    set columns $stage_columns($key)
    set pitch [column_pitch [expr {$stage_logic($key) / [llength $columns]}] \
      [expr {$column_rows * $row_height}] $register_width $slice_density $site_width]
    set stage_pitch($key) $pitch
    puts [format "slices: lane %d %s pipe_s%d, %d bits in %d sub-columns of %.2f um, %.0f um2 of logic" \
      $lane [lindex $key 2] [lindex $key 3] [llength $stage_bits($key)] [llength $columns] $pitch \
      $stage_logic($key)]
    if {[lindex $key 1] eq "ffc"} {
      set ffc_width [expr {$ffc_width + $pitch * [llength $columns]}]
    }
  }

  set x [snap_down [expr {($spine_lx + $spine_ux - $ffc_width) / 2.0}] $core_lx $site_width]
  set x_start $x
  set top [snap_down [expr {$strip_uy($lane) - 4 * $row_height}] $core_ly $row_height]
  set column_count 0
  foreach key $lane_keys {
    foreach column $stage_columns($key) {
      set y $top
      foreach inst $column {
        set y [expr {$y - $row_height}]
        if {$y < $strip_ly($lane)} {
          error "lane $lane: stage [lindex $key 2] pipe_s[lindex $key 3] runs out of its strip"
        }
        $inst setOrient $row_orient([expr {round($y * $dbu)}])
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus LOCKED
        puts $sites [format "%s\t%.3f\t%.3f" [plain_name $inst] $x $y]
      }
      set x [expr {$x + $stage_pitch($key)}]
      incr column_count
    }
  }
  if {$x > $sram_row_ux} {
    error "lane $lane: bit slices end at x = $x um, past the SRAM row"
  }
  puts [format "slices: lane %d, %d sub-columns from x = %.2f to %.2f um" \
    $lane $column_count $x_start $x]
}
close $sites
