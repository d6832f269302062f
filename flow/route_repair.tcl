# Stage 5, second to fourth parts: repair on extracted parasitics and an incremental route of
# what changed. The second part repairs the routed database, and the ECO rounds run the same
# round again on the result before, to fix what the estimated wires of the changed nets and
# the antenna diodes left.
source flow/lib.tcl
source flow/antenna_diodes.tcl

set stage_in [expr {[info exists ::env(REPAIR_IN)] ? $::env(REPAIR_IN) : "5_route"}]
set stage_out [expr {[info exists ::env(REPAIR_OUT)] ? $::env(REPAIR_OUT) : "5_2_route_repair"}]

read_corner_libraries
read_db $build/$stage_in.odb
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use

# The estimates behind the global-route repair missed long detoured nets by up to 2 ns at the
# slow corner, so timing is repaired once more on the routed wires.
# Each corner reads the capacitance that sign-off gives it: the extraction rules are nominal,
# and sign-off takes 1.12 and 0.88 times their capacitance at the slow and fast corners. With
# nominal parasitics the first full run's repair saw +0.076 ns where sign-off read -0.171 ns,
# and left 13 pins over the slew limit and 6 over capacitance.
exec env DATABASE=$build/$stage_in.odb SPEF_PREFIX=$build/$stage_in \
  openroad -exit -no_init -threads $::env(FLOW_THREADS) flow/extract.tcl >@ stdout
check_extracted_timing ${stage_out}_before $build/$stage_in.odb $build/$stage_in
remove_fillers
# The diodes go before any parasitics or incremental routing are set up: removed after
# global_route -start_incremental, they left the antenna repair a dangling cell (a crash in
# the first run of this change). Their nets are rerouted below.
set diode_nets [lmap net [nets_over_fanout 1] {$net getName}]
remove_diodes_over_fanout "route repair"
renumber_diodes
foreach corner {slow fast} {
  read_spef -corner $corner $build/${stage_in}_$corner.spef
}
report_stage ${stage_out}_before

# Scan ports
# Stitching joins each scan input and output straight to a flop, and sign-off wants a buffer
# between every port and the logic: the first full run had 8 scan ports without one. Each
# such port gets a buffer at its pin, which legalization moves into the core.
proc buffer_scan_ports {cell stage} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set core [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match {scan_in*} $name] && ![string match {scan_out*} $name]} {
      continue
    }
    # A buffer or a hold repair's delay cell alone on the port's net is its buffer; antenna
    # diodes on the net do not count.
    set net [$bterm getNet]
    set cells {}
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {![string match sg13g2_antenna* $master_name]} {
        lappend cells $master_name
      }
    }
    if {[llength $cells] == 1 && ([string match sg13g2_buf_* [lindex $cells 0]]
                                  || [string match sg13g2_dlygate* [lindex $cells 0]])} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set buffer [odb::dbInst_create $block $master port_buffer_${stage}_$count]
    if {$buffer eq "NULL"} {
      error "route repair: no new buffer for $name"
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block port_buffer_${stage}_${count}_net]
    if {[$bterm getIoType] eq "INPUT"} {
      set loads [$net getITerms]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $new_net
      }
    } else {
      # The port keeps its net, whose name the netlist gives the port: the driver and the
      # other loads move to the new net. Moving the port instead left a net of the port's
      # name inside the netlist, which merged it with the port (a loop and two drivers).
      set others [$net getITerms]
      foreach iterm $others {
        $iterm disconnect
        $iterm connect $new_net
      }
      [$buffer findITerm A] connect $new_net
      [$buffer findITerm X] connect $net
    }
    incr count
  }
  puts "route repair: $count scan ports buffered"
}


# A net is rerouted when any of its pins is new, gone or moved.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# SRAM pins
# The first full runs left SRAM pins over their limits where a lane's logic sits on the far side
# of its SRAM row: 0.94 ns of slew on an address pin (limit 0.595 at the slow corner) and 77 fF
# on read-data pins (limit 64). repair_design judges a net at its driver, so the slew that the
# long wire adds at the SRAM pin stays. Each SRAM input over 70% of its slew limit and each
# SRAM output whose net is over 80% of its capacitance limit, on the extracted parasitics, gets
# a buffer beside the pin.
proc buffer_sram_pins {macro slew_limit_ns cap_limit_ff cell stage} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set count 0
  foreach sta_cell [get_cells -filter "ref_name == $macro"] {
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name $sta_cell]]]
    if {$inst eq "NULL"} {
      error "route repair: no instance [get_full_name $sta_cell] in the database"
    }
    foreach pin [get_pins -of_objects $sta_cell] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        if {[get_property $pin slew_max] <= 0.7 * $slew_limit_ns} {
          continue
        }
      } elseif {$direction eq "output"} {
        if {[sta::Net_capacitance $net [sta::cmd_scene] max] <= 0.8e-15 * $cap_limit_ff} {
          continue
        }
      } else {
        continue
      }
      set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
      set old_net [$iterm getNet]
      if {[llength [$old_net getBTerms]]} {
        error "route repair: [get_full_name $pin] is on a port's net"
      }
      lassign [$iterm getAvgXY] found x y
      set buffer [odb::dbInst_create $block $master sram_buffer_${stage}_$count]
      if {$buffer eq "NULL"} {
        error "route repair: no new buffer for [get_full_name $pin]"
      }
      # The pins are on the macro's south edge, so the buffer starts just below it, and
      # legalization moves it into the nearest free site.
      $buffer setLocation $x [expr {$y - [$master getHeight]}]
      $buffer setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block sram_buffer_${stage}_${count}_net]
      if {$direction eq "input"} {
        [$buffer findITerm A] connect $old_net
        [$buffer findITerm X] connect $new_net
        $iterm disconnect
        $iterm connect $new_net
      } else {
        set loads {}
        foreach other [$old_net getITerms] {
          if {$other ne $iterm} {
            lappend loads $other
          }
        }
        foreach other $loads {
          $other disconnect
          $other connect $new_net
        }
        [$buffer findITerm A] connect $old_net
        [$buffer findITerm X] connect $new_net
      }
      puts [format "route repair: buffer beside %s" [get_full_name $pin]]
      incr count
    }
  }
  puts "route repair: $count SRAM pins buffered"
}

# Sign-off extracts with the same rules and adds 12% of capacitance at the slow corner, and a
# changed net is only estimated here, so slew, capacitance and setup are repaired with margin.
set before [net_pins]
foreach name $diode_nets {
  dict unset before $name
}
global_route -start_incremental
buffer_scan_ports sg13g2_buf_2 $stage_out
# The SRAM's Liberty at the slow corner: 0.5952 ns on its inputs, 64 fF on its outputs.
buffer_sram_pins $sram 0.5952 64 sg13g2_buf_4 $stage_out

# Nets that a repair adds or changes have no extracted parasitics, and with nothing else
# loaded the resizer timed them as bare pins (EST-0027), which left a weak buffer on a
# 300 fF table net. Placement estimates are loaded under the SPEF, so such nets get a
# Steiner estimate while the rest keep their extraction. The estimate comes after the port
# and SRAM pin buffers, since the resizer stopped (EST-0104) on nets made after it.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/${stage_in}_$corner.spef
}
repair_design -slew_margin 30 -cap_margin 20
# No pin swaps on routed wires: a swap makes the net new, so the round times it on the
# placement estimate, while its route keeps its detour. In the run of the gated RTL the
# rounds swapped the inputs of one register-file read gate back and forth, each round
# read +0.3 ns on the estimate of a 193 um net that routes at 104 fF, and each extraction
# read -0.9 and -0.6 ns again.
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_pin_swap
remove_rebuffer_chains
repair_timing -hold -hold_margin $hold_margin_ns
# Hold buffers are weak and some drive long table nets: the first repair run left capacitance
# over the limit on two of them and slew over it on SRAM data pins, so the nets are mended again.
repair_design -slew_margin 30 -cap_margin 20
detailed_placement
check_placement -verbose
global_connect

set block [ord::get_db_block]
set rerouted 0
dict for {name entries} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $entries} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "route repair: $rerouted nets to reroute"
global_route -end_incremental

detailed_route -output_drc $build/reports/${stage_out}_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $build/reports/${stage_out}_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $build/reports/${stage_out}_antennas.txt

filler_placement $fill_cells
check_placement -verbose
finish_stage $stage_out
