Kutno-EDG design plan
=====================

Kutno-EDG is the shadow-edge gauge block of the diameter-gauge SoC.
Three backlit line-scan cameras look at a cable or tube from different angles, and the block turns each camera line into one record with the width and centre of every strand's shadow.
It takes two 12-bit pixels per clock from each camera, corrects them against a flat-field table, finds the shadow edges to 1/64 pixel, maps them to 0.1 um through a cubic calibration per camera, tracks up to ``STRANDS`` shadows per camera from line to line and sends the records to the SoC's DMA on a 64-bit AXI4-Stream.

The block is one flat level, ``kutno_edg``, in IHP SG13G2 at 120 MHz, with about 31,000 placed cells and six 512x64 SRAMs.
We keep it flat because at this size one level fits the flow, and a single level needs no split of the port and IR-drop budgets.
Since the level is flat, flat timing is the level's own timing: the sign-off run's setup, hold and clock figures on the routed block are the flat figures, and no separate flat timing run exists.
The three lanes are regions of one floorplan rather than hardened copies.

The ports, registers and processing rules are specified in *Kutno-EDG interface*, and this plan describes how the block implements them.
Where the two differ, the interface specification applies.
``STRANDS`` is set in the package ``edg_pkg`` (2 in this release, 2 to 6 accepted) and sizes the tracking state, ``EDGES_PER_LINE = 4 * STRANDS`` and the record length of ``1 + STRANDS`` beats.
Figures below were worked out at ``STRANDS = 4``, the plan's first value, unless a range is given; the first synthesis set it to 2 (see the first synthesis record in the runs).

Data flow
---------

Each camera has its own lane, ``g_lane[N].u_lane``.
A lane is two pixels wide from the camera port to the peak stage and one edge wide after it.

The camera interface accepts a beat in every cycle, counts beats and checks ``camN_last``.
It runs on the free clock, so a lane that is switched off still sees every line boundary.
At the first beat of a line it decides whether the line is processed, ignored or dropped, gives a processed line its number and tags it with the camera's current settings bank.
The line's facts (number, edge count, error and drop flags) wait in a two-entry queue in the camera interface until the tracking unit builds the record.

The correction (one unit per tap) reads word j / 4 of its tap's table when beat j with j mod 4 = 0 arrives.
The pixel waits three stages for the word register, so no read ahead of the line is needed and a short line leaves the next line's reads aligned.
The next three stages select the pixel's field and subtract the offset, form two half products of the gain, and add them with rounding and clamping.

The gradient keeps the corrected pixels of the two previous beats, which covers the five-tap window of both pixels of a beat.
It takes the four pixel differences, adds them, and joins the pair with the previous beat's pair into the four-value window that the peak stage reads.
A window never reaches into another line, so the first two and last two pixels of a line have no gradient.

The peak stage compares each gradient with the line's threshold and with its neighbours.
One beat can give two edges, and a noisy stretch can give two in every beat, so the candidate queue takes up to two edges per cycle and gives one.
Only the first ``EDGES_PER_LINE`` edges of a line are passed on, each with the three gradient values around its peak, and the rest are only counted.

The fit forms num = c - a and den = 2b - a - c, then divides with a radix-4 restoring divider and forms the position x = 64 n + q.
Since b is a strict maximum, the magnitude of num never exceeds den, so the quotient is at most 32 and three radix-4 steps give all six quotient bits.
Fitted edges wait in the lane's edge queue for the shared calibration.
After a line's last edge the lane sends a line-end token down the same path.
Every processed line sends exactly one token, a line error too.

The calibration (``u_cal``) is shared by the three lanes.
A round-robin arbiter takes one item per cycle from the three edge queues and centres its position (u = x - 131072) in the same stage.
Three Horner steps follow.
Each is split over two stages because an 18-bit multiply with its add does not fit one period.
The first stage forms and compresses the partial products, and the second does the final add, the rounding, the coefficient add and the saturation.

The tracking unit (``u_track``) takes one item per cycle and never stalls.
It pairs a falling and a rising edge into a shadow, and matches each shadow with the camera's tracks from the previous line.
At the token it frees the slots of lost tracks, places the new shadows and builds the whole record in one cycle.
The record output (``u_rec``) queues whole records and sends them beat by beat through a two-entry output buffer.

The token follows a line's last edge through every unit in order.
Each camera's items therefore stay in line order, and a record is built only when its line is complete.
Items of different cameras interleave freely in the shared units.

Number formats
--------------

The rules that produce these values are given in the interface specification (section Processing).
The internal widths below follow from them.

.. list-table::
   :header-rows: 1

   * - Value
     - Format
     - Range or unit
   * - pixel p, corrected pixel c
     - unsigned 12 bits
     - 0 to 4095
   * - gain G, offset D
     - U1.9 (10 bits), U6
     - table field bits [15:6] and [5:0]
   * - p - D
     - signed 13 bits
     - -63 to 4095
   * - (p - D) G
     - signed 23 bits
     - -64,449 to 4,189,185
   * - gradient g
     - signed 16 bits
     - -12,285 to 12,285
   * - threshold T
     - unsigned 15 bits
     -
   * - \|num\|, den
     - unsigned 16 bits each
     - den from 1 to 49,140
   * - fit dividend 64 \|num\| + den
     - unsigned 21 bits
     - at most 1,621,620
   * - q
     - signed 7 bits
     - -32 to 32, in 1/64 pixel
   * - position x
     - unsigned 18 bits
     - 1/64 pixel
   * - u, c0 to c3, a(k), y
     - signed 18 bits
     - y in 0.1 um, about 13.1 mm each side of pixel 2048
   * - width w
     - signed 19 bits
     - 0.1 um
   * - centre m, GATE
     - signed 18 bits, unsigned 18 bits
     - 0.1 um
   * - line number
     - unsigned 16 bits
     - wraps

The coefficients are scaled so that each one is its term's contribution at the end of the line.
With t = u / 2^17, which runs from -1 at pixel 0 to just under 1 at the far end, y is c3 t^3 + c2 t^2 + c1 t + c0 up to the rounding and saturation of each step.
For example, c1 = 65536 and c0 = 1000 with the others 0 give y = 1000 + floor((u + 1) / 2), which is 0.05 um per 1/64 pixel or 3.2 um per pixel.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Contents
   * - ``kutno_edg``
     - top
     - lanes, shared units, reset synchronizers (``u_core_reset``, ``u_apb_reset``, ``u_core_state_pclk``)
   * - ``edg_lane``
     - ``g_lane[0..2].u_lane``
     - camera interface, two corrections, gradient, peak, candidate queue, fit, edge queue, datapath clock gate
   * - ``edg_camif``
     - ``u_camif`` in each lane
     - ready, beat count, line check, line numbers, in-flight count, line facts
   * - ``edg_ffc``
     - ``g_tap[0..1].u_ffc`` in each lane
     - table read, correction, one ``sram_512x64`` (``u_table``)
   * - ``edg_grad``, ``edg_peak``
     - ``u_grad``, ``u_peak`` in each lane
     - gradient, edge detection and edge count
   * - ``edg_cand_queue``, ``edg_fit``, ``edg_edge_queue``
     - ``u_cand_queue``, ``u_fit``, ``u_edge_queue`` in each lane
     - candidate queue, sub-pixel fit, edge queue
   * - ``edg_cal``, ``edg_cal_product``
     - ``u_cal``, one product per Horner step
     - arbiter, centring, three two-stage Horner steps
   * - ``edg_track``
     - ``u_track``
     - pairing, matching, slot allocation, record assembly
   * - ``edg_rec``
     - ``u_rec``
     - record queue, output buffer
   * - ``edg_apb``
     - ``u_apb``
     - APB slave on ``pclk`` and its half of the crossing
   * - ``edg_regs``, ``edg_regs_camera``, ``edg_regs_counter``
     - ``u_regs``, one camera block per camera
     - register file on ``clk``, staged sets, active banks, counters, table access
   * - ``sram_512x64``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - wrappers
     - kit SRAM, sg13g2_slgcp_1, two-stage synchronizer, reset synchronizer

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Logic
   * - ``clk``
     - 8.333 ns (120 MHz)
     - 40 ns
     - lanes, calibration, tracking, record output, register file
   * - ``pclk``
     - 20 ns (50 MHz)
     - 40 ns
     - APB slave and its half of the crossing

The two clocks are asynchronous.
``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Each is asserted asynchronously and released through a two-stage ``reset_sync`` in its own domain, and a third ``reset_sync`` lets the APB side see the core's reset.
The core's release reaches its registers through a buffered tree that the flow builds (section Reset tree).
Every register has an asynchronous reset, except the held bundles of the crossing described below and the registers that drive an SRAM's address, write select and data pins.
Those take no reset, so that the SRAM's enable alone decides whether a reset that lands during a table write writes a word, and never another address or other data.
The effect of each reset and its minimum length are given in the interface specification (section Clocks and resets).

Sign-off knows two modes.
In ``func``, ``test_mode`` and ``scan_en`` are low.
In ``shift`` both are high and both clocks run at 25 MHz from the tester.
Shift changes three things:

* ``test_mode`` bypasses the reset synchronizers, so the reset pins reach every register directly and the tester controls them.
* ``scan_en`` holds every clock gate open through its test enable, so every flip-flop shifts.
* ``scan_en`` masks the enable of every SRAM inside ``sram_512x64``, so shifting never reads or writes a table.

The crossing
------------

An APB transfer reaches the core through one four-phase handshake.
``u_apb`` holds the address, direction and write data in bundle registers, then raises the request.
``u_regs`` synchronizes the request, loads the bundle, performs the access, holds the read data and error, and raises the acknowledge.
``u_apb`` synchronizes the acknowledge, ends the transfer with ``apb_pready`` and drops the request, and it takes no new transfer until the acknowledge has fallen.
A transfer takes 6 to 8 ``pclk`` cycles at the rated clocks, and an allowed table access up to 11, since a ``TABLE_DATA_LO`` read waits for the word and a ``TABLE_DATA_HI`` write for the SRAM's write edge.

Only the request, the acknowledge and the resets pass through synchronizers.
The bundles are read only while their synchronized control is high, so they are stable when read.
The bundle registers have no reset.
A reset of one side therefore never changes a bundle that the other side is about to read, and a transfer that the core acknowledged before ``rst_n`` fell still returns its data.
The paths between the clocks are bounded to 8 ns, less than one period of either clock, so a bundle has settled before its synchronized control can be seen at least one receiving period later.

Settings banks
--------------

Each camera has a staged set (``ENABLE``, ``THRESHOLD``, ``GATE`` and ``C0`` to ``C3``) written over APB, two active banks of threshold, gate and coefficients, a current-bank bit and the active enable.
Writing 1 to ``APPLY`` makes the staged set pending.
The set is applied in the first cycle in which the camera has no line in flight, or at the first beat of a line while fewer than two of its lines are in flight.
Applying copies the staged values into the bank that no line in flight uses, makes that bank current and loads the active enable.
That is the bank that is not current, except after a disabling apply at a line start, where the one line left in flight is still on the old bank and the current one is free, so the next set goes into the current bank.

A line takes the current bank at its first beat, including a bank applied at that beat, and carries the bank bit with every pixel, edge and token.
The peak stage reads the threshold, every Horner step reads its coefficient and the tracking unit reads the gate, each from the line's own bank.
A line therefore never mixes two sets, even though the next line's first edges follow a token through the calibration by only a few cycles.
Two banks are enough because at most two lines are in flight.
With one line in flight the other bank is free, and with two in flight no apply is made.

The enable is decided at line starts.
A newly active enable of 1 starts processing at the next line start, and a newly active enable of 0 lets the lines in flight finish with their records.
A camera with nothing in flight applies at once.
A set applied to a disabled lane is therefore in force for its first line, and a camera that stopped between lines can still be disabled and its tables loaded.
A staged write while the camera's apply is pending ends with ``apb_pslverr``, so software always knows which set a write belongs to.

For example, camera 1 runs on bank 0 and is half way through line 200 when software writes a new threshold and coefficients and then 1 to ``APPLY``.
The set stays pending until the first beat of line 201, where the staged values go into bank 1 and line 201 carries bank 1.
Line 200's last edges and token are still in the calibration with bank 0 when line 201's first edges enter it, and each item is calibrated with its own line's coefficients.

Lines in flight and queue sizes
-------------------------------

A line is in flight from its first beat until its record has been queued or dropped at the record output.
A line that starts while two lines of its camera are in flight is dropped whole at its first beat.
It still takes a line number, is counted in ``LINES_DROPPED`` and is flagged in the record of the camera's next processed line, or in its next queued record when that one is dropped at the output.

With full lines this never happens.
A record is queued about 30 cycles after its line's last beat (see Latency), while the line after next starts at least 2,048 beats later.
The limit acts only on a receiver that sends many short lines, for example one that holds ``camN_last`` high so that every beat is a line of two pixels.
Such a camera then has at most two lines in the shared units at a time.

The limit sizes the lane's queues.

.. list-table::
   :header-rows: 1

   * - Queue
     - Entries
     - At ``STRANDS = 4``
     - Sized for
   * - candidate queue, per lane
     - at least ``EDGES_PER_LINE + 2``
     - 18
     - the kept edges of a line that ends in a burst of two edges a beat, followed by a line that starts with one
   * - edge queue, per lane
     - ``2 * (EDGES_PER_LINE + 1)``
     - 34
     - every edge and token of two lines in flight, so it never fills and the fit never waits
   * - record queue, shared
     - four whole records, ``4 * (1 + STRANDS)`` beats
     - 20 beats
     - two records of a camera that sends short lines, built within two cycles, and one from each other camera in the same few cycles

Latency
-------

The specification bounds the time from a line's last beat accepted to its header on ``rec_tdata`` at 48 ``clk`` cycles, when no other camera's edges are queued ahead.
The chain to the first header is 33 cycles.

.. list-table::
   :header-rows: 1

   * - Step after the last beat is accepted
     - Cycles
     - Total
   * - input register and table read
     - 4
     - 4
   * - correction (subtract, half products, add with rounding and clamping)
     - 3
     - 7
   * - gradient
     - 3
     - 10
   * - peak
     - 2
     - 12
   * - candidate queue
     - 1
     - 13
   * - fit (two preparing stages, three divider steps, position)
     - 6
     - 19
   * - edge queue, arbiter and centring
     - 2
     - 21
   * - calibration (three two-stage steps and the output register)
     - 7
     - 28
   * - tracking (pair, match, record at the token)
     - 3
     - 31
   * - record queue and output register
     - 2
     - 33

The worst case with no edge contention is three cameras that end a line in the same cycle.
Their tokens leave the arbiter within a few cycles, and records are never interleaved, so the third header waits until two whole records of ``1 + STRANDS`` beats have left.
It comes at 33 + 2 (1 + STRANDS) = 35 + 2 STRANDS cycles.

.. list-table::
   :header-rows: 1

   * - ``STRANDS``
     - 2
     - 3
     - 4
     - 5
     - 6
   * - third header, cycles
     - 39
     - 41
     - 43
     - 45
     - 47

Every accepted value meets 48.
The camera inputs enter a plain register before any decision, which cost one cycle and cleared the worst placed paths (see the run records).
At ``STRANDS = 6`` the margin is now one cycle, so no stage may be added to the chain.
The testbench's latency run measures the case and prints ``FIGURE latency_cycles``: 39 cycles at ``STRANDS = 2``, the value in the package.
The other columns come from the stage counts and were not measured.

Throughput
----------

Every lane accepts a beat in every cycle and every stage up to the peak takes one beat per cycle, so the three lanes take 6 pixels per cycle with back-to-back lines and no blanking.
Beyond the peak the load is small.
A line sends at most ``EDGES_PER_LINE + 1`` items (17) in 2,048 cycles, so the calibration sees at most 51 items in that time, and the record stream at most 15 beats.
The queues above absorb the bursts.
When the DMA holds ``rec_tready`` low, records are dropped whole at the record queue and counted, and the cameras are never stalled.
The workload run of the testbench measures the rate (``FIGURE pixels_per_cycle``, 6.0 at full rate).

Memories
--------

The six tables are RM_IHPSG13_1P_512x64_c2_bm_bist macros (784.48 x 191.34 um), two per lane, one per tap.
Each sits behind ``sram_512x64``, which ties off the BIST port, writes all 64 bits, holds ``A_DLY`` high and masks the enable with ``scan_en``.
In R0 every signal pin is on Metal2 along the south edge, and Metal1 to Metal4 are blocked over the whole macro.

Clock to ``A_DOUT`` is 6.42 ns at the slow corner at light load.
``A_DOUT`` therefore goes straight into a 64-bit word register placed under the pins, and the field select starts in the next stage.
That leaves 8.333 - 6.42 - 0.25 = 1.66 ns for the wire from the pins and the register's setup, helped by the slightly early SRAM clock (see Clock tree and gating).
The 64 word-register flip-flops take 1,167 um in one row, more than the macro's width, so they sit in two rows of 32 (584 um each) under the pins.

The address and data pins need up to 1.05 ns of hold at the slow corner.
They are driven straight from registers placed by the pins, so hold repair can pad these short paths.

The pipeline reads one word every fourth beat.
Software reaches a table only while the lane is off and idle (interface specification, section Table access), so one SRAM never serves both in a cycle.
For a software read the word register holds the result from the fourth cycle after the request.

Floorplan
---------

Outline
~~~~~~~

The outline is a 1.6:1 rectangle with its long side east-west.
The starting utilization of 52% is the cell area plus the SRAM area over the core less the keep-out, since the block cannot use the keep-out.
The keep-out is a square at the north-east corner of the outline with a side of a fifth of the outline's height.
The core is the outline less margins of 24 sites (11.52 um) on the east and west and three rows (11.34 um) on the north and south, which keep the cells clear of the pins.
With an outline of 1.6 H by H and margins mx and my, the usable area is

  (1.6 H - 2 mx) (H - 2 my) - (H / 5 - mx) (H / 5 - my) = 1.56 H^2 - (1.8 mx + 3 my) H + 3 mx my.

The cell area is an estimate until the first synthesis, and every figure in this section rests on it.
The floorplan script solved the same equation with the synthesized area up to the RTL freeze, which fixed the outline at 401 rows, 2,461.44 x 1,538.46 um.
The script now keeps those rows, so a later RTL change moves the starting utilization (52.1% for release 1.2's RTL) and never the outline.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - SRAMs, 6 x 784.48 x 191.34 um
     - 0.9006 mm^2
   * - cells, estimated (31,000 cells at about 24 um^2)
     - 0.75 mm^2
   * - total
     - 1.651 mm^2
   * - core less keep-out at 52%
     - 3.174 mm^2
   * - outline height H from the equation above
     - 1,444 um
   * - core height, 376 rows of 3.78 um
     - 1,421 um
   * - outline and core width
     - 2,310 um and 2,287 um
   * - keep-out, H / 5 grown to the site and row grid
     - 289 x 291 um
   * - utilization over the whole core
     - 50.8%

Our floorplan check binds the 52% over the core less the keep-out.
Sign-off's utilisation_pct counts the whole core and is reported beside it, about 1.2 points lower at this outline.

The synthesized design is larger than the estimate.
The floorplan counts each register at the area of its scan flop, since scan replacement comes before the power grid, and at commit 8f01e5c it found 986,351 um^2 of cells.
That gave a die of 2,461.44 x 1,538.46 um (1.5999:1), a keep-out of 307.69 um and 52.30% over the core less the keep-out (51.05% over the whole core), as the floorplan check printed them.
The sections below keep the estimate's figures, and the bands and columns scale with the height.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit a13120c.
From there on an RTL change needs a reason from a report, a review or a failing test, and its commit names it.
Release 1.1 changed it once, at commit 1ccc9d7, for the register clock gates that sign-off's power report asked for (section Clock tree and gating).
Release 1.2 repairs four faults that tests found in release 1.1's RTL, and opens every clock gate during reset (sections Settings banks, Clocks and resets, and Clock gates).
The figures of the RTL of release 1.0, from the full sign-off run recorded in the runs, and of release 1.1's RTL, from its synthesis and floorplan stages:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (a13120c)
     - Release 1.1 (1ccc9d7)
   * - synthesized cells, without the buffers that ABC adds
     - 46,856 cells, 830,227 um^2, and six SRAMs
     - 46,958 cells, 831,905 um^2, and six SRAMs
   * - synthesized cells with ABC's buffers, which placement removes
     - 97,032 cells, 1,252,451 um^2
     - 97,117 cells, 1,250,316 um^2
   * - cell area that the floorplan script sizes the die for, each register at its scan flop's area
     - 976,633 um^2, with 900,614 um^2 of SRAMs
     - 978,615 um^2, with 900,614 um^2 of SRAMs
   * - cell area of the floorplan stage, as the floorplan check counts it
     - 986,351 um^2, as at commit 8f01e5c
     - 988,333 um^2
   * - die at 1.6:1
     - 2,461.44 x 1,538.46 um (1.5999:1)
     - the same
   * - core
     - 2,438.40 x 1,515.78 um, from (11.52, 11.34) to (2,449.92, 1,527.12) um
     - the same
   * - keep-out at the north-east corner
     - 308.16 x 309.96 um, a fifth of the height (307.69 um) grown to the site and row grid
     - the same
   * - starting utilization, as the floorplan check prints it
     - 52.30% over the core less the keep-out, 51.05% over the whole core
     - 52.35% over the core less the keep-out, 51.11% over the whole core

The floorplan script sizes the die on its own count of the cells and prints 52.0% (50.8% over the whole core); the floorplan check counts the cells that the floorplan stage has placed in the design, and its figure is the one that the check binds.

Lane bands
~~~~~~~~~~

Three lane bands, each a third of the core height (474 um), are stacked from lane 0 in the north to lane 2 in the south.
Each band has its SRAM row on top and its strip below, and lane 0's row is flush with the north edge of the core.
A macro is 191.34 um tall, so each strip is about 281 um (285 um for lane 0).
One row under each macro row is kept free of cells, so that the 350 pins on the macros' south edges can be reached on Metal2.
That leaves 73 or 74 full rows for the strip's cells.

In each macro row, tap 0's macro sits at the west edge of the core and tap 1's to its east, both in R0 so that the pins face the lane's own strip.
A spine channel 40 um wide separates them, so the row is 784.48 + 40 + 784.48 = 1,609 um long.
The spine channels of the three rows line up and form one north-south channel through the block, which carries wires and no cells.

Every macro row's top edge lies on a row boundary.

SRAM halo
~~~~~~~~~

The macro's NWell runs right up to its outline, and the kit's deck sees it as a well of another net than the cells' wells.
A cell's NWell must therefore stay 1.8 um from it (NW.b1), and it reaches 0.24 um past the cell's outline sideways and 0.39 um past a row edge.
The deck also derives a buried layer 1 um inside every NWell wider than about 3 um, which must stay 2.2 um from other NWells (NBL.d), and the macro's Metal1 and Activ lie 0.06 and 0.31 um inside its outline.
The first layouts placed cells flush with the macros and failed these rules at every macro edge.

``flow/kutno_edg/sram_halo.py`` reads the rule values from the kit's rule file and measures the macro's and a cell's layouts, and the floorplan cuts the rows that far from each macro:

.. list-table::
   :header-rows: 1

   * - Edge
     - Binding rule
     - Halo
   * - east and west
     - NW.b1, 1.8 um from the macro's NWell plus the cell's 0.24 um
     - 2.04 um
   * - north and south
     - NW.b1, 1.8 um plus the cell's 0.39 um, and 0.225 um more on the south, where the macro's NWell reaches below its outline
     - 2.415 um

Since rows are 3.78 um tall, the halo above a macro row takes the whole first row, and the pin channel below it is a row anyway.
The spine channel keeps the same distance from both macros and has 35.9 um of rows.
The grid's Metal1 rails follow the rows, so no rail ends on a macro's top edge any more.
The earlier layouts had lanes 1 and 2's macro rows 1 um below a row boundary, so that the rail on that boundary could be reached, and that put a rail, its via stack and the macro grid's top Metal5 strap on top of each other there.

East column
~~~~~~~~~~~

The macro rows end 1,609 um from the core's west edge, which leaves a column 2,287 - 1,609 = 678 um wide to their east.
The keep-out takes its north-east corner and leaves 401 um of column beside it, so no macro row and no strip reaches the keep-out.
The column holds the shared units:

* the calibration at mid-height, equally far from the three edge queues,
* the tracking unit beside it,
* the record queue and output buffer at the east edge, below the keep-out,
* the APB slave, the crossing and the register file in the south-east, by their pins.

The keep-out carries a placement blockage and an obstruction on every layer of the block, Metal1 to TopMetal1.

Placement regions
~~~~~~~~~~~~~~~~~

Each lane's strip and the east column are exclusive placement regions, so a lane's logic cannot spill into another band or across a macro row.
The first full layouts had lane 2's camera interface split across lane 2's macro row, with 300 um nets that broke the slew limit, and lane 0's queues far out in the east column.

Registers, clock gates and macros keep their hierarchical names through synthesis, so ``flow/kutno_edg/regions.tcl`` finds a lane's cells by the name ``g_lane[N]`` and sends the shared units and the top level's registers to the east column.
The rest of the logic lost its names in synthesis, and it goes with the registers that capture its result: a cell takes the region that most of its loads are in, working back from the registers through the cones.
Of the 48,192 cells of the floorplan stage, each lane gets about 9,100 and the east column 19,600, which is 42% of a lane's strip and 38% of the column by cell area.

A new cell joins the region that most of its neighbours are in before global placement (port buffers and tie cells), and the region that holds it, or the nearest, before each legalisation in placement (repair buffers).
The spine channels belong to no region and stay empty of cells in placement, since the legalizer failed (DPL-0017) when they were a region of their own.
The regions are removed once placement is legal: under them the legalizer could not place the clock tree's buffers (DPL-0017), or moved cells by 80 um on average to make room.
Later stages move cells only locally, so the lanes stay in their strips, and the floorplan check holds every named cell of a lane inside its strip on the final database.
Tie cells are the exception we found: most of them sit in the top row of a strip, under the SRAM pins that they hold, and the tree's legalizer pushed 13 of them a few microns into the spine channel and the east column.
Every tie cell is therefore fixed (FIRM) where the regions left it at the end of placement, and the later legalizers place the clock and repair buffers around it.

The placer put each camera interface at the east end of its strip, since the settings and status that it shares with the east column outweigh its 27 port nets.
``flow/kutno_edg/camif.tcl`` therefore places the interface's registers in four columns of 36 rows at the strip's west end, centred on the pins, and locks them, and the interface's logic follows them.
The floorplan check holds them within 150 um of the west edge.

A signal cannot cross a macro row north-south inside it, because Metal1 to Metal4 are blocked there and Metal5 runs east-west.
North-south nets therefore use the spine channel and the east column.
Items flow east along each strip into the column, and settings flow back from the register file through the column.

.. code-block:: text

            0            796 836          1620        2021      2310 um
     1444 +--------------+---+--------------+-----------+--------+
          | L0 tap 0     |   | L0 tap 1     |           |        |
          | SRAM, R0     |   | SRAM, R0     |           |keep-out|
     1241 +--------------+   +--------------+           |        |
   cam0 > | lane 0 strip                 -> |           +--------+ 1153
      956 +--------------+ s +--------------+                    |
          | L1 tap 0     | p | L1 tap 1     |  calibration       |
      765 +--------------+ i +--------------+  tracking          | > rec_*
   cam1 > | lane 1 strip   n             -> |  record queue      |
      484 +--------------+ e +--------------+                    |
          | L2 tap 0     |   | L2 tap 1     |                    |
      293 +--------------+   +--------------+  APB, registers    |
   cam2 > | lane 2 strip                 -> |                    |
        0 +---------------------------------+--------------------+
            test pins    clk, rst_n          APB, pclk, presetn

Pins
~~~~

Pins on the west and east edges are on Metal3 and pins on the south edge on Metal2.
A pin is a track wide (0.21 um) and 0.69 um long, which meets the kit's minimum metal area of 0.144 um^2.
``flow/kutno_edg/pin_order.txt`` lists each edge's ports in the order they are placed, and the pin script places from it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Spacing and room
   * - west
     - ``cam0_*``, ``cam1_*``, ``cam2_*``, each centred on its lane's strip
     - 3 x 27
     - 8.4 um, 227 um of a 281 um strip
   * - east
     - ``rec_*``, centred between the south edge and the keep-out
     - 67
     - 4.2 um, 281 um of 1,142 um
   * - south, west half
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 20
     - 9.6 um
   * - south, at the spine
     - ``clk``, ``rst_n``
     - 2
     - 9.6 um
   * - south, under the east column
     - ``pclk``, ``presetn``, ``apb_*``
     - 83
     - 4.8 um, about 400 um of 678 um
   * - north
     - none
     -
     -

Bit slices
~~~~~~~~~~

The floorplan script places the registers of each lane's correction, gradient and fit in bit slices, one row per bit and one column per stage.
The row pitch is the cell row, 3.78 um.
The column pitch is the width of sg13g2_sdfrbp_1 (18.24 um) plus the stage's logic area over the column's height at a density of 0.6, rounded up to the site width, so a stage with a wide adder gets a wide column.
The columns start west of the spine, where the two taps' correction stages alternate and straddle it, and run east through the gradient and the fit.

A column must fit the strip.
The bit rows start four rows under the macro row, below the pin channel and the two rows of word registers, which leaves 70 or 71 rows (265 um).
We keep a column to 60 rows (227 um) so that the stage's logic has rows beside it.
A stage gets one sub-column for each pixel it holds and more when it has over 60 bits.

The register widths below are estimates from the number formats, and the script takes the real ones from the netlist.

.. list-table::
   :header-rows: 1

   * - Pipeline
     - Stage
     - Bits
     - Columns
     - Tallest column
   * - correction, per tap
     - three read-wait stages (pixel and field)
     - 14 each
     - 1 each
     - 53 um
   * -
     - subtract (difference and gain)
     - 23
     - 1
     - 87 um
   * -
     - half products
     - 36
     - 1
     - 136 um
   * -
     - add, round, clamp
     - 12
     - 1
     - 45 um
   * - gradient
     - pixel history, two pixels
     - 48
     - 2
     - 91 um
   * -
     - differences, two pixels
     - 52
     - 2
     - 98 um
   * -
     - sums, two pixels
     - 32
     - 2
     - 60 um
   * -
     - window and gradient history
     - 96
     - 2
     - 181 um
   * - fit
     - magnitude and denominator
     - 49
     - 1
     - 185 um
   * -
     - dividend and divisor multiple, first two divider steps
     - about 75 each
     - 2 each
     - 144 um
   * -
     - third divider step (quotient), position
     - 23, 21
     - 1 each
     - 87 um

Every column fits the 265 um with at least 80 um to spare.
A fit two edges wide would need twice the fit's widths, about 100 to 150 rows per stage against 70, which is why the candidate queue narrows the lane to one edge ahead of the fit.
The length is the tighter budget.
About 29 sub-columns must fit between the spine less half the correction's width and the east end of the macro row, about 800 um plus half the correction's width, and the script stops with an error when they do not.
The script writes the sites it chose, and our placement check holds at least 95% of these registers within 5 um of their sites on the final routed database.
These pipelines meet setup with no timing exception.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers, so the clock insertion delay does not come out of them, but the skew of each port register from that mean does.

.. list-table::
   :header-rows: 1

   * - Interface
     - Period
     - Outside the block
     - Setup uncertainty
     - Left inside
   * - cameras, in and out
     - 8.333 ns
     - 3.3 ns
     - 0.25 ns
     - 4.78 ns
   * - record stream, in and out
     - 8.333 ns
     - 4.2 ns
     - 0.25 ns
     - 3.88 ns
   * - APB, in and out
     - 20 ns
     - 9 ns
     - 0.25 ns
     - 10.75 ns

Every output comes straight from a register and every input goes into one.
The longest port path is a camera's pixel data, which goes from the west edge to the first correction stage by the spine, about 800 um of buffered wire.
That takes well under a nanosecond against the 4.78 ns left (estimate).
The output buffer, which alone sees ``rec_tready``, sits at the east edge, and the APB registers sit in the south-east, so their paths are short.
The minimum outside delay is 0, so an input path must also cover the register's hold time and the 50 ps hold uncertainty when its clock arrives late, and hold repair may pad it.

Power grid
----------

The block's supply pins are vertical TopMetal1 straps over the whole core except the keep-out.
Metal1 rails follow the cell rows and reach the straps through via stacks.
Over the macro rows, horizontal Metal5 straps cross the macros' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and join the TopMetal1 straps, with ``VDDARRAY!`` on ``VDD``.
Nothing of the block is drawn on TopMetal2, which belongs to the top level, and nothing is drawn over the keep-out.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - Use
   * - Metal1
     - horizontal
     - 0.44 um
     - every row
     - cell rails
   * - Metal5
     - horizontal
     - 4 um
     - 22 um
     - over the macros, to their Metal4 pins
   * - TopMetal1
     - vertical
     - 3 um
     - 100.8 um
     - supply pins of the block

The static drop limit is 3% per rail, 36 mV at the typical corner's 1.2 V, where sign-off measures it.
The straps are sized for 0.1 W/mm^2 of logic (an allowance, not a measured figure).
A rail then carries 0.63 uA/um, since each rail feeds two rows, and Metal1 0.44 um wide has about 0.31 ohm/um.
Between straps 100.8 um apart the rail drops 0.25 mV at the midpoint, and the via stack under each strap adds about 0.8 mV.
The drop inside the block is therefore about 1 mV of the 36 mV (estimate), and the strap pitch is set by the routing room that the stacks take rather than by the drop.
The drop of the top-level grid down to the TopMetal1 straps adds to the block's own (*Kutno-EDG integration notes*, section Power).

Clock tree and gating
---------------------

``clk`` enters at the south edge at the foot of the spine, and a trunk of buffers climbs the spine to a hub at the mean height of the four taps.
From the hub one arm runs to each tap.
A lane's tap stands in the spine at the height of the lane's registers, and the east column's tap at the centre of its registers.
Every arm has the same number of buffers, spread evenly over its length, so the arms differ only in their wire.
No buffer is placed inside an SRAM row, since the spine channel takes no cells, so a trunk buffer that would fall in a row moves to the strip edge beside it.

On the placed database of release 1.1 the trunk and the arms are as follows.
A step is at most 350 um, and each trunk and arm buffer is sized to keep 100 ps of slew at the next one at the slow corner (section Buffer sizes below), so a step takes 0.15 to 0.24 ns and the taps see the clock about 1.3 ns after the pin.

.. list-table::
   :header-rows: 1

   * - Part
     - From, to
     - Length
     - Buffers
   * - trunk
     - ``clk`` pin to the hub at 674 um
     - 674 um
     - 3
   * - arm to lane 0
     - hub to (816, 1190) um
     - 515 um
     - 4
   * - arm to lane 1
     - hub to (816, 688) um
     - 14 um
     - 4
   * - arm to lane 2
     - hub to (816, 181) um
     - 494 um
     - 4
   * - arm to the east column
     - hub to (2019, 639) um
     - 1,238 um
     - 4
   * - camera port branch, each lane
     - ahead of the lane's tap to the port registers at the west edge
     - about 760 um
     - 3
   * - record-stream port branch
     - ahead of the east tap to the port registers at the east edge
     - 400 um
     - 2

Below the taps the tree builder builds the trees, with a buffer every 200 um and leaves of at most eight sinks within 60 um, since the kit's fanout limit of eight binds clock nets too.
It is given the tap nets and every net behind a clock gate, so it leaves the trunk as it is and builds a tree under each gate.
It adds no dummy loads, since the padding below balances its nets anyway.
A clock gate that the placer left more than 150 um from the centre of its registers moves there, and the first buffer below each gate stands next to it, so that the weak gate cell drives no long wire.
The tree builder still leaves a few of its upper buffers driving 16 buffers below them: in the first routed run of this structure, the ``pclk`` root, the two record-stream branch buffers and the two upper buffers of the tracking unit's record clock failed sign-off's fanout limit.
After the tree, every clock net with more than eight loads therefore has its loads split by position behind new buffers, before the branches are balanced.

The port registers of the cameras, the record stream and the scan ports get branches of their own.
They are found from the ports through the netlist, as the registers that a port reaches directly or through buffers (29 or 30 for each lane, camera and scan together, and 114 for the record stream).
Each branch forks ahead of its tap buffer, runs to the centre of its port registers beside their pins, and ends there in a small tree whose leaves all have the same depth.
The registers of an interface therefore share every buffer down to that small tree, and the branch as a whole is balanced against the rest of its tap.
The scan ports' registers are the ends of the chains, and sign-off holds them to the same skew, because ``scan_in`` and ``scan_out`` have budgets in operation too.
Stitching puts every chain end of ``clk`` within about 170 um of the west edge, so the lane branches take the ends that hang on their taps.
The ends behind a lane's datapath gate stay on that gate's tree.
In release 1.0's flow the chain ends stayed on the leaves of their own trees, and in the first clean run of release 1.1 one of them arrived 0.58 ns after the mean (release 1.1 record).
``pclk`` (87 registers) has a small tree of its own in the south-east.

The tree builder balances each net on its own, so a branch behind a clock gate arrives later than the free registers beside the gate.
For example, a lane's datapath registers sit behind the datapath gate and a deeper tree, and in a trial without padding they arrived about 1 ns after the camera interface on the same tap, while the east column's shallower tree arrived 0.8 ns before the lanes.
After the trees are built we therefore pad the early branches.
From the leaves up, at every net that drives more than registers, each branch whose registers arrive on average more than 0.1 ns before the latest branch of eight registers or more gets a chain of sg13g2_buf_1 in front of it, one buffer for each 0.11 ns, the delay of one such buffer driving the next at the slow corner.
The arrivals are those of the slow corner with placement parasitics.
Two walks close 60% and 90% of each gap, and a third one closes the rest after legalization, because legalizing spreads a stacked chain and makes it slower.
A sink that still lies more than 300 um from its driver gets a buffer on the way to it before the balance, halfway along the wire, with more cuts beyond 600 um.
The group of such sinks hangs from the highest buffer above its leaf that lies no farther from it than the leaf's own driver, so that it arrives early and the padding brings it to time.
Hung from the leaf itself, the registers at the east end of lanes 0 and 1 came 0.9 ns late on the sized tree, and the balance then padded their neighbours after them, which took the skew to 1.18 ns.
On the placed database of release 1.1, 32 buffers serve 46 such sinks, mostly queue clock gates and the few free registers of a lane that sit at the strip's east end.

The SRAM clock pins are taken off before the tree is built.
Afterwards each one joins the nearest net of its own gate's tree that lies one buffer level above the registers, so the SRAM sees the clock about 0.2 ns before the registers' mean at the slow corner.
An early SRAM clock gives ``A_DOUT`` more time to reach the word register and also eases the hold of the address and data pins, while the registers that drive those pins sit close enough to keep their setup.
With the buf_16 tree of release 1.0 the SRAMs joined two levels up for the same lead, and one level gave the word registers 0.044 ns too little after repair.

The expected insertion delay at the slow corner is about 1.3 ns to the taps, 0.4 ns down to a lane's datapath gate, 0.2 ns through the gate and about seven levels of 0.2 ns below it, 3.3 ns in all.
A register sits 14 to 36 buffers below the pin, padding included.
The skew is set by the balance step of 0.1 ns and by the spread within the leaves, about 0.3 ns, and each interface's port registers lie within about 0.1 ns of the clock's mean, against 0.5 ns allowed.

For release 1.0 we ran the clock stage and its timing repair on one placed database, once with the stock tree (the tree builder on the whole of each clock, with local buffers at 200 um) and once with this structure, and measured with placement parasitics after the tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree
     - This structure
   * - ``clk`` insertion delay over 9,999 registers, slow corner
     - 3.260 to 3.969 ns
     - 2.659 to 2.997 ns
   * - ``clk`` insertion delay, fast corner
     - 1.542 to 2.057 ns
     - 1.275 to 1.594 ns
   * - skew, slow and fast corner
     - 0.708 ns, 0.516 ns
     - 0.338 ns, 0.319 ns
   * - worst port register off the clock's mean, slow corner
     - 0.257 ns (camera 1)
     - 0.109 ns (camera 0)
   * - worst port register off the clock's mean, fast corner
     - 0.257 ns (camera 1)
     - 0.105 ns (camera 1)
   * - SRAM clock pins, slow corner
     - 2.995 to 3.692 ns
     - 2.470 to 2.547 ns
   * - worst register clock-pin slew, slow corner
     - 84 ps
     - 65 ps
   * - buffers in the ``clk`` tree
     - 2,788 and 449 load inverters
     - 2,707 (391 of them padding) and 593 load inverters
   * - after timing repair: setup WNS (slow), hold WNS (fast)
     - +0.001 ns, -0.112 ns
     - +0.051 ns, +0.050 ns
   * - hold buffers added by the repair
     - 278
     - 127

We aimed at about 3 ns of insertion delay and 0.5 ns of skew at the slow corner, and the structure reaches both.
The port registers are well inside the 0.5 ns that sign-off allows at every corner, by construction rather than by repair.
These are placement figures.
The structure is unchanged in release 1.1, where the buffers are sized as described below.
On the routed layout of release 1.0 (commit c3b79de), with sign-off's parasitics, ``clk`` reaches its registers in 2.374 to 2.907 ns at the slow corner (skew 0.533 ns, 0.03 ns over the aim) and in 1.051 to 1.252 ns at the fast corner, the SRAMs 0.22 ns before the registers' mean, and the worst port register lies 0.254 ns from its clock's mean (the record stream), where sign-off allows 0.5 ns.
Timed on placement estimates, the same database has 0.333 ns of skew at the slow corner.
The extra spread is in the arm to the east column: the extracted wires bring the east column's registers 0.229 ns earlier on average than the estimate does, and a lane's only 0.007 to 0.037 ns.
We balanced the structure on the estimates, and that arm is its longest wire, so padding it after routing would remove most of the extra spread (not tried).

Buffer sizes
~~~~~~~~~~~~

Release 1.0 built every clock buffer from sg13g2_buf_16, with chains of sg13g2_buf_8 as padding.
A leaf of that tree is a buf_16 driving about 27 fF, which a buf_2 or buf_4 drives within the slew limit.
A buf_16 burns about 17 uW of internal power at 120 MHz whatever it drives, and its 16 fF input loads the level above, so the clock buffers drew 34.2 mW of the 86.2 mW that sign-off measured on the workload (power record of release 1.1).

In release 1.1 every buffer below ``clk`` and ``pclk`` takes the smallest of sg13g2_buf_1, buf_2, buf_4, buf_8 and buf_16 under which the slew at each of its loads stays within a bound at the slow corner.
The deepest level is sized first, so that a buffer sees the inputs of the cells that it drives at their final size, and the parasitics are estimated again before each level, because swapping a cell drops the estimate of its input net.
The padding uses sg13g2_buf_1, and a last pass enlarges any buffer that the padding or an SRAM clock pin pushed over its bound (60 on the placed database of release 1.1).
Inverters are not used, since a buffer of the same drive costs about the same.

.. list-table::
   :header-rows: 1

   * - Pins
     - Limit
     - Sized to
   * - register, SRAM and clock gate clock pins
     - 150 ps at the slow corner
     - 120 ps
   * - inputs of the buffers in the trees, clock gate outputs
     - 200 ps
     - 130 ps
   * - inputs of the trunk, arm and port branch buffers
     - none of its own
     - 100 ps

The 150 ps at the clock pins is the specification's limit, which sign-off checks at the typical corner, and we hold it at the slow corner, where a cell is about 1.5 times slower (an sg13g2_buf_2 into 47 fF gives 104 ps at typical and 161 ps at slow).
We size to 120 ps to leave room for routed wire, which carries more capacitance per micron than the placement estimate.
The inner limit comes from the Liberty tables.
At the slow corner a buffer's delay grows by about 0.45 ps for each picosecond of input slew (a buf_4 into 25 fF takes 187 ps with a 100 ps input edge and 234 ps with 200 ps), while its output slew hardly changes.
At 200 ps an inner pin adds about 45 ps to its stage, under half the 0.1 ns balance step, so that is the limit, and sizing to 130 ps costs about 15 ps a stage.
Sizing to 170 ps gave a tree of 3.94 to 4.32 ns at the slow corner on a trial placed database, and 130 ps took 0.35 ns off it for 0.4 mW more.
The trunk, the arms and the port branches are shared by many registers, so speed there shortens the whole tree.

The largest load that each cell drives within a bound at the slow corner, with a 120 ps input edge and no wire resistance, is:

.. list-table::
   :header-rows: 1

   * - Cell
     - Input
     - Load at 100 ps
     - Load at 120 ps
     - Load at 130 ps
     - Internal power at 120 MHz, typical, 20 fF
   * - sg13g2_buf_1
     - 2.1 fF
     - 13 fF
     - 16 fF
     - 18 fF
     - 1.4 uW
   * - sg13g2_buf_2
     - 2.5 fF
     - 25 fF
     - 32 fF
     - 36 fF
     - 2.4 uW
   * - sg13g2_buf_4
     - 3.5 fF
     - 47 fF
     - 61 fF
     - 68 fF
     - 4.4 uW
   * - sg13g2_buf_8
     - 8.0 fF
     - 102 fF
     - 129 fF
     - 143 fF
     - 8.7 uW
   * - sg13g2_buf_16
     - 15.9 fF
     - 202 fF
     - 257 fF
     - 284 fF
     - 17.2 uW

A leaf with eight flip-flops (eight clock pins of 2.7 fF and 10 to 20 fF of wire) therefore takes a buf_4, and an upper buffer driving two small buffers 200 um away a buf_2.

The tree's power follows from the same tables.
Release 1.0's clock buffers switched about 95 pF at full activity: 29 pF of sink pins, about 19 pF of wire, and the rest the inputs of the buf_16 and buf_8 cells and the tree builder's dummy loads.
Sized cells have inputs of 2 to 4 fF, so with about 2,600 buffers and 400 padding cells the switched capacitance falls to about 57 pF, or 9.9 mW at 1.2 V and 120 MHz, and the internal power of 1,250 leaves and 1,000 upper buffers of buf_2 to buf_4, 100 of buf_8 and 400 of buf_1 is about 9 mW.
We therefore expected about 19 mW at full activity against 47.6 mW, and, scaled by the share of the tree that the workload keeps running in release 1.0 (34.2 of 47.6 mW), about 14 mW on the workload, 20 mW less.

On the placed databases after the clock stage and its repair (``4_cts``), with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run of commit 676d358)
     - Release 1.1
   * - ``clk`` registers, slow corner
     - 2.620 to 2.953 ns, skew 0.333 ns
     - 2.963 to 3.373 ns, skew 0.411 ns
   * - ``clk`` registers, fast corner
     - 1.231 to 1.599 ns, skew 0.368 ns
     - 1.304 to 1.537 ns, skew 0.232 ns
   * - SRAM clock pins, slow corner, mean
     - 2.437 ns, 0.30 ns ahead of the registers
     - 2.966 ns, 0.23 ns ahead of the registers
   * - worst port register off the clock's mean, slow and fast corner
     - 0.127 ns and 0.116 ns (scan, camera 1)
     - 0.118 ns and 0.092 ns (scan)
   * - worst slew at a register, SRAM and gate output, slow corner
     - 65, 128 and 186 ps
     - 121, 118 and 128 ps
   * - worst slew at a buffer input, slow corner
     - 677 ps (``clkfar_9/A``)
     - 132 ps
   * - clock buffers
     - 3,300 (buf_16 and buf_8, with 514 load inverters)
     - 2,754 (buf_1 to buf_16)
   * - clock buffer power, typical corner, every clock at full rate
     - 47.6 mW
     - 16.5 mW
   * - ``pclk`` registers, slow corner
     - 0.569 to 0.584 ns (routed, release 1.0)
     - 0.644 to 0.670 ns

The sized tree is about 0.35 ns longer at the slow corner, since its cells are slower, and its skew stays under the 0.5 ns aim on the estimate.
On the routed layout of the release 1.1 work run, with sign-off's parasitics, ``clk`` reaches its registers in 3.005 to 3.654 ns at the slow corner (skew 0.649 ns, over the aim) and in 1.193 to 1.407 ns at the fast corner, the port registers lie within 0.125 ns of their mean, and five clock pins see 150 to 170 ps of slew at the slow corner, over the bound that we set ourselves there.
On the layout of the release 1.1 candidate (commit ba023ae), ``clk`` reaches its registers in 2.788 to 3.455 ns at the slow corner (skew 0.667 ns, still over the aim) and in 1.138 to 1.369 ns at the fast corner, the port registers, scan ports included, lie within 0.156 ns of their mean, every register clock pin is within 146 ps at the slow corner, and one inner pin below the register file's transfer gate sees 253 ps, over the 200 ps bound.
On the layout of release 1.1 (commit 90d638a, release 1.1 record), which differs from the candidate's by one data buffer and its reroute, ``clk`` reaches its registers in 2.787 to 3.451 ns at the slow corner (skew 0.664 ns) and in 1.138 to 1.369 ns at the fast corner, the port registers lie within 0.158 ns of their mean, every register clock pin is within 145 ps at the slow corner, and the same inner pin sees 253.8 ps.
That pin's driver is the root buffer of the transfer tree, an sg13g2_buf_4 that drives 148 fF to two branches 105 and 190 um away, and why the sizing pass left it at that size has not been traced.
The skew and this pin stay open for the next release.
The routed figures are in the release 1.1 work record and the release 1.1 record.

Clock gates
~~~~~~~~~~~

Clock gates (``clock_gate`` on sg13g2_slgcp_1) cover each lane's datapath after the camera interface, the calibration pipeline, each settings bank, each camera's tracking table, the tracking unit's record register and each entry of the record queue, and in release 1.1 the registers that hold through the workload (below).
A lane's gate is open while its active enable or the enable about to be applied is 1, while it has a line in flight, or during a table access.
A lane that is switched off therefore drains its last line and token before its clock stops.
The camera interface stays on the free clock, apart from its line numbers (below), so that a lane that is off still sees line boundaries.
The test enable of every gate is ``scan_en``.
Every gate is also open while ``rst_n`` is asserted, so that the registers behind it take their reset value at a clock edge as well. A simulation that starts with the reset synchronizer already asserted gives the asynchronous clears no edge, and registers behind a closed gate would keep their start values.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Sign-off's power report of a release 1.0 layout shows about 2,100 flip-flops that hold their value through almost the whole workload while their clock runs in every cycle.
Release 1.1 puts each such group behind a clock gate of its own, with an enable formed from registers of the same unit, so that the gate's clock lead over its registers is not spent on a long wire.
Every gate has ``scan_en`` on its test enable, and no register changes its name or its bit-slice site.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
     - Share of workload cycles open
   * - ``u_fit.u_pipeline_gate``, each lane
     - the fit pipeline, 298 per lane
     - an item at the fit's input or in any of its six stages
     - 1.8%
   * - ``u_regs.u_transfer_gate``
     - command, table access and response registers, 160
     - a synchronized request, or the access sequence out of its idle state
     - 0.07%
   * - ``u_camera.u_staged_gate``, each camera
     - the staged set and staged enable, 106 per camera
     - an accepted write to a staged register
     - 0 (no write in the workload)
   * - ``u_camera.u_number_gate`` and the five counters' ``u_gate``, each camera
     - ``LINE_NUMBER`` and the event counters, 96 per camera
     - a local register of the event
     - 0.05% and under
   * - ``u_camif.u_number_gate``, each lane
     - the next line number and the line facts' numbers and drop flags, 50 per lane
     - ``number_event``, which every processed or dropped line start raises
     - 0.05%
   * - ``u_edge_queue.u_head_gate``, each lane
     - the head item and the ring's pointers and count, 36 per lane
     - an item arriving or an item in the ring (``item_ready`` from the calibration is left out)
     - 0.25%
   * - ``u_track.u_pair_gate``, ``u_track.u_match_gate`` and a position gate per camera
     - shadow width, centre and distances, and each camera's pending falling edge, 166
     - a shadow closing, a paired shadow, and a falling edge of that camera
     - 0.3%

The shares come from an RTL run of the workload.
The event counters and ``LINE_NUMBER`` count events that come from across the block (the camera interfaces and the record queue), so each takes its event through a register of its own and counts one cycle after it.
The record stream's output buffer is left alone, because its registers are port registers on their own clock branch.
On the workload activity and per-instance power of a release 1.0 layout these registers drew 16.3 mW, 9.9 mW of their own and 6.4 mW in the clock buffers that drive them directly, and weighting that by the share of cycles in which each gate is open gave an estimate of about 16 mW less.
The estimate overlaps the clock tree's own saving, since the leaf buffers of these registers are part of both.

Reset tree
----------

The release of ``rst_n`` reaches the ``clk`` domain through one buffered tree that starts at ``u_core_reset``.
The synchronizer's second stage drives the ``test_mode`` bypass (an inverter and an o21ai after synthesis), the bypass drives a short chain of delay cells, and the chain drives the root buffer of the tree.
There is no registered stage after the synchronizer, so every register is released at the same clock edge as in the RTL, and the ports see the release as the interface specification gives it (``camN_ready`` two to three ``clk`` cycles after ``rst_n`` rises, and one edge later in ``test_mode``).
In ``shift`` the bypass passes ``rst_n``, which the tester holds high, so the tree carries a constant and no scan flop drives a reset pin.

Release 1.0 had no such tree.
Placement repair buffered the reset net as it found it, and in a clean run of release 1.0's commit on another machine sign-off found 8 sinks short of recovery by up to 0.072 ns at the slow corner, behind an o21ai that drove 96 fF at 1.45 ns of slew into chains of buf_1 and buf_2 cells.

The tree is built by ``flow/kutno_edg/reset_tree.tcl`` after placement and before the clock tree, so the clock tree serves the synchronizer where the reset tree needs it.
The synchronizer's cells are legalized before the clock tree is built.
In the release 1.1 work run they were still stacked at the root, and the tree builder left the first stage's clock pin unconnected, so the clock stage now also stops on any clock pin left without a net.
The script follows the bypass from the second stage, takes every pin behind it through the repair buffers as a sink, removes those buffers and builds the tree.
It stops if any asynchronous pin of a ``clk`` register is left off the tree, other than the synchronizer's own two stages and the crossing's bundle registers, whose reset is tied off.

Levels and cells
~~~~~~~~~~~~~~~~

No reset net crosses an SRAM row, so each lane strip and the east column get a tree of their own.
The kit's Liberty limits every output to a fanout of 8, and each level splits the pins below it into groups of eight or fewer by halving them across their longer side, with a buffer at the centre of each group.
A band of n sinks therefore needs ceil(log8 n) levels, which is four for every band (2,205 to 3,348 sinks).
The root stands at the east column's west edge at the sinks' mean height, the point nearest their centre from which every band is reached without crossing an SRAM row.
The synchronizer's two stages, the bypass gates and the first stage's tie cell move there, and an arm of two buffers runs from the root to each band's head, so the short east arm is as deep as the long ones.
The second stage also starts a scan segment towards a register far away, so a buffer beside it takes that wire and the stage drives only the bypass.

Each buffer takes the smallest of sg13g2_buf_1 to sg13g2_buf_16 whose drive covers its load.
In the slow Liberty the output transition of a buffer of drive d is 0.26 ns at a load of d x 39 fF, so a buffer may drive 39 fF per unit of drive.
The load is the input capacitance of the pins below (the larger of the two corners) plus the star of wire from the buffer to them at the platform's 0.173 fF/um, which is longer than the routed tree.
A leaf of eight ``RESET_B`` pins (4.8 fF each) and 10 to 20 fF of wire therefore takes a buf_2.
The script checks that no pin of the tree sees more than 0.4 ns of slew at the slow corner.
The bound comes from recovery: in the slow Liberty the recovery time of sg13g2_sdfrbpq_1 rises from 0.20 ns for a sharp ``RESET_B`` edge to 0.34 ns at 0.4 ns of slew, far below the Liberty limit of 2.51 ns.

Delay bounds
~~~~~~~~~~~~

We call A the time from the synchronizer's clock edge to a sink's release, through the second stage, the bypass and the tree, and Lc and Ls the clock latencies of the synchronizer and the sink.
With 1 ns of slack at every corner, and the 0.05 ns hold uncertainty of the SDC:

* removal, fast corner: A_min + Lc - Ls - t_removal - 0.05 ns >= 1 ns,
* recovery, slow corner: 8.333 ns - 0.25 ns - t_recovery - (Lc - Ls) - A_max >= 1 ns.

The removal time of sg13g2_sdfrbpq_1 at the fast corner is negative for any clock slew below 1.26 ns, so we take it as zero.
With the 5% derates, Ls - Lc is at most about 0.5 ns at the fast corner for a clock of 1.3 to 1.6 ns there, so A_min must be at least 1.55 ns, and the script aims at 1.7 ns to leave room for the move from placement estimates to extracted wires.
At the slow corner, with a clock of 2.4 to 2.9 ns, Lc - Ls is at most 0.8 ns, and with t_recovery of 0.35 ns A_max must stay below 5.93 ns, so the script stops above 5.9 ns.

The buffers alone give about 1 ns at the fast corner.
The rest comes from sg13g2_dlygate4sd3_1 cells between the bypass and the root buffer, 0.24 ns each at the fast corner and 0.6 to 0.7 ns at the slow one, added one at a time until the earliest sink is late enough.
They delay every sink alike, so they cost recovery margin at the slow corner and nothing else.

On the routed layout of the release 1.1 work run, with sign-off's parasitics, the worst recovery slack from ``u_core_reset`` is +2.106 ns at the slow corner and +5.659 ns at the fast one, and the worst removal slack +4.110 ns and +1.638 ns, so every path keeps more than 1 ns.
The tree has 1,447 cells for 9,986 sinks, and its worst slew on the placement estimate is 0.325 ns at the slow corner.
On the layout of the release 1.1 candidate (commit ba023ae, release 1.1 record) the worst recovery slack from ``u_core_reset`` is +1.938 ns at the slow corner and +5.584 ns at the fast one, and the worst removal slack +4.258 ns and +1.670 ns.
On the layout of release 1.1 (commit 90d638a, release 1.1 record) they are +1.945 ns and +5.586 ns for recovery and +4.256 ns and +1.670 ns for removal, so every path keeps more than 1 ns at both corners.
On the layout of release 1.2 (commit bbb8690, release 1.2 record) the tree has 9,878 sinks, 138 of them the clock gates' reset inputs, and sign-off's worst recovery slack from ``u_core_reset`` is +1.889 ns at the slow corner and +5.633 ns at the fast one; its worst removal slack over every reset is +0.320 ns, from ``u_apb_reset``.
The project's read-out ``scripts/reset_figures.tcl``, on the same database with sign-off's parasitics, finds the same recovery slack, and from ``u_core_reset`` a worst removal slack of +3.375 ns at the slow corner and +1.405 ns at the fast one over its 9,740 asynchronous register pins, so every path keeps more than 1 ns at both corners.

Scan
----

The block is full scan, with eight chains on ``clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``) and one on ``pclk`` (``scan_in[8]`` to ``scan_out[8]``).
The chains are stitched after placement, by location, and balanced in length.
No chain ends on the first stage of a synchronizer, because a chain's last flip-flop drives a ``scan_out`` port and a port must never show a value that can be metastable.
The SRAMs are not in the chains, and their enables are held off while shifting.
In the RTL ``scan_out`` is tied low until the chains are inserted.

Timing closure
--------------

Sign-off times each mode with its own SDC, holding ``scan_en`` and ``test_mode`` at 0 in ``func`` and at 1 in ``shift``, on parasitics extracted from the final layout with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one.
The flow's repair stages time ``func`` in the same way, with one exception.
They leave ``scan_en`` free, so that one session times the scan inputs of the flip-flops (the hold paths of ``shift``) beside their functional inputs, and repair buffers the net for slew, but the paths that start at ``scan_en`` itself are false.
Sign-off never times that net, since it is constant in both modes.

In release 1.0 the flow timed ``scan_en`` against ``clk`` with the scan ports' budget, and every repair round then read about 0.5 ns worse at the next extraction.
We traced one round of that flow (commit 810b209, third round to fourth).
The round ended at +0.301 ns on its own figures, and the next extraction read -0.464 ns, all of it on the path from ``scan_en`` into the test enables of lane 0's edge-queue clock gates.
With sign-off's SDC the same extraction read +0.063 ns.
The path ran through two hold delay cells and eight fanout buffers with 0.3 to 1.1 ns per stage, and the delay cells and their nets had been placed by the round itself, so the round knew their wires only from the placement estimate:

.. list-table::
   :header-rows: 1

   * - Stage on the path (input wire and cell)
     - Round's estimate (ns)
     - Extracted (ns)
   * - ``hold10621`` (delay cell)
     - 0.713
     - 0.790
   * - ``hold9473`` (delay cell)
     - 0.833
     - 1.071
   * - ``fanout8308``
     - 0.797
     - 0.887
   * - ``fanout8189``
     - 0.807
     - 0.913
   * - ``fanout8188``
     - 1.013
     - 1.045
   * - whole path, slack
     - +0.052
     - -0.464

Weak delay cells on long new nets are where the estimate misses most, and hold repair put them on ``scan_en`` only because the flow timed a net that sign-off does not.
With the port's paths false, no hold cell goes on the net, and the flow's figures mean what sign-off's mean.

The run of release 1.1's RTL showed the same gap without ``scan_en``, and for the same reason: a round times every net that it touches on the placement estimate.
Its second and third rounds swapped the two inputs of one register-file read gate back and forth.
The net between that gate and the next one has 193 um between its pins and routes at 104 fF, and a swap makes it a new net, so each round timed it on its estimate and ended at +0.29 and +0.30 ns, while each reroute kept the detour and the extractions read -0.91 and -0.63 ns.
The estimates also lacked the factor of 1.12 that sign-off gives the capacitance at the slow corner.
The repair rounds now swap no pins, and the estimates carry sign-off's factors at each corner, as the flow's own SPEF files do.
The next round of that run then ended at +0.217 ns and its extraction read +0.123 ns, and the same round as before, run again with the scaled estimates alone, read -0.415 ns where it had read -0.633 ns (release 1.1 work record).

.. list-table::
   :header-rows: 1

   * - Round
     - End of the round, on its own figures (ns)
     - Next extraction, ``func`` with sign-off's SDC (ns)
   * - ``5_route`` (global-route repair)
     - -0.269
     - -1.194
   * - ``5_2_route_repair``
     - +0.294
     - -0.910
   * - ``5_3_eco``
     - +0.301
     - -0.633
   * - ``5_4_eco``, without pin swaps and with scaled estimates
     - +0.217
     - +0.123

After each extraction the flow also times both modes with sign-off's SDC in sessions of their own (``flow/check_timing.tcl``), since a second SDC read into one session left the first one's exceptions behind.
The electrical ECO then repairs timing where any mode's extracted slack is under the closure margins of +0.1 ns for setup and +0.03 ns for hold, and runs up to three rounds.
A round whose input already meets every margin and every electrical limit passes it on unchanged.
The final stage times both modes once more and prints ``TIMING MISS`` with the worst figures when a slack is negative, and ``ELECTRICAL MISS`` when a slew, capacitance or fanout limit is broken.
``make signoff`` still runs sign-off, the own checks and the views on that layout and fails at its end.

Antenna diodes need care in every repair on a routed database.
The timer counts a diode as a load and sign-off does not.
In the first clean run of release 1.1 a broadcast net from the east column had eight gates and two diodes, and each ECO round moved the gates behind a new buffer and left one diode, 600 um away, on the driver's side, so that after three rounds an sg13g2_buf_2 drove 702 fF against its limit of 600 fF.
Each repair round therefore removes the diodes of every net over the fanout limit of 8 together with the fillers, before it loads any parasitics or starts incremental routing, so that only real loads are split, and the antenna repair after the reroute puts back what the new wires need.
Removed later in the round, the diodes crashed that antenna repair.
The rounds count fanout without diodes, as sign-off does.
