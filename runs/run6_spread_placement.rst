Run 6: spread placement
=======================

Run 5's global route did not converge. This run takes the RTL of commit 79be69f, which is the RTL at freeze, with the stock ABC script and no adder map (commit 1b7d8ae), through ``make cts NUM_CORES=8`` on the trial outline (core 3,509.80 x 2,336.48 um). Commits e3fdb8e and 4013b5b hold its flow settings. The run was stopped in timing repair after the tree, and its placement fixed the outline.

Judging the placement at global route
-------------------------------------

``make route-probe`` routes the global placement with the flow's layers, five overflow iterations and congestion allowed, and ``scripts/congestion_map.py`` sums the overflow of the router's report by region. Each variant below was placed from the same floorplan and netlist.

.. list-table::
   :header-rows: 1

   * - Placement
     - Adjustments met1 to met4
     - Overflow after 5 iterations
     - Wire length (m)
   * - density 0.40
     - 0.45, 0.35, 0.1, 0.1
     - 138,660
     - 15.7
   * - density 0.32
     - 0.45, 0.35, 0.1, 0.1
     - 97,482
     - 16.4
   * - density 0.35, channel between the bank columns widened from 60 to 200 um
     - 0.45, 0.35, 0.1, 0.1
     - 100,630
     - 16.1
   * - density 0.35, channel widened to 300 um
     - 0.45, 0.35, 0.1, 0.1
     - 151,857
     - 16.5
   * - density 0.38, 200 um channel, link ports fenced to the west band and the context engine to the south-east
     - 0.45, 0.35, 0.1, 0.1
     - 212,507
     - 17.7
   * - density 0.32
     - 0.3, 0.2, 0.05, 0.05
     - 50,650
     - 16.4
   * - density 0.25, or 0.35 with routability-driven placement
     - 0.3, 0.2, 0.05, 0.05
     - router stopped with GRT-0229 (an edge usage of 65535, a counter wrap) in the overflow iterations
     - -

At a density of 0.40 the context engine packs into one cluster in the south-east, and its own nets give most of the overflow there. Most of the rest lies over the buffer SRAMs, where met1 to met4 have no capacity: the kit's 512x32 macro has pins on all four edges (port 0 on the bottom and west edges, port 1 on the top and east edges), and the placer spreads each link port over several channels of the field, so many nets cross a macro. Wider channels between the bank columns did not change that, and fences made it worse, because they lengthened the link ports' nets to the buffer and the context engine. The flow now places at 0.32 with the lighter adjustments.

Placement and repair
--------------------

::

   approved_cells: PASS .../1_2_yosys.v, 95913 instances (10 SRAM macros) all approved
   tas: utilization after synthesis and scan 45.4% (cells 1063336 um2, macros 2657733 um2, core 3510 x 2336 um)
   [INFO RSZ-0038] Inserted 28421 buffers in 23505 nets.
   Took 3799 seconds: repair_design -verbose -match_cell_footprint
   approved_cells: PASS .../3_place.odb, 196841 instances (10 SRAM macros) all approved
   outline: cells 1667820 um2 (taps included, 0 fill and decap cells left out), macros 2657733 um2
   outline: current core 3509.80 x 2336.48 um, utilization 52.7%

OpenSTA on the detailed placement (ss, ideal clocks, placement parasitics, ``3_place.sdc``) gives WNS -6.62 ns and TNS -3,108 ns. The worst path (``excerpts/run6_place_worst_path.txt``) runs inside the slot manager, whose cells the spread placement scattered over the middle of the die, and spends 10.7 ns in 44 ``buf_1`` repeaters that repair_design put on one long net. Repair holds each cell to its footprint on this platform (``MATCH_CELL_FOOTPRINT = 1``), so it could never upsize them.

Clock tree and timing repair
----------------------------

::

   tas: core_clk drives 2 clkbuf_16 stages over 1787 um
   tas: reg_clk drives 1 clkbuf_16 stages over 570 um
   Took 74 seconds: clock_tree_synthesis ...
   [INFO RSZ-0094] Found 2089 endpoints with setup violations.
          0* | ... | -7.972 | -1163.0 | -4151.5 | 2089 | gen_link\[2\].u_link_rx/gen_entry\[2\].u_sequence_gate.u_cell/GATE
        460* | ... | -3.950 |  -707.5 | -3215.9 | 2089 | gen_link\[3\].u_link_rx/cmd_count...

After the tree, setup repair started at WNS -7.97 ns with 2,089 failing endpoints. The worst endpoints are the enables of clock gates in the link ports and the slot manager's link addresses. Repair gained about 0.1 ns every ten passes, held to the footprint, and the run was stopped after 25 minutes at -3.95 ns. There is no clock-tree database from this run.

Global route of the detailed placement
--------------------------------------

A probe of this run's detailed placement with the stock 30 overflow iterations (``flow/grt_probe.tcl``, four threads) was in its 28th iteration after about two hours when this record was written, each later iteration taking several minutes on one thread. Its result is not recorded here.

Outline
-------

The placed cell area fixes the outline at 45% (``scripts/outline.tcl``): a core of 3,797.30 x 2,532.32 um and a die of 3,817.30 x 2,552.32 um, derived in the specification's floorplan section. Commit 58a1d12 sets it, together with ``MATCH_CELL_FOOTPRINT = 0``. On the larger core at the same density, the probe's overflow after five iterations fell from 50,650 to 18,480 (run 7's global placement).

Not run
-------

Routing, GDS, extraction, the whole sign-off run, the clock report, hold-buffer area, scan shift on a final netlist, power and IR drop were not reached in this run.
