Repair rounds at sign-off's capacitance, with port and SRAM pin buffers
======================================================================

The run of the full sign-off run record ended open on slack, electrical and clocks.
These runs change only the two repair rounds on the routed database and the final figures, so each started from that run's routed database (``5_route``): the stages before it have the same inputs by content, and the Makefile's content stamps left them as they were.
Both used 8 threads, as the clean run did.

What changed, each from a report of the full sign-off run record:

* The extraction writes one SPEF for each corner with sign-off's capacitance factors (1.12 at the slow corner, 0.88 at the fast one, as sign-off notes for the nominal extraction rules), and the repair rounds and the final figures read them. With nominal parasitics the clean run's repair had seen +0.076 ns where sign-off read -0.171 ns.
* Each scan port that stitching joined straight to a flop gets a buffer (sign-off's ``port_buffers`` had failed on 8 of them).
* Each SRAM input whose extracted slew is over 70% of its limit, and each SRAM output whose net is over 80% of its capacitance limit, gets a buffer beside the pin: ``repair_design`` judges a net at its driver, and the slew that a long wire adds at the SRAM pin stayed.

An intermediate run with the first two changes (commit 176d640) read setup +0.210 ns and hold +0.049 ns at sign-off, but its port buffers were wrong: where a buffer already drove a scan output, moving the port to the new net left a net of the port's name inside the netlist, which merged with the port.
Sign-off found two loops, two nets with fighting drivers and three registers whose next states differed from the synthesized netlist and the RTL, and five gate-level runs failed.
Its figures are not used; the port now keeps its net and the driver side moves (commit 8729615).

The run with all three changes, at commit 8729615:

.. list-table:: Flow stages (the flow's own figures: ``func`` only, setup at the slow corner, hold at the fast corner, sign-off's capacitance factors after routing)
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - first repair round, before (extracted) and after (estimated)
     - 61,988
     - 1,227,977
     - -2.022 / +0.042
     - -45.05 / 0
     - -0.229 / +0.050
   * - second repair round, before and after
     - 62,000
     - 1,228,126
     - -1.147 / +0.302
     - -314.76 / 0
     - +0.043 / +0.051
   * - final, extracted
     - 62,000
     - 1,228,126
     - +0.302
     - 0
     - +0.050

The first round buffered 12 scan ports and 52 SRAM pins, and the second 2 more SRAM pins.
Each round still reads about 1 ns worse at the start of the next one, for the reason given in the full sign-off run record (new nets have no parasitics while a round repairs), and the second round closes it.

Sign-off on that database (``signoff run`` with every check, 8 threads):

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - PASS
     - design, size, structure, bench, equiv, placement, crossings, antenna, coverage, parasitics, slack, corners, grid, gatesim, power (88.3 mW), constrained, exceptions, sdc, routing, macros, ir, rtl, lvs, mutants
   * - open, in the pending list
     - electrical, clocks
   * - FAIL
     - drc, after 6,557 s: the same 10 rules with the same marker counts as on the full sign-off run record's layout (M1.b 216, M2.d 2, NBL.b 2, NBL.c 15, NBL.d 141, NW.b 55, NW.b1 327, NW.d 103, NW.f 150, TV1.a 192), since the floorplan, grid and pins are the same
   * - PASS or N/A at the end
     - goals and record (19 of 19 figures within 2% of ``runs/signoff.csv``); levels and faults N/A

Worst slack from sign-off's path reports: setup +0.228 ns (``func``, slow corner) and hold +0.050 ns (fast corner); in ``shift`` setup +4.695 ns and hold +0.050 ns.
The open items, as sign-off printed them::

   fail slew/func/slow_1p08V_125C: 8 pins over; worst g_lane[2].u_lane.u_camif.beat_count[1]_reg/D 2.79 ns (at most 2.507), _161680_/Y 2.789 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire26839/X 300.6 fF (at most 300)
   fail port_skew/func/slow_1p08V_125C/clk: 0.88012 ns (at most 0.5), g_lane[2].u_lane.u_camif.cam_ready_reg/CLK at 4.964, mean 4.084; 27 of 207 port registers over

The SRAM pins no longer appear among the electrical misses.
``report_check_types -max_slew -max_capacitance -violators`` on the same database and sign-off's slow-corner SPEF lists the 8 slew pins: four nets of lane 2's camera interface, each from a gate below lane 2's SRAM row (y 257 to 275 um) to one above it (y 517 to 593 um), which no round buffered.
The logic above the row lies in lane 1's strip, so the placer split lane 2's camera interface across its SRAM row.
The capacitance miss is at an sg13g2_buf_1 that repair put on table write-data bit 42, which runs to the three lanes' table data registers; sign-off counts the antenna diode on that net as capacitance, and the flow's own check did not list it.
The port skew is unchanged, for the reason in the full sign-off run record.

The project's own checks of ``make signoff`` on the same database, run by a script with the same command lines:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan targets (``check_floorplan.py --stage placed --scan``)
     - first 33 of 34 rules: the scan rule took the chains for unstitched, since it looked for a register straight behind a scan output and these now have buffers. Once the rule looked through buffers and delay cells, all 34 passed on the same database (the bad fixture still fails every rule it lists); 59.00% of the core less the keep-out, 57.59% of the whole core
   * - bit-slice registers (``check_slices.py``)
     - 1,989 of 1,989 within 5 um of their sites (100%)
   * - scan shift simulation (``scan_shift.py``)
     - SCAN SHIFT PASS: 9 chains, 10,086 flops, 2,566 shift cycles
   * - four-state simulation of the final netlist (``four_state.py``)
     - FOURSTATE PASS: no control output unknown in 100 cycles after reset
   * - clock figures (``clock_figures.tcl``), each mode at the slow and fast corners on sign-off's parasitics
     - passed; the SDC sets no clock slew limit, so the script lists slews without judging them

.. list-table:: Clock insertion delay and skew over all registers (``func``)
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Skew (ns)
   * - ``clk``, slow
     - 9,999
     - 4.006
     - 4.288
     - 5.212
     - 1.207
   * - ``clk``, fast
     - 9,999
     - 1.726
     - 1.889
     - 2.490
     - 0.763
   * - ``pclk``, slow
     - 87
     - 0.502
     - 0.506
     - 0.510
     - 0.008

The worst slew on the tree is 898 ps at the slow corner, at the input of the local buffer of lane 2's camera interface (``clkfar_56``), at the end of the 920 um net; at register clock pins it is 202 ps at the slow corner.
The latency figure is the bench's: 39 cycles, in the ``bench`` check of the same run.

The picture below is drawn from this run's GDS by ``scripts/layout_picture.py`` (``$PYTHON_EXE scripts/layout_picture.py build/kutno_edg/6_final.gds runs/layout.png``).

.. image:: layout.png
