Kutno-EDG integration notes
===========================

Kutno-EDG is delivered as one hard block, ``kutno_edg``, in IHP SG13G2.
It is a 1.6:1 rectangle with its long side east-west, about 2,310 x 1,444 um at the estimated cell area, with an empty square at its north-east corner for the SoC's process monitor.
The three camera receivers sit by its west edge, the DMA's record stream leaves on the east edge, and APB, clocks, resets and test come in on the south edge.
The ports and registers are specified in *Kutno-EDG interface*, and the floorplan is derived in *Kutno-EDG design plan*.

Ports by edge
-------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Budget outside the block
   * - west, lane 0 in the north to lane 2 in the south
     - ``cam0_*``, ``cam1_*``, ``cam2_*``
     - ``clk``
     - 3.3 ns in and out
   * - east, below the keep-out
     - ``rec_tvalid``, ``rec_tdata[63:0]``, ``rec_tlast``, ``rec_tready``
     - ``clk``
     - 4.2 ns in and out
   * - south, east part
     - ``apb_*``, ``pclk``, ``presetn``
     - ``pclk``
     - 9 ns in and out
   * - south, middle
     - ``clk``, ``rst_n``
     -
     -
   * - south, west part
     - ``test_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - ``clk``, and ``pclk`` for bit 8
     - a quarter of the clock period
   * - north
     - none
     -
     -

Each budget is the time the top level may take outside the block, counted from the mean clock arrival at the block's registers, so the block's clock insertion delay is not taken from it.
The minimum outside delay is 0.
The block is timed with an sg13g2_buf_4 driving every input and 10 fF on every output.
The pin order of the LEF, the netlist and the Liberty models is the port order of the RTL top.

The cameras are never stalled out of reset, since ``camN_ready`` is high in every cycle.
It is low only while the core is in reset and for two to three cycles after, and a receiver must honour it then.
The DMA should keep ``rec_tready`` high.
When it is held low, records are dropped whole and counted, and the latency bound applies only while it is high.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
     - Minimum low time
   * - ``clk``
     - 120 MHz
     - 25 MHz
     -
   * - ``pclk``
     - 50 MHz, asynchronous to ``clk``
     - 25 MHz
     -
   * - ``rst_n``
     - asynchronous, active low
     - held high while shifting
     - 200 ns (24 ``clk`` cycles)
   * - ``presetn``
     - asynchronous, active low
     - held high while shifting
     - 200 ns (10 ``pclk`` cycles)

Both clocks must run while either reset is low.
The resets are asserted asynchronously and released through synchronizers inside the block, so the top level needs no timing on them beyond a clean edge.
Either reset can be used alone, and the interface specification (section Clocks and resets) gives what each one does.

Hand-off views
--------------

``make views`` builds the views from the routed database and writes them to ``build/kutno_edg/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``kutno_edg.gds``
   * - abstract
     - ``kutno_edg.lef``
   * - timing model, slow corner (1.08 V, 125 C)
     - ``kutno_edg_slow_1p08V_125C.lib``
   * - timing model, fast corner (1.32 V, -40 C)
     - ``kutno_edg_fast_1p32V_m40C.lib``
   * - netlist
     - ``kutno_edg.v``
   * - constraints, one file per mode
     - ``kutno_edg_func.sdc``, ``kutno_edg_shift.sdc``
   * - parasitics
     - ``kutno_edg.spef``

The timing models are extracted from the routed block with its parasitics.
The constraints are the block's own, with the port budgets above, and serve the top level as a reference for the block's boundary.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, including the SRAMs' array supply.
Its supply pins are vertical TopMetal1 straps, 3 um wide, one of each net every 100.8 um, across the whole block except the keep-out.
The top level connects its grid to these straps from TopMetal2.
The block draws nothing on TopMetal2, so the top level may route TopMetal2 anywhere over it.

The block's static drop limit is 3% per rail, measured from its TopMetal1 straps inward.
The drop of the top-level grid down to those straps adds to it, since the two are in series.
The chip's IR-drop budget must therefore leave the block its 3% and hold the top-level grid's own drop to the rest.

Keep-out
--------

The north-east corner of the block is a square with a side of a fifth of the block's height, about 289 um at the estimated outline, grown to the site and row grid.
It holds the SoC's process monitor and its ESD clamp.
The block places no cell there and draws nothing on any of its layers, Metal1 to TopMetal1, including power straps.
The top level places the monitor there and routes to it from above.

Scan
----

The block is full scan, with eight chains on ``clk`` (bits 0 to 7 of ``scan_in`` and ``scan_out``) and one on ``pclk`` (bit 8).
In shift both clocks run at 25 MHz from the tester, and ``test_mode`` and ``scan_en`` are high.
``test_mode`` bypasses the reset synchronizers, so ``rst_n`` and ``presetn`` reach the flip-flops directly and the tester holds them high while shifting.
``scan_en`` holds the clock gates open and the SRAMs disabled.
The SRAMs are not in the chains, and their BIST port is tied off inside the block, so the chip has no access to test them.
In functional operation ``test_mode`` and ``scan_en`` must be tied low.

Software start-up
-----------------

Out of reset every lane is off and the tables hold whatever they held before, since reset does not clear them.

1. Release ``rst_n`` and ``presetn``. A transfer that meets the core in reset ends with ``apb_pslverr``, so software reads ``ID`` (0x4B454447) until it returns without an error.
2. Load the six tables while the lanes are off. For each lane and tap, write ``TABLE_SELECT`` and ``TABLE_ADDR`` = 0, then for each of the 512 words write ``TABLE_DATA_LO`` and ``TABLE_DATA_HI``, and the address steps on by itself. At about 8 ``pclk`` cycles a transfer this takes about 1 ms at 50 MHz (estimate).
3. Write each camera's ``THRESHOLD``, ``GATE`` and ``C0`` to ``C3``, then 1 to ``APPLY``. With no line in flight the set takes effect at once. Wait until ``APPLY`` reads 0.
4. Write ``ENABLE`` = 1 and 1 to ``APPLY`` again. The lane starts with the camera's next line start.

While the cameras run, a new set is written and applied the same way, and it takes effect at the next line start.
A staged write while the camera's apply is pending ends with ``apb_pslverr``, so software waits for ``APPLY`` to read 0 first.
To reload a table, write ``ENABLE`` = 0 and apply, then wait until ``APPLY`` reads 0 and the lane's idle bit in ``STATUS`` is 1.

Sign-off status
---------------

The block is not signed off until a full sign-off run passes.
The README's table gives every target with the figure measured by the latest run and names what is still open.
The sizes in these notes rest on the estimated cell area until a routed run replaces them there.
