# Kutno-EDG floorplan: outline, keep-out, SRAM rows, pins and bit-slice sites

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc snap_down {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# The database escapes the brackets of flattened names (g_lane\[0\].u_lane).
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Cell and SRAM area
# Scan replacement swaps every register for its scan twin (sg13g2_dfrbpq_1 for
# sg13g2_sdfrbpq_1), before or after this script, so a register is counted at its
# twin's area. Otherwise the flops would grow by a third under a finished outline.
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The die is 1.6 times as wide as it is tall, and the keep-out is a square of a fifth
# of its height at the north-east corner. Solving
#   (cell area + SRAM area) / (core area - keep-out inside the core) = 0.52
# for the die height H, with core margins mx and my, gives
#   1.56 H^2 - (1.8 mx + 3.0 my) H + 3 mx my = (cell area + SRAM area) / 0.52.
# There is no power ring, so the margins only keep cells clear of the pins.
# The RTL of the freeze (commit a13120c) gave 401 rows, a die of 2,461.44 x 1,538.46 um, and
# that outline stays fixed: later RTL changes move the starting utilization instead, which the
# floorplan check holds within a point of 52%.
set aspect 1.6
set margin_x [expr {24 * $site_width}]
set margin_y [expr {3 * $row_height}]
set row_count 401
set die_height [expr {$row_count * $row_height + 2 * $margin_y}]
set core_width [expr {round(($aspect * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$die_width - $margin_x}]
set core_uy [expr {$die_height - $margin_y}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# Tracks
# The platform's Metal2 to Metal5 tracks miss the cells' 0.48 um grid, so we use the
# site width across and a ninth of the row height upright.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Keep-out
# The square is grown to the site and row grid, so it covers at least the fifth.
set keepout_side [expr {$die_height / 5.0}]
set keepout_lx [snap_down [expr {$die_width - $keepout_side}] $core_lx $site_width]
set keepout_ly [snap_down [expr {$die_height - $keepout_side}] $core_ly $row_height]
set keepout [list $keepout_lx $keepout_ly $die_width $die_height]
create_blockage -region $keepout

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($keepout_lx * $dbu)}] [expr {round($keepout_ly * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# SRAM rows
# Lane N's two tables form one row at the top of its band, tap 0 west and tap 1 east,
# in R0 so that the pins face the lane's strip below. Lane 0's row is flush with the
# core's north edge and every row starts at the core's west edge.
set sram_width 784.48
set sram_height 191.34
set spine_width 40.0
set band_height [expr {($core_uy - $core_ly) / 3.0}]

foreach lane {0 1 2} {
  set pair {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master
        && [string match "*g_lane?$lane?*" [plain_name $inst]]} {
      lappend pair [list [plain_name $inst] $inst]
    }
  }
  if {[llength $pair] != 2} {
    error "lane $lane has [llength $pair] tables, expected 2"
  }
  lassign [lsort -dictionary -index 0 $pair] tap0 tap1
  set tap0 [lindex $tap0 1]
  set tap1 [lindex $tap1 1]

  set row_top [snap_down [expr {$core_uy - $lane * $band_height}] $core_ly $row_height]
  set row_bottom [expr {$row_top - $sram_height}]
  place_macro -macro_name [$tap0 getName] -location [list $core_lx $row_bottom] \
    -orientation R0 -exact
  place_macro -macro_name [$tap1 getName] \
    -location [list [expr {$core_lx + $sram_width + $spine_width}] $row_bottom] \
    -orientation R0 -exact
  $tap0 setPlacementStatus LOCKED
  $tap1 setPlacementStatus LOCKED
  set lane_row_bottom($lane) $row_bottom
  set lane_row_top($lane) $row_top
}

set spine_lx [expr {$core_lx + $sram_width}]
set spine_ux [expr {$spine_lx + $spine_width}]
set sram_row_ux [expr {$spine_ux + $sram_width}]

# SRAM halo
# The macro's NWell reaches its outline, and the kit's deck sees it as a well of another
# net, so a cell's NWell must stay 1.8 um (NW.b1) from it. sram_halo.py works out the
# distance from the kit's rules and the macro's and a cell's layouts.
eval [exec $::env(PYTHON_EXE) [file join [file dirname [info script]] sram_halo.py] \
  --rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json \
  --sram-gds $platform/gds/$sram_master.gds --sram-lef $platform/lef/$sram_master.lef \
  --sram $sram_master --cell-gds $platform/gds/sg13g2_stdcell.gds]
puts "floorplan: SRAM halo $sram_halo_x um east and west, $sram_halo_y um north and south"

# Lane strips
# A strip runs from the row of SRAM pins down to the next lane's SRAM row and its halo.
foreach lane {0 1 2} {
  set strip_uy($lane) $lane_row_bottom($lane)
  if {$lane < 2} {
    set strip_ly($lane) [expr {$lane_row_top([expr {$lane + 1}]) + $sram_halo_y}]
  } else {
    set strip_ly($lane) $core_ly
  }
}

# Rows
# cut_rows clears the rows under the SRAMs and their halos only, so the rows that reach
# into the keep-out are shortened to end at its west edge.
cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

set keepout_lx_dbu [expr {round($keepout_lx * $dbu)}]
set keepout_ly_dbu [expr {round($keepout_ly * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_ly_dbu || [$box xMax] <= $keepout_lx_dbu} {
    continue
  }
  set site [$row getSite]
  lassign [$row getOrigin] origin_x origin_y
  set site_count [expr {($keepout_lx_dbu - $origin_x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$site_count > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL \
      $site_count [$site getWidth]
  }
}

# One row below each SRAM row stays free of cells, so that the 350 pins along its
# south edge can be reached on Metal2 and fanned out on Metal3.
foreach lane {0 1 2} {
  set pin_channel_ly [snap_down [expr {$lane_row_bottom($lane) - $row_height}] $core_ly $row_height]
  create_blockage -region [list $core_lx $pin_channel_ly $sram_row_ux $lane_row_bottom($lane)]
}

# The spine channels carry the clock trunk and the nets that cross an SRAM row, so
# only buffers may go there.
foreach lane {0 1 2} {
  create_blockage -soft \
    -region [list $spine_lx $lane_row_bottom($lane) $spine_ux $lane_row_top($lane)]
}

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, keep-out %.2f x %.2f um (a fifth of the height is %.2f)" \
  $die_width $die_height $core_width [expr {$core_uy - $core_ly}] \
  [expr {$die_width - $keepout_lx}] [expr {$die_height - $keepout_ly}] $keepout_side]
set core_area [expr {$core_width * ($core_uy - $core_ly)}]
set keepout_core_area [expr {($core_ux - $keepout_lx) * ($core_uy - $keepout_ly)}]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, utilization %.1f%% of the core less the keep-out, %.1f%% of the whole core" \
  $cell_area $sram_area \
  [expr {100.0 * ($cell_area + $sram_area) / ($core_area - $keepout_core_area)}] \
  [expr {100.0 * ($cell_area + $sram_area) / $core_area}]]

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] slices.tcl]
source [file join [file dirname [info script]] camif.tcl]
