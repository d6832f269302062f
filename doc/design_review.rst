Kutno-EDG design review
=======================

The plan was checked against the requirements by working concrete cases through it step by step: sample edges through the arithmetic, three cameras ending a line in one cycle, register writes and resets landing in each cycle near a line end or a transfer, and the area, pin and timing budgets recomputed from the floorplan.
Every fault below was shown with its failing case, and the plan was changed for it.
Rows 13 to 15 come from a second reading of the corrected plan and are settled in *Kutno-EDG interface*.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The fit's sign was reversed. With a = 0, b = 10 and c = 10 the vertex lies half a pixel after n, but num = a - c gave q = -32. A step at pixel 1000.3 blurred with a sigma of 2 pixels came out at 999.70.
     - serious
     - num = c - a.
     - model test of edges at known sub-pixel positions such as 1000.3 pixels, and a flat-topped peak in the edges run
   * - 2
     - Three cameras end a line in the same cycle with no edges. The third header waits for two whole records, and with the earlier 38-cycle chain it came at 48 cycles for ``STRANDS = 4`` and 52 for 6.
     - serious
     - The chain to the first header is cut to 33 cycles (radix-4 divider, centring in the arbiter stage, header at the token, one input register), so the third header comes at 39 to 47 cycles for ``STRANDS`` 2 to 6.
     - latency run, with three line ends in one cycle
   * - 3
     - Software clears a lane's enable one cycle after a line ends. A clock gate on the enable alone stops the lane with 20 cycles of the line and its token inside, so the record never comes, the lane never reads idle and its tables stay locked until reset.
     - serious
     - The lane's gate stays open while the lane is enabled, is about to be, or has a line in flight. The camera interface runs on the free clock.
     - enable run, disabling a lane in each of the last cycles of a line and then loading its table
   * - 4
     - The held bundles of the APB crossing had an asynchronous reset. ``rst_n`` falling just after the acknowledge reached the APB synchronizer ended a read OKAY with zero data, and ``presetn`` falling while the core took a write wrote a mix of old bits and zeros.
     - serious
     - The bundle registers have no reset, only the request and acknowledge do. A transfer acknowledged before ``rst_n`` fell returns its data.
     - resets run, with each reset alone in each cycle of a read and a write crossing between the clocks
   * - 5
     - The next line's first edges follow the line-end token by four cycles through the calibration, so a single point where the coefficients change gives some line a mix of old and new ones. A threshold changed at the lane input has the same fault.
     - serious
     - At first each setting changed where it is used, as the line boundary passed. This was replaced by the banks of row 14.
     - settings run, applying coefficients, threshold and gate in a stream of back-to-back lines with edges near both ends, bit-exact against the model
   * - 6
     - A noisy stretch (g alternating between 12 and -12 with T = 12) gives two edges in each of nine beats. A fit two edges wide needs 82 to 108 rows per stage against a strip of 74, so the bit-slice sites cannot be legal.
     - serious
     - A candidate queue takes two edges in and gives one out to a fit one edge wide. A stage with two pixels or more than about 60 bits gets two sub-columns.
     - edges run, with ``EDGES_PER_LINE`` edges in the fewest beats on all three lanes at once and none lost, and the placement check of the slice sites
   * - 7
     - Tracks at 10000, 20000, 30000 and 40000 with a gate of 500 meet shadows at 10000, 20000, 30000 and 45000. Whether freed slot 3 takes the new shadow in the same line was open, and the two readings give different records.
     - moderate
     - Lost tracks free their slots before new shadows are placed. The slot's beat says new, and the header carries a lost-slot mask.
     - tracking run and the model's tracking test, both with this case
   * - 8
     - Writing c0 to c3 takes four APB transfers of about 8 ``pclk`` cycles, about 77 core cycles, so about one update in 27 spans a line boundary and calibrates a line with a mix.
     - moderate
     - Settings are staged and applied as a set through ``APPLY``, with a pending bit.
     - settings run, with ``APPLY`` written close to a line end
   * - 9
     - A lane is off and idle. Software sets the staged enable and then writes a table. The write passes a check on the active enable alone and meets the new line's first read on the single-port SRAM.
     - moderate
     - Table access needs the staged and the active enable at 0 and the lane idle.
     - tables run, with a table write right after an enable
   * - 10
     - ``rst_n`` in mid-record leaves a packet without ``rec_tlast``, so the DMA joins the next record to it.
     - minor
     - None in the stream, since the reset must clear the output at once. The specification states it, every beat carries its kind and the header a fixed marker, so software finds the next record.
     - resets run, with ``rst_n`` in mid-record and the next record checked to start with a header
   * - 11
     - u = x - 131072 was called the line centre, but it is zero at pixel 2048, not 2047.5.
     - minor
     - The text says zero at pixel 2048.
     - model test of the specification's calibration example
   * - 12
     - The plan's utilization (over the core less the keep-out) differs from sign-off's utilisation_pct (over the whole core), 52.5% against 51.2% at the earlier outline, and the outline's arithmetic was off.
     - minor
     - Our floorplan check binds on the core less the keep-out and prints sign-off's figure beside it. The outline was recomputed to 2.28 x 1.43 mm at 0.75 mm^2 of cells.
     - floorplan check in CI
   * - 13
     - Settings never took effect on a lane that is off, since an apply waited for a line-end token that an idle lane never sends. The first line after enabling used the reset coefficients with no error flag, and a camera that stopped between lines could not be disabled, which left its tables locked.
     - serious
     - An apply takes effect at once whenever the camera has no line in flight. Only the enable waits for a line start.
     - settings run, applying a set to a disabled lane and checking its first line against the model, and tables run, disabling a camera that stopped between lines and then loading its table
   * - 14
     - An apply that took effect while a line's token was inside the calibration gave the next line the old c3 and c2 with the new c1 and c0.
     - serious
     - Each camera has two active banks. A line takes its bank at its first beat and every stage reads that bank. A staged write while an apply is pending ends with ``apb_pslverr``.
     - settings run, with ``APPLY`` landing in each cycle around a line end and edges near both ends, and registers run, with a staged write while an apply is pending
   * - 15
     - A receiver holding ``camN_last`` high makes every beat a line error with its own token and record. Its records filled the shared queues, so the healthy cameras lost records.
     - serious
     - At most two lines of a camera are in flight between the lane input and the record output. A further line is dropped whole at its start, counted in ``LINES_DROPPED`` and flagged in the camera's next record. The lane's queues are sized for two lines in flight, and the record queue holds four whole records, so two records of the faulty camera and one of each other camera fit at once.
     - short-lines run, with ``camN_last`` held high on one camera while the others send full lines

The plan's review found no fault in these, and they are unchanged: the ranges and rounding of the correction, gradient, fit and calibration, the table layout, the throughput of 6 pixels per cycle, the SRAM read and the gain multiply in their stages at the slow corner, the Horner step split over two stages, the port budgets, the SRAM input hold at the fast corner, the pin counts per edge, the fit of the macro rows and east column beside the keep-out, the clock fanout limit, the scan chain count and the IR drop with TopMetal1 straps as supply pins.

Release 1.1 plan
----------------

The plan of release 1.1 (a designed reset tree, clock trees sized for power, register clock gating and closure that survives extraction) was read against the requirements, the interface specification, the design plan and the RTL in the same way, hunting faults in operation, at mode changes and against the budgets.
Rows 16 to 19 are its findings, and the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - A registered reset-release stage in each band after the synchronizer: ``rst_n`` rises just after a ``clk`` edge and ``camN_ready`` rises at the fourth edge, outside the interface's two to three cycles. In ``test_mode`` it rises at the second edge, not the first, and in ``shift`` the band flops are in the chains and drive chain data onto about 2,500 reset pins each.
     - serious
     - No band stage. The release is a buffered tree from the one synchronizer's output, with the ``test_mode`` bypass on a cell that drives the tree's root (design plan, section Reset tree).
     - the testbench's reset runs, the scan shift simulation of the final netlist, and sign-off's recovery and removal slack at every corner
   * - 17
     - Clock buffers sized to sign-off's 150 ps slew at the typical corner: an sg13g2_buf_2 into 47 fF gives 104 ps at typical and 161 ps at slow, over the plan's own limit at the slow corner.
     - serious
     - Each stage is sized for 120 ps at the slow corner at every clock pin of a register, gate or SRAM, and for 130 ps at the inner pins, and the tree's power is derived on that basis (design plan, section Clock tree and gating).
     - the clock figures at the slow and fast corners in ``make signoff``
   * - 18
     - Gating the register file's settings "only when they load": the active banks are behind clock gates already, and an enable that includes ``line_start`` crosses the block from the camera interfaces and loses the gate's clock lead.
     - moderate
     - Gates go where the workload's activity shows clocks that still toggle on registers that hold, with enables from registers near the gate. ``LINE_NUMBER`` and the event counters take their events through a local register first.
     - the power record by unit before and after, and setup at the gates' enables in sign-off's slack check
   * - 19
     - The final stage stopping ``make`` on a negative extracted slack: sign-off, DRC, LVS and the views would then never run on that layout.
     - moderate
     - The final stage prints the miss, and ``make signoff`` runs every check and fails at its end.
     - the final stage run on a routed layout that misses by 1.741 ns, which printed the miss and ended normally (release 1.1 work record); a whole ``make signoff`` on a missing layout has not been run
