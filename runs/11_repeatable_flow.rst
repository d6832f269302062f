Repeatable runs
===============

Release 1.0's record found that two clean runs of one commit gave different layouts, and took the first report after global routing as the place where they parted.
To find the step, we ran the flow of commit 676d358 (the flow of release 1.0's commit c3b79de) from a clean checkout at 8 threads, and then ran each stage a second time from that run's own database of the stage before, comparing the databases that the two runs wrote byte for byte (MD5 of the ``.odb``).

.. list-table::
   :header-rows: 1

   * - Stage, from the first run's database before it
     - First run
     - Second run
     - Same
   * - global placement (``3_1_place_gp``)
     - 77c071725a10
     - 77c071725a10
     - yes
   * - placement (``3_place``)
     - 933098dd3334
     - 933098dd3334
     - yes
   * - clock tree (``4_1_cts``)
     - c524fd095265
     - e51d8f6e00ae
     - no
   * - repair on the tree (``4_cts``, from each run's own ``4_1_cts``)
     - 22a83dc219ea
     - cb1fe0ae1c1a
     - no
   * - global and detailed route (``5_route``, both from the first run's ``4_cts``)
     - 754897baecf5
     - 754897baecf5
     - yes
   * - first repair round on extracted wires (``5_2_route_repair``, from the same ``5_route``)
     - 88197443621e
     - 88197443621e
     - yes

The stages from global routing on repeat exactly, and so does their extraction (the SPEF files differ only in their ``*DATE`` line).
The clock stage does not.
Its logs first differ in the tree builder's own report, where the average sink wire of ``clk_lane0_ports_2_net`` is 54.54 um in one run and 63.17 um in the other, so the tree builder built a different tree from the same placed database.
The figures of the stage hardly move (``4_cts`` setup WNS -0.001 ns in both), which is why the earlier runs looked equal up to the tree.

We then ran the clock stage alone from the same ``3_place`` database several times:

.. list-table::
   :header-rows: 1

   * - Runs
     - Tree builder at
     - Address-space randomization
     - ``4_1_cts`` databases
   * - 4 (the first and second runs above and two more)
     - 8 threads
     - on
     - c524fd095265 in the first run, e51d8f6e00ae in the other three
   * - 3
     - 1 thread (the rest of the stage at 8)
     - on
     - e51d8f6e00ae twice, 6a5c109cabdd once
   * - 8
     - 8 threads for 6 runs, 1 thread for 2
     - off (``setarch -R``)
     - e51d8f6e00ae every time

Seven runs with randomization on gave three different trees.
Running the tree builder on one thread did not make it repeat, so the difference does not come from its threads.
With address-space randomization off, all eight runs gave the same tree, so we take the tree builder's result to follow the addresses of its objects, as an ordering by pointer would.
The flow therefore runs every OpenROAD stage with address-space randomization off (``setarch -R`` in the Makefile), at a fixed thread count.
Eight runs are evidence, not proof, and a run at another thread count or on another build of OpenROAD can still give another tree.

The same test on the route stage of release 1.1's flow, from one ``4_cts`` database, is in the release 1.1 work record: the two runs wrote the same ``5_route`` database.
