Release 1.0
===========

The electrical ECO record left one own check failing on an otherwise clean layout: the floorplan check's lane rule found 13 tie cells of SRAM pins outside their lane strips.
The database of each stage of that run showed where they moved: every tie lay in its strip after placement (``3_place``), and 11 of lane 1's and one of lane 2's were a few microns outside after the clock tree (``4_cts``), where the tree's legalizer had pushed them into the spine channel's rows and past the east end of the SRAM rows to make room for its buffers.
A tie cell takes no part in timing, so every tie cell is now fixed (FIRM) where the regions left it at the end of placement (commit 46e8466).

Every flow run below used 8 threads, in a fresh clone with an empty build folder unless it says otherwise, and the sign-off runs 5 to 8 cores.

First clean run, commit 46e8466
-------------------------------

The flow repeated the previous run exactly up to placement (same cell count, area and slack at ``3_place``), and from the clock tree on the floorplan check's lane rule passed on every stage.
``make signoff`` was started with ``SIGNOFF_FLAGS="--release --record"``, and sign-off refused the pair:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The project's own steps ran on: the floorplan check, slices, slice paths, scan shift, four-state, ``make views`` and the view comparison passed, and the four clock-figure steps failed, since they read the parasitics that the refused sign-off run had not written.
The target therefore ended with status 2.
A run of the function, logic, layout and timing groups with ``--record`` on the same database then failed one check:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst _156271_/D 2.529 ns (at most 2.507), _156269_/Y 2.527 ns (at most 2.507)

The driver is an sg13g2_nand3_1 in the east column, at y = 299 um, whose only load is an sg13g2_nand4_1 at y = 748 um, with 186 fF of routed wire between them.
On the flow's own extraction the electrical ECO saw 2.504 ns there, under the limit, and ``repair_design -slew_margin 20`` did not repair it.
The third round's extraction also read setup at -0.144 ns, all of it on ``scan_en`` into the clock gates' test enable, a path that the flow times against the functional clock so that scan gets repaired and that sign-off holds constant in ``func`` (sign-off's slack passed, 36 of 36 items, +0.133 ns).

Slow drivers in the electrical ECO, commit c3b79de
--------------------------------------------------

The electrical ECO now puts an sg13g2_buf_4 after every logic cell whose output slew on the extracted wires is over 80% of the 2.507 ns limit, ahead of its buffer swaps.
The first version (commit 4d2f24e) ran the pass after the swaps and stopped with ``EST-0104 inconsistent parasitics state``, so that commit was never run through.
On the third round's database of the clean run the pass buffered four drivers, at 2.504, 2.270, 2.042 and 2.027 ns, and the stage rerouted 105 nets.

The ECO and final stages were run again in the clone of the first clean run (``make final``; the earlier stages had the same inputs by content), and a run with ``--record`` on that database passed all 25 checks of the function, logic, layout and timing groups and wrote ``runs/signoff.csv``.
A release run then ran on the same database.

Release run on the ECO rerun
----------------------------

``signoff run signoff/kutno_edg.toml --release`` on the database of the ECO rerun, with nothing pending and the locked limits present (so ``lock`` ran), took 18 minutes at 6 cores:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  goals        3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS kutno_edg: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Worst slack in sign-off's timing of the release run on the ECO rerun (ns)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typical
     - Setup, fast
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - ``func``
     - +0.133
     - +1.741
     - +2.521
     - +0.166
     - +0.096
     - +0.051
   * - ``shift``
     - +5.652
     - +6.632
     - +7.181
     - +0.172
     - +0.095
     - +0.051

The worst setup path at the slow corner ends on a bit-slice register of lane 0's correction (``pipe_s4_difference[11]``), as the slice path check prints it.
The final database has 61,495 cells and 1,197,531 um^2 of cell area, and draws 86.2 mW on the workload with a static drop of 0.81 mV (0.07%).
On the same database the project's own checks passed: the floorplan check (lane rule and camera-interface rule included), bit-slice sites (1,989 of 1,989 within 5 um), the slice path check in both modes (no exception reaches the slice registers), the scan shift simulation (9 chains, 10,086 flip-flops), the four-state simulation, the clock figures in both modes at the slow and fast corners, ``make views`` with its pin-order check, and the view comparison.

A run of sign-off's DRC alone without ``--release`` (``--only drc``, which adds the kit's extra rules) was started on the same database and stopped after 54 minutes, to leave the machine's memory to the clean run below, so it gave no verdict.
Its two KLayout processes for extra 0 (NW.d, NW.f) and extra 4 (the latch-up rules) were not stopped with it and ran to the end, extra 4 after about 2.5 hours.
The marker files of every deck (front, back, wells and extra 0 to 5), read here rather than judged by sign-off, hold no marker.

Clean make signoff of commit c3b79de
------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit c3b79de with the locked limits present.
Up to the clock tree its stages gave the same figures as the first clean run, but the first report after global routing already differed (setup -1.585 ns against -1.567 ns before repair, at the same ``4_cts`` database), so the flow does not repeat exactly from global routing on, and this run's layout is its own.
Its electrical ECO buffered six slow drivers (2.023 to 2.461 ns), the final stage read setup +0.274 ns and hold +0.050 ns, and the floorplan check's lane rule passed.

On its database, beside the full run that ``make signoff`` started, a run with ``--record`` of the function, logic, layout and timing groups passed all 25 checks, and the release run followed:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS kutno_edg: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Worst slack in sign-off's timing of the clean run (ns)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typical
     - Setup, fast
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - ``func``
     - +0.275
     - +1.734
     - +2.515
     - +0.146
     - +0.087
     - +0.041
   * - ``shift``
     - +5.757
     - +6.686
     - +7.213
     - +0.197
     - +0.107
     - +0.041

The final database has 61,479 cells and 1,197,468 um^2 of cell area, and draws 86.2 mW on the workload with a static drop of 0.81 mV (0.07%).
This layout is release 1.0: ``runs/signoff.csv``, the layout picture and the figures of the README, the plan and the integration notes come from it.

The full sign-off run that ``make signoff`` started, with every check and the kit's extra DRC rules, took 2 hours 42 minutes at 8 cores (from 1 hour 25 minutes after the start), most of it in the DRC decks (9,722 s), and passed:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 787 s
   PASS  drc          3 of 3 items passed, 9722 s
         note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kutno_edg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own step of ``make signoff`` after it passed, and the target ended with status 0, 4 hours 17 minutes after it started: the floorplan check (lane rule and camera-interface rule included), bit-slice sites (1,989 of 1,989 within 5 um), the slice path check in both modes (no exception reaches the slice registers; worst setup +0.299 ns on the flow's extraction, lane 0's correction), the scan shift simulation (9 chains, 10,086 flip-flops), the four-state simulation, the clock figures in both modes at the slow and fast corners, ``make views`` with its pin-order check, and the view comparison.
The views had been built in the same checkout from the same database shortly before, so ``make views`` found them up to date.
The figures that the full run wrote to ``runs/signoff.csv`` equal those of the record run.

Clock skew
----------

On the clean run's layout ``clk`` reaches its registers in 2.374 to 2.907 ns at the slow corner (skew 0.533 ns), against 2.619 to 2.952 ns (0.333 ns) when the same database is timed with placement estimates.
Grouped by band, the extracted wires move the east column's registers 0.229 ns earlier on average, and the lanes only 0.007 to 0.037 ns:

.. code-block:: text

   band          registers   extracted (ns)        estimated (ns)        mean moved by
   east column        3383   2.374-2.639 (2.476)   2.631-2.871 (2.705)   -0.229
   g_lane[0]          2205   2.510-2.907 (2.737)   2.680-2.952 (2.773)   -0.037
   g_lane[1]          2205   2.410-2.863 (2.703)   2.619-2.811 (2.710)   -0.007
   g_lane[2]          2206   2.614-2.833 (2.737)   2.666-2.869 (2.773)   -0.036

The structure was balanced on the estimates, and its arm to the east column is the longest wire of the tree, so that arm is where an estimate that overstates the routed wire's delay counts most.
The earliest registers are the record stream's output registers (from 2.374 ns) and the latest are in lane 0's candidate queue (2.907 ns), and the 0.03 ns over the plan's aim of 0.5 ns comes from that one arm (the ECO rerun's layout gave 0.551 ns and the same pattern, the east column 0.236 ns earlier).
Padding the east arm after routing would remove most of it, and was not tried.
