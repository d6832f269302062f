Release 1.2
===========

Release 1.2 repairs four faults of release 1.1's RTL on a new layout.
Every run below used 8 threads, in a fresh clone with an empty build folder and the locked limits present, unless it says otherwise.

The RTL repairs
---------------

Each fault has a test that fails on release 1.1's RTL and passes on release 1.2's, and the test suite also runs each test on a copy of the new RTL with the fault put back by ``sed``.

.. list-table::
   :header-rows: 1

   * - Fault in release 1.1
     - Repair
     - Test, and what it printed on release 1.1's RTL
   * - A line whose last beat completes two kept edges, followed at once by a one-beat line: the peak stage's waiting token and the next line's token became one push, the one-beat line's record never came, and the lane stayed one record behind.
     - A token also waits behind a waiting token, with a bank register of its own (``edg_peak``).
     - ``tests/top``, ``+test=lines``: ``camera 0 line 1 (1 beats): no record, and 1 earlier lines in flight at its first beat``
   * - A ``TABLE_DATA_HI`` write was acknowledged two cycles before the SRAM wrote the word, so an ``rst_n`` assertion in between cancelled an acknowledged write.
     - The acknowledge waits until two cycles after the write edge (``edg_regs``).
     - ``tests/top``, ``+test=table_reset``: ``rst_n fell 70.0 ns into the TABLE_DATA_HI write, which ended without apb_pslverr, and word 0x000 reads 0x5e52459ccad8136c (old ...)``
   * - ``rst_n`` cleared the registers on the SRAMs' address, write select and data pins, so a skewed assertion could write another word.
     - Those registers have no reset, and the enable alone decides a write (``edg_ffc``, ``edg_lane``).
     - ``scripts/check_sram_pins.py``: ``24 pins driven from registers that rst_n clears``
   * - An ``APPLY`` beside a line left in flight from before a disabling apply loaded that line's bank.
     - A set goes into the bank that no line in flight uses (``edg_regs_camera``).
     - ``tests/regs`` case ``d``: ``line 498 in flight on bank 1 sees threshold 3210 ...``

The new RTL also opens every clock gate while ``rst_n`` is asserted.
Sign-off's mutant run simulates the RTL from random register values, and with the repairs its run ``reset_min`` read a counter as 0xe9a9 after reset with no mutant on.
Where the reset synchronizer starts asserted, the asynchronous clears see no edge, and a register behind a closed gate keeps its start value; release 1.1 passed only by its draw of start values, and its ``reset_min`` run fails the same way at other simulator seeds.
With the gates open in reset those registers also reset at a clock edge, and every run passes again.

First clean run, commit 83baaf6
-------------------------------

The first ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` stopped in the clock stage:

.. code-block:: text

   Error: cts.tcl, 10 reset: g_lane[0].u_lane.g_tap[1].u_ffc.read_word[48]_reg/RESET_B sits behind an odd number of inverters

The gates' enables took the reset inverted (``enable | !reset_n``), and synthesis then built the ``test_mode`` bypass as an a21oi that gives the active-high reset, with an inverter ahead of every flip-flop's reset pin.
The reset tree is built of buffers only, so its script stops there.
The OR is now an sg13g2_nand2b_1 inside ``clock_gate`` (commit b84e7d4), synthesis again builds the bypass from an inverter and an o21ai, and that net drives every reset pin and the 138 gates.

CI on that commit then failed ``flow_placed``: on the floorplan database 84 tie cells of lanes 0 and 1 lay outside their strips.
The SRAM data registers now have a tiehi on their reset pins, and the tie repair puts a tie beside its load, which has no place before global placement.
The floorplan check now counts tie cells in the lane rule from global placement on (commit f39fd9c), where every lane cell of this run lay in its strip.

Second clean run, commit b84e7d4: the outline
---------------------------------------------

The second ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` built a layout of 61,169 cells that met timing on the flow's figures (setup +0.239 ns, hold +0.051 ns), and its sign-off run had passed every check that had ended when it was stopped (26 of them, among them slack, electrical, clocks, gatesim and power).
Its die was 2,467.68 x 1,542.24 um, 3,805,753 um2, over the specification's outline of 3,786,827 um2:

.. code-block:: text

   floorplan: die 2467.68 x 1542.24 um, core 2444.64 x 1519.56 um, keep-out 308.64 x 309.96 um (a fifth of the height is 308.45)
   floorplan: cells 980692 um2, SRAMs 900614 um2, utilization 51.9% of the core less the keep-out, 50.6% of the whole core

The floorplan sized the die from the synthesized cell area at 52% utilization.
The repaired RTL adds a tie cell for each SRAM pin register and a NAND cell at each of the 138 clock gates, 2,077 um2 in all, and the height rounded up to 402 rows.
The outline was fixed at RTL freeze, so the floorplan now keeps that RTL's 401 rows (commit bbb8690), and the starting utilization moves instead: 52.1% for this RTL, within the floorplan check's point either side of 52%.
The run was stopped, and the layout below is a new clean run.

Release run, commit bbb8690
---------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of commit bbb8690 built the layout in 1 hour 22 minutes, with these figures on the flow's own parasitics (``_before`` is the next stage's extraction of the one before):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
   * - ``2_floorplan`` (die 2,461.44 x 1,538.46 um, 52.1% starting utilization)
     - 48,739
     - -
     - -
   * - ``3_place``
     - 57,092
     - -0.052
     - -0.252
   * - ``4_cts``
     - 59,861
     - +0.048
     - +0.048
   * - ``5_route``
     - 60,687
     - -0.560
     - -0.051
   * - ``5_2_route_repair``, extracted before and after
     - 61,076
     - -1.105, +0.072
     - -0.050, +0.050
   * - ``5_3_eco``, extracted before and after
     - 61,103
     - +0.033, +0.246
     - +0.041, +0.050
   * - ``5_4_eco``, extracted before and after
     - 61,106
     - +0.193, +0.321
     - +0.048, +0.050
   * - ECO rounds, extracted before the first, and ``6_final``
     - 61,106
     - +0.273
     - +0.050

The ECO rounds found nothing to mend, so the final database is the ``5_4_eco`` one (c890c1347b1c).

Sign-off of release 1.2
-----------------------

On that layout, in the same checkout, ``signoff run signoff/kutno_edg.toml --only design,bench,coverage,mutants,gatesim,timing,layout,logic --record -j 4`` passed all 25 of its checks and renewed ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 449 s
   PASS  electrical   19 of 19 items passed, 445 s
   PASS  clocks       16 of 16 items passed, 549 s
   PASS  power        4 of 4 items passed, 512 s
   PASS  ir           2 of 2 items passed, 627 s
   PASS  mutants      2 of 2 items passed, 823 s
   SIGNOFF PARTIAL kutno_edg (not signed off): 25 passed; not applicable: frozen, record; not run: lock, drc, lvs, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup, ``func`` slow; ``shift`` slow
     - +0.354, +6.168 ns
     - +0.273, +6.015 ns
   * - Hold, ``func`` fast; ``shift`` fast
     - +0.048, +0.048 ns
     - +0.050, +0.050 ns
   * - Recovery from ``u_core_reset``, slow
     - +1.945 ns
     - +1.889 ns
   * - Removal from ``u_core_reset``, fast
     - +1.670 ns
     - +1.405 ns (reset read-out, below)
   * - Power on the workload
     - 52.60 mW
     - 52.59 mW (clock 10.51, sequential 22.17, combinational 7.27, SRAMs 12.65)
   * - Static IR drop
     - 0.53 mV
     - 0.556 mV
   * - Port skew, worst
     - 0.158 ns
     - 0.184 ns
   * - ``clk`` insertion at the slow corner (clock figures), skew
     - 2.787 to 3.451 ns, 0.664 ns
     - 2.830 to 3.588 ns, 0.758 ns
   * - Worst inner clock-tree slew, slow (``clkbuf_1_0_0_u_regs.transfer_clk/A``)
     - 253.8 ps
     - 208.8 ps
   * - Cells, cell area
     - 60,772, 1,122,687 um2
     - 61,106, 1,125,951 um2
   * - Mutants, default draw
     - 27 of 30, 18 of 20
     - 26 of 30, 17 of 20

The own checks of ``make signoff`` were run beside it with the same commands on the same database, and all passed: the floorplan check on the final database (40 of 40; lanes 2,767, 2,767 and 2,769 cells in their strips), the bit-slice sites (1,989 of 1,989 within 5 um), the slice paths in both modes (no exception reaches them; worst setup +0.273 ns), the scan shift simulation (9 chains, 10,114 flip-flops, from two random starts and four-state), the four-state simulation, the clock figures in both modes at both corners, ``make views`` with its pin-order check, and the view comparison.

The full sign-off run of ``make signoff`` passed 28 checks, LVS (10 of 10 items) and the goals among them, and ended SIGNOFF FAIL on DRC:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 8273 s
         fail pending/run: nothing fails under the pending row kutno_edg:drc:run: remove the row
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL kutno_edg (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

Every deck's marker file, the extra rules' included, was empty, so the only miss is the pending row that stood for DRC, which is now removed.
The target's own steps were still running when this was written.

DRC with the kit's extra rules
------------------------------

In the release 1.1 record's runs, the extra rules' latch-up deck (extra4, rules LU.c and LU.c1) ran past sign-off's time-out of 180 minutes, so ``make signoff`` of release 1.1 gave no SIGNOFF PASS.
Sign-off runs that deck flat on one core, and it leaves the kit's SRAMs out as black boxes.
With ``patience = 3`` in the configuration, ``signoff run signoff/kutno_edg.toml --only drc -j 8`` on release 1.1's layout (final database b85a6ec3354e, rebuilt at 8 threads in a clean checkout of commit 1863c7a) passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9452 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
         note: density was not checked

Every deck's marker file was empty; extra0 took about 1 hour 44 minutes and extra4 about 2 hours 33 minutes.
On release 1.2's layout the full run's DRC with the extra rules took 8,273 s and found no marker.

``signoff run signoff/kutno_edg.toml --only mutants --seed 2`` on release 1.2's RTL caught 24 of 30 (80%, under the 85% that the default draw must reach) and passed in control logic; its survivors are of the kinds that the README lists, and the new one in the bank target (``lines_in_flight == 2'd1`` stuck at 0) is release 1.1's bank fault, which case ``d`` of the camera registers' unit test catches.

Reset read-out
--------------

``scripts/reset_figures.tcl`` reads, from the second stage of each reset synchronizer, the asynchronous register pins that it reaches and their worst recovery and removal slack.
On release 1.2's final database (c890c1347b1c) with sign-off's parasitics of the full run, in mode ``func``:

.. code-block:: text

   slow_1p08V_125C
   synchronizer             pins    recovery ns     removal ns
   u_core_reset             9740         +1.889         +3.375
   u_apb_reset                40        +17.649         +0.913

   fast_1p32V_m40C
   synchronizer             pins    recovery ns     removal ns
   u_core_reset             9740         +5.633         +1.405
   u_apb_reset                40        +18.935         +0.320

The recovery slack from ``u_core_reset`` and the worst removal slack (+0.320 ns, from ``u_apb_reset``) equal sign-off's.
The first version of the script also listed ``u_core_state_pclk`` and failed on it, since that synchronizer resets no register; it is no longer listed.

Sign-off of commit 0b1ad9b
--------------------------

Commit 0b1ad9b removed the pending row for DRC and changed documents; its RTL, constraints, flow and sign-off configuration are release 1.2's.
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, in a clean clone of that commit whose path has 12 characters and with an empty build folder, built the layout in 1 hour 43 minutes (a CI run of 4 threads shared the machine for its first 20 minutes).
Every stage printed the figures of release 1.2's run, and the final database is the same file (c890c1347b1c).
Its full sign-off run, with every check, passed:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 946 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  ir           2 of 2 items passed, 1048 s
   PASS  drc          3 of 3 items passed, 11336 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
         note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kutno_edg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures that it wrote to ``runs/signoff.csv`` equal the committed ones, so the file is unchanged.
The deck extra4 alone ran 3 hours 2 minutes, by its files' times, while the whole DRC check took 8,273 s (2 hours 18 minutes) in release 1.2's run on the same layout; a tool's time-out with ``patience = 3`` is 540 minutes.
Every own step of the target then passed on that database: the floorplan check with scan, the bit-slice sites (1,989 of 1,989 within 5 um), the slice paths in both modes (no exception reaches them), the scan shift simulation (9 chains, 10,114 flip-flops), the four-state simulation, the clock figures in both modes at both corners (``clk`` 2.830 to 3.588 ns at the slow corner, skew 0.758 ns; worst inner slew 208.8 ps at ``clkbuf_1_0_0_u_regs.transfer_clk/A``), ``make views`` with its pin-order check, and the view comparison.
``make signoff`` exited 0 after 5 hours 9 minutes.
So the design is signed off at commit 0b1ad9b under the project's rule.

