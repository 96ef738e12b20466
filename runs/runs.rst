Runs
====

Each row is one flow run on the full design. WNS and TNS are setup slack at the slow corner (ss, 1.60 V, 100 C) in ``func`` mode, hold is the worst hold slack at the fast corner, overflow is the global router's, and area is the standard-cell area with taps, fill and decap left out. A dash means that the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - 22543e5
     - global placement
     - 91,997
     - -
     - -
     - -
     - -
     - -
     - 1,146,005
     - ``run1_first_placement.rst``
   * - 2
     - 22543e5
     - detailed placement
     - 186,623 instances
     - -17.36
     - -26,435
     - -
     - -
     - -
     - 1,541,536
     - ``run2_placed_timing.rst``
   * - 3
     - f6ee5c3
     - detailed placement
     - 120,387 (215,003 instances)
     - -0.56
     - -1.37
     - -
     - -
     - -
     - 1,542,841
     - ``run3_registered_answers.rst``
   * - 4
     - 01933d0
     - clock tree, repaired
     - 225,105 instances
     - +0.005
     - 0.0
     - +0.05
     - -
     - -
     - -
     - ``run4_trial_tree.rst``
   * - 5
     - 01933d0
     - global route, stopped (not converging)
     - 225,105 instances
     - -
     - -
     - -
     - not reported after 3 rounds of extra iterations
     - -
     - -
     - ``run5_global_route.rst``
   * - 6
     - e3fdb8e, 4013b5b
     - clock tree, repair stopped
     - 95,913 (196,841 instances at placement)
     - -6.62 (placement), -3.95 (stopped in repair after the tree)
     - -3,108 (placement)
     - -
     - -
     - -
     - 1,667,820
     - ``run6_spread_placement.rst``
   * - 7
     - 58a1d12 (to the tree), 3693e22 (routing)
     - detailed route (4 iterations), GDS
     - 95,913 (216,612 instances at placement, 227,879 after the tree)
     - -2.93 (placement), -0.74 (after setup repair), -3.362 (final layout, signoff)
     - -224.5 (placement), -6.2 (after setup repair), -890.1 (final layout, signoff)
     - +0.05 (5,334 hold buffers, estimated parasitics), -0.157 (final layout, signoff)
     - 18,480 after 5 iterations at global placement; 37,296 after 3 iterations of global routing
     - 119,239 router violations after 4 iterations; signoff: 35,503 shorts, 46,022 rule violations; kit deck: 32,454 markers
     - 1,708,068
     - ``run7_fixed_outline.rst``

   * - 8
     - 6831286 (to the tree and the first global route), 9b6df4e (global route with 20 iterations)
     - global route
     - 95,913 (203,512 instances at placement, 211,110 after the tree)
     - -1.556 (after setup repair, placement parasitics), -3.10 (global-route parasitics)
     - -257.9 (after setup repair), -2,392 (global route)
     - +0.05 (907 hold buffers, estimated parasitics)
     - 5,592 after 3 iterations at global placement; 3,725 after 3 and 48 after 20 iterations of global routing
     - -
     - 1,535,520
     - ``run8_open_channels.rst``
   * - 8, routing settings
     - 87a4e14 (SRAM obstructions), 98f2f01 (repair at global routing)
     - global route (timing repair at global routing stopped by GRT-0229)
     - 95,913 (211,110 instances after the tree)
     - -3.727 (global-route parasitics, SRAM obstructions)
     - -2,384.6 (global route)
     - -
     - 27 after 20 iterations of global routing
     - -
     - 1,535,520
     - ``run8_route_settings.rst``
   * - 8, designed tree
     - 8272422 (run 8's placement, ``scan_clk`` pin moved)
     - clock tree, setup repair stopped
     - 95,913
     - -1.562 (setup repair stopped, placement parasitics)
     - -260.0 (setup repair stopped)
     - - (hold repair not reached)
     - -
     - -
     - -
     - ``run8_designed_tree.rst``
   * - 9
     - e895eae
     - detailed placement (stopped for time)
     - 106,716
     - -7.167 (placement parasitics, before timing repair)
     - -13,883.6 (before timing repair)
     - -
     - 4,685 (probe of the global placement, 3 iterations)
     - -
     - -
     - ``run9_registered_interfaces.rst``
   * - 10
     - 2849a61
     - clock tree with repair (judged there: not routed)
     - 107,239
     - -2.996 (func, placement parasitics, after the tree's repair); -6.812 before repair
     - -3,305.4 (after the tree's repair); -7,743.3 before repair
     - met in the flow's view (0.05 ns margin, 613 hold buffers)
     - 82,971 (probe of the detailed placement, 5 iterations)
     - -
     - -
     - ``run10_packed_lanes.rst``
   * - 11, bisection and moved cells
     - 18bd7f6
     - placement repair (stopped)
     - 107,239
     - -
     - -
     - -
     - 63,320 (probe of the global placement, 3 iterations)
     - -
     - -
     - ``run11_lane_spread.rst``
   * - 11, bisection alone
     - 5ebf86b
     - placement repair (stopped for time)
     - 107,239
     - -
     - -
     - -
     - 11,275 (probe of the global placement, 3 iterations); 9,080 after 20 iterations
     - -
     - -
     - ``run11_lane_spread.rst``
   * - 12
     - adb5ffc (placement, tree), 24d6747 (global routing)
     - global route (overflow, not routed in detail)
     - 107,239 (219,982 instances after placement, 226,858 after the tree)
     - -13.844 (before the tree, placement parasitics), -10.644 (after the tree's repair, func, propagated clocks)
     - -20,636.4 (before the tree), -21,056.7 (after the tree)
     - +0.05 in the flow's view (1,339 hold buffers)
     - 161 (probe of the detailed placement, 20 iterations); 1,566 after the tree stage's 20 iterations; 567 with 50 (probe)
     - -
     - -
     - ``run12_lanes_free_and_packed.rst``
   * - 13
     - ded6af0
     - clock tree with repair (judged there: not routed)
     - 107,239 (220,471 instances after placement, 227,340 after the tree)
     - -6.165 (before the tree), -1.167 (after the tree's repair, func, propagated clocks)
     - -5,871.0 (before the tree), -1,294.9 (after the tree)
     - +0.05 in the flow's view (1,291 hold buffers)
     - 54,718 (probe of the detailed placement, 20 iterations)
     - -
     - -
     - ``run12_lanes_free_and_packed.rst``
   * - 14
     - 8be08f8
     - global route (overflow, not routed in detail)
     - 107,239 (218,937 instances after placement, 226,040 after the tree)
     - -13.851 (before the tree, placement parasitics), -10.767 (after the tree's repair, func, propagated clocks)
     - -20,825.2 (before the tree), -21,531.9 (after the tree)
     - +0.05 in the flow's view (1,641 hold buffers)
     - 150 (probe of the detailed placement, 20 iterations); 1,787 after the tree stage's 20 iterations
     - -
     - -
     - ``run14_sram_registers.rst``
   * - 15
     - fe44ca9
     - clock tree with repair (judged at placement: not routed)
     - 107,239 (219,201 instances after placement, 225,548 after the tree)
     - -6.340 (before the tree, placement parasitics), -1.502 (after the tree's repair, func, propagated clocks)
     - -5,753.5 (before the tree), -2,686.2 (after the tree)
     - +0.05 in the flow's view (1,426 hold buffers)
     - 23,548 (probe of the detailed placement, 20 iterations)
     - -
     - -
     - ``run14_sram_registers.rst``
   * - 16
     - 9416419 (``TAS_PACK_LANES = 1``)
     - detailed placement (judged at placement: overflow)
     - 107,239 (216,583 instances after placement)
     - -5.874 (before the tree, placement parasitics)
     - -4,715.9 (before the tree)
     - -
     - 13,401 (probe of the detailed placement, 20 iterations)
     - -
     - -
     - ``run16_field_west.rst``
   * - 17
     - 9416419, e6f38ce (tree), 68ca41d (global route)
     - global route with timing and antenna repair (not routed in detail: setup 1.05 ns short)
     - 107,239 (216,172 instances after placement, 222,942 after the tree)
     - -5.795 (before the tree, placement parasitics), -1.917 (after the tree's repair, func, propagated clocks), -2.477 (global route before repair), -1.052 (after its repair)
     - -5,326.9 (before the tree), -1,818.1 (after the tree), -2,287.3 (global route), -504.7 (after its repair)
     - +0.05 in the flow's view (703 hold buffers at the tree, 2 at the global route)
     - 0 (probe of the detailed placement, 20 iterations); 53 after the tree stage's 20 iterations; 0 after 21 of 50 (commit 68ca41d), 38 after the repair's incremental route
     - -
     - -
     - ``run16_field_west.rst``
   * - 18
     - branch of 9416419 (field blocked for global placement)
     - placement repair (stopped)
     - 107,239
     - -
     - -
     - -
     - -
     - -
     - -
     - ``run16_field_west.rst``
   * - 19
     - RTL and flow of main at 1438e7a (start pop and abort hold); global route with a3cb045
     - detailed routing (not finished: 914 to 945 violations from the ninth iteration on, 43 iterations at 13:48)
     - 105,830 (213,414 instances after placement, 220,355 after the tree)
     - -6.469 (before the tree, placement parasitics), -1.159 (after the tree's repair, func, propagated clocks), -1.834 and -1.137 (global route before and after repair)
     - -10,374.1 (before the tree), -1,301.3 (after the tree), -2,325.5 and -1,194.9 (global route)
     - +0.05 in the flow's view (413 hold buffers at the tree, 129 at global route)
     - 0 (probe of the detailed placement, 20 iterations); 0 after 19 of 50 at the tree stage and 0 after repair
     - detailed route: 922 at the tenth iteration, 916 of them met4 spacing to the SRAM obstructions
     - -
     - ``run16_field_west.rst``, ``run19_20_timing_rtl.rst``
   * - 20a
     - run 19's placement; tree stage of 869356e (trunk balanced by timing each setting)
     - clock tree with repair
     - as run 19
     - -0.688 (after the tree's repair, func, propagated clocks, placement parasitics)
     - -507.5
     - +0.05 in the flow's view (513 hold buffers)
     - -
     - -
     - -
     - ``run19_20_timing_rtl.rst``
   * - 20
     - RTL and flow of main at 6fcf7d6 (timing changes of the slot manager, link ports and context engine); SRAM obstructions of 984725c
     - global route (412 overflow after 50 iterations, no repair)
     - 113,997 (225,733 instances after placement, 232,873 after the tree)
     - -5.431 (before the tree), -0.503 (after the tree's repair, func, propagated clocks, placement parasitics)
     - -1,348.4 (before the tree), -1.8 (after the tree, 17 endpoints)
     - +0.05 in the flow's view (647 hold buffers)
     - 412 after 50 iterations at the tree stage, 164 of 174 overflowing gcells between the context and slot-link SRAMs
     - -
     - -
     - ``run19_20_timing_rtl.rst``
   * - 21
     - RTL and flow of main at abdd602 (Ethernet adapter's ``want`` a cycle late, two-stage free-slot search, soft blockage between the small SRAMs)
     - detailed route (363 violations after seven iterations, not finished when recorded)
     - 113,955 (225,608 instances after placement, 232,439 after the tree)
     - -3.061 (before the tree), -0.295 (after the tree's repair), -0.979 and -0.162 (global route before and after repair)
     - -1,536.6 (before the tree), -169.3 and -0.2 (global route before and after repair)
     - +0.05 in the flow's view (412 hold buffers at the tree, 40 at the global route)
     - 0 after 50 iterations
     - 197,287 router violations after the first iteration, 363 after the seventh
     - -
     - ``run21_22_review_round.rst``
   * - 22
     - RTL at 0eae897 (the review round's link-port, adapter, context-engine and slot-manager fixes), flow of abdd602
     - global route (clean; setup -1.134 ns after repair, worst behind ``cbus_out_ready``), antenna repair running when recorded
     - 218,322 instances after placement
     - -1.968 (before the tree), -0.29 (after the tree's repair, 9 endpoints)
     - -415.4 (before the tree)
     - +0.05 in the flow's view (1,286 hold buffers at the tree)
     - 0 after 50 iterations
     - -
     - -
     - ``run21_22_review_round.rst``
   * - 23
     - main at 9936890 (RTL of 32947f9), on a new machine from an empty build folder
     - global route (first route clean, incremental route after repair congested, so not routed in detail)
     - 108,856 synthesized instances
     - -3.831 (before the tree), +0.107 (after the tree's repair), -9.136 and -2.175 (global route before and after repair, flow's view), -4.700 (fresh global route of the stage's database)
     - -138.8 (before the tree), -88.2 and -4.8 (global route before and after repair), -47.2 (fresh global route)
     - +0.05 in the flow's view (1,155 hold buffers at the tree, 231 at the global route)
     - 0 after 50 iterations on the first route; congestion after the incremental route
     - -
     - -
     - ``run23_25_review_fixes.rst``
   * - 24
     - RTL at 5646a01 (fixes of T4 and T5), flow of 9936890; then its stage's database routed again from the start (``flow/reroute.tcl`` of 424e11d) and routed in detail by ORFS's targets
     - detailed route (no violation); the ECO stage stopped in its detailed route (DRT-1231)
     - 108,741 synthesized instances
     - -2.462 (before the tree), +0.020 (after the tree's repair), -0.976 and -0.562 (global route before and after repair, flow's view), -4.692 (extracted, before the ECO)
     - -86.9 (before the tree), -45.8 and -1.9 (global route before and after repair), -321.3 (extracted)
     - -0.978 extracted, before the ECO (flow's mode)
     - 0 after 50 iterations on the first route and on the fresh route; congestion after the stage's incremental route
     - 0 router violations; 2,470 nets over the antenna limit
     - -
     - ``run23_25_review_fixes.rst``, ``run24_27_route_and_long_nets.rst``
   * - 26
     - main at 424e11d (RTL of 18d673c, fresh-route flow)
     - tree stage (stopped in setup repair)
     - -
     - -4.945 (before the tree), -6.10 after the tree, -3.19 after 640 repair moves
     - -140.2 (before the tree)
     - -
     - -
     - -
     - -
     - ``run24_27_route_and_long_nets.rst``
   * - 27
     - main at 2447a26 (RTL after the area restructuring, 101,165 cells without buffers and ties; drivers for long nets)
     - global route (clean, verdict accepted by the route target); detailed route started
     - 109,377 synthesized instances
     - -2.121 (before the tree), +0.275 (after the tree's repair), -0.402 and -0.226 (global route before and after repair, flow's view)
     - -68.8 (before the tree), -5.2 and -0.4 (global route before and after repair)
     - +0.064 at ss after the tree (1,120 hold buffers), -0.017 on the global route after repair (flow's view, both corners)
     - 0 after 50 iterations on the first route, none after repair
     - -
     - -
     - ``run24_27_route_and_long_nets.rst``
   * - 28
     - main at 428b026 (run 27's RTL and flow, rebuilt on a new machine)
     - detailed route (no violation); ECO stopped (DRT-1231); sign-off read of the route without ECO through fill and GDS
     - 109,377 synthesized instances; 264,839 routed
     - -0.402 and -0.226 (global route before and after repair, flow's view), -1.728 (extracted, before the ECO, flow's mode)
     - -93.1 (extracted, before the ECO)
     - -0.086 extracted, before the ECO (flow's mode); signoff on the route without ECO: +0.198 at tt in func, -0.030 at ff in shift
     - 0 after 50 iterations, none after repair
     - 0 router violations; kit deck clean and LVS clean on the route without ECO
     - -
     - ``run28_route_and_eco.rst``
   * - 29
     - a83fc8f (run 28's RTL; trunk rule kept through routing, clusters of up to 20, ECO setup repair on every endpoint); 29b: its tree database with repair_design added to the global-route hook, routed in detail
     - global route (clean); 29b detailed route (no violation, 98 minutes at 9 threads)
     - not counted (run 28's RTL and synthesis settings)
     - -0.637 and -0.097 (global route before and after repair, flow's view), both runs; 29b extracted at ss in func, register paths: -2.22 (OpenSTA outside signoff)
     - -4.2 and -0.1 (run 29), -4.2 and -0.2 (29b)
     - +0.05 in the flow's view (1,120 hold buffers at the tree)
     - 0 after 29 iterations, none after repair
     - 29b: 0 router violations
     - -
     - ``run29_global_route.rst``
   * - 30
     - 73a96e7 (mends of faults F1 to F4; flow of run 29 with repair_design at the global route); routed at 83b01cb (same RTL and flow)
     - detailed route (no violation); ECO stalled in its fallback route; sign-off read of the route without ECO through fill and GDS
     - 109,878 synthesized instances, 101,597 cells without buffers and ties; 269,355 routed
     - -1.174 and -0.099 (global route before and after repair, flow's view); -1.651 at ss in func by signoff on the route without ECO
     - -35.0 and -0.4; -53.94 by signoff
     - -0.043, -0.154 and -0.090 at ss, tt and ff by signoff (1,175 hold buffers at the tree, 1,249 in the final database)
     - 0 after 21 iterations, none after repair; the ECO's route of its changed nets 1,552 gcells over
     - 0 router violations; kit deck and LVS clean on the route without ECO
     - 2,008,725 (cells with taps and diodes, 48.6% with the SRAMs)
     - ``run30_mends_global_route.rst``
   * - 31
     - 343d9d6 (mend of fault F5; flow of run 30); read at 69eb4bb (same RTL and flow)
     - detailed route (no violation); sign-off read of the route without ECO through fill and GDS; ECO routed in detail with no violation in a new session, its first antenna round's route in the same session stopped, no ECO layout written
     - 109,828 synthesized instances, 101,660 cells without buffers and ties; 265,815 routed
     - -0.439 and -0.112 (global route before and after repair, flow's view); -1.248 at ss in func by signoff on the route without ECO
     - -46.7 and -0.2; -87.16 by signoff
     - met at ss, -0.079 at tt and -0.056 at ff by signoff (1,519 hold buffers at the tree, 1,579 in the final database)
     - 0, none after repair; the ECO's route of its changed nets 1,256 over on 1,237 gcells
     - 0 router violations; kit deck and LVS clean on the route without ECO
     - 1,996,730 (cells with taps and diodes, 48.5% with the SRAMs)
     - ``run31_pool_rule.rst``
