Run 8: open channels and a leaf-level clock tree
================================================

Run 8 takes the frozen RTL through the tree stage and global routing on the fixed outline, with the fixes that run 7's global route, sign-off run and clock report called for. It was run in its own build folder with ``NUM_CORES=4`` to placement, 6 for repair and 8 for the tree and global routing; the commit that holds its scripts is named in ``runs.rst``.

Causes found on run 7
---------------------

Run 7's global route overflowed by 37,296, and 16,395 of the 28,623 listed gcells had no capacity at all: they lay over SRAMs, which obstruct met1 to met4. Two placements caused it.

- The link ports' logic had spread into the gaps between the buffer field's SRAM rows (the gaps held 13 to 28% of cells, mostly ``gen_link[*].u_link_rx``), and the nets between those cells and the lanes in the west band crossed the SRAM rows vertically.
- The context and slot-link SRAMs stood side by side across the middle of the east region, and the context engine, the largest logic block (383,000 um2 at global placement), was placed on both sides of them. Its nets crossed them.

Repair made the context engine denser still. With a slew limit of 0.5 ns at the slow corner, repair_design found 27,245 slew violations and inserted 29,547 buffers in 67 minutes, 36% more area in the context engine, whose 250 um bins then held 40 to 57% of cells and overflowed mostly on the two horizontal layers.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Reason
   * - data slew limit 1.0 ns in place of 0.5 ns (the cells' tables reach 1.5 ns at the slow corner; SRAM pins keep their views' 0.5 ns)
     - ``constraints/tas.sdc``
     - the same placement needed 15,991 buffers in 29 minutes instead of 29,547 in 67
   * - soft blockages over the middle of every gap of the buffer field, leaving 25 um strips at the SRAM edges for the capture, write and address registers
     - ``flow/macros.tcl``
     - keeps the link ports' logic in the west band
   * - gap between the buffer field's columns 160 um in place of 60 um, with a soft blockage down its middle
     - ``flow/setup.tcl``, ``flow/macros.tcl``
     - the read data of the lower rows runs north there; at 60 um about 60 such nets went over the SRAMs
   * - context and slot-link SRAMs near the south edge, over a 60 um channel, with a soft blockage under them and the register port's pins east of them
     - ``flow/setup.tcl``, ``flow/pins.tcl``, ``flow/macros.tcl``
     - the context engine lies on one side of its SRAM
   * - routability-driven global placement
     - ``flow/config.mk``
     - inflates cells where the routing estimate overflows
   * - clock leaves built before the tree: every group of up to 20 flops gets a ``clkbuf_16`` leaf, driven by its clock gate or a copy of it, or by a ``clkbuf_4`` for ungated flops and SRAMs; one ``clkbuf_16`` every 2 mm from each clock pin to each mux input; ``mux2_8`` clock muxes; ``scan_clk`` delayed into the register port's mux; ``-no_insertion_delay``
     - ``flow/clock_leaves.tcl``, ``flow/clock_trunk.tcl``, ``flow/clock.tcl``, ``flow/config.mk``
     - removes the delay chains that balanced the macro tree against the register tree, and the two-buffer subtree under every gate
   * - repair_design after the tree, ahead of timing repair
     - ``flow/clock.tcl``
     - the gates' copies stand at their leaves, so every enable net spans its whole group

Global placement
----------------

Each floorplan was judged by a global route of its global placement with three overflow iterations (``flow/grt_probe.tcl``; five iterations stopped with GRT-0229, a vertical edge usage of 65,535, in the fourth).

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow
     - On gcells without capacity
   * - run 7 (five iterations)
     - 18,480
     - 11,684
   * - gap blockages, routability-driven placement
     - 9,391
     - 7,365 of 9,031 listed, over the context and slot-link SRAMs and the buffer field
   * - and 160 um between the columns, small SRAMs at the south edge
     - 4,162
     - 3,908 of 4,064 listed
   * - and a blockage under the small SRAMs (run 8)
     - 5,592
     - 4,951 of 5,252 listed

The last floorplan took the register block out from under the small SRAMs (its nets in overflowing gcells fell from 769 to 350), while the context engine's rose, and its total is 1,430 higher than the one before. The difference is within what moves between placements, and the remaining overflow of all three lies over SRAMs, on clock, reset and scan-enable nets that the tree and repair split later and on a few read-data nets. The channels of the buffer field now hold only the strips at the SRAM pins (``run8_3_place.png``).

Placement and repair
--------------------

::

   [INFO RSZ-0034] Found 14622 slew violations.
   [INFO RSZ-0038] Inserted 15934 buffers in 14533 nets.
   Took 1745 seconds: repair_design -verbose
   outline: cells 1535520 um2 (taps included, 0 fill and decap cells left out), macros 2657733 um2
   outline: current core 3796.84 x 2529.60 um, utilization 43.7%

Repair inserted 15,934 buffers in 29 minutes (run 7: 29,547 in 67), and the detailed placement holds 1,535,520 um2 of cells against run 7's 1,708,068.

Clock tree and timing repair
----------------------------

::

   tas: core clock tree has 643 gates, 1401 gate clones, 589 stand-ins and 2633 leaves
   tas: core_clk drives u_core_clock_mux.u_cell/A0 through 1 clkbuf_16 stages over 1926 um
   tas: scan_clk delayed by 16 clkbuf_16 stages into the register-port mux
   Took 33 seconds: clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -no_insertion_delay
   [INFO RSZ-0038] Inserted 766 buffers in 708 nets.
       0* | ... |   -4.587 |    -1215.2 |    -5420.1 |   3315 | gen_link\[0\].u_link_rx/match_key\[2\]$_DFF_PN0_/D
    final | ... |   -1.556 |     -257.9 |     -227.0 |    635 | u_cbus.want$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 907 hold buffers.
   Took 2119 seconds: repair_timing -setup_margin 0 -hold_margin 0.05 -repair_tns 100 -verbose

A first attempt without repair_design after the tree started timing repair at -16.8 ns, on the enables of the gates' copies, and had not passed -2.03 ns after 1,070 rounds, so it was stopped. With repair_design first, the stage took 42 minutes. Setup ends 1.56 ns short (635 endpoints, estimated parasitics), against 0.74 ns on run 7, and hold needed 907 buffers, against 5,334.

The worst setup path runs from the slot manager's pop request (``u_slot/pr_valid``) through the scheduler's glue to the control-bus adapter's ``want`` register at the north edge, and spends 2.7 ns in nine ``buf_8`` repeaters on its last wire. With the slot-link SRAM at the south edge, the slot manager sits about 2 mm from the north adapters.

``scripts/clock_report.sh`` on the tree stage's database (placement parasitics, which read about 15% low against run 7's routed tree):

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion (ns)
     - core_clk skew (ns)
     - scan_clk insertion (ns)
     - scan_clk skew (ns)
     - Run 7 routed, core_clk
   * - ss
     - 6.401
     - 1.642
     - 6.296
     - 1.642
     - 9.161 and 3.698
   * - tt
     - 3.721
     - 0.926
     - 3.656
     - 0.926
     - 5.286 and 2.081
   * - ff
     - 2.582
     - 0.626
     - 2.533
     - 0.626
     - 3.630 and 1.394

Insertion now meets 3.5 ns at ff and misses it by 0.22 ns at tt. At ss a path from the pin to a flop still has about ten ``clkbuf_16`` stages (pin buffer, mux, seven tree levels, the gate or its stand-in, the leaf) at 0.4 to 0.6 ns each, and with a fanout limit of 20 on a 3.8 x 2.5 mm core the 3.5 ns limit is out of reach of a buffered tree from one west-edge pin. The shift-mode skew now equals the functional skew, where run 7's was 6.46 ns.

Global routing
--------------

``make grt NUM_CORES=8`` with three overflow iterations, 9 minutes::

   met1           1422977        800970           56.29%             3 /  1 / 681
   met2           1619767        676966           41.79%             0 /  3 / 2435
   met3           1308919        560195           42.80%             3 /  1 / 549
   met4            877808        165047           18.80%             1 /  2 / 60
   Total          5229471       2203178           42.13%             7 /  7 / 3725

The overflow fell from 37,296 to 3,725. Of the 3,697 listed, 2,639 lie on gcells without capacity, mostly as vertical runs of 62 gcells, the height of one SRAM row: about 40 nets, each between two repeaters that repair placed on either side of a row of the buffer field, and a few over the context SRAM. The context engine no longer overflows.

With 20 overflow iterations (``GLOBAL_ROUTE_ARGS``), 16 minutes at 10 threads, the router moved those nets around the rows::

   met1           1422977        809791           56.91%             0 /  1 /  1
   met2           1619767        689786           42.59%             0 /  1 / 18
   met3           1308919        569347           43.50%             1 /  0 / 21
   met4            877808        170696           19.45%             0 /  1 /  8
   Total          5229471       2239620           42.83%             1 /  3 / 48

Timing on the global route
--------------------------

OpenSTA on ``5_1_grt.odb`` (func mode, ss, parasitics estimated from the global route) gives WNS -3.10 ns and TNS -2,392 ns on 2,490 endpoints, against -1.56 ns on placement parasitics after the tree. Run 7 showed the same gap: -0.74 ns after the tree and -3.36 ns in signoff on the routed layout. The failing endpoints by the modules at their two ends:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ns)
   * - link port
     - same link port
     - 1,023
     - -3.10
   * - link port
     - slot manager
     - 728
     - -2.31
   * - context engine
     - context engine
     - 331
     - -2.13
   * - slot manager
     - slot manager
     - 229
     - -2.25
   * - link port
     - video adapters
     - 94
     - -2.77

The worst paths lie inside a link port, from its tunnel match to its state and to the enables of its clock gates' copies, which now fan out to every leaf of their gate. The link ports fill the 470 um west band, and their paths to the slot manager cross the whole buffer field.

Detailed routing was not started. The global route has 48 overflow left, but setup is still 3.1 ns short, and a floorplan that brings the slot manager nearer the link ports or the tree's gate copies nearer their enables would change the placement that detailed routing starts from.

Logic checks on the tree stage
------------------------------

signoff's structure (6 of 6) and equiv (6 of 6) pass on the tree stage's netlist with its 1,401 gate copies (``signoff run --only structure,equiv`` on a copy of ``signoff/tas.toml`` that names ``4_cts.odb``).

On the same netlist, gatesim passes (24 of 24), and crossings fails: scan chain 6 ends on the register port's reset synchronizer's first stage (``u_reg_reset_sync.sync_stage1``), whose data input is a tie cell, so the stitcher's test for a first stage, which looked only for data from another clock tree, let the chain end there. The test now also takes a register fed by a tie cell for a first stage (commit 43fe51b); run 8's database keeps the fault.

What follows
------------

- Bring the slot manager nearer the link ports and adapters, and take the link ports' internal paths (tunnel match to state) apart, since these two groups hold most of the failing endpoints. A trial floorplan with the slot-link SRAM at the north edge, above the context SRAM, was taken to the tree stage with the same settings: its global-placement probe overflowed by 6,408 and its setup after repair was -1.599 ns on 1,183 endpoints (TNS -417.6 ns), no better than run 8, so that move alone does not serve.
- Limit the copies of a clock gate whose enable path is critical, or repair those enables before the leaves are built.
- Place the top of the clock tree by hand to cut the seven tree levels that the tree builder uses at ss.
- Route the next run in detail once setup is within reach: antenna repair after the clean global route, detailed routing to convergence, then an ECO stage for the last violations.
