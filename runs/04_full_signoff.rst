First full sign-off run from a clean checkout
============================================

``make signoff THREADS=8`` ran on a clean clone of commit 72bf942 (RTL as at commit a13120c, frozen): synthesis to GDS, then ``signoff run signoff/kutno_edg.toml`` with every check, both modes and every corner, then the project's own checks on the final database.
The flow took 70 minutes to the GDS, 37 of them in the routing stage.
Against the first routed database, this run has the local buffers for far clock sinks, a second repair round on the routed database (``5_3_eco``), a repair of slew and capacitance after hold repair, and scan chains that end on a flop with a reset.

.. list-table:: Flow stages (the flow's own figures: ``func`` only, setup at the slow corner, hold at the fast corner, nominal extraction after routing)
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - synthesis, without ABC's buffers
     - 46,856
     - 830,227
     - -
     - -
     - -
   * - detailed placement
     - 55,362
     - 1,046,007
     - +0.070
     - 0
     - -0.206
   * - clock tree, repaired
     - 60,246
     - 1,202,922
     - +0.021
     - 0
     - -0.050
   * - global route, repaired
     - 61,378
     - 1,222,134
     - -0.534
     - -1.89
     - -0.417
   * - first repair round, before (extracted) and after (estimated)
     - 61,960
     - 1,227,442
     - -1.287 / +0.052
     - -15.16 / 0
     - -0.225 / +0.050
   * - second repair round, before and after
     - 62,070
     - 1,229,104
     - -0.965 / +0.076
     - -65.51 / 0
     - +0.029 / +0.051
   * - final, extracted
     - 62,070
     - 1,229,104
     - +0.074
     - 0
     - +0.047

Each repair round ends on estimated figures, and the extraction at the start of the next reads about 1 ns worse: the nets that a round adds have no parasitics while it repairs (EST-0027, wire load models), so a fanout buffer can come out as an sg13g2_buf_1 that later drives 0.3 pF.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - PASS
     - design, size, structure, equiv, bench, crossings, placement, parasitics, coverage, antenna, corners, grid, macros, constrained, exceptions, sdc, routing, power, gatesim, ir, rtl, lvs, mutants
   * - N/A
     - frozen (nothing frozen), rebuilt (no rebuilt view), lock (the clean clone has no lock folder beside it, so nothing was compared)
   * - open, in the pending list
     - slack, electrical, clocks
   * - FAIL
     - drc (10 of 13 items failed, after 6,784 s), record (``runs/signoff.csv`` had no row yet)
   * - passed or N/A at the end
     - goals; levels and faults N/A (no hardened macro, no listed fault)

The failing items, as sign-off printed them::

   fail setup/func/slow_1p08V_125C: -0.17122 ns (at least 0), rec_tready to u_rec.skid_data[26]_reg/D; 9 of 20724 endpoints miss, by 0.6616 ns in all
   fail slew/func/slow_1p08V_125C: 13 pins over; worst g_lane[2].u_lane.g_tap[1].u_ffc.u_table.u_macro/A_ADDR[6] 0.9026 ns (at most 0.5952), g_lane[2].u_lane.u_camif.beat_count[1]_reg/D 2.797 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_regs.command_data[9]_reg/Q 321 fF (at most 300), g_lane[1].u_lane.g_tap[1].u_ffc.u_table.u_macro/A_DOUT[52] 78.64 fF (at most 64)
   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_in[2], scan_in[8], scan_out[0], scan_out[1], scan_out[2] and 3 more
   fail port_skew/func/slow_1p08V_125C/clk: 0.8141 ns (at most 0.5), g_lane[2].u_lane.u_camif.cam_ready_reg/CLK at 4.917, mean 4.103; 27 of 207 port registers over

Sign-off's DRC, with the kit's deck and its extra rules, read::

   fail rule/M1.b: 216 of '5.16. M1.b: Min. Metal1 space or notch: 0.18μm.' at (1620.45, 948.83) in kutno_edg, ...
   fail rule/M2.d: 2 of 'Min. Metal2 area (µm²) = 0.144' at (1693.92, 0.30) in kutno_edg, (1689.12, 0.30) in kutno_edg
   fail rule/NBL.b: 2, NBL.c: 15, NBL.d: 141 (nBuLay spacing and PWell width), at (1620.14, 838.25), (796.11, 1369.22), (835.74, 922.32) and more
   fail rule/NW.b: 55, NW.b1: 327, NW.d: 103, NW.f: 150 (NWell spacing), at (835.96, 341.02), (796.04, 919.41), (1620.58, 849.89) and more
   fail rule/TV1.a: 192 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 µm' at (1600.12, 1020.56) in kutno_edg, ...

Reading the markers' positions in the DRC report databases: the Metal1, NWell and nBuLay markers lie at the SRAMs' east and west edges (x = 796.0, 836.0 and 1620.5 um are those edges), where the floorplan cuts the rows with no halo, so cells and their wells abut the macros; NW.b1 also has markers along lines inside and at the top of the SRAM rows of lanes 1 and 2 (y = 367, 513 and 874 um), whose cause was not traced; the TopVia1 markers lie along the top edges of those two rows (y = 514 and 1020 um), in the power grid's cuts; and the Metal2 area markers are two pin shapes at the south edge.
The likely fixes are a halo between the SRAMs and the rows beside them, the grid's vias at the macro edges, and the pin shapes' Metal2 area; they change the floorplan, so they need a new run from the floorplan stage, which was not started.

The same slew and capacitance misses appear in ``shift`` and, fewer, at the typical and fast corners.
Hold passed in both modes at every corner.
The clock-pin slew check now passes: the local buffers for far sinks (205 on the placed database of the earlier run, 187 in this one) took the 844 ps of the first routed run under the 150 ps limit at the typical corner.

The setup miss is on the record stream's ready input: the port's budget leaves 4.13 ns, the capture registers' clock arrives 0.33 ns before the mean of the port registers, at which the input delay is applied, and hold repair put two delay cells (0.65 ns each) on the port's net for its short paths.
The port skew is the tree's shape: lane 2's camera interface sits in the south-west corner, and its branch leaves the tree at a level-6 buffer that the tree builder placed at (956, 514) um, on the far side of lane 2's SRAM row; the net from there runs about 920 um to the local buffer beside the registers, and those registers arrive 0.81 ns after the mean.
The local buffers cut the slew on that branch but not its length, so the next change is a branch for the west-edge port registers that leaves the trunk nearer to them.

The project's own checks ran after ``signoff run`` in the same ``make signoff``, and each passed: the floorplan and scan target check (34 of 34 rules; 59.02% of the core less the keep-out, 57.62% of the whole core), the bit-slice check (1,989 of 1,989 registers within 5 um of their sites), the scan shift simulation (9 chains, 10,086 flops, 2,566 shift cycles), the four-state simulation of the final netlist, and the clock figures in each mode at the slow and fast corners (``clk`` at the slow corner: 3.985 to 5.163 ns over 9,999 registers, skew 1.178 ns).
``make signoff`` then failed, as it should with sign-off failing.
The scan shift simulation, run by hand on the earlier routed database of the first routed run, flushed all nine chains with no mismatch, and the four-state simulation of that run's netlist failed: the ``pclk`` chain ended on a flop of the APB crossing's held bundle, which has no reset, so ``scan_out[8]`` was unknown after reset.
Stitching now moves a flop with a reset to the end of such a chain (in this run, ``u_apb.prdata[27]`` after ``u_apb.cross_address[6]``).
