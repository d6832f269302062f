Release 1.1 work run
====================

This run built the first layout of release 1.1's design: the register clock gates of commit 1ccc9d7, the reset tree, the sized clock trees and the closure changes of the flow.
It is a work run in the main checkout, not a clean one, and three things changed while it ran, each recorded below where it happened.
All stages ran at 8 threads with address-space randomization off.

Release 1.0's commit, run here
------------------------------

A clean run of commit 676d358 (the flow of release 1.0) here reproduced the first clean run of the release 1.0 record: 61,495 cells, 1,197,531 um^2, and a final stage that read setup +0.133 ns and hold +0.051 ns.
``signoff run --only slack,power`` on its layout passed both checks (setup +0.133 ns, hold +0.051 ns) and gave 86.18 mW on the workload, so the recovery miss of the clean run on another machine did not repeat here.
Its power by group and by unit, from ``scripts/power_report.py`` on sign-off's per-instance table, with the clock cells traced from the clock ports in the netlist (3,403 cells, the same set as by their names):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - clock tree buffers and clock gates
     - 3,403
     - 22.498
     - 11.738
     - 34.236
   * - flip-flops and latches
     - 10,086
     - 29.301
     - 2.613
     - 31.914
   * - combinational logic
     - 36,663
     - 1.742
     - 3.648
     - 5.390
   * - data buffers and delay cells
     - 9,333
     - 0.440
     - 1.533
     - 1.973
   * - macros (six SRAMs)
     - 6
     - 12.611
     - 0.036
     - 12.647
   * - leakage, all cells
     -
     -
     -
     - 0.019
   * - total
     -
     -
     -
     - 86.180

.. list-table:: By unit, flip-flops and clock gates (mW)
   :header-rows: 1

   * - Unit
     - Clock gates
     - Flip-flops
     - Macros
     - Total
   * - each lane (``g_lane[0..2].u_lane``)
     - 0.059
     - 8.63 to 8.76
     - 4.216
     - 12.91 to 13.04
   * - register file (``u_regs``)
     - 0.011
     - 4.051
     -
     - 4.063
   * - tracking (``u_track``)
     - 0.007
     - 0.793
     -
     - 0.801
   * - record output (``u_rec``)
     - 0.007
     - 0.656
     -
     - 0.663
   * - APB, calibration and synchronizers
     - 0.002
     - 0.348
     -
     - 0.350
   * - no unit (clock tree, and all logic, whose cells lose their names in synthesis)
     - 34.030 (buffers)
     -
     -
     - 41.404

In a lane, the flip-flops of the fit draw 1.32 mW, the correction's 2.28 to 2.33 mW (both taps), the gradient's 2.16 to 2.20 mW and the peak stage's 1.65 to 1.69 mW.

Placement
---------

Global placement and placement of the gated RTL first stopped with DPL-0017 on a cell of the east column that sat inside its region with 39% of the sites around it used.
Two rebuffer cells of the setup repair straddled the west edge of the east column's region, and with them moved into their regions the same legalization passed with a largest displacement of 32.8 um.
Cells that repair leaves across a region's edge are now moved into it before each legalization (commit b00fb00), 460 of them after the placement stage's electrical repair.
The stage's setup repair ends at -0.354 ns on the tracking unit's match path (46 cells from ``pair_camera`` to ``match_near``), -0.428 ns after a chain of 17 rebuffer cells is removed (below).

Clock and reset trees
---------------------

The clock stage with the sized trees first gave 1.177 ns of skew at the slow corner (3.791 to 4.968 ns).
The late registers sat at the east end of lanes 0 and 1 and hung on a chain of four buf_4 from a leaf 1,300 um away, and the balance padded their neighbours to them.
A far group now hangs from the highest buffer above its leaf (commit 855387f), and the same placed database gave 2.963 to 3.366 ns.
After the stage, setup repair had strung 35 sg13g2_buf_1 rebuffer cells in a row within 20 um on the tracking unit's match path, -0.646 ns; removing the 52 chained cells took the database to -0.017 ns, so chains of four or more are now removed after each setup repair (commit b412f58).

The run's clock stage then gave, with placement parasitics (``4_cts``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - ``clk`` registers
     - 2.963 to 3.373 ns, skew 0.411 ns
     - 1.304 to 1.537 ns, skew 0.232 ns
   * - worst port register off the clock's mean
     - 0.118 ns (scan), 0.087 ns (camera 0), 0.073 ns (record stream)
     - 0.092 ns (scan), 0.068 ns (camera 0)
   * - worst slew at a register, gate output and buffer input
     - 120.6, 128.1 and 132.0 ps
     - 59.3, 60.0 and 106.0 ps
   * - clock buffers
     - 2,754, 16.5 mW at full activity (typical)
     -

The reset tree took 9,986 ``RESET_B`` pins and replaced 1,821 repair buffers with 1,447 cells, four levels under each band head, an arm of two buffers to each band and four delay cells after the bypass, with a worst slew of 0.325 ns at the slow corner.
With placement parasitics after the clock tree the worst recovery slack is 2.12 ns at the slow corner.

Routing and closure
-------------------

Two runs of the route stage from the run's ``4_cts`` database wrote the same ``5_route`` database (39b124902d30), as with release 1.0's flow in the repeatable-runs record.

Each repair round ends on its own figures, and the next stage extracts its database and times both modes with sign-off's SDC:

.. list-table::
   :header-rows: 1

   * - Round
     - End, own figures (ns)
     - Next extraction, ``func`` setup at the slow corner (ns)
     - Endpoints negative
   * - ``5_route``
     - -0.269
     - -1.194
     - 92
   * - ``5_2_route_repair``
     - +0.294
     - -0.910
     - 12
   * - ``5_3_eco``
     - +0.301
     - -0.633
     - 2
   * - ``5_4_eco``, no pin swaps, scaled estimates
     - +0.217
     - +0.123
     - 0

The worst endpoint after rounds 2 and 3 was ``u_regs.cross_read_data[4]_reg/D``.
Its path ends in two sg13g2_a22oi_1 cells, the first of which drives net ``_074750_``: 193 um between its two pins and 104 fF as routed, a 1.12 ns stage at the slow corner.
The rounds swapped that gate's inputs, B1 after the route, B2 after round 2 and B1 again after round 3, so the net was new in each round and timed on its placement estimate.
Here the run was stopped after round 3, pin swaps were taken out of the extracted rounds and the estimates given sign-off's capacitance factors (commit 3a1c4fb), and round 4, the ECO rounds and the final stage were run from the round-3 database by hand, outside ``make``.
Round 3 run again from the same round-2 database with the scaled estimates alone read -0.415 ns at its extraction, against -0.633 ns.
Round 4 ended at +0.217 ns, and its extraction read +0.123 ns with 4 items over Liberty's fanout limit of 8 in the flow's own count (1 left after the second ECO round).
Each of the four nets drives six or seven cells and three or four antenna diodes, and sign-off counts diodes as capacitance and not as fanout, so its electrical check passed on the same layout.
The ECO rounds, which also count the diodes, therefore never saw every margin met and ran all three times: the first buffered one slow driver and swapped 48 buffers for the next size, the second swapped 4 and the third 1, and their inputs read +0.128 and +0.124 ns.
The final stage read setup +0.125 ns and hold +0.051 ns in both modes, and printed that timing was met.

Sign-off then found ``u_core_reset.reset_stage1_reg/CLK`` undriven (structure), the workload on the final netlist never left reset (``camN_ready`` low, so gate-level simulation, power and IR failed), and the floorplan check and the scan shift simulation of the project failed chain 0.
The clock stage had left that pin unconnected: the reset tree had moved the synchronizer's stages to its root, and the pin had a net after the reset tree and none after the tree builder.
An ECO on the ECO rounds' database joined the pin to the leaf net of the second stage (4 loads), rerouted it, and the final stage was run again with the same figures.
The flow now legalizes the cells between the reset tree and the clock tree and stops the clock stage on any clock pin left without a net (commit bfa2c43); the check fails on this run's clock-stage database and passes on release 1.0's (10,092 pins), and the clock stage run again from this run's placed database with that commit reported all 10,114 clock pins on their clocks.

Sign-off and own checks
-----------------------

``signoff run`` with every group but DRC on the final layout (DRC was not run):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
         note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   FAIL  goals        4 of 5 items passed
         fail pending/power_mw: nothing fails under the pending row kutno_edg:goals:power_mw: remove the row
   FAIL  record       16 of 18 items passed
         fail cell_area_um2: 1.1169e+06, recorded as 1.1975e+06 (within 2.39e+04)
         fail power_mw: 52.049, recorded as 86.173 (within 1.72)
   SIGNOFF FAIL kutno_edg (not signed off): 27 passed; failed: goals, record; not applicable: frozen, rebuilt, levels, faults; not run: drc

The power goal is met, 52.05 mW against 65, so its pending row was removed.
The record holds release 1.0's figures and fails until it is renewed for release 1.1.
The own checks of ``make signoff`` were run by hand on the layout and all passed: the floorplan check with the lane rule (2,650, 2,650 and 2,653 lane cells in their strips) and the scan target (8 and 1 chains), the bit-slice sites (1,989 of 1,989), the slice exceptions in both modes, the scan shift simulation (10,108 flip-flops on 9 chains), the four-state simulation, the clock figures in both modes at both corners, the views with the pin order, and the view comparison.
``make`` itself was not used for them, because the run's flow files had changed under it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0's commit, run here
     - Release 1.1 work run
   * - setup, hold (sign-off)
     - +0.133 ns, +0.051 ns
     - +0.125 ns, +0.051 ns
   * - power on the workload
     - 86.18 mW
     - 52.05 mW
   * - cells, cell area
     - 61,495, 1,197,531 um^2
     - 60,882, 1,116,854 um^2
   * - ``clk`` at the registers, slow corner (clock figures)
     - not measured here (release 1.0: 2.374 to 2.907 ns)
     - 3.005 to 3.654 ns, skew 0.649 ns
   * - ``clk`` at the registers, fast corner
     - not measured here (release 1.0: 1.051 to 1.252 ns)
     - 1.193 to 1.407 ns, skew 0.214 ns
   * - worst port register off its mean, slow and fast
     - not measured here (release 1.0: 0.254 ns)
     - 0.125 ns and 0.051 ns
   * - worst clock-pin slew at the slow corner
     - not measured here
     - 169.9 ps (``g_lane[0].u_lane.table_window[0]_reg``), 5 pins over 150 ps
   * - recovery and removal from ``u_core_reset``, slow corner
     - -0.072 ns on the other machine's layout
     - +2.106 ns and +4.110 ns
   * - recovery and removal from ``u_core_reset``, fast corner
     - not measured
     - +5.659 ns and +1.638 ns

Power by group, from ``scripts/power_report.py`` on sign-off's table (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0's commit
     - Work run
   * - clock tree buffers and clock gates
     - 34.236 (3,403 cells)
     - 10.046 (2,893 cells)
   * - flip-flops
     - 31.914
     - 22.096
   * - combinational logic
     - 5.390
     - 5.377
   * - data buffers and delay cells
     - 1.973
     - 1.867
   * - macros
     - 12.647
     - 12.646
   * - leakage
     - 0.019
     - 0.017
   * - total
     - 86.180
     - 52.049

By unit, the flip-flops of a lane fell from 8.69 to 6.93 mW on average, the register file's from 4.06 to 0.26 mW, the tracking unit's from 0.80 to 0.11 mW, and the clock tree outside the units from 34.03 to 9.79 mW.
The plan's estimates were about 14 mW for the sized tree on the workload and 16 mW less for the gates, with an overlap between them; the measured saving is 24.2 mW on the clock cells and 9.8 mW on the flip-flops.

What failed or stayed unchecked
-------------------------------

- DRC was not run on this layout, neither the kit's main rules nor the extra ones.
- The clock's skew at the slow corner is 0.649 ns on extracted wires against the aim of 0.5 ns (0.411 ns on the placement estimate), and its insertion delay 3.0 to 3.7 ns against about 3 ns.
- Five clock pins exceed 150 ps of slew at the slow corner (the worst 169.9 ps), which the plan sets as its own bound; sign-off's 150 ps at the typical corner passes. Inner pins reach 196 ps, under their bound of 200 ps.
- Rounds 2 and 3 ran with pin swaps and unscaled estimates, and round 4 onwards by hand after the flow changed, so no single commit's flow built this layout; the ECO that joined the synchronizer's clock pin is not part of the flow.
- The flow's electrical count in the ECO rounds counts antenna diodes as fanout, unlike sign-off's.
- The final stage's miss message was seen on an earlier routed database of this design, the first-round database before the skew fix (setup -1.741 ns): it printed ``final: TIMING MISS, worst setup -1.741 ns and hold -0.267 ns`` and ended normally. A whole ``make signoff`` on a missing layout has not been run.
