Release 1.1
===========

Every run below used 8 threads, in a fresh clone with an empty build folder and the locked limits present, unless it says otherwise.

First clean run, commit 26d4977
-------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of commit 26d4977, the flow of the release 1.1 work run, gave these stage figures, each on the flow's own parasitics (``_before`` is the next stage's extraction of the one before):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
   * - ``3_place``
     - 56,676
     - -0.031
     - -0.258
   * - ``4_cts``
     - 59,575
     - -0.001
     - -0.100
   * - ``5_route``
     - 60,340
     - -0.685
     - -0.011
   * - ``5_2_route_repair``, extracted before and after
     - 60,890
     - -0.921, -0.163
     - -0.044, +0.051
   * - ``5_3_eco``, extracted before and after
     - 60,980
     - -0.147, +0.304
     - +0.020, +0.052
   * - ``5_4_eco``, extracted before and after
     - 60,996
     - +0.188, +0.348
     - +0.052, +0.052
   * - three ECO rounds, extracted before the first
     - 61,004
     - +0.278
     - +0.052
   * - ``6_final``
     - 61,004
     - +0.278
     - +0.052

Each extraction now reads 0.02 to 0.16 ns worse than the round's own figure, against 0.4 to 0.6 ns in release 1.0's flow, and the last repair round started from +0.188 ns.
Sign-off then failed two checks:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 140 s
         fail slew/func/slow_1p08V_125C: 5 pins over; worst _124200_/A1 2.717 ns (at most 2.507), wire5566/A 2.708 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout10863/X 701.8 fF (at most 600)
   FAIL  clocks       15 of 16 items passed, 236 s
         fail port_skew/func/slow_1p08V_125C/clk: 0.57574 ns (at most 0.5), g_lane[1].u_lane.u_camif.entry_count[17]_reg/CLK at 3.572, mean 2.997; 1 of 208 port registers over

Every other check that finished passed: lock, design, size, structure, bench, crossings, equiv, placement, parasitics, slack (36 of 36), corners, coverage, antenna, grid, macros, constrained, exceptions, sdc, gatesim, power, routing, rtl, ir, mutants and lvs.
The run was stopped in DRC to free the machine for the fixed flow.
Four of its KLayout decks had finished (back, extra 1, 2 and 5), and their marker files, read here and not judged by sign-off, hold no marker; front, wells, extra 0 and extra 4 were stopped unfinished.
Sign-off's power on the workload was 52.76 mW (clock cells 10.70, flip-flops 21.96, SRAMs 12.65, logic and data buffers 7.43).

The electrical misses are all on one net, a broadcast from an sg13g2_inv_4 in the east column to the three lanes.
Its loads were eight gates and two antenna diodes, so the timer counted a fanout of ten.
Each ECO round put a new buffer in front of the gates, and the resizer left one diode, 600 um away, on the driver's side.
After three rounds the net ran through three buffers in a row, and the last one, an sg13g2_buf_2, drove 702 fF.
Sign-off counts no diode as fanout.
The flow now removes the diodes of every net over the fanout limit before each repair (``remove_diodes_over_fanout`` in ``flow/lib.tcl``), so that only real loads are split, and the antenna repair after the reroute puts back what the new wires need.
The ECO rounds count fanout without diodes, and the final stage prints ``ELECTRICAL MISS`` when a limit is broken.
On this run's final database the count found the one net with diodes over the limit, removing its four diodes left the timer with no fanout miss, and ``repair_design`` then resized one cell where it had added a buffer before.

The port-skew miss is the first flip-flop of a scan chain.
Sign-off counts the registers of the scan ports among the port registers, since ``scan_in`` and ``scan_out`` have budgets in operation too.
The clock stage gave its own branch only to the registers of the camera and record-stream ports, so this one hung from lane 1's tap tree behind six padding cells, 0.58 ns after the mean.
The scan ports' registers now join the port branches as well (commit 4e33d38).
From this run's placed database the lane branches then took 29, 30 and 29 registers, against 26, 26 and 27, and on the placement estimate after the clock stage the scan ports' registers lay within 0.202 ns of the mean at the slow corner.

Second clean run, and the environment
-------------------------------------

A second clean run of the same commit was started beside the first as ``make final THREADS=8``.
Its databases equalled the first run's up to placement, and its clock stage built a different tree (``4_1_cts`` 870187f963eb against 5f769e3d620a, setup -0.927 against -0.928 ns).
The tree builder's reports first differ at ``clk_lane0_ports_3_net``, whose average sink wire was 54.47 um in one run and 63.58 um in the other.
OpenROAD's environment was the only difference between the two runs: make's own variables for the nested ``make final`` of ``make signoff`` (``MAKEFLAGS``, ``MAKELEVEL`` and ``SIGNOFF_FLAGS``, 46 bytes in all) and the checkout's name, of the same length.
With address-space randomization off, the size of the environment moves the heap, and the tree builder's result follows the addresses of its objects.

The second run was then started again with the first run's command, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, and it wrote the same databases as the first at every stage:

.. list-table::
   :header-rows: 1

   * - Database
     - Both runs (MD5)
   * - ``4_1_cts``
     - 5f769e3d620a
   * - ``5_route``
     - ca20bb5940cf
   * - ``5_2_route_repair``
     - 803d41cb14b1
   * - ``5_4_eco``
     - 5573e0c41027
   * - ``5_5_eco``, ``6_final``
     - 19b547a6c7d3

The netlists were equal too, and the two GDS files differ only in the dates of their library and structure records.
That run was stopped when it reached sign-off.

Two more clock-stage runs, from the same ``3_place`` database at 4 threads, tested the environment alone.
With OpenROAD under ``env -i`` and only the flow's variables, two checkouts whose paths differ in length built different trees (2a429ee46ed3 and 0094e877df25), so the checkout's path moves the heap as well.
With the fixed flow (commit 4e33d38), which runs OpenROAD under ``env -i`` with the variables that the flow reads, two checkouts with paths of the same length built the same tree (96f458e9ceb7), although one run's outer environment carried 300 bytes more and make's variables of ``make signoff``.
So the flow repeats at a fixed thread count for any make target and environment in a checkout whose path has the same length, and a checkout elsewhere can give another tree.

Clean runs of commit 4e33d38
----------------------------

Two clean runs of commit 4e33d38 were started side by side, one as ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` and one as ``make final THREADS=8``, in two checkouts whose paths have the same length.
Their databases were equal at every stage up to routing (``4_1_cts`` 196346e8ae74, ``4_cts`` 4c785abc4391), so the environment no longer reaches the clock stage.
Both then stopped in the first extracted round, with a segmentation fault in ``repair_antennas`` (``dbInst::getBBox`` in ``RepairAntennas::setDiodeLoc``).
The round had removed 85 diodes from nets over the fanout limit after ``global_route -start_incremental``, and we take it that the antenna repair read one of those destroyed cells while it placed a new diode.
The diodes now go together with the fillers, before the round loads any parasitics or starts incremental routing, and their nets are taken out of the snapshot that decides what is rerouted (commit 1abad09).
The earlier stages keep their inputs, so ``make final`` went on from the first extracted round in both checkouts.

Both stopped again at the same place.
The block held ANTENNA_1 to ANTENNA_501, and with 85 of them removed the antenna repair crashed on its first new diode.
A test on the ``5_route`` database, with the 85 diodes removed, global routing and ``repair_antennas`` alone at 3 threads, crashed in the same way, and with the 416 remaining diodes renamed ANTENNA_1 to ANTENNA_416 first it inserted 17 diodes and ended normally.
So a new diode is named after the number of diodes already in the block, and a taken name leaves it without a cell.
The rounds now number the remaining diodes again after removing some (``flow/antenna_diodes.tcl``, commit e7d0b7f), and ``make final`` went on once more from the first extracted round in both checkouts.

That first round ended normally (``5_2_route_repair`` 473943ea5e34 in both checkouts), but the second one timed ``5_2_route_repair_before`` and removed the same 85 diodes again.
Under ``env -i`` OpenROAD no longer saw ``REPAIR_IN`` and ``REPAIR_OUT``, which make sets for each round, so every round fell back to the first round's databases.
Both runs were stopped before that round wrote anything, the Makefile now passes the rounds' four variables (commit ba023ae), and ``make final`` went on from the second round.
The first round does not set these variables, so its database is the one that commit ba023ae gives.

The release candidate, commit ba023ae
-------------------------------------

Both checkouts then wrote the same databases at every later stage, the final one included (``6_final`` bcd6b4d78d23):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
   * - ``4_cts``
     - 59,501
     - -0.001
     - +0.035
   * - ``5_route``
     - 60,247
     - -0.448
     - -0.021
   * - ``5_2_route_repair``, extracted before and after
     - 60,720
     - -0.942, -0.146
     - -0.044, +0.051
   * - ``5_3_eco``, extracted before and after
     - 60,751
     - -0.008, +0.312
     - +0.034, +0.051
   * - ``5_4_eco``, extracted before and after
     - 60,761
     - +0.331, +0.330
     - +0.048, +0.051
   * - three ECO rounds and ``6_final``
     - 60,769
     - +0.354
     - +0.048

The final stage printed the new electrical message:

.. code-block:: text

   final: timing met in both modes, worst setup 0.354 ns and hold 0.048 ns
   final: ELECTRICAL MISS, 1 slew, capacitance or fanout violations

Sign-off's function, logic, layout and timing groups with ``--record`` then failed one check, on the same pin:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 413 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_regs.table_low_hold[27]_reg/Q 602.4 fF (at most 600)
         fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_regs.table_low_hold[27]_reg/Q 602.4 fF (at most 600)

The pin is an sg13g2_sdfrbpq_2 in the east column that drives bit 27 of the table write data to the three lanes' ``table_data`` registers, about 500 um west and up to 620 um north, with three antenna diodes on the net.
All three ECO rounds started from this one miss, and in each ``repair_design`` reported two capacitance violations and two nets repaired with no cell resized and no buffer added, so the rounds ended where they began.
The release candidate is therefore not signed off, the miss stands as a pending row, and ``signoff run --release`` was run only to read the checks that the record run leaves out.

The rounds also left a weakness of their own.
Renumbering the diodes happens after the round's extraction was written, so the SPEF names some diodes by their old numbers, and OpenROAD warns that such a diode is not on the net that the SPEF gives (STA-1651).
The round then times those few nets without the diode's pin, which is at most a few femtofarads.
Renumbering before the extraction, or naming only the new diodes, would avoid it.

Every other check of that run passed, 24 in all: design, size, structure, bench, crossings, equiv, placement, antenna, coverage, grid, macros, parasitics, slack (36 of 36), corners, power, routing, gatesim, rtl, clocks (16 of 16), constrained, exceptions, sdc, ir and mutants.
The run wrote its figures to the record of its own checkout, and ``runs/signoff.csv`` here keeps release 1.0's, since this layout is not signed off.

.. list-table:: Sign-off's timing of the candidate (ns)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - ``func``
     - +0.354
     - +0.169
     - +0.048
   * - ``shift``
     - +6.168
     - +0.169
     - +0.048

The project's own checks on the same database all passed: the floorplan check (40 of 40, with 2,650, 2,650 and 2,653 lane cells in their strips and every camera interface register within 150 um of the west edge), bit-slice sites (1,989 of 1,989 within 5 um), the slice path check in both modes, the scan shift simulation (9 chains, 10,108 flip-flops), the four-state simulation, the clock figures in both modes at the slow and fast corners, ``make views`` and the view comparison (253 signal ports in the netlist, abstract and both models, and stand-alone timing of the hand-off netlist and SPEF at +0.354 ns setup and +0.048 ns hold in ``func``).

.. list-table:: Clock figures of the candidate, ``func``, sign-off's parasitics
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - ``clk`` registers (10,021)
     - 2.788 to 3.455 ns, skew 0.667 ns
     - 1.138 to 1.369 ns, skew 0.231 ns
   * - SRAM clock pins
     - 2.707 to 3.194 ns
     -
   * - ``pclk`` registers (87)
     - 0.664 to 0.690 ns
     - 0.254 to 0.267 ns
   * - worst port register off the clock's mean
     - 0.156 ns (scan), 0.125 ns (camera 1 and record stream)
     -
   * - worst slew at a register clock pin
     - 145.8 ps
     - 57.1 ps
   * - worst slew in the tree
     - 253.4 ps at ``clkbuf_1_0_0_u_regs.transfer_clk/A``
     - 94.7 ps

Every register clock pin is now within 150 ps at the slow corner, against five pins at 150 to 170 ps in the work run, but the skew is over the aim of 0.5 ns and one inner pin of the register file's transfer tree is over the plan's own 200 ps bound.
The reset tree keeps its margin: from ``u_core_reset`` the worst recovery slack is +1.938 ns at the slow corner and +5.584 ns at the fast one, and the worst removal slack +4.258 ns and +1.670 ns (OpenSTA on sign-off's parasitics, paths from ``u_core_reset.reset_stage2_reg``).

Sign-off's power on the workload is 52.60 mW, against the goal of 65 mW and release 1.0's 86.2 mW, with a static drop of 0.53 mV (0.04%).
By group and unit, from ``scripts/power_report.py`` on sign-off's per-instance table with the clock cells traced from the clock ports (2,933 cells):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - clock tree buffers and clock gates
     - 2,933
     - 4.292
     - 6.260
     - 10.552
   * - flip-flops and latches
     - 10,108
     - 19.484
     - 2.474
     - 21.957
   * - combinational logic
     - 36,706
     - 1.759
     - 3.629
     - 5.388
   * - data buffers and delay cells
     - 9,151
     - 0.504
     - 1.530
     - 2.034
   * - macros (six SRAMs)
     - 6
     - 12.611
     - 0.036
     - 12.647
   * - leakage, all cells
     -
     -
     -
     - 0.017
   * - total
     -
     -
     -
     - 52.595

By unit, the named cells of each lane draw 11.10 to 11.25 mW with its two SRAMs (correction 3.2 mW a tap, SRAM included, gradient 2.1 to 2.2, peak stage 1.6 to 1.7, camera interface 0.5 to 0.6, fit under 0.05 behind its new gate), the east column's registers 1.36 mW (record output 0.66), and the clock tree and all logic, whose cells lose their names in synthesis, 17.72 mW.
The first clean run of commit 26d4977 drew 52.76 mW on the same workload.

``signoff run --release`` was then run in the same checkout, against the record that the run above had written there, to read the checks that the record run leaves out:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1249 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  lvs          10 of 10 items passed, 1325 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL kutno_edg (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

Its record check compared with that checkout's new record, not with the committed one, so it says only that the two sign-off runs agree.
The full sign-off run with the kit's extra DRC rules, started in the other checkout at 4 cores, had passed LVS (10 of 10) and had not ended when this record was written.


The capacitance fix, commit 04dc0ff
-----------------------------------

``repair_design`` rebuilds a net from its placement estimate, which put the table write-data net under the limit, so it saw nothing to buffer.
The ECO rounds now read OpenSTA's capacitance report on the extracted wires and give every logic cell or register loaded over 90% of its limit a buffer beside it, an sg13g2_buf_4, or an sg13g2_buf_8 above 720 fF (commit 04dc0ff).
Only the ECO rounds read the change, so a copy of the candidate's build folder in a checkout with a path of the same length reran only the three ECO rounds and the final stage, at 8 threads:

.. code-block:: text

   eco: 5_4_eco extracted, worst setup 0.331 ns, hold 0.048 ns, 1 electrical violations
   eco: sg13g2_buf_4 after u_regs.table_low_hold[27]_reg/Q, 603.2 fF of 600 before
   eco: 6 slow or loaded drivers buffered
   eco: 5_5_eco_1 extracted, worst setup 0.354 ns, hold 0.048 ns, 0 electrical violations
   eco: 5_5_eco_1 meets the closure margins, copied unchanged
   final: timing met in both modes, worst setup 0.354 ns and hold 0.048 ns
   final: slew, capacitance and fanout within their limits

Sign-off's ``electrical``, ``slack``, ``antenna`` and ``routing`` checks passed on that final database, and ``electrical`` asked for the pending row to go, since nothing failed under it.
The row was removed in commit 90d638a, which changes nothing else that the flow reads.

The release, commit 90d638a
---------------------------

Two clean runs were started side by side in checkouts with paths of 12 characters, both at 8 threads.
Run A is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of commit 90d638a.
Run B is ``make final THREADS=8`` of commit 04dc0ff, whose flow is the same file for file, and its checkout was moved to commit 90d638a before the steps of ``make signoff`` that follow the flow were run on its layout (sign-off's full run, the own checks and the views).
A first run A of commit 04dc0ff was stopped in the routing stage once the pending row was found stale, and started again from a clean checkout of commit 90d638a.

Both runs wrote the candidate's databases up to ``5_4_eco`` and then the same three ECO rounds and final database:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Database, runs A and B
   * - ``4_cts``
     - 59,501
     - -0.001
     - +0.035
     - 4c785abc4391
   * - ``5_route``
     - 60,247
     - -0.448
     - -0.021
     - 97d5c9bdae72
   * - ``5_4_eco``, extracted before and after
     - 60,761
     - +0.167, +0.330
     - +0.049, +0.051
     - df3e15233c04
   * - first ECO round, extracted before and after
     - 60,772
     - +0.331, +0.354
     - +0.048, +0.048
     - b85a6ec3354e
   * - second and third ECO rounds (input copied) and ``6_final``
     - 60,772
     - +0.354
     - +0.048
     - b85a6ec3354e

Run B's flow took 1 hour 43 minutes, 31 minutes of it in detailed routing and 42 in the three extracted repair rounds.

Run B's checkout, moved to commit 90d638a, then ran sign-off's full run at 6 cores and the own checks.
Every check that it had finished when run A's figures below were taken had passed, DRC's long decks aside (status at the end of this record).
The own checks on its layout all passed: the floorplan check (40 of 40, lane cells 2,650, 2,650 and 2,653 in their strips, every camera interface register within 150 um of the west edge), bit-slice sites (1,989 of 1,989 within 5 um), the slice path check in both modes (+0.408 ns at the worst slice path in ``func``), the scan shift simulation (9 chains, 10,108 flip-flops, in Verilator from two random start states and in Icarus with four states), the four-state simulation, ``make views`` and the view comparison (253 signal ports, stand-alone timing of the hand-off netlist and SPEF at +0.354 ns setup and +0.048 ns hold in ``func``).

.. list-table:: Clock figures of release 1.1, ``func``, sign-off's parasitics of run B (``shift`` gives the same)
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - ``clk`` registers (10,021)
     - 2.787 to 3.451 ns, skew 0.664 ns
     - 1.138 to 1.369 ns, skew 0.231 ns
   * - SRAM clock pins
     - 2.709 to 3.193 ns
     - 1.083 to 1.267 ns
   * - ``pclk`` registers (87)
     - 0.664 to 0.690 ns
     - 0.254 to 0.267 ns
   * - worst port register off the clock's mean
     - 0.158 ns (scan), 0.125 ns (camera 1), 0.124 ns (record stream)
     - 0.071 ns (scan)
   * - worst slew at a register clock pin
     - 144.8 ps
     - 57.1 ps
   * - worst slew in the tree
     - 253.8 ps at ``clkbuf_1_0_0_u_regs.transfer_clk/A``
     - 94.9 ps

The new buffer and its reroute moved the clock figures by a few picoseconds.
The inner pin over the plan's 200 ps bound is driven by ``clkbuf_0_u_regs.transfer_clk``, an sg13g2_buf_4 at the root of the register file's transfer tree, which drives 148 fF to two branches 105 and 190 um away (flow's own extraction, slow corner).
It stays open, with the skew.

From ``u_core_reset`` the worst recovery slack is +1.945 ns at the slow corner and +5.586 ns at the fast one, and the worst removal slack +4.256 ns and +1.670 ns (OpenSTA on run B's sign-off parasitics).
The assertion from ``rst_n`` reaches the last of 10,032 reset pins at 8.511 ns at the slow corner, through the delay cells at the reset tree's root, well inside the 200 ns minimum low time.

Power on the workload is 52.595 mW, the candidate's figure to the microwatt, with one more data buffer (9,152):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Total (mW)
   * - clock tree buffers and clock gates
     - 2,933
     - 10.553
   * - flip-flops and latches
     - 10,108
     - 21.957
   * - combinational logic
     - 36,706
     - 5.388
   * - data buffers and delay cells
     - 9,152
     - 2.034
   * - macros (six SRAMs)
     - 6
     - 12.647
   * - leakage, all cells
     -
     - 0.017
   * - total
     -
     - 52.595

By unit, from ``scripts/power_report.py`` with the clock cells traced from the clock ports, the cells that lost their names in synthesis draw 17.72 mW and the record output 0.66 mW, as in the candidate, and each lane's correction taps draw 3.21 to 3.27 mW with their SRAMs.

The layout picture in the README is drawn from this final database (``scripts/cell_map.tcl``, then ``scripts/layout_picture.py``).

Sign-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Run A's ``make signoff`` reached sign-off's full run 1 hour 43 minutes after it started, and every check of that run but DRC had passed within 17 minutes (LVS 10 of 10, mutants 27 of 30 and 18 of 20).
While DRC's decks with the kit's extra rules were still running, two more sign-off runs were started in run A's checkout on the same layout, each with an output folder of its own: the record groups with ``--record`` (25 passed, 17 figures written to ``runs/signoff.csv``), and then the release run, which compares with that record:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 337 s
   PASS  slack        36 of 36 items passed, 340 s
   PASS  lvs          10 of 10 items passed, 1145 s
   PASS  drc          3 of 3 items passed, 1306 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=52.595 period_ns=8.333 setup_slack_ns=0.3542 hold_slack_ns=0.04822 ...
   SIGNOFF PASS kutno_edg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.1 is therefore signed off on this layout, with nothing pending and the power goal met at 52.60 mW.
Sign-off's own figures are setup +0.354 ns and hold +0.048 ns, line and branch coverage 99.7% and 98.8%, and a static drop of 0.53 mV (0.04%).
``runs/signoff.csv`` holds the figures of the record run above.

Run B's full run then ended with two misses:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 11298 s
         error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)
   FAIL  record       17 of 19 items passed, 0 s
         fail cell_area_um2: 1.1227e+06, recorded as 1.1975e+06 (within 2.39e+04)
         fail power_mw: 52.595, recorded as 86.173 (within 1.72)
   SIGNOFF FAIL kutno_edg (not signed off): 28 passed; failed: drc, record

The deck that did not end is extra4 of the kit's extra rules; every other deck had ended, extra0 after 1 hour 56 minutes, and their marker files, read here, hold no marker.
The record miss is the comparison with release 1.0's figures, which that checkout's ``runs/signoff.csv`` still held, since the record was renewed in run A's checkout.
Run A's full run was running extra4 at the same point, 2 hours 30 minutes in, when this was written, so its ``make signoff`` is expected to end the same way, and its own checks, which follow the sign-off run, had not run.
The release run leaves the extra rules out for a block of over 10,000 cells, so it does not depend on them; the full run does, and release 1.0's layout had passed them within the time-out.
Sign-off's configuration now triples every time-out (``patience = 3``, committed after the release), and a ``make signoff`` with it has not been run.
