# Kutno-EDG

Kutno-EDG is the three-camera shadow-edge gauge block of an extrusion diameter-gauge SoC, in IHP SG13G2 at 120 MHz.
Three dual-tap line-scan cameras stream 4,096-pixel lines at two pixels a clock each.
Every lane corrects its pixels against a flat-field table held in two 512x64 SRAMs, differentiates them, finds the shadow edges and fits each one to 1/64 pixel.
One shared unit maps the edges to 0.1 um through a cubic calibration per camera, and a tracking unit pairs them into shadows, follows up to `STRANDS` strands per camera (2 in this release) from line to line, and sends one record per camera line on a 64-bit AXI4-Stream.
Configuration and table loads come in over APB on their own clock.

![Placed and routed layout of release 1.0, cells coloured by unit: the three SRAM rows (grey) with each lane's strip below, the camera interfaces (blue) at the west edge, the correction, gradient and fit slices (green, purple, red) around the spine, the queues (orange), and the east column with the calibration (pink), tracking (cyan), record queue (olive) and registers (dark grey); the keep-out is the empty north-east corner](runs/layout.png)

## Targets and results

Release 1.0's SIGNOFF PASS holds for its recorded layout, the one that the clean run of its release record built, and not for every layout that its commit can give.
A clean `make signoff` of commit 676d358, whose flow is that of c3b79de, on another machine failed sign-off's slack check: recovery in `func` at the slow corner missed by 0.072 ns on 8 of 10,010 asynchronous endpoints (0.555 ns in all), on the reset net from `u_core_reset.reset_stage2_reg` to lane 1's peak stage, which repair had buffered with nothing in the plan to shape it.
A run of the same commit here did not repeat the miss: its final stage read setup +0.133 ns and hold +0.051 ns, sign-off's slack check passed on its layout with the same figures, and the layout has the 61,495 cells and 1,197,531 um2 of the first clean run in the release 1.0 record (power 86.18 mW on the workload).
The release stays as recorded, and its commit stays buildable.
Release 1.1, under way, designs the reset's distribution as a tree and recovers power (section Release 1.1, work in progress); its work run meets the power goal of 65 mW that the specification now sets, at 52.05 mW, but it is not signed off.

The design is **signed off** at release 1.0, commit c3b79de: `make signoff` from a clean checkout of that commit built the layout, and on it `signoff run signoff/kutno_edg.toml --release` ends with SIGNOFF PASS (30 checks passed, frozen, rebuilt, levels and faults not applicable), with nothing pending.
Release 1.0's RTL is frozen at commit a13120c, and release 1.1 changes it once, at commit 1ccc9d7, for register clock gates (see *Kutno-EDG design plan*, section RTL freeze); the flow of commit c3b79de gives release 1.0's layout: SRAM halos derived from the kit's well rules, lane placement regions with the tie cells fixed after them, camera interfaces locked by their pins, the designed clock structure, three repair rounds and an electrical ECO on the routed database.
Every own check passes on that layout (floorplan and scan targets with the lane rule, bit-slice sites and exceptions, scan shift and four-state simulations, clock figures in each mode at the slow and fast corners, the views and their comparison).
The flow does not repeat exactly from global routing on, so two runs of the same commit give slightly different layouts; the figures below are those of the clean run's layout.
The full sign-off run of that `make signoff`, which also runs the kit's extra DRC rules that a release of over 10,000 cells leaves out, ends with SIGNOFF PASS as well (29 checks passed, the record written rather than compared); sign-off does not check density.
Each figure names the run that made it, and the run records are in [runs/](runs/runs.rst).
The block is one flat level, so flat timing is the level's own timing: sign-off's figures on the routed block are the flat figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV | 8.333 ns | setup +0.275 ns (sign-off, `func`); `shift` +5.757 ns | release 1.0 record |
| Hold, fast corner | met | +0.041 ns (sign-off, `func` and `shift`) | release 1.0 record |
| Clocks, uncertainty, port budgets, modes | `clk` 8.333 ns, `pclk` 20 ns, 0.25/0.05 ns, cameras 3.3 ns, record stream 4.2 ns, APB 9 ns, `func` and `shift` | sign-off's `sdc`, `constrained` and `exceptions` pass in both modes at every corner | release 1.0 record |
| Port skew | port registers within 0.5 ns of their mean | passes at every corner; worst 0.254 ns (record stream, slow corner) | release 1.0 record (sign-off and clock figures) |
| Clock insertion delay and skew | aim of about 3 ns and 0.5 ns | `clk` 2.374 to 2.907 ns at the slow corner (skew 0.533 ns over 9,999 registers, 0.03 ns over the aim from the arm to the east column), 1.051 to 1.252 ns at the fast corner; `pclk` 0.569 to 0.584 ns | release 1.0 record, clock figures |
| Clock-pin slew | 150 ps at the typical corner | passes; 68.6 ps worst at a register at the slow corner | same |
| Slew, capacitance, fanout | sign-off | passes (19 of 19 items) | release 1.0 record |
| Throughput | 6.0 pixels per cycle | 6.0 | testbench run `workload` |
| Latency | at most 48 cycles | 39 cycles, three cameras ending a line in the same cycle among the cases | testbench run `latency` |
| Outline | at most 3,786,827 um2 (locked goal), 1.6:1, 52% starting utilization over the core less the keep-out | die 2,461.44 x 1,538.46 um (3,786,827 um2, 1.5999:1), core 2,438.40 x 1,515.78 um, 52.30% (51.05% over the whole core); sign-off's goals pass | floorplan check, release 1.0 record |
| Keep-out | north-east square, a fifth of the height | 307.69 um, grown to 308.16 x 309.96 um on the site and row grid; empty of cells, rows, wires and grid | floorplan check |
| SRAM halo | clear of the kit's well rules | 2.04 um east and west, 2.415 um north and south, from the kit's rule file and the macro's layout | floorplan |
| Lane regions | each lane's logic in its strip | every named lane cell in its strip on the final layout (2,648, 2,648 and 2,650), and each camera interface's registers within 150 um of the west edge | release 1.0 record, floorplan check |
| Pin edges, layers, order | cameras west, records east, APB and clocks south; team's order | as specified, 253 pins in the order of `flow/kutno_edg/pin_order.txt` | floorplan check, pin table |
| Scan and clock gating | full scan, clock gates | 9 chains (8 on `clk`, 1 on `pclk`), 10,086 flip-flops flushed by the scan shift simulation of the final netlist | release 1.0 record |
| Four-state | no control output unknown after reset | passes on the final netlist | same |
| Bit-slice registers | at least 95% within 5 um of their sites on the routed database, no timing exception | 100% of 1,989; no exception reaches them in either mode | same |
| Cells | about 31,000 placed | 46,851 logic cells after synthesis (sign-off's count, without ABC buffers); 61,479 on the final database, 1,197,468 um2 | release 1.0 record |
| Static IR drop | 3% per rail | 0.07% (0.81 mV) at 86.2 mW; sign-off's IR check passes | release 1.0 record |
| Routing, antennas, grid, macros, power | sign-off | passed | release 1.0 record |
| Structure, crossings, equivalence, RTL comparison, gate-level simulation, mutants | sign-off | passed; mutants 26 of 30 and 18 of 20 in control logic on the default draw | release 1.0 record |
| LVS | no violation | passed (10 of 10 items) | release 1.0 record |
| DRC | no violation | passed (3 of 3 items) with the kit's extra rules in the full run, and with the main rules in the release run; density not checked by sign-off | release 1.0 record |

## Verification

The reference model in `model/` is bit-exact at the record level and has its own tests (`make model`).
The testbench in `tb/` compares every record with the model's and has eight runs, 8.4 s together on RTL.
On the default draw of `signoff`, 27 of 30 mutants over all modules and 18 of 20 in control logic are caught on the RTL of release 1.1 (26 and 18 on release 1.0's), and line and branch coverage are 99.7% and 98.8% (sign-off's function run on commit 855387f).
On seed 2 release 1.0's RTL gave 25 of 30 (83%), under sign-off's 85%; sign-off judges the default draw, and seed 2 has not been run on release 1.1's RTL.
The testbench and its cases are locked, so a survivor cannot get a new test there, and sign-off's mutation score comes from that testbench alone.
Each survivor was read against the specification, and none changes what a port or a register that the specification names shows.
The candidate queue's survivors get a unit test of their own (`tests/cand_queue/`, Verilator), which keeps a scoreboard of every entry and fills the queue to its depth of 10 and holds it there; it fails on copies of the RTL with survivor 32's fault (bank 0 only) and with survivor 95's, made by `sed`, and the test suite runs it on the first as its bad input:

| Survivor | Why no test shows it |
|---|---|
| lane clock gate held open (`table_window` test, `lines_in_flight` term) | the registers behind the gate take only beats without a valid flag while the lane is off, so the fault costs power alone. A probe of the gated clock, tried in a copy of the testbench, failed on hand-made versions of these three faults in lane 0 of the RTL, but sign-off's design check fails a bench that reaches inside the design (`bench/inside`), and the mutants are simulated as a flattened netlist where the probe's hierarchical name does not exist |
| SRAM read enable stuck high during a table write | the written word appears on the macro's output, but every use of the word register issues its own read first |
| pipeline data registers never reset (`pipe_s4_rising`, `pipe_s4_difference`, `second_denominator`, `push_bank`) | each is loaded at every datapath clock and used only with a valid flag or push that is reset |
| `entry_number` never reset | a line's entry is written one cycle after its first beat and read only when that line's token builds the record |
| candidate queue entry 3 shift inverted | shows only with five entries in a bank, or four with a push and a pop in one cycle, which two lines in flight do not reach; the unit test catches it |
| candidate queue entry 4 shift stuck at 0 | equivalent: entry 4 is the last of a five-entry bank, so its shift term is always 0 |
| candidate queue pop, `read_bank == bank` inverted (release 1.1's draw, lane 1, bank 0) | bank 0 frees the head that the fit took only when bank 1's head is taken, so order is kept and bank 0 loses one entry of its five; a line gives at most nine entries at two a cycle while the fit takes one, which fills no bank, so only the capacity is lost; the unit test catches it |

## Tools and use

The project needs the installed sign-off command `signoff` (its checks are the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`, with the platform files under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: `signoff` on lock, design, bench, coverage and mutants; the model tests; the flow through global placement with its own checks and `signoff run --early`; the four-state reset check; the candidate queue's unit test; each project check on its bad input |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow to each stage, in `build/kutno_edg/` |
| `make signoff` | everything from a clean build folder to GDS, then `signoff run` with every check and the project's own checks (floorplan and scan targets, bit-slice sites, scan shift simulation, four-state simulation, timing exceptions on the bit-slice registers, clock figures in each mode at the slow and fast corners), then the hand-off views and their comparison with the block; every step runs, and the target fails at the end if any failed. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars |
| `make views` | the hand-off views from the final database (GDS, LEF, Liberty and SPEF at the slow and fast corners, netlist, stand-alone SDC of each mode), then the pin table checked against the team's pin order |
| `make model` | the reference model's tests |

`build/` may be a link to a cache folder.
A stage reruns when the content of its inputs changes.

## Release 1.0

Release 1.0 is commit c3b79de, and the release 1.0 record in `runs/` gives its runs.
`make signoff` from a clean checkout of the commit built the layout and the views and ran every check, sign-off's full run and each own check, and all passed; on that layout `signoff run signoff/kutno_edg.toml --release` ends with SIGNOFF PASS.

| Hand-off file, in `build/kutno_edg/views/` | What it holds |
|---|---|
| `kutno_edg.gds` | the layout, with the kit's cells and SRAMs |
| `kutno_edg.lef` | the abstract: outline, pins, obstructions, keep-out left open |
| `kutno_edg_slow.lib`, `kutno_edg_fast.lib` | timing models at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners |
| `kutno_edg.v` | the final netlist |
| `kutno_edg_slow.spef`, `kutno_edg_fast.spef` | parasitics at each corner |
| `kutno_edg.sdc`, `kutno_edg_shift.sdc` | stand-alone constraints of the functional and scan shift modes |

To build them, check out the commit and run `make signoff THREADS=8` (4 hours 17 minutes at 8 threads for release 1.0, most of it in routing and in sign-off's DRC), or `make views` on an existing final database.
*Kutno-EDG integration notes* describe the views, the pins and what the top level provides.

## Release 1.1, work in progress

Release 1.1 is not released and not signed off.
The design at the head of `main` differs from release 1.0 in five ways, each with its reason in *Kutno-EDG design plan*:

- register clock gates on about 2,100 flip-flops that hold through the workload, the one RTL change since the freeze (commit 1ccc9d7, sections RTL freeze and Clock tree and gating)
- a designed reset tree from `u_core_reset` to the 9,986 reset pins of the `clk` domain, in place of the repair buffers that missed recovery on another machine (section Reset tree)
- clock trees whose every buffer is the smallest that holds the slew at the slow corner, in place of sg13g2_buf_16 throughout (section Clock tree and gating)
- closure that survives extraction: each mode timed with sign-off's SDC after each extraction, `scan_en`'s own paths untimed, no pin swaps on routed wires, estimates with sign-off's capacitance factors, and ECO rounds until +0.1 ns setup and +0.03 ns hold (section Timing closure)
- OpenROAD with address-space randomization off, since the clock tree builder did not repeat with it on (repeatable-runs record)

The release 1.1 work record in `runs/` gives the first layout of this design, built in the main checkout while the flow changed under it, so no single commit's flow made it.
On that layout sign-off, without DRC, passed 27 checks and failed only `goals`, for a pending row that the met power goal had made stale and that is now removed, and `record`, which still holds release 1.0's figures; every own check passed.

| Figure | Release 1.0 | Release 1.1 work run |
|---|---|---|
| Power on the workload (goal at most 65 mW) | 86.2 mW (86.18 on a run of its commit here) | 52.05 mW: clock cells 10.05, flip-flops 22.10, SRAMs 12.65, logic and buffers 7.24 |
| Setup, hold (sign-off) | +0.275 ns, +0.041 ns | +0.125 ns, +0.051 ns |
| Recovery and removal from `u_core_reset` | -0.072 ns recovery on another machine's layout | at least +2.106 ns and +1.638 ns over both corners |
| `clk` insertion at the slow corner, skew | 2.374 to 2.907 ns, 0.533 ns | 3.005 to 3.654 ns, 0.649 ns |
| Cells, cell area | 61,479, 1,197,468 um2 | 60,882, 1,116,854 um2 |

Open before release 1.1: a clean `make signoff` of one commit with the record renewed by `--record`, then `signoff run --release` on its layout, and a second clean run of the same commit compared with the first; DRC on the new layout; the clock's skew (0.649 ns against the aim of 0.5 ns) and five clock pins at 150 to 170 ps at the slow corner, over the plan's own bound; the ECO rounds counting antenna diodes as fanout where sign-off does not; the new mutant survivor above; and the integration notes, which still describe release 1.0.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers, record formats and the processing rules
- [doc/plan.rst](doc/plan.rst): the design, its floorplan, clocking and derived sizes
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and the tests that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
