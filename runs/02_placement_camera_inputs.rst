Placement: camera input paths
=============================

The first placement of the whole design on the designed floorplan (slow corner, ``func`` mode, parasitics estimated from placement, scan flops and clock gates in) missed setup by 1.27 ns.
Every one of the 60 worst ``clk`` endpoints started at a camera input port, which has 3.3 ns of input delay and so leaves 4.8 ns of the period.
The line framing in ``edg_camif`` decided the line start, the beat count, the line end and the SRAM read enable straight from the port, and the line start went on across the die into the register file::

   Startpoint: cam2_valid (input port clocked by clk)
   Endpoint: u_regs.g_camera[2].u_camera.line_number[14]_reg
   ...
   -1.27   slack (VIOLATED)

   Startpoint: cam0_valid (input port clocked by clk)
   Endpoint: g_lane[0].u_lane.g_tap[1].u_ffc.sram_enable_reg
   ...
   -0.84   slack (VIOLATED)

The plan already gives the lane an input register, so the fix puts every camera input into a plain register and makes every decision from the registered beat.
After that step placement moved the line-number and line-fact registers next to the tracking unit, about 2 mm east of the input register, and those paths reached 7.2 to 7.5 ns with wires.
A second step registers the line events once more before they update the line number and the line-fact entries.
Tracking reads those entries at least 20 cycles later, so their contents and order are unchanged.

.. list-table:: Arrival at the slow corner in ns, after placement
   :header-rows: 1

   * - Endpoint
     - Before
     - Input register
     - Both steps
   * - design WNS / TNS
     - -0.055 / -0.05
     - +0.132 / 0
     - +0.064 / 0
   * - ``u_camif.next_line_number``
     - 7.73
     - 7.55
     - 4.42
   * - ``u_camif.entry_error``
     - 7.65
     - 7.49
     - 2.39
   * - ``u_ffc.sram_enable``
     - 7.41
     - 7.47
     - 6.92
   * - ``u_regs ... line_number``
     - 7.79
     - 7.12
     - 6.61

The "before" column is the committed RTL through the same, later flow scripts, which had already improved the -1.27 ns of the first run by repair settings.
The latency run now reads 39 cycles at ``STRANDS = 2`` (38 before), against the bound of 48, and every testbench run passes.
The clock tree, routing and hold at the fast corner were not run for this comparison.
