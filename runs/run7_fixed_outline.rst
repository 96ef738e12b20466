Run 7: fixed outline
====================

Run 7 took the frozen RTL through ``make cts NUM_CORES=8`` at commit 58a1d12, on the outline fixed from run 6 (core 3,797.30 x 2,532.32 um) and with repair free to resize cells to any footprint. Everything else is as in run 6: placement density 0.32 and the lighter global-route adjustments. The tree stage's database was then routed with ``make route NUM_CORES=14`` at commit 3693e22 and finished with ``make final`` (sections "Global routing" and after).

Global placement
----------------

``make route-probe`` on the global placement, against run 6's settings on the trial outline:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial outline (run 6's settings, placed at 4 threads)
     - Run 7
   * - Utilization after synthesis and scan
     - 45.4%
     - 38.7%
   * - Overflow after 5 iterations
     - 50,650
     - 18,480
   * - Of it on gcells without capacity (over the SRAMs)
     - 18,728 of the 25,408 listed (the router lists at most 20,000 gcells)
     - 11,684
   * - Routing usage, met1 to met4
     - 47.3%
     - 37.3%

The rest of the overflow still lies over the buffer field (west of x = 2,000 um) and at the context engine in the south-east.

Placement and repair
--------------------

::

   [INFO RSZ-0038] Inserted 29547 buffers in 23792 nets.
   Took 4004 seconds: repair_design -verbose
   approved_cells: PASS .../3_place.odb, 216612 instances (10 SRAM macros) all approved
   outline: cells 1708068 um2 (taps included, 0 fill and decap cells left out), macros 2657733 um2
   outline: current core 3796.84 x 2529.60 um, utilization 45.5%

OpenSTA on the detailed placement (ss, ideal clocks, placement parasitics, ``3_place.sdc``) gives WNS -2.93 ns and TNS -224.5 ns, against -6.62 ns and -3,108 ns in run 6. The worst path (``excerpts/run7_place_worst_path.txt``) runs from a link port's command to the slot manager's link address and still passes 29 ``clkbuf_1`` repeaters. Repair_design places its wire repeaters at the smallest drive, and only timing repair after the tree resizes them. Utilization at detailed placement is 45.5%, within half a point of the 45% that fixed the outline.

Clock tree and timing repair
----------------------------

::

   tas: core_clk drives 3 clkbuf_16 stages over 1886 um
   tas: reg_clk drives 1 clkbuf_16 stages over 722 um
   [INFO RSZ-0094] Found 1485 endpoints with setup violations.
          0* | ... | -3.336 | -290.7 | -884.5 | 1485 | u_slot/link_addr\[0\]$_DFFE_PN0P_/D
      final | ... | -0.738 |   -6.2 |   -2.2 |    7 | u_slot/bypass_valid$_DFF_PN0_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1735 endpoints with hold violations.
          0 | ... | -2.351 | -270.603 | u_regs/u_request_sync.sync_stage1$_DFF_PN0_/D
       2470 | ... | -1.881 |  -94.056 | u_regs/u_request_sync.sync_stage1$_DFF_PN0_/D
      final | ... |  0.050 |    0.000 | u_ctx/pool_used[33]$_DFF_PN0_/SCD
   [INFO RSZ-0032] Inserted 5334 hold buffers.
   Took 1872 seconds: repair_timing ...
   approved_cells: PASS .../4_cts.odb, 227879 instances (10 SRAM macros) all approved

After the tree, setup repair starts at -3.34 ns (run 6: -7.97 ns) and ends at -0.74 ns with TNS -6.2 ns and 7 failing endpoints, on placement parasitics. The worst endpoints are in the slot manager, whose cells the placer scatters between the link ports in the west and the slot-link SRAM in the east.

Hold repair then starts at -2.35 ns with 1,735 endpoints and ends at the 0.05 ns margin with 5,334 hold buffers (run 4: 4,457), all on estimated parasitics. The worst endpoint is the first stage of the register port's request synchronizer, which only the crossing from ``reg_clk`` reaches. The constraints drop hold on that crossing between ``reg_clk`` and ``core_clk``. In the flow's own mode, however, ``scan_clk`` also clocks both domains and ``scan_en`` is left free, so the crossing is probably timed as a ``scan_clk`` path there. If so, part of those buffers delay a path that never needs it. This has not been confirmed with a path report.

Hold path at the synchronizer
-----------------------------

A path report on ``4_cts.odb`` in the flow's own constraint mode (fast corner, placement parasitics) shows that ``u_regs/u_request_sync`` hangs on the core tree (``clkbuf_*_clk_regs`` behind ``u_core_clock_mux``), and the RTL feeds its first stage only from the ``reg_clk`` register ``u_regs/request``. In that mode ``scan_clk`` reaches both trees through the clock muxes, so the crossing is a ``scan_clk`` to ``scan_clk`` path there, and hold repair buffered it. The path through the first stage itself was not reported, since repair had already met it. The same path exists in capture under ``scan_clk`` (scan mode with ``scan_en`` low), which the sign-off modes do not time, so the constraint is left as it is and the buffers stay.

Global routing
--------------

Three attempts stopped and were restarted from the tree stage, each with the cause removed:

- With 30 overflow iterations (commit d677220), the overflow on the 20,000 gcells that the router lists was 68,599 after 10 iterations and 68,144 after 20, at about 3 minutes an iteration. The router then took the tree builder's non-default rules (double width and spacing) off clock nets in congested gcells, in rounds of 30 more iterations. It was stopped.
- With 3 iterations and the rules in place, the same rounds ran three iterations at a time, over 200 nets in 15 minutes. It was stopped; ``flow/route.tcl`` now takes the rules off all 1,315 nets that had them before routing.
- With no rules, the stock step's incremental route after power recovery stopped on the overflow (GRT-0116), since it leaves out the step's arguments; then, given ``-allow_congestion``, it set 50 iterations for antenna repair's own reroutes, and the first antenna round (2,746 diodes after 789 jumpers for 2,043 violations) had not ended 14 minutes later, in the router's search for nets near congested gcells. ``flow/route.tcl`` gives that call the first route's allowance and iterations, and antenna repair is left out of this pass (``SKIP_ANTENNA_REPAIR = 1``).

The run that went on (commit 3693e22, 14 threads, 14 minutes with pin access)::

   tas: non-default rules taken off 1315 nets
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1           1424442        617850           43.37%             7 /  1 / 9935
   met2           1618261        590530           36.49%             2 /  7 / 17078
   met3           1308720        502898           38.43%             6 /  1 / 7135
   met4            877211        171228           19.52%             2 /  5 / 3148
   Total          5228634       1882506           36.00%            17 / 14 / 37296
   [INFO GRT-0018] Total wirelength: 16263051 um
   tas: antenna repair left out (SKIP_ANTENNA_REPAIR = 1)

Without the clock nets' rules, total overflow after three iterations is 37,296, against 68,144 on the listed gcells alone after 20 iterations with them. ``scripts/congestion_map.py`` on the final report (20,000 gcells listed, 28,623 of the overflow): 16,395 of it lies on gcells without capacity, over the SRAMs of the buffer field (x = 500 to 2,000 um), where the kit macro's pins on all four edges meet the routes of the link ports; the context engine's area in the south-east, which held 9,307 and 5,842 in two 250 um bins with the rules, now holds at most 1,076 in any bin. The clock nets of the context engine's per-tunnel gates (``config_clock``, ``sent_clock``) were most of the nets whose rules the router dropped.

Detailed routing
----------------

Detailed routing started from an overflowing global route, against the rule of starting it only without overflow, because this pass is to reach a GDS and list every miss. It was bounded by ``DETAILED_ROUTE_END_ITERATION = 3``, which ran iterations 0 to 3 (the comment in ``flow/config.mk`` says three), at 14 threads::

   iteration 0: 273,606 violations, 26 min  (shorts: met1 100,845, met2 39,587, met3 54,479, met4 18,085)
   iteration 1: 188,371 violations, 32 min  (shorts: met1 97,814, met2 33,266, met3 19,509, met4 6,814;
                                             metal spacing: met1 15,912, met2 5,620, met3 6,592, met4 2,118)
   iteration 2: 181,210 violations, 32 min
   iteration 3: 119,239 violations, 52 min  (shorts: met1 56,846, met2 26,453, met3 10,662, met4 4,824;
                                             metal spacing: met1 9,403, met2 5,059, met3 3,745, met4 1,861;
                                             cut spacing 220, minimum hole 17)
   detailed routing: 2 h 21 min at 14 threads, peak 11.6 GB; wire length 13,325,942 um

The router's violations fell by a third in the last iteration, so more iterations would have gone on reducing them. Its report (``5_route_drc.rpt``) holds 20,386 markers; binned by 250 um, 12,980 of them lie in the context engine's area in the south-east (x = 2,250 to 3,000 um, y = 250 to 1,000 um, at most 3,274 in one bin) and 4,919 in the buffer field's middle channel between the second and third SRAM rows (x = 250 to 1,500 um, y = 1,000 to 1,500 um, at most 1,468 in one bin), where the link ports' wiring runs. So the context engine, whose global-route overflow the clock nets' rules had hidden in part, is where detailed routing fails most. The figures are the router's own; signoff's routing check has not been run on this layout.

Final stage
-----------

``make final NUM_CORES=14`` on the routed database (approved list PASS on ``5_route.odb``, 905,937 instances with fill cells, 10 SRAM macros). The final report's hook renamed the four trunk nets that shared their names with their buffers (``net_names: 4 nets renamed``), wrote ``6_final.odb``, ``6_final.v``, ``6_final.def`` and ``6_final.spef``, and ran the flow's own static drop estimate::

   Net              : VDD
   Corner           : slow
   Supply voltage   : 1.80e+00 V
   Worstcase IR drop: 4.38e-02 V
   Percentage drop  : 2.43 %

That estimate is the stock report's, with its own default activity and a 1.80 V supply at the slow corner, fed at the met5 strap ends that are the block's supply pins. It is not the specification's figure, which signoff's power and ir checks give on the ``test=workload`` activity with each SRAM at 6 mW; those were not run. It says only that the drop from the edges may be near the 2% limit.

The picture ``run7_6_final.png`` (``make picture PICTURE_STAGE=6_final``, renamed) shows signal wires drawn across the second and third SRAM rows of the buffer field, where the macros obstruct met1 to met4: the global route's overflow on gcells without capacity became shorts there.

The GDS was then merged with the kit's cell and SRAM layouts (``6_final.gds``, 290 MB; the merge reports that every LEF cell has its GDS cell and no cell is orphaned), and the approved list passes on ``6_final.odb`` (905,937 instances, 10 SRAM macros). The final stage took about 12 minutes.

Sign-off run
------------

``SIGNOFF_JOBS=8 SIGNOFF_RECORD=1 make signoff`` on this layout, with the flow's outputs reused (every stage stamp matched), took 2 h 10 min. signoff read the configuration and constraints of commit 48a4d00, whose only change from the layout's constraints is the data slew limit of 1.0 ns in place of 0.5 ns. Its verdict is SIGNOFF FAIL. Thirteen of the failed checks failed only because their pending rows had nothing left to hold: structure, equiv, rtl, gatesim, crossings, placement, macros, grid, power, ir, corners, parasitics and record pass on the final layout, and those rows are gone. The record check wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run 7's final layout
   * - routing
     - 35,503 shorts and 46,022 rule violations (met1 shorts 15,599, met1 spacing 8,986, met2 shorts 7,784, met3 shorts 2,571); no open net of 136,489
   * - antenna
     - 2,109 nets over the ratio (worst 588 against 400); antenna repair was left out of this route
   * - drc
     - the kit deck had not finished after 90 minutes (it had reached met2 of 36 sections). With ``patience = 2`` (commit 3fae6e7), ``signoff run --only drc`` took 113 minutes and found 32,454 markers: met1 spacing 16,479, met2 spacing 9,347, met1 hole area 2,239, met3 spacing 1,873, met2 hole area 1,508, met4 spacing 515, licon 178 and 315 others
   * - lvs
     - 62,072 wires touching the inner met1 of the 512x32 SRAMs, 5,052 of the 256x32 SRAMs, and 1,497 shorts, from the routes drawn over the macros
   * - slack
     - setup -3.362 ns at ss (1,582 of 42,366 endpoints, -890.1 ns in all), +1.683 ns at tt, +2.510 ns at ff; output setup -0.272 ns (``pcs3_tx_valid``); hold -0.321, -0.254 and -0.157 ns at ss, tt and ff (26, 102 and 209 endpoints); output hold in shift mode -2.494 ns at ss (``reg_rdata``)
   * - clocks
     - port skew 0.692 ns on ``core_clk`` at ss (at most 0.5) and 3.589 ns on ``scan_clk`` (at most 1.2); clock-pin slew 656 ps at tt, 641 pins over 150 ps
   * - electrical
     - 1,296 pins over the 1.0 ns slew limit at ss (worst 8.53 ns), 158 over capacitance, 4 clock buffers with fanouts of 26 to 28 against 20
   * - power
     - 216.6 mW on the ``test=workload`` activity (macros 99.2 mW at 6 mW each with their own figures, clock 45.2 mW, leakage 0.16 mW)
   * - ir
     - 0.69% (12.4 mV) worst static drop, fed at the met5 strap ends on the west and east edges, against 2% a rail
   * - mutants, coverage, bench
     - pass: 90% of mutants caught (85% in control), 99.1% of lines and 98.4% of branches, 12 runs in 43.3 s beside the layout checks

The worst setup path at ss (``excerpts/run7_final_ss_setup.txt``) ends at a context engine clock gate's enable, where a ``nand3_1`` drives 264 fF with a slew of 6.0 ns and a delay of 4.8 ns. Repair was last run before routing, and the detours of the overflowing global route lengthened such nets. The worst hold path at ff (``excerpts/run7_final_ff_hold.txt``, -0.157 ns) is a scan hop from link port 0's register into link port 2's, on a route that the detours shortened against the estimate.

The project's own checks in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - approved list on every netlist
     - pass (``1_2_yosys.v``, every stage database, ``6_final.v``)
   * - floorplan and utilization
     - stopped on the routed database: the routing-layer test called a method that a wire does not have. Fixed at commit 7bcd9ba, it passes on ``6_final.odb`` (utilization 47.0%, no signal on met5, 8 chains holding all 20,293 scan flops)
   * - clock insertion and skew
     - fail: ``core_clk`` 9.161 ns and 3.698 ns skew at ss, ``scan_clk`` 9.952 ns and 6.464 ns, ``reg_clk`` skew 1.222 ns; 3.630 ns and 1.394 ns at ff. The latest sink is the context SRAM, behind five delay buffers
   * - hold-buffer area
     - pass: 5,334 hold buffers, 27,021 um2, 1.46% of the standard-cell area (limit 8%)
   * - scan shift on ``6_final.v``
     - pass: 8 chains, 20,293 flops, each output repeats its input after its chain length
   * - checkers on their bad inputs
     - pass: the broken chain and the clock cases fail as they must
   * - four-state reset
     - pass

What follows
------------

- Repair slew and capacitance again after global routing, where the worst setup path and most electrical misses come from unrepaired long nets.
- Keep the global route off the SRAMs: soft placement blockages in the buffer field's channels and wider channels at the macro pin edges, so that no route is drawn over a macro.
- Spread the context engine (the south-east cluster) before the tree, and give its per-tunnel clock gates a tree without non-default rules from the start.
- Repair antennas only once global routing has no overflow, and route to the end of the router's iterations.
- Keep the slot manager together near the slot-link SRAM, and repair the repeater chains on long nets with larger buffers before the tree.
- Build the clock spine (see run 4) so that gates and registers are clocked together.
- Name the trunk's nets apart from its buffers in ``flow/clock_trunk.tcl`` (the final stage renames them now).
