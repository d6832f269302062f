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
Every register has an asynchronous reset, except the held bundles of the crossing described below.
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
A transfer takes about 8 ``pclk`` cycles.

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
Applying copies the staged values into the bank that is not current, makes that bank current and loads the active enable.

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
It still takes a line number, is counted in ``LINES_DROPPED`` and is flagged in the camera's next queued record.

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
The floorplan script solves the same equation with the synthesized area.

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

The RTL is frozen at commit a13120c, the last commit that changed ``rtl/``.
From here on an RTL change needs a reason from a report, a review or a failing test, and its commit names it.
The frozen RTL's figures, from the full sign-off run recorded in the runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells, without the buffers that ABC adds
     - 46,856 cells, 830,227 um^2, and six SRAMs
   * - synthesized cells with ABC's buffers, which placement removes
     - 97,032 cells, 1,252,451 um^2
   * - cell area that the floorplan script sizes the die for, each register at its scan flop's area
     - 976,633 um^2, with 900,614 um^2 of SRAMs
   * - cell area of the floorplan stage, as the floorplan check counts it
     - 986,351 um^2, as at commit 8f01e5c
   * - die at 1.6:1
     - 2,461.44 x 1,538.46 um (1.5999:1)
   * - core
     - 2,438.40 x 1,515.78 um, from (11.52, 11.34) to (2,449.92, 1,527.12) um
   * - keep-out at the north-east corner
     - 308.16 x 309.96 um, a fifth of the height (307.69 um) grown to the site and row grid
   * - starting utilization, as the floorplan check prints it
     - 52.30% over the core less the keep-out, 51.05% over the whole core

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

``clk`` enters at the south edge at the foot of the spine, and a trunk of sg13g2_buf_16 climbs the spine to a hub at the mean height of the four taps.
From the hub one arm runs to each tap.
A lane's tap stands in the spine at the height of the lane's registers, and the east column's tap at the centre of its registers.
Every arm has the same number of buffers, spread evenly over its length, so the arms differ only in their wire.
No buffer is placed inside an SRAM row, since the spine channel takes no cells, so a trunk buffer that would fall in a row moves to the strip edge beside it.

On the placed database of the floorplan with placement regions the trunk and the arms are as follows.
A step is at most 450 um, and a buf_16 driving that much clock wire (about 65 fF) and the next buffer takes 0.12 to 0.18 ns at the slow corner, so the taps see the clock about 1 ns after the pin.

.. list-table::
   :header-rows: 1

   * - Part
     - From, to
     - Length
     - Buffers
   * - trunk
     - ``clk`` pin to the hub at 672 um
     - 672 um
     - 3
   * - arm to lane 0
     - hub to (816, 1191) um
     - 518 um
     - 3
   * - arm to lane 1
     - hub to (816, 688) um
     - 15 um
     - 3
   * - arm to lane 2
     - hub to (816, 180) um
     - 492 um
     - 3
   * - arm to the east column
     - hub to (2021, 631) um
     - 1,247 um
     - 3
   * - camera port branch, each lane
     - ahead of the lane's tap to the port registers at the west edge
     - about 760 um
     - 2
   * - record-stream port branch
     - ahead of the east tap to the port registers at the east edge
     - 400 um
     - 1

Below the taps the tree builder builds the trees, with a buffer every 200 um and leaves of at most eight sinks within 60 um, since the kit's fanout limit of eight binds clock nets too.
It is given the tap nets and every net behind a clock gate, so it leaves the trunk as it is and builds a tree under each gate.
A clock gate that the placer left more than 150 um from the centre of its registers moves there, and the first buffer below each gate stands next to it, so that the weak gate cell drives no long wire.
The tree builder still leaves a few of its upper buffers driving 16 buffers below them: in the first routed run of this structure, the ``pclk`` root, the two record-stream branch buffers and the two upper buffers of the tracking unit's record clock failed sign-off's fanout limit.
After the tree, every clock net with more than eight loads therefore has its loads split by position behind new buffers, before the branches are balanced.

The port registers of the cameras and the record stream get branches of their own.
They are found from the ports through the netlist, as the registers that a port reaches directly or through buffers (26 or 27 for each camera, 114 for the record stream).
Each branch forks ahead of its tap buffer, runs to the centre of its port registers beside their pins, and ends there in a small tree whose leaves all have the same depth.
The registers of an interface therefore share every buffer down to that small tree, and the branch as a whole is balanced against the rest of its tap.
The scan ports' registers are the ends of the chains, spread over the block, and they stay on the leaves of their own trees.
``pclk`` (87 registers) has a small tree of its own in the south-east.

The tree builder balances each net on its own, so a branch behind a clock gate arrives later than the free registers beside the gate.
For example, a lane's datapath registers sit behind the datapath gate and a deeper tree, and in a trial without padding they arrived about 1 ns after the camera interface on the same tap, while the east column's shallower tree arrived 0.8 ns before the lanes.
After the trees are built we therefore pad the early branches.
From the leaves up, at every net that drives more than registers, each branch whose registers arrive on average more than 0.1 ns before the latest branch of eight registers or more gets a chain of sg13g2_buf_8 in front of it, one buffer for each 0.1 ns, the delay of one such buffer at the slow corner.
The arrivals are those of the slow corner with placement parasitics.
Two walks close 60% and 90% of each gap, and a third one closes the rest after legalization, because legalizing spreads a stacked chain and makes it slower.
A sink that still lies more than 300 um from its driver gets a buffer beside it before the balance.
On the placed database 17 buffers serve 30 such sinks, mostly queue clock gates and the few free registers of a lane that sit at the strip's east end.

The SRAM clock pins are taken off before the tree is built.
Afterwards each one joins the nearest net of its own gate's tree that lies two buffer levels above the registers, so the SRAM sees the clock about 0.3 ns before the registers' mean at the slow corner.
An early SRAM clock gives ``A_DOUT`` more time to reach the word register and also eases the hold of the address and data pins, while the registers that drive those pins sit close enough to keep their setup.
With the SRAMs one level up, the word registers still missed setup by 0.044 ns after repair.

The expected insertion delay at the slow corner is about 1 ns to the taps, 0.3 ns down to a lane's datapath gate, 0.25 ns through the gate and about nine levels of 0.13 ns below it, 2.7 ns in all.
A register sits 14 to 24 buffers below the pin, padding included.
The skew is set by the balance step of 0.1 ns and by the spread within the leaves, about 0.3 ns, and each interface's port registers lie within about 0.1 ns of the clock's mean, against 0.5 ns allowed.

We ran the clock stage and its timing repair on the same placed database, once with the stock tree (the tree builder on the whole of each clock, with local buffers at 200 um) and once with this structure, and measured with placement parasitics after the tree:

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
On the routed layout of release 1.0 (commit c3b79de), with sign-off's parasitics, ``clk`` reaches its registers in 2.374 to 2.907 ns at the slow corner (skew 0.533 ns, 0.03 ns over the aim) and in 1.051 to 1.252 ns at the fast corner, the SRAMs 0.22 ns before the registers' mean, and the worst port register lies 0.254 ns from its clock's mean (the record stream), where sign-off allows 0.5 ns.
Timed on placement estimates, the same database has 0.333 ns of skew at the slow corner.
The extra spread is in the arm to the east column: the extracted wires bring the east column's registers 0.229 ns earlier on average than the estimate does, and a lane's only 0.007 to 0.037 ns.
We balanced the structure on the estimates, and that arm is its longest wire, so padding it after routing would remove most of the extra spread (not tried).

Clock gates (``clock_gate`` on sg13g2_slgcp_1) cover each lane's datapath after the camera interface, the calibration pipeline, each settings bank, each camera's tracking table, the tracking unit's record register and each entry of the record queue.
A lane's gate is open while its active enable or the enable about to be applied is 1, while it has a line in flight, or during a table access.
A lane that is switched off therefore drains its last line and token before its clock stops.
The camera interface stays on the free clock so that a lane that is off still sees line boundaries.
The test enable of every gate is ``scan_en``.

Scan
----

The block is full scan, with eight chains on ``clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``) and one on ``pclk`` (``scan_in[8]`` to ``scan_out[8]``).
The chains are stitched after placement, by location, and balanced in length.
No chain ends on the first stage of a synchronizer, because a chain's last flip-flop drives a ``scan_out`` port and a port must never show a value that can be metastable.
The SRAMs are not in the chains, and their enables are held off while shifting.
In the RTL ``scan_out`` is tied low until the chains are inserted.
