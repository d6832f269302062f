# Pin placement, by edge and interface

proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Places pins in a line along one edge from a start point, each step apart.
# Horizontal edges take Metal2 pins on the vertical tracks (0.48 um pitch), and
# vertical edges take Metal3 pins on the horizontal tracks (0.42 um pitch).
proc place_edge_pins {names edge start step} {
  set die_width [expr {[[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set position $start
  foreach name $names {
    switch $edge {
      west  { place_pin -pin_name $name -layer Metal3 -pin_size {0.6 0.21} \
                -location [list 0.3 $position] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer Metal3 -pin_size {0.6 0.21} \
                -location [list [expr {$die_width - 0.3}] $position] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer Metal2 -pin_size {0.21 0.6} \
                -location [list $position 0.3] -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
  return $position
}

proc centred_start {count step centre pitch} {
  return [expr {round(($centre - ($count - 1) * $step / 2.0) / $pitch) * $pitch}]
}

# Cameras, west edge, each in the middle of its lane's strip
foreach lane {0 1 2} {
  set names [ports_matching $block [list "cam${lane}_*"]]
  set centre [expr {($strip_ly($lane) + $strip_uy($lane)) / 2.0}]
  place_edge_pins $names west [centred_start [llength $names] 8.4 $centre 0.42] 8.4
}

# Record stream, east edge, centred between the core's south edge and the keep-out
set names [ports_matching $block {rec_*}]
set centre [expr {($core_ly + $keepout_ly) / 2.0}]
place_edge_pins $names east [centred_start [llength $names] 4.2 $centre 0.42] 4.2

# Test pins, south edge, west half
set names [concat [ports_matching $block {test_mode scan_en}] [ports_matching $block {scan_in* scan_out*}]]
place_edge_pins $names south [expr {round(($core_lx + 100.0) / 0.48) * 0.48}] 9.6

# Core clock and reset, south edge, below the spine that the clock trunk climbs
set spine_centre [expr {round(($spine_lx + $spine_ux) / 2.0 / 0.48) * 0.48}]
place_edge_pins {clk rst_n} south $spine_centre 9.6

# APB clock, reset and bus, south edge, under the east column
set east_column_lx [expr {round(($sram_row_ux + 40.0) / 0.48) * 0.48}]
set position [place_edge_pins {pclk presetn} south $east_column_lx 9.6]
place_edge_pins [ports_matching $block {apb_*}] south [expr {$position + 9.6}] 4.8
