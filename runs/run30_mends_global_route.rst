Run 30: the mends of faults F1 to F4, routed and read by sign-off
=================================================================

Run 30 is main at 73a96e7: the RTL with the mends of faults F1 to F4 of the design review (the downstream credit that waits for the epoch's record, the sum rule that counts tunnels still holding slots, the link port's record handed on by a cut container with the slot manager's list of aborted chains, and unused records at 0), and the flow of run 29 with repair at the global route of run 29b. It ran from an empty build folder to the global route at 6 threads, beside run 29b's detailed route at 9.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Figures
   * - synthesis
     - 5.2
     - 109,878 instances, 101,597 cells without buffers and ties (the size check allows 102,000), 26,195 registers
   * - placement repair
     - 14.5
     - 7,285 long nets given a ``buf_8``; repair_design found 11,320 slew, 659 fanout and 225 capacitance violations, resized 12,949 cells and inserted 10,074 buffers
   * - tree stage
     - 14.5
     - 1,175 hold buffers
   * - global route
     - 40.3
     - 51.86% of the resources, no overflow after 21 iterations, verdict clean; setup at ss -1.174 ns (TNS -35.0 ns, 161 endpoints) before repair and -0.099 ns (TNS -0.4 ns) after it in the flow's view; repair_design found 759 slew and 2 capacitance violations and inserted 383 buffers; 42,278 diodes and 10,232 jumpers in five antenna rounds, 103 nets over the limit after them

The trunk kept its ``clock_trunk`` rule on 10 nets. ``scripts/clock_report.sh`` on the tree database (placement parasitics) gives core_clk 5.372 ns of insertion and 0.825 ns of skew at ss, 3.114 and 0.460 at tt, 2.161 and 0.323 at ff, with clock-pin slew up to 0.901 ns at ss, and reg_clk 1.852 and 0.465 ns at ss: the ss insertion and skew miss the 3.5 and 0.6 ns limits, tt and ff meet them. The detour report lists 43 nets after the first route and 42 after the repairs, again north-west of the context engine (26 and 17 of them in x 2,000 to 2,500 um, y 2,000 to 2,500 um), now led by link 2's framer nets (``gen_link[2].u_framer/_0036_``: 5,942 um of guides for a pin box of 1,213 um) and the record bus (``rs_record[3]``).

Detailed route
--------------

The global route was routed in detail by ``make route`` at 14 threads from main at 83b01cb, whose RTL and flow equal those of 73a96e7 (only the bench and documents changed between them), in run 30's build folder. Every stage stamp before the route was unchanged. The stage took 70 minutes, 56 of them in detailed_route, and ended with no violation after 14 iterations.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - Violations
     - 213,759
     - 141,945
     - 134,295
     - 29,356
     - 5,895
     - 1,416
     - 496
     - 176
     - 94
     - 35
     - 16
     - 12
     - 12
     - 0

The routed database has 269,355 instances and 19.0 m of wire. The router's antenna check after the route counts 1,102 nets (1,613 pins) over the limit, against 103 nets on the global route.

The ECO
-------

``make eco`` at 14 threads read the route's extraction at each corner and repaired on it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
   * - Setup WNS at ss, tt, ff (ns)
     - -1.613 (TNS -52.5), +3.074, +3.489
   * - Hold WNS at ss, tt, ff (ns)
     - -0.043, -0.154, -0.090
   * - Slew, capacitance, fanout violations
     - 22,821, 2, 849

repair_design found 1,885 slew, 849 fanout and 11 capacitance violations, resized 1,130 cells and inserted 2,208 buffers in 2,428 nets. Setup repair worked on all 326 failing endpoints and left one at -0.117 ns (``u_ctx/event_differs_q[3]``). Hold repair inserted 245 buffers for 185 endpoints. Legalization moved only the 3,796 new, resized or moved cells (largest displacement 224 um), and the wires of 5,225 nets were dropped. The global route of the 7,692 nets without wires took 21 minutes and ended with congestion (GRT-0115): 1,552 gcells over by one track, most of them in x 2,000 to 3,500 um and y 1,500 to 2,500 um, the context engine's region.

The detailed route stopped after 10 minutes with DRT-1231 at ``u_ctx/pool_event_increment_tunnel[4]$_DFF_PN0_/RESET_B``. That register was not touched by the repair, and no cell within 6 um of it moved; the net of its D pin was split by the fanout repair. The stage then dropped every wire and routed again in the same session, as it did since run 28. That route counted 279,595 violations after its first iteration and stayed within 100 of 69,210 from its eighth iteration to its sixty-fourth (over 10,000 shorts and 4,951 spacing violations in its report), with 20.2 m of wire against the stage's own 19.0 m. The second call printed none of the router's design-reading messages, so the router had kept its copy of the design, with the dropped routes, from the first call. The antenna round after it found 1,732 nets over the limit, and repair_antennas then stopped the session with a segmentation fault (in ``insertDiode``, at ``dbITerm::connect``). Run 30 therefore has no ECO layout.

``flow/eco.tcl`` now ends with the legalized, globally routed database, ``flow/eco_route.tcl`` routes it in detail in a session of its own and starts a new session that drops every wire before its first route after DRT-1231, and ``flow/eco_measure.tcl`` extracts and times the result (893dd2d). The new route session, started directly with every wire dropped on this run's ECO database, counted 210,385 violations after its first iteration at 8 threads beside the sign-off run below. It was stopped during its second iteration to free memory for that run, so the fix has not yet given a routed ECO. The split stage's repair and measurement were run again on the same route and gave the figures above to the digit, and ``flow/eco_measure.tcl`` fails on an unparsable line of its figures file.

Sign-off read of the route without ECO
--------------------------------------

To read the mended layout while the ECO is open, the detailed route was taken through fill, the final report and GDS unchanged in a separate build folder (the ORFS steps of ``make final``), and ``scripts/signoff_all.sh`` (the script of ``make signoff``) ran on it at 83b01cb with ``SIGNOFF_JOBS=8``. Its verdict is SIGNOFF FAIL (``runs/excerpts/run30_signoff_summary.txt``).

.. list-table::
   :header-rows: 1

   * - Group or script
     - Result
   * - lock, design, size, structure, equiv, placement, grid, parasitics, corners
     - pass
   * - bench, mutants, coverage, crossings, gatesim
     - pass (17 of 17 bench items; mutant survivors 14, 16, 90 and 110 as before; gatesim 24 of 24)
   * - lvs
     - pass (3,703 s), the SRAMs the kit's black boxes
   * - rtl
     - fail: 735 of 26,199 registers' next states differ from the RTL (730 without a partner, 5 differing: ``fb_credit``, ``gen_link[1].u_framer.rs_free``, ``u_ctx.packet_tunnel``, ``u_ds.drop_pending``, ``u_ds.link``), 56 of 586 SRAM inputs (the buffer SRAMs' ``addr1``), 4 undecided (``u_ctx.event_differs_q``); 131 registers of the RTL and 48 of the netlist have no partner, the netlist's named by the framer's output ports (``gen_link[0].u_framer.fb_credit`` against the RTL's ``fb_credit``). equiv proves the final netlist equal to the synthesized one and gatesim passes the bench on both, so whether the synthesized netlist differs from the RTL in function or only in how the check pairs its registers is not settled. Run 28's read did not include this group
   * - antenna
     - open: 1,102 nets (worst ratio 890.40 against 400 on met3 among the first listed)
   * - slack
     - open: setup at ss in func -1.651 ns (165 of 61,042 endpoints, TNS -53.94 ns), from ``u_ctx/load_q[59]`` to ``u_ctx/g_tunnel[59].released_q[2]`` through a long-net ``buf_8`` that drives 1.218 pF and reaches its load at 8.06 ns of slew (``runs/excerpts/run30_signoff_ss_setup.txt``); hold -0.043, -0.154 and -0.090 ns at ss, tt and ff in both modes (1, 5 and 7 endpoints; worst ``gen_link[1].u_link_rx/write_data[0][22]`` to the scan input of ``write_data[1][0]``)
   * - electrical
     - open: 22,977 pins over the 1.0 ns slew limit at ss, 2,149 at tt and 813 at ff (worst 8.99 ns at ss, at antenna diodes); 2 over capacitance at ss (a buffer SRAM's ``dout1[19]`` at 31.2 fF against 27.6)
   * - drc
     - pass (5,643 s), the kit deck finding nothing, with fill; density not checked, and the SRAMs black boxes
   * - routing
     - no violation, open or short (6,968 s); it failed only on the pending row ``tas:routing``, under which nothing failed, and the row is gone
   * - clocks
     - open: clock-pin slew at tt 158.51 ps against 150 on 81 of 26,175 pins; port-register skew met
   * - sdc, constrained, exceptions, macros, goals
     - pass
   * - ir
     - pass: 0.75% on VDD (13.5 mV) and 0.71% on VSS, fed over the 84 met5 pin shapes of each rail
   * - power
     - 278.1 mW at tt on ``test=workload`` (macros 99.1, clock 71.4)
   * - record
     - fail: ``runs/signoff.csv`` holds run 7's figures, and this read ran without ``--record``
   * - approved cells, hold buffers, scan shift, four-state, the checkers' bad-input cases
     - pass; 1,249 hold buffers, 0.31% of the cell area; 8 chains, 26,175 flops
   * - floorplan check
     - fail: utilization 48.6% (2,008,725 um2 of cells with taps, diodes and buffers, fill and decap left out), over the planned 45% by more than 3 points
   * - hand-off views
     - built; the read-back failed on ``scan_clk`` alone, whose expected edge and layer the check had kept from before the clock mux moved beside ``core_clk``. With 43f3293 it passes on the same views
   * - clock report
     - fail: core_clk 5.659 ns of insertion and 1.424 ns of skew at ss, 3.201 and 0.825 at tt, 2.067 and 0.505 at ff; reg_clk 1.885 and 0.485 at ss (met); clock-pin slew up to 0.990 ns at ss and 0.679 at tt; tree fanout at most 20 (``runs/excerpts/run30_clock_report.txt``)

What run 30 decided
-------------------

- The mended RTL routes in detail with no violation in 70 minutes at 14 threads, and the layout passes LVS.
- The slow corner's setup, slew and antenna misses are those the ECO repairs on the extraction, and the ECO's fallback route has to run in a new session.
- The clock tree's ss skew rose from 0.825 ns at the tree stage to 1.424 ns on the routed extraction, and the ss insertion stays over 3.5 ns.
