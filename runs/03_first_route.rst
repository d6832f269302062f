First routed database and the first sign-off figures
=====================================================

The committed RTL at ``STRANDS = 2`` was taken from synthesis to a routed database and a GDS with 8 threads (``make final BUILD=...`` on a build folder of its own).
Detailed routing reached zero router violations in 10 minutes and the antenna round left none.
The GDS stream stopped at first on the SRAM's bit-cell kit cells, which the kit's GDS leaves empty, and now allows them as the platform does.
``signoff run`` then judged that database group by group (``--only timing``, ``layout``, ``logic`` and ``decks``, each with its own output folder).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - clock tree
     - 59,838
     - +0.049
     - 0
     - -0.068
   * - global route
     - 61,001
     - -0.208
     - -2.48
     - -0.498
   * - final, extracted
     - 61,325
     - +0.753
     - 0
     - -0.428

The flow's own figures above time the ``func`` mode only.
Sign-off times both modes at three corners and reads::

   fail setup/func/slow_1p08V_125C: -2.9286 ns (at least 0), u_regs.table_lane[1]_reg/Q to u_regs.table_high_hold[1]_reg/D; 79 of 20724 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.17539 ns (at least 0), u_regs.table_low_hold[7]_reg/Q to g_lane[2].u_lane.table_data[7]_reg/D; 43 of 20719 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 129 pins over; worst u_regs.table_low_hold[24]_reg/Q 527.2 fF (at most 300)
   fail port_skew/func/slow_1p08V_125C/clk: 0.77652 ns (at most 0.5), g_lane[2].u_lane.u_camif.input_data[19]_reg/CLK at 4.748, mean 3.972
   fail slew/func/typ_1p20V_25C: 815.04 ps (at most 150), g_lane[2].u_lane.u_camif.cam_ready_reg/CLK; 68 of 10086 pins over

Every setup and hold miss and every slew and capacitance miss is on the table-access nets, which run from the register file in the south-east corner to all six SRAMs and back.
They are used only while a lane is off and idle, but sign-off times them as single-cycle paths, and the flow's repair did not buffer them because the flow's own report times only ``func`` with fewer corners.
The fix is in the RTL: a register stage for the table write data and address at each lane, and one for the read data at the register file, so that no table net crosses the die in one cycle.
A multicycle exception would need a proof and is not the better fix here.

The clock misses are at lane 2's camera interface, whose registers sit on a long branch of the tree in the south-west.

.. list-table:: Sign-off checks on this database
   :header-rows: 1

   * - Group
     - Passed
     - Failed
   * - timing
     - parasitics, corners, constrained, exceptions, sdc
     - slack, electrical, clocks
   * - layout
     - placement, macros, grid, routing, antenna, power (86.6 mW on the workload), ir (0.09%, 1.1 mV, fed over the TopMetal1 straps that are the block's supply pins)
     - none
   * - logic
     - size, structure, crossings, equiv and rtl (after the allowances, crossing entries and the inserted scan of the configuration were added)
     - none
   * - decks
     - not finished when this record was written
     -

The layout group's routing check found no violation, no open and no short.
On the routed database the project's slice check finds all 1,989 bit-slice registers within 5 um of their sites (100%), and the floorplan check passes its 34 rules, with 58.66% of the core less the keep-out used (57.27% of the whole core).
The site file that the slice check read came from a later rerun of the floorplan stage on the same RTL and floorplan scripts, in which only the global-routing layer adjustments of the flow settings had changed.
DRC, LVS, gate-level simulation and the scan shift simulation on the routed netlist were not finished in this run, so they are not signed off and have no figure yet.

Route repair on extracted parasitics
------------------------------------

A later run on the same RTL added the second routing stage: the routed database is extracted in a session of its own (extraction in the routing session left a wire that stopped the router, DRT-1010), timing is repaired on those parasitics with a 0.3 ns setup margin and 30% slew and 20% capacitance margins, and only the nets whose pins changed are routed again.
Global-route layer adjustments of 0.5 on Metal2 and 0.3 on Metal3 (from 0.65 and 0.5) took the overflow from 25 to 76 gcells down to 0, without which the router refused the antenna round (DRT-0352).
``signoff run --only timing`` on that database read setup -0.748 ns at the slow corner on 5 endpoints (-1.11 ns in all) and hold +0.014 ns at the fast corner, with 23 pins over the slew limit and 12 over capacitance on the table-access nets.
The remaining setup miss (``u_camif.beat_count`` to ``u_ffc.sram_enable`` in lane 2) and the clock-pin slew of 844 ps and port skew of 0.79 ns come from one leaf clock buffer of lane 2's camera interface, which the tree builder placed across the SRAM row, about 750 um from its sinks.
That database was not taken through the other sign-off groups, and the pending rows keep the figures of the first routed run.
