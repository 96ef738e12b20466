Runs 24, 26 and 27: the first clean detailed route, and strong drivers for long nets
====================================================================================

Run 24 routed in detail
-----------------------

Run 24 (RTL at 5646a01, flow of 9936890) had stopped at its global-route stage: the first route was clean, but the incremental route after timing repair ended with 22 gcells over by one track in the north-east corner, where about 350 hold buffers had gone in beside the downstream adapter's port registers, and the route target refused it. The stage's database was routed again from the start with the stage's layer settings and 50 iterations (``flow/reroute.tcl``, run by ORFS's ``run`` target at 8 threads). The route took 26 minutes and its final report shows no overflow at 53.63% of the resources and 23.30 m of wire.

The first version of the script judged overflow by the congestion report, and the report repeated the stage's 22 old marks: the database keeps the router's marks of its last overflowing route, and the router writes them out again after a clean one. That version therefore left out antenna repair on the new route, which kept the stage's 23,279 diodes. The marks are now cleared before the fresh route and overflow is judged by their count (bc25d12).

Detailed routing then ran to the router's own end from that route, through ORFS's ``do-5_2_route`` at 8 threads. The project's route target was not used, because the fresh route is a step that the stage of 9936890 does not have. It ended with no violation after 2 h 33 min.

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
     - end
   * - Violations
     - 223,133
     - 141,248
     - 132,220
     - 31,449
     - 7,704
     - 2,254
     - 1,001
     - 568
     - 328
     - 0
   * - Minutes
     - 25
     - 28
     - 27
     - 32
     - 11
     - 5
     - 4
     - 2
     - 2
     -

After iteration 2 the 132,220 violations were 80,135 met1 shorts, 17,817 met2 shorts, 10,075 met3 shorts and 16,769 met1 spacing violations. The router's antenna check on the routed database finds 2,470 nets (3,403 pins) over the limit, since the fresh route was not repaired.

Extraction at ss (OpenRCX, the kit's maximum rules) in the ECO stage gives setup at -4.692 ns (TNS -321.3 ns), hold at -2.708, -1.710 and -0.978 ns at ss, tt and ff in the flow's mode, and 13,413 pins over the 1.0 ns slew limit. The cause is the global route: to clear its overflow, its extra iterations took some nets far round the crowded context engine. The net ``u_ctx/g_tunnel[56].released_q[3]`` has three pins inside a 392 x 34 um box, and its guides span 1,753 x 1,635 um, so after detailed routing it carries 1.395 pF. Against a wire estimate of 0.2 fF per um of half-perimeter and 3 fF a pin, 175 nets carry more than three times their estimate and over 0.2 pF (141.2 pF in all). Of these, 111 are in the context engine and 55 at the top level, and 144 have their pins between x = 2,500 and 3,500 um and y = 1,000 and 2,500 um. The whole design's extracted capacitance, 3,979 pF, is below the estimate of 4,572 pF, so the detours are local.

The ECO stage (``flow/eco.tcl``, its first run on a real route, 8 threads) extracted the three corners, repaired slew, capacitance, setup and hold (9,310 cells added, resized or moved, 31 removed), dropped the wires of 9,448 nets and routed 17,259 nets globally in 50 minutes. Its detailed route then stopped after 12 minutes with DRT-1231: the reset pin of ``u_ctx/video_open[22]``, a register that the ECO had not touched, had no access point. The stage ended without a database, so run 24 has no final layout. The script now routes again after this error with the wires of every net on the named pin's cell dropped, up to ten times (8633708). A second ECO run of run 24 with it was started at 4 threads and had not reached its detailed route when these figures were written.

The two views of the global route disagree. The stage's own session, just after routing, reads setup at -0.806 ns and hold at -1.064 ns. The same database with its guides read back into a new session reads -0.011 ns and -0.274 ns (``runs/excerpts/run24_fresh_grt.txt``). The extracted figures are worse than both, so neither view of a global route with such detours can be trusted for the context engine.

Run 26
------

Run 26 took main's RTL at 18d673c with the fresh-route flow. Before the tree its setup at ss was -4.945 ns (TNS -140.2 ns). The worst path ran from the slot manager's walker to ``release_free_slot`` through the release selection, whose ``a222oi_1`` had been placed beside the video adapters (two of its six inputs) and drove a 1.4 mm net west through 35 ``buf_6`` repeaters 40 um apart (6.9 ns). Run 23 had the same shape on the same path (24 ``buf_6`` over 1,100 um). After the tree, 1,371 endpoints failed at -6.10 ns, and timing repair was still at -3.19 ns after 640 moves when the run was stopped.

Removing the 35 repeaters and running ``repair_design`` again put 36 back at the same pitch. Repair splits a long wire at the length that the net's own driver could drive with the slew and capacitance limits, and it keeps that driver's resistance for every repeater that it adds, so a weak gate gets a dense chain. With one ``buf_8`` inserted beside the gate instead, repair left the 1.4 mm net unbuffered (0.81 ns), and the path met by 0.23 ns. ``flow/long_nets.tcl`` (2447a26) now does this before placement repair for every net of 500 um or more whose driver is a gate or a buffer weaker than ``buf_4``. Clock nets, nets with a port and nets from a clock gate or a macro are left out. On run 26's global placement it found 6,935 such nets.

Run 27
------

Run 27 takes main at 2447a26: the RTL after the area restructuring (101,165 cells without buffers and ties, size check passed), the fresh-route flow and the long-net drivers. Every stage ran at 4 threads beside the detailed route of run 24 and a CI dry run.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Run 24
     - Run 26
     - Run 27
   * - Placement repair (``repair_design``)
     - 35 min, 19,725 buffers, 1,567 capacitance violations
     - 42 min, 20,050 buffers, 1,449 capacitance violations
     - 19 min, 7,321 long-net drivers and 9,832 buffers, 205 capacitance violations
   * - Setup at ss before the tree (placement parasitics)
     - -2.462 ns, TNS -86.9 ns
     - -4.945 ns, TNS -140.2 ns
     - -2.121 ns, TNS -68.8 ns, worst the slot manager's ``flag_set_slot`` through 25 gates, with no repeater chain
   * - Tree stage
     - 16 min
     - stopped after an hour in setup repair
     - 17 min; repair took 459 failing endpoints to -0.030 ns in 205 s, 1,120 hold buffers
   * - Setup and hold at ss after the tree (``func``, placement parasitics)
     - +0.020 and +0.203 ns
     - -
     - +0.275 and +0.064 ns
   * - ``core_clk`` insertion / skew at ss, tt, ff (ns)
     - 5.338 / 0.827, 3.100 / 0.458, 2.146 / 0.317
     - -
     - 5.520 / 0.899, 3.224 / 0.534, 2.238 / 0.375 (``runs/excerpts/run27_clock_report.txt``)
   * - First global route
     - clean after 50 iterations, 52.6%
     - -
     - clean after 50 iterations, 51.9%, 22.37 m of wire
   * - Setup at ss on the global route before and after repair (the stage's view)
     - -0.976 and -0.562 ns, TNS -45.8 and -1.9 ns
     - -
     - -0.402 and -0.226 ns, TNS -5.2 and -0.4 ns, worst ``u_ctx/cx_rdata[0]``
   * - Hold on the global route before and after repair (the stage's view, both corners)
     - -1.015 and -0.345 ns, 709 endpoints, about 350 buffers
     - -
     - -0.084 and -0.017 ns (a scan input), 145 endpoints, 6 buffers
   * - Timing repair on the global route
     - 51 min
     - -
     - 4 min
   * - Antennas after five rounds of diodes
     - 13 nets (23,279 diodes)
     - -
     - 86 nets (17,664 diodes)
   * - Global-route stage and its verdict
     - 1 h 45 min, overflow after repair
     - -
     - 1 h 3 min, clean, so no fresh route was needed
   * - Nets whose guides span over 1 mm and three times their pins' half-perimeter (plus 200 um)
     - 42 on the fresh route (33 between x = 2,500 and 3,000 um, y = 2,000 and 2,500 um)
     - -
     - 3 on the first route

The route target accepted run 27's verdict, and its detailed route was started at 8 threads; it had not ended when these figures were written.

Not done or not checked
-----------------------

Run 24 is a run of older RTL, and its route is a diagnosis: its antennas were not repaired on the fresh route and its timing is far from met. No sign-off run was made on it. The congestion of the context engine, which the global router resolves by detours, is not yet fixed. Its cause (the engine's cell and pin density against four routing layers) has been read from the extraction but not yet from a congestion map of the first route's main iterations.
