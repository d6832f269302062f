# Kutno-EDG

Kutno-EDG is the three-camera shadow-edge gauge block of an extrusion diameter-gauge SoC, in IHP SG13G2 at 120 MHz.
Three dual-tap line-scan cameras stream 4,096-pixel lines at two pixels a clock each.
Every lane corrects its pixels against a flat-field table held in two 512x64 SRAMs, differentiates them, finds the shadow edges and fits each one to 1/64 pixel.
One shared unit maps the edges to 0.1 um through a cubic calibration per camera, and a tracking unit pairs them into shadows, follows up to `STRANDS` strands per camera (2 in this release) from line to line, and sends one record per camera line on a 64-bit AXI4-Stream.
Configuration and table loads come in over APB on their own clock.

![Routed layout (Metal3 to TopMetal1): three SRAM bands with their lane strips, the east column and the empty keep-out at the north-east corner](runs/layout.png)

## Targets and results

The design is **not signed off**. A first routed database exists, and sign-off fails on its slack, electrical and clock checks (the table-access nets across the die, and one clock branch); the open items are in `signoff/pending`.
Each figure names the run that made it, and the run records are in [runs/](runs/runs.rst).
Timing before routing rests on parasitics estimated from placement, so those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV | 8.333 ns | routed: setup -2.93 ns on 79 table-access endpoints, everything else met; after detailed placement WNS +0.064 ns (estimate) | first routed database record; camera input record |
| Hold, fast corner | met | routed: -0.18 ns on 43 table-access endpoints | first routed database record |
| Clocks, uncertainty, port budgets, modes | `clk` 8.333 ns, `pclk` 20 ns, 0.25/0.05 ns, cameras 3.3 ns, record stream 4.2 ns, APB 9 ns, `func` and `shift` | in the SDCs; `signoff run --early` passes `sdc`, `constrained` and `exceptions` in both modes at every corner | CI, commit 8f01e5c |
| Throughput | 6.0 pixels per cycle | 6.0 | testbench run `workload` |
| Latency | at most 48 cycles | 39 cycles, three cameras ending a line in the same cycle among the cases | testbench run `latency` |
| Outline | 1.6:1, 52% starting utilization over the core less the keep-out | die 2,461.44 x 1,538.46 um (1.5999:1), 52.30% (51.05% over the whole core) | floorplan check, commit 8f01e5c |
| Keep-out | north-east square, a fifth of the height | 307.69 um, empty of cells, rows, wires and grid | floorplan check |
| Pin edges, layers | cameras west, records east, APB and clocks south; signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | floorplan check |
| Scan and clock gating | full scan, clock gates | 9 chains (8 on `clk`, 1 on `pclk`) through every flop, 102 clock gates | floorplan check; scan shift simulation on a placed netlist |
| Bit-slice registers | at least 95% within 5 um of their sites on the routed database | 100% of 1,989 on the first routed database | first routed database record |
| Cells | about 31,000 placed | 46,856 logic cells after synthesis without ABC buffers, 55,363 placed | first synthesis record |
| Static IR drop | 3% per rail | 0.09% (1.1 mV) at 86.6 mW, fed over the block's TopMetal1 supply pins | first routed database record |
| Routing, antennas, grid, macros | sign-off | passed on the first routed database | first routed database record |
| Structure, crossings, equivalence with the synthesized netlist and the RTL | sign-off | passed | first routed database record |
| DRC, LVS, gate-level simulation | no violation | not finished | |

## Verification

The reference model in `model/` is bit-exact at the record level and has its own tests (`make model`).
The testbench in `tb/` compares every record with the model's and has eight runs, 8.4 s together on RTL.
On the default draw of `signoff`, 26 of 30 mutants over all modules and 17 of 20 in control logic are caught, and line and branch coverage are 99.7% and 99.0%.
The mutants that survive change nothing that a port shows (a clock gate held open, registers whose stale value is never read, a queue entry that the in-flight limit cannot reach).

## Tools and use

The project needs the installed sign-off command `signoff` (its checks are the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`, with the platform files under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: `signoff` on lock, design, bench, coverage and mutants; the model tests; the flow through global placement with its own checks and `signoff run --early`; the four-state reset check; each project check on its bad input |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow to each stage, in `build/kutno_edg/` |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the project's own checks |
| `make model` | the reference model's tests |

`build/` may be a link to a cache folder.
A stage reruns when the content of its inputs changes.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers, record formats and the processing rules
- [doc/plan.rst](doc/plan.rst): the design, its floorplan, clocking and derived sizes
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and the tests that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
