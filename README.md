# Kutno-EDG

Kutno-EDG is the three-camera shadow-edge gauge block of an extrusion diameter-gauge SoC, in IHP SG13G2 at 120 MHz.
Three dual-tap line-scan cameras stream 4,096-pixel lines at two pixels a clock each.
Every lane corrects its pixels against a flat-field table held in two 512x64 SRAMs, differentiates them, finds the shadow edges and fits each one to 1/64 pixel.
One shared unit maps the edges to 0.1 um through a cubic calibration per camera, and a tracking unit pairs them into shadows, follows up to `STRANDS` strands per camera (2 in this release) from line to line, and sends one record per camera line on a 64-bit AXI4-Stream.
Configuration and table loads come in over APB on their own clock.

![Placed and routed layout of the electrical ECO record, cells coloured by unit: the three SRAM rows (grey) with each lane's strip below, the camera interfaces (blue) at the west edge, the correction, gradient and fit slices (green, purple, red) around the spine, the queues (orange), and the east column with the calibration (pink), tracking (cyan), record queue (olive) and registers (dark grey); the keep-out is the empty north-east corner](runs/layout.png)

## Targets and results

The design is **not signed off**. The RTL is frozen at commit a13120c (see *Kutno-EDG design plan*, section RTL freeze).
The flow of commit 810b209 gives the current layout (electrical ECO record): SRAM halos derived from the kit's well rules, lane placement regions, camera interfaces locked by their pins, the designed clock structure, three repair rounds and an electrical ECO on the routed database.
On that layout all 25 sign-off checks of the function, logic, layout and timing groups pass, slack (36 of 36 items), electrical (19 of 19) and clocks (16 of 16) among them, in a run of those groups with `--record`, and LVS passes (10 of 10 items).
In the full sign-off run of this layout every DRC deck that finished reported no marker (the main, wells, front and five of the six extra decks); the last extra deck, the latch-up rules LU.c and LU.c1, had not finished when the session's time ran out, so that run has no verdict.
Sign-off's DRC passed whole on the first layout with the SRAM halos (first routed run of the halos, regions and designed clock structure), whose floorplan, grid and pins the later layouts share; only cells and wires changed after it.
`signoff/pending` is empty.
One own check misses: the floorplan check's lane rule finds 13 tie cells of SRAM pins (11 of lane 1, 2 of lane 2) a few microns outside their strips, where legalization after placement moved them into the spine channel's rows and the east column.
Each figure names the run that made it, and the run records are in [runs/](runs/runs.rst).
The block is one flat level, so flat timing is the level's own timing: sign-off's figures on the routed block are the flat figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV | 8.333 ns | setup +0.231 ns (sign-off, `func`); `shift` +5.730 ns | electrical ECO record |
| Hold, fast corner | met | +0.055 ns (sign-off, `func`), +0.057 ns (`shift`) | electrical ECO record |
| Clocks, uncertainty, port budgets, modes | `clk` 8.333 ns, `pclk` 20 ns, 0.25/0.05 ns, cameras 3.3 ns, record stream 4.2 ns, APB 9 ns, `func` and `shift` | sign-off's `sdc`, `constrained` and `exceptions` pass in both modes at every corner | full run with the clock fanout split and the third repair round |
| Port skew | port registers within 0.5 ns of their mean | passes at every corner; worst 0.242 ns (record stream, slow corner) | electrical ECO record (sign-off), full run with the clock fanout split and the third repair round (clock figures) |
| Clock insertion delay and skew | aim of about 3 ns and 0.5 ns | `clk` 2.356 to 2.897 ns at the slow corner (skew 0.541 ns over 9,999 registers), 1.050 to 1.240 ns at the fast corner; `pclk` 0.565 to 0.583 ns | full run with the clock fanout split and the third repair round, clock figures |
| Clock-pin slew | 150 ps at the typical corner | passes; 71.5 ps worst at a register at the slow corner | same |
| Slew, capacitance, fanout | sign-off | passes (19 of 19 items) | electrical ECO record |
| Throughput | 6.0 pixels per cycle | 6.0 | testbench run `workload` |
| Latency | at most 48 cycles | 39 cycles, three cameras ending a line in the same cycle among the cases | testbench run `latency` |
| Outline | at most 3,786,827 um2 (locked goal), 1.6:1, 52% starting utilization over the core less the keep-out | die 2,461.44 x 1,538.46 um (3,786,827 um2, 1.5999:1), core 2,438.40 x 1,515.78 um, 52.30% (51.05% over the whole core) | floorplan check, full sign-off run record |
| Keep-out | north-east square, a fifth of the height | 307.69 um, grown to 308.16 x 309.96 um on the site and row grid; empty of cells, rows, wires and grid | floorplan check |
| SRAM halo | clear of the kit's well rules | 2.04 um east and west, 2.415 um north and south, from the kit's rule file and the macro's layout | floorplan |
| Lane regions | each lane's logic in its strip | every named lane cell in its strip after placement; 13 tie cells outside on the final layout (miss) | floorplan with SRAM halos, lane regions and the clock structure; full run with the clock fanout split and the third repair round |
| Pin edges, layers, order | cameras west, records east, APB and clocks south; team's order | as specified, 253 pins in the order of `flow/kutno_edg/pin_order.txt` | floorplan check, pin table |
| Scan and clock gating | full scan, clock gates | 9 chains (8 on `clk`, 1 on `pclk`), flushed by the scan shift simulation of the final netlist | full run with the clock fanout split and the third repair round |
| Four-state | no control output unknown after reset | passes on the final netlist | same |
| Bit-slice registers | at least 95% within 5 um of their sites on the routed database, no timing exception | 100% of 1,989; no exception reaches them in either mode | same |
| Cells | about 31,000 placed | 46,856 logic cells after synthesis without ABC buffers (830,227 um2); 61,461 on the final database | full sign-off run record and electrical ECO record |
| Static IR drop | 3% per rail | 0.06% (0.76 mV) at 86.2 mW; sign-off's IR check passes | electrical ECO record |
| Routing, antennas, grid, macros, power | sign-off | passed | electrical ECO record |
| Structure, crossings, equivalence, RTL comparison, gate-level simulation | sign-off | passed | electrical ECO record |
| LVS | no violation | passed | electrical ECO record, and the first routed run of the halos, regions and designed clock structure |
| DRC | no violation | passed (every deck, no marker; density not checked by sign-off) on the first layout with the halos; on the ECO layout every deck but the latch-up deck finished with no marker | first routed run of the halos, regions and designed clock structure; electrical ECO record |

## Verification

The reference model in `model/` is bit-exact at the record level and has its own tests (`make model`).
The testbench in `tb/` compares every record with the model's and has eight runs, 8.4 s together on RTL.
On the default draw of `signoff`, 26 of 30 mutants over all modules and 18 of 20 in control logic are caught, and line and branch coverage are 99.7% and 99.2%.
On seed 2 the count is 25 of 30 (83%), under sign-off's 85%; sign-off judges the default draw.
Each survivor was read against the specification, and none changes what a port or a register that the specification names shows:

| Survivor | Why no test shows it |
|---|---|
| lane clock gate held open (`table_window` test, `lines_in_flight` term) | the registers behind the gate take only beats without a valid flag while the lane is off, so the fault costs power alone. A probe of the gated clock, tried in a copy of the testbench, failed on hand-made versions of these three faults in lane 0 of the RTL, but sign-off's design check fails a bench that reaches inside the design (`bench/inside`), and the mutants are simulated as a flattened netlist where the probe's hierarchical name does not exist |
| SRAM read enable stuck high during a table write | the written word appears on the macro's output, but every use of the word register issues its own read first |
| pipeline data registers never reset (`pipe_s4_rising`, `pipe_s4_difference`, `second_denominator`, `push_bank`) | each is loaded at every datapath clock and used only with a valid flag or push that is reset |
| `entry_number` never reset | a line's entry is written one cycle after its first beat and read only when that line's token builds the record |
| candidate queue entry 3 shift inverted | shows only with five entries in a bank, or four with a push and a pop in one cycle, which two lines in flight do not reach |
| candidate queue entry 4 shift stuck at 0 | equivalent: entry 4 is the last of a five-entry bank, so its shift term is always 0 |

## Tools and use

The project needs the installed sign-off command `signoff` (its checks are the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`, with the platform files under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: `signoff` on lock, design, bench, coverage and mutants; the model tests; the flow through global placement with its own checks and `signoff run --early`; the four-state reset check; each project check on its bad input |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow to each stage, in `build/kutno_edg/` |
| `make signoff` | everything from a clean build folder to GDS, then `signoff run` with every check and the project's own checks (floorplan and scan targets, bit-slice sites, scan shift simulation, four-state simulation, timing exceptions on the bit-slice registers, clock figures in each mode at the slow and fast corners), then the hand-off views and their comparison with the block; every step runs, and the target fails at the end if any failed |
| `make views` | the hand-off views from the final database (GDS, LEF, Liberty and SPEF at the slow and fast corners, netlist, stand-alone SDC of each mode), then the pin table checked against the team's pin order |
| `make model` | the reference model's tests |

`build/` may be a link to a cache folder.
A stage reruns when the content of its inputs changes.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers, record formats and the processing rules
- [doc/plan.rst](doc/plan.rst): the design, its floorplan, clocking and derived sizes
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and the tests that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
