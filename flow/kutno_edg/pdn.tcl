# Power grid: Metal1 rails, TopMetal1 straps as the block's supply pins, Metal5 over the SRAMs

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizes
# We size for 1 W/mm2 in the densest logic, several times the block's average, and keep
# the block's own drop to a quarter of the 3% (9 mV of 36 mV) allowed, because the top
# level's drop adds to it. A VDD rail feeds the two rows beside it (7.56 um), so it
# carries 6.3 uA/um, and Metal1 at 0.44 um is 0.31 ohm/um. With straps of one net every
# 50.4 um the rail drops 0.6 mV midway and 2.4 mV at the end of a 50 um stub, and each
# Metal1-to-TopMetal1 stack (Via1 to Via4 at 20 ohm a cut, seven cuts under a 3 um strap)
# carries 320 uA for 4.1 mV, about 7 mV in all. Twice the pitch would give 11 mV.
set strap_width 3.0
set strap_pitch 50.4

# The rows east of the SRAM rows start at the macros' east edge, so a VDD strap is put
# just east of it and the pattern repeats from there, to keep those rail ends short.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_east [expr {max($sram_east, [[$inst getBBox] xMax])}]
  }
}
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_offset [expr {fmod($sram_east / double($dbu) + 4.0 - $core_lx, $strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The kit's SRAMs bring VDD!, VDDARRAY! and VSS! up as Metal4 columns, so Metal5 straps
# across each macro join them to the TopMetal1 straps above. A read at every clock takes
# 7 mA at most, spread over eight straps of each net.
set sram_strap_width 4.0
set sram_strap_pitch 22.0

define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -grid_over_boundary -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
