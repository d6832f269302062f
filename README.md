# Kutno-EDG

Kutno-EDG is the three-camera shadow-edge gauge block of an extrusion diameter-gauge SoC, in IHP SG13G2 at 120 MHz.
Three dual-tap line-scan cameras stream 4,096-pixel lines at two pixels a clock each.
Every lane corrects its pixels against a flat-field table held in two 512x64 SRAMs, differentiates them, finds the shadow edges and fits each one to 1/64 pixel.
One shared unit maps the edges to 0.1 um through a cubic calibration per camera, and a tracking unit pairs them into shadows, follows up to `STRANDS` strands per camera (2 in this release) from line to line, and sends one record per camera line on a 64-bit AXI4-Stream.
Configuration and table loads come in over APB on their own clock.

![Placed and routed layout of release 1.2, cells coloured by unit: the three SRAM rows (grey) with each lane's strip below, the camera interfaces (blue) at the west edge, the correction, gradient and fit slices (green, purple, red) around the spine, the queues (orange), and the east column with the calibration (pink), tracking (cyan), record queue (olive) and registers (dark grey); the keep-out is the empty north-east corner](runs/layout_1_2.png)

## Targets and results

The design is **signed off**.
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` of commit 0b1ad9b, from a clean checkout, ended its full sign-off run with SIGNOFF PASS (29 checks passed, DRC with the kit's extra rules and LVS among them), and every own check of the target passed; the target exited 0 after 5 hours 9 minutes (release 1.2 record, section Sign-off of commit 0b1ad9b).
Commit 0b1ad9b holds release 1.2's design: it differs from release 1.2's commit bbb8690 only in documents and in the removal of a stale pending row, and its flow rebuilt release 1.2's final database bit for bit (c890c1347b1c), so every figure below is that layout's.
Later commits change documents and add a read-out script only.
The project signs a design off when one `make signoff` from a clean checkout gives SIGNOFF PASS and every own check passes.
Of the earlier commits only release 1.0's (commit c3b79de, release 1.0 record) met that, although a clean run of its commit on another machine missed recovery by 0.072 ns.
Release 1.1 (commit 90d638a) passed sign-off's release run, `signoff run signoff/kutno_edg.toml --release`, which leaves DRC with the kit's extra rules out for a block of over 10,000 cells, but its `make signoff` did not end with SIGNOFF PASS: the extra rules' latch-up deck (extra4) ran past sign-off's time-out of 180 minutes.
Release 1.2's own `make signoff` (commit bbb8690) passed every check, but its full run ended SIGNOFF FAIL on its pending row for DRC, under which nothing failed.

The table gives the figures of release 1.2.
Each figure names the run that made it, and the run records are in [runs/](runs/runs.rst).
The block is one flat level, so flat timing is the level's own timing: sign-off's figures on the routed block are the flat figures.

| Target | Specification | Measured, release 1.2 | Run |
|---|---|---|---|
| Core clock, slow corner with OCV | 8.333 ns | setup +0.273 ns (sign-off, `func`); `shift` +6.015 ns | release 1.2 record |
| Hold, fast corner | met | +0.050 ns in `func` and in `shift` (sign-off) | release 1.2 record |
| Power on the workload | at most 65 mW (locked goal) | 52.59 mW: clock 10.51, sequential 22.17, combinational 7.27, SRAMs 12.65 (sign-off's groups); release 1.0 drew 86.2 mW | release 1.2 record |
| Clocks, uncertainty, port budgets, modes | `clk` 8.333 ns, `pclk` 20 ns, 0.25/0.05 ns, cameras 3.3 ns, record stream 4.2 ns, APB 9 ns, `func` and `shift` | sign-off's `sdc`, `constrained` and `exceptions` pass in both modes at every corner | release 1.2 record |
| Port skew | port registers within 0.5 ns of their mean | passes at every corner; worst 0.184 ns (`clk`, slow corner, 209 port registers) | release 1.2 record |
| Clock insertion delay and skew | aim of about 3 ns and 0.5 ns | `clk` 2.830 to 3.588 ns at the slow corner (skew 0.758 ns over 10,027 registers, over the aim), 1.142 to 1.380 ns at the fast corner; `pclk` 0.687 to 0.708 ns | release 1.2 record, clock figures |
| Clock-pin slew | 150 ps at the typical corner | passes, 87.2 ps worst (sign-off); at the slow corner 138.0 ps worst at a register and 208.8 ps at one inner pin of the tree (over the plan's own 200 ps) | same |
| Reset release | recovery and removal met, 1 ns to spare by construction (plan) | from `u_core_reset` (9,740 pins): recovery at least +1.889 ns (slow corner), removal at least +1.405 ns (fast corner); from `u_apb_reset` (40 pins): removal at least +0.320 ns (fast corner), sign-off's worst over every reset | release 1.2 record, reset read-out |
| Slew, capacitance, fanout | sign-off | passed (19 of 19 items) | release 1.2 record |
| Throughput | 6.0 pixels per cycle | 6.0 | testbench run `workload` |
| Latency | at most 48 cycles | 39 cycles, three cameras ending a line in the same cycle among the cases | testbench run `latency` |
| Outline | at most 3,786,827 um2 (locked goal), 1.6:1, 52% starting utilization over the core less the keep-out | die 2,461.44 x 1,538.46 um (3,786,827 um2, 1.5999:1), core 2,438.40 x 1,515.78 um, 52.1% at the floorplan (the outline is the RTL freeze's, section Release 1.2) | floorplan, release 1.2 record |
| Keep-out | north-east square, a fifth of the height | 307.69 um, grown to 308.16 x 309.96 um on the site and row grid; empty of cells, rows, wires and grid | floorplan check |
| SRAM halo | clear of the kit's well rules | 2.04 um east and west, 2.415 um north and south, from the kit's rule file and the macro's layout | floorplan |
| Lane regions | each lane's logic in its strip | every named lane cell in its strip on the final layout (2,767, 2,767 and 2,769), and each camera interface's registers within 150 um of the west edge | release 1.2 record, floorplan check |
| Pin edges, layers, order | cameras west, records east, APB and clocks south; team's order | as specified, 253 pins in the order of `flow/kutno_edg/pin_order.txt` | floorplan check, pin table |
| Scan and clock gating | full scan, clock gates | 9 chains (8 on `clk` of 1,253 to 1,255 flip-flops, 1 on `pclk` of 87), 10,114 flip-flops flushed by the scan shift simulation of the final netlist | release 1.2 record |
| Four-state | no control output unknown after reset | passes on the final netlist | same |
| Bit-slice registers | at least 95% within 5 um of their sites on the routed database, no timing exception | 100% of 1,989; no exception reaches them in either mode | same |
| Cells | about 31,000 placed | 47,146 logic cells after synthesis (sign-off's count, without ABC buffers); 61,106 on the final database, 1,125,951 um2 | release 1.2 record |
| Static IR drop | 3% per rail | 0.046% (0.556 mV) at 52.59 mW; sign-off's IR check passes | release 1.2 record |
| Routing, antennas, grid, macros | sign-off | passed | release 1.2 record |
| Structure, crossings, equivalence, RTL comparison, gate-level simulation, mutants | sign-off | passed; mutants 26 of 30 and 17 of 20 in control logic on the default draw | release 1.2 record |
| LVS | no violation | passed (10 of 10 items) | release 1.2 record |
| DRC | no violation | no marker on any deck of the main and the extra rules (8,273 s in the full run of `make signoff`); the check itself failed only on the stale pending row; density not checked by sign-off | release 1.2 record |

## Verification

The reference model in `model/` is bit-exact at the record level and has its own tests (`make model`).
The testbench in `tb/` compares every record with the model's and has eight runs, 8.4 s together on RTL.
On the default draw of `signoff`, 26 of 30 mutants over all modules and 17 of 20 in control logic are caught on the RTL of release 1.2 (27 and 18 on release 1.1's, 26 and 18 on release 1.0's), and line and branch coverage are 99.7% and 98.8% (`signoff run --only coverage,mutants` on commit b84e7d4).
Sign-off judges the default draw.
On seed 2 release 1.0's RTL gave 25 of 30 (83%), release 1.1's 23 of 30 (76.7%), and release 1.2's gives 24 of 30 (80%, `signoff run --only mutants --seed 2` on commit 1c8fc4c, whose RTL is the release's), all under sign-off's 85%.
The testbench and its cases are locked, so a survivor cannot get a new test there, and sign-off's mutation score comes from that testbench alone.
Each survivor was read against the specification.
The survivors of the default draw change nothing that a port or a register named by the specification shows, and one of seed 2's does, in a way that the locked testbench never exercises (C3's case match, below).
Those survivors get unit tests of their own (Verilator, with a scoreboard against a model of the unit, in `tests/cand_queue/`, `tests/regs/` and `tests/peak/`).
The candidate queue's test fills the queue to its depth of 10 and holds it there.
The camera registers' test writes the staged set in shuffled orders, applies it beside lines in flight at changing rates, and drives every counter step from 0 to 15 and every counter to its stop at 0xFFFF.
Each test fails on copies of the RTL with the survivor's fault made by `sed`, and the test suite runs them on those copies as bad inputs.
Seed 2's other survivors are of the kinds in the first rows below (a clock gate held open, and registers loaded before every use left without reset, here also `number_event`, which every clock edge of the reset loads with 0).

| Survivor | Why no test shows it |
|---|---|
| lane clock gate held open (`table_window` test, `lines_in_flight` term), and the tracking table's gate held open (release 1.2's draw, camera 1) | the registers behind the lane's gate take only beats without a valid flag while the lane is off, and the tracking table's registers load only under their own match conditions, so each fault costs power alone. A probe of the gated clock, tried in a copy of the testbench, failed on hand-made versions of these three faults in lane 0 of the RTL, but sign-off's design check fails a bench that reaches inside the design (`bench/inside`), and the mutants are simulated as a flattened netlist where the probe's hierarchical name does not exist |
| SRAM read enable stuck high during a table write | the written word appears on the macro's output, but every use of the word register issues its own read first |
| pipeline data registers never reset (`pipe_s4_rising`, `pipe_s4_difference`, `second_denominator`, `push_bank`, the fit's `pipe_s5_bank`) | each is loaded at every datapath clock and used only with a valid flag or push that is reset |
| `entry_number` never reset | a line's entry is written one cycle after its first beat and read only when that line's token builds the record |
| candidate queue entry 3 shift inverted | shows only with five entries in a bank, or four with a push and a pop in one cycle, which two lines in flight do not reach; the unit test catches it |
| candidate queue entry 4 shift stuck at 0 | equivalent: entry 4 is the last of a five-entry bank, so its shift term is always 0 |
| candidate queue pop, `read_bank == bank` inverted (release 1.1's draw, lane 1, bank 0) | bank 0 frees the head that the fit took only when bank 1's head is taken, so order is kept and bank 0 loses one entry of its five; a line gives at most nine entries at two a cycle while the fit takes one, which fills no bank, so only the capacity is lost; the unit test catches it |
| C3's case match stuck at 1 in the staged set (seed 2, camera 0) | every accepted write to a staged register then also loads C3, so C3 reads back and is applied wrong whenever another staged register is written after it; the testbench writes each set in register order with C3 last. The camera registers' unit test catches it |
| bit 3 of the shadow-overflow counter's step inverted in its clock-gate enable (seed 2, camera 2) | a step of exactly 8 is not counted, but a line leaves at most `STRANDS` shadows without a slot (2 here, 6 at most), so no step of 8 reaches the counter in the block. The unit test drives the counter's own input with every step and catches it |
| waiting token's bank loaded only while no token waits (release 1.2's draw, lane 2) | a token that waits behind another waiting token goes out with the bank of the line before it, but such a line is one beat long and has no edges, so its record comes out the same (the top-level run `lines` passes on a copy with this fault). The peak stage's unit test checks the bank of every pushed token and catches it |
| the bank-target term `lines_in_flight == 2'd1` stuck at 0 (release 1.2's RTL, seed 2, camera 0) | that is release 1.1's bank fault, which needs a second apply beside a line left from before a disabling apply, and the locked testbench never makes one. Case `d` of the camera registers' unit test catches it |
| the tracking unit's pending-position gate opened by rising edges too (release 1.2's RTL, seed 2) | the position register then also takes a rising edge's position, but it is read only while a falling edge is pending, and every falling edge loads it again |

### Tests of release 1.1's faults

Four faults of release 1.1's RTL, which the locked testbench does not reach, have tests of their own, and each test fails on that RTL.
The top-level testbench in `tests/top/` (Verilator, with expected records from the model) ends lines whose last beat completes two kept edges and follows each at once with a one-beat line (`+test=lines`), and sweeps an `rst_n` assertion across a `TABLE_DATA_HI` write at random clock phases before reading the table back (`+test=table_reset`).
`scripts/check_sram_pins.py` traces every SRAM input but the enable back to its registers in the RTL and fails on any register that `rst_n` clears.
Case `d` of the camera registers' unit test applies a set beside a line left in flight from before a disabling apply.
The peak stage's unit test (`tests/peak/`) checks every edge and line-end token that the stage pushes, with its bank, over random lines that include runs of one-beat lines behind lines whose last beat keeps two edges.
The test suite also runs each of these on a copy of the repaired RTL with its fault put back by `sed`.

## Tools and use

The project needs the installed sign-off command `signoff` (its checks are the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`, with the platform files under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: `signoff` on lock, design, bench, coverage and mutants; the model tests; the flow through global placement with its own checks and `signoff run --early`; the four-state reset check; the unit tests of the candidate queue and the camera registers; the top-level tests of line ends and of table writes cut by `rst_n`; the SRAM pin check; each test and project check on its bad input |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow to each stage, in `build/kutno_edg/` |
| `make signoff` | everything from a clean build folder to GDS, then `signoff run` with every check and the project's own checks (floorplan and scan targets, bit-slice sites, scan shift simulation, four-state simulation, timing exceptions on the bit-slice registers, clock figures in each mode at the slow and fast corners), then the hand-off views and their comparison with the block; every step runs, and the target fails at the end if any failed. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars |
| `make views` | the hand-off views from the final database (GDS, LEF, Liberty and SPEF at the slow and fast corners, netlist, stand-alone SDC of each mode), then the pin table checked against the team's pin order |
| `make model` | the reference model's tests |
| `scripts/reset_figures.tcl` | a read-out, run by hand with `MODE`, `CORNER`, `DATABASE` and `SPEF` set: the asynchronous register pins that each reset synchronizer reaches, and their worst recovery and removal slack |

`build/` may be a link to a cache folder.
A stage reruns when the content of its inputs changes.

## Release 1.2

Release 1.2 is commit bbb8690, and the release 1.2 record in `runs/` gives its runs; later commits change documents, tests and the list of open items only, and add a read-out script.
Its layout was built by `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean checkout of the commit, in 1 hour 22 minutes (final database c890c1347b1c).
On that layout, in the same checkout, sign-off's record groups with `--record` passed (25 checks) and renewed `runs/signoff.csv`, every own check of `make signoff`, run beside it with the same commands, passed, and the views were built and compared.
The full sign-off run that `make signoff` started passed 28 checks, LVS and the goals among them, and DRC found no marker with the kit's extra rules; the run ended SIGNOFF FAIL because `signoff/pending` still held a row for DRC, under which nothing failed.
With that row removed, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` of commit 0b1ad9b, in a clean checkout whose path also has 12 characters, rebuilt the same final database in 1 hour 43 minutes, and its full sign-off run ended SIGNOFF PASS with 29 checks passed (DRC 11,336 s); its own checks and views passed as well.

| Hand-off file, in `build/kutno_edg/views/` | What it holds |
|---|---|
| `kutno_edg.gds` | the layout, with the kit's cells and SRAMs |
| `kutno_edg.lef` | the abstract: outline, pins, obstructions, keep-out left open |
| `kutno_edg_slow.lib`, `kutno_edg_fast.lib` | timing models at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners |
| `kutno_edg.v` | the final netlist |
| `kutno_edg_slow.spef`, `kutno_edg_fast.spef` | parasitics at each corner |
| `kutno_edg.sdc`, `kutno_edg_shift.sdc` | stand-alone constraints of the functional and scan shift modes |

To build them, check out the commit and run `make signoff THREADS=8`, or `make views` on an existing final database.
The layout repeats exactly at 8 threads in a checkout whose path has 12 characters, as the record's did, since the tree builder follows the addresses of its objects and the path moves them; elsewhere the flow gives a layout of its own.
*Kutno-EDG integration notes* describe the views, the pins and what the top level provides.

Its RTL differs from release 1.1's in the four repairs and the clock gates' reset (section Tests of release 1.1's faults, and *Kutno-EDG design plan*, sections Settings banks, Clocks and resets, and Clock gates), and its flow in one change: the outline stays at the RTL freeze's 401 rows, since the repaired RTL is 2,077 um2 larger (*Kutno-EDG design plan*, section Outline).

| Figure | Release 1.0 | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Power on the workload (goal at most 65 mW) | 86.2 mW | 52.60 mW | 52.59 mW |
| Setup, hold (sign-off, `func`) | +0.275 ns, +0.041 ns | +0.354 ns, +0.048 ns | +0.273 ns, +0.050 ns |
| `clk` insertion at the slow corner, skew | 2.374 to 2.907 ns, 0.533 ns | 2.787 to 3.451 ns, 0.664 ns | 2.830 to 3.588 ns, 0.758 ns |
| Cells, cell area | 61,479, 1,197,468 um2 | 60,772, 1,122,687 um2 | 61,106, 1,125,951 um2 |

Release 1.1 is commit 90d638a (release 1.1 record), and release 1.0 commit c3b79de (release 1.0 record), whose `make signoff` from a clean checkout passed every check, sign-off's full run and each own check, in 4 hours 17 minutes at 8 threads.

Open:

- The clock's skew at the slow corner is 0.758 ns on sign-off's parasitics, over the aim of 0.5 ns. One inner pin of the `clk` tree, `clkbuf_1_0_0_u_regs.transfer_clk/A`, sees 208.8 ps of slew at the slow corner, over the plan's own bound of 200 ps, and every register clock pin is within 150 ps there (138.0 ps worst).
- The flow repeats exactly only in a checkout whose path has the same length, at the same thread count: with address-space randomization off, the clock tree builder still follows the addresses of its objects, and the path moves them.
- The diodes are renumbered after the round's extraction was written, so a few nets are timed in the round without a diode's pin (STA-1651 warnings).
- Sign-off's mutation score comes from the locked testbench alone. Its survivors are listed above, and the unit tests catch six of them. Seed 2 gives 24 of 30 on release 1.2's RTL (23 on release 1.1's), under the 85% that sign-off asks of the default draw.
- Design review row 19: a whole `make signoff` on a layout that misses timing has not been run.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers, record formats and the processing rules
- [doc/plan.rst](doc/plan.rst): the design, its floorplan, clocking and derived sizes
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and the tests that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
