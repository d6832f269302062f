Runs
====

One row for each run that decided something.
``runs/signoff.csv`` holds the main figures that sign-off's ``record`` check compares with; it is written by ``signoff run signoff/kutno_edg.toml --only design,bench,coverage,mutants,gatesim,timing,layout,logic --record``, here on the database of release 1.2 (commit bbb8690, release 1.2 record), where all 25 of those checks passed.
Timing is at the slow corner (1.08 V, 125 C) in ``func`` mode with 5% derates and 0.25 ns of setup uncertainty, and hold at the fast corner.
Until routing, parasitics are estimated from placement, so the figures are estimates.
A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - first synthesis, ``STRANDS = 4`` (first synthesis record)
     - lanes, calibration, tracking, registers
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 1,047,742 without buffers
   * - ``STRANDS = 2`` (first synthesis record)
     - STRANDS set to 2
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 826,036 without buffers
   * - first placement on the floorplan (camera input record)
     - STRANDS set to 2
     - detailed placement
     - -1.27
     - -62.81
     - -
     - -
     - -
     - about 1,031,000
   * - camera inputs registered (camera input record)
     - camera inputs registered
     - detailed placement
     - +0.064
     - 0
     - -0.205 (before the clock tree)
     - -
     - -
     - 1,046,014
   * - first route (first routed database record)
     - camera inputs registered
     - routed, GDS
     - -2.93 (sign-off, table-access paths)
     - 65.97 over 79 endpoints
     - -0.18 (sign-off, fast)
     - 0 after global route repair
     - 0 router violations, 0 antennas
     - 1,216,112
   * - first full sign-off run from a clean checkout (full sign-off run record)
     - frozen at a13120c
     - routed, GDS, sign-off
     - -0.171 (sign-off, ``rec_tready`` into the record skid register)
     - 0.66 over 9 endpoints
     - met at every corner (sign-off)
     - 0
     - 0 router violations, 0 antennas; sign-off DRC: 10 rules fail
     - 1,229,104
   * - repair rounds at sign-off's capacitance, port and SRAM pin buffers (sign-off capacitance repair record)
     - frozen at a13120c
     - routed, GDS, sign-off
     - +0.228 (sign-off)
     - 0
     - +0.050 (sign-off, fast)
     - 0
     - 0 router violations, 0 antennas; sign-off DRC: the same 10 rules
     - 1,228,126
   * - SRAM halos, lane regions, camera interfaces locked (floorplan with SRAM halos, lane regions and the clock structure, judged at placement)
     - frozen at a13120c
     - detailed placement
     - -0.056
     - -0.06
     - -0.256 (before the clock tree)
     - -
     - -
     - 1,049,872
   * - designed clock structure, first routed run (first routed run of the halos, regions and designed clock structure)
     - frozen at a13120c
     - routed, GDS, sign-off
     - -0.002 (sign-off, one endpoint)
     - 0.002
     - +0.051 (sign-off, fast)
     - 0
     - 0 router violations, 0 antennas
     - 1,196,680
   * - clock nets split to the fanout limit, third repair round (full run with the clock fanout split and the third repair round)
     - frozen at a13120c
     - routed, GDS, sign-off
     - +0.212 (flow, extracted); sign-off slack passes
     - 0
     - +0.054 (flow, fast); sign-off passes
     - 0
     - 0 router violations, 0 antennas
     - 1,197,127
   * - electrical ECO on the routed database (electrical ECO record)
     - frozen at a13120c
     - routed, GDS, sign-off's timing groups
     - +0.231 (sign-off)
     - 0
     - +0.055 (sign-off, fast)
     - 0
     - 0 router violations, 0 antennas
     - 1,197,250
   * - tie cells fixed after placement, first clean run (release 1.0 record)
     - frozen at a13120c
     - routed, GDS, sign-off's timing groups
     - +0.133 (sign-off)
     - 0
     - +0.052 (sign-off, fast)
     - 0
     - 0 router violations, 0 antennas; 2 slew items over
     - 1,197,457
   * - slow drivers buffered in the electrical ECO, rerun of the ECO and final stages in the first clean run's clone (release 1.0 record)
     - frozen at a13120c
     - routed, GDS, sign-off with ``--release``
     - +0.133 (sign-off)
     - 0
     - +0.051 (sign-off, fast)
     - 0
     - 0 router violations, 0 antennas; sign-off DRC main rules pass
     - 1,197,531
   * - clean ``make signoff`` of commit c3b79de, release 1.0 (release 1.0 record)
     - frozen at a13120c
     - routed, GDS, full sign-off and sign-off with ``--release``
     - +0.275 (sign-off)
     - 0
     - +0.041 (sign-off, fast)
     - 0
     - 0 router violations, 0 antennas; sign-off DRC passes with the extra rules
     - 1,197,468
   * - clean run of commit 676d358 (release 1.0's flow) here (repeatable-runs record, release 1.1 work record)
     - frozen at a13120c
     - routed, GDS, sign-off's slack and power
     - +0.133 (sign-off)
     - 0
     - +0.051 (sign-off, fast)
     - 0
     - 0 router violations, 0 antennas; 86.18 mW
     - 1,197,531
   * - release 1.1 work run: register clock gates, reset tree, sized clock trees, closure changes (release 1.1 work record)
     - changed at 1ccc9d7
     - routed, GDS, sign-off without DRC
     - +0.125 (sign-off)
     - 0
     - +0.051 (sign-off, fast)
     - 0
     - 0 router violations, 0 antennas; DRC not run; 52.05 mW
     - 1,116,854
   * - clean ``make signoff`` of commit 26d4977, and a second run with the same command (release 1.1 record)
     - changed at 1ccc9d7
     - routed, GDS, sign-off stopped in DRC
     - +0.278 (flow's final stage)
     - 0
     - +0.052 (flow, fast)
     - 0
     - 0 router violations; sign-off failed electrical (702 fF on one net) and port skew (0.576 ns); 52.76 mW
     - 1,124,638 (flow)
   * - release 1.1 candidate, commit ba023ae, two clean runs with the same final database (release 1.1 record)
     - changed at 1ccc9d7
     - routed, GDS, sign-off's record groups and release run (29 passed, electrical failed)
     - +0.354 (sign-off)
     - 0
     - +0.048 (sign-off, fast)
     - 0
     - 0 router violations; sign-off failed electrical (602.4 fF on one pin); DRC main rules and LVS pass; 52.60 mW
     - 1,122,664
   * - release 1.1, commit 90d638a: loaded registers buffered in the ECO rounds; two clean runs with the same final database (release 1.1 record)
     - changed at 1ccc9d7
     - routed, GDS, sign-off's full run, release run
     - +0.354 (sign-off)
     - 0
     - +0.048 (sign-off, fast)
     - 0
     - 0 router violations; DRC main rules and LVS pass; the extra rules' deck extra4 ran past sign-off's 180-minute time-out; 52.60 mW
     - 1,122,687
   * - release 1.1's layout rebuilt (final database b85a6ec3354e), sign-off's DRC alone with ``patience = 3`` (release 1.2 record)
     - changed at 1ccc9d7
     - DRC with the kit's extra rules
     - -
     - -
     - -
     - -
     - 0 markers on every deck, 9,452 s (extra4 about 2 hours 33 minutes)
     - 1,122,687
   * - first clean run of the repaired RTL, commit 83baaf6 (release 1.2 record)
     - four repairs, clock gates open in reset
     - stopped in the clock stage: a reset pin behind an inverter
     - -
     - -
     - -
     - -
     - -
     - -
   * - second clean run, commit b84e7d4 (release 1.2 record)
     - gates' reset through a kit NAND cell
     - routed, GDS; stopped in sign-off
     - +0.239 (flow)
     - 0
     - +0.051 (flow, fast)
     - 0
     - die 3,805,753 um2, over the 3,786,827 um2 outline
     - 1,126,891
   * - release 1.2, commit bbb8690: outline fixed at the RTL freeze's 401 rows (release 1.2 record)
     - gates' reset through a kit NAND cell
     - routed, GDS, sign-off's full run (SIGNOFF FAIL on a stale pending row only), own checks, views
     - +0.273 (sign-off)
     - 0
     - +0.050 (sign-off, fast)
     - 0
     - 0 router violations; LVS passes; no DRC marker with the extra rules (8,273 s); 52.59 mW
     - 1,125,951
   * - ``make signoff`` of commit 0b1ad9b, release 1.2's design without the pending row (release 1.2 record)
     - gates' reset through a kit NAND cell
     - routed, GDS, sign-off's full run (SIGNOFF PASS), own checks, views
     - +0.273 (sign-off)
     - 0
     - +0.050 (sign-off, fast)
     - 0
     - the same final database as release 1.2's; no DRC marker with the extra rules (11,336 s); LVS passes
     - 1,125,951
