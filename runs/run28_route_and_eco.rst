Run 28: main's flow to a clean detailed route, the ECO's first runs, and a sign-off read without ECO
=====================================================================================================

Run 28 is main at 428b026 built from an empty build folder on a new machine: the RTL and flow settings of run 27 (2447a26), whose build folder was lost with the machine, and the ECO script of 8633708. Every stage up to the global route gave run 27's figures to the digit, at 8 threads. Detailed routing ran at 14 threads, the ECO at 14 and then 8.

Stages up to the global route
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Figures
   * - synthesis
     - 4.5
     - 109,377 instances, as run 27
   * - placement repair
     - 12.5
     - 7,321 long nets given a ``buf_8`` by ``flow/long_nets.tcl``, 9,832 buffers from repair_design
   * - tree stage
     - 12.6
     - 1,120 hold buffers
   * - global route
     - 40.5
     - 51.88% of the resources, no overflow, verdict clean; setup at ss -0.402 ns before repair and -0.226 ns after it in the flow's view; 86 nets (99 pins) over the antenna limit after five rounds of diodes and jumpers

Detailed route
--------------

``make route`` at 14 threads ended with no violation after 64.5 minutes, against 2 h 33 min for run 24 at 8 threads on the old machine.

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
     - end
   * - Violations
     - 215,159
     - 144,215
     - 137,993
     - 30,071
     - 6,662
     - 1,963
     - 857
     - 322
     - 205
     - 158
     - 54
     - 0

The router's antenna check after the route counts 1,144 nets (1,652 pins) over the limit, against 86 nets on the global route: the detailed route's layers differ from the guides', and the flow skips the repair rounds after detailed routing. Picture: ``runs/run28_5_2_route.png``.

Extraction of the detailed route
--------------------------------

The ECO stage's extraction (OpenRCX, the kit's maximum, nominal and minimum rules, the flow's mode) gave, before any repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - tt
     - ff
   * - Setup WNS (ns)
     - -1.728 (TNS -93.1)
     - +3.167
     - +3.551
   * - Hold WNS (ns)
     - -0.064
     - -0.116
     - -0.086

with 28,688 pins over the 1.0 ns slew limit (27,479 of them between 1 and 2 ns; 11,547 in the context engine), 30 over their capacitance limit (output buffers into the ports' loads among them) and 798 drivers over the fanout limit of 20 (the long-net ``buf_8`` drivers of ``flow/long_nets.tcl`` up to 76).

The worst slews, up to 8.8 ns, sit on nets that the global route took far round the context engine. ``u_ctx/_06406_`` (a ``buf_8`` into ten ``a22oi_1`` inputs, a pin box of 1,007 by 117 um) has 457 guides whose long sides add up to 9.55 mm, within a box from (1,711, 1,166) to (3,540, 2,552) um, is routed over 6,190 um (2,013 um of it on met1) and carries 1.29 pF. A count on the routed DEF finds 61 nets routed over 1 mm and over three times their pin box plus 200 um, 34 of them with antenna diodes; the worst is ``u_ctx/_03355_``, 6,385 um routed for a box of 1,550 um. The check of run 27's global route, which compares the guides' bounding box with the pin box, flagged only 3 nets, because these routes wind inside a box not much larger than the pins'. That check misses such detours and is not a measure of them. Most of the detoured nets carry diodes, which points at the incremental reroutes of the global-route stage's antenna rounds (10,157 jumpers and 38,536 diodes inserted over five rounds) in the congested context-engine region; this was read from the counts and not yet tested.

The ECO stage
-------------

The first ECO run repaired on placement estimates, as the script then did. Its repair_design had repaired 105 nets in its first 10,000 when it was stopped, since placement estimates do not see the routed detours. ``flow/eco.tcl`` now repairs on the extracted parasitics.

The second ECO run (14 threads):

- repair_design on the extraction found 2,482 slew, 798 fanout and 19 capacitance violations, resized 1,607 cells and inserted 2,234 buffers in 2,915 nets; setup repair worked on 34 of 342 failing endpoints (the worst tenth); then hold repair with the 0.05 ns margin;
- legalization moved only the 4,328 new, resized or moved cells (172,582 held; largest displacement 236 um), and the wires of 6,442 nets were dropped;
- the global route of the 9,018 nets without wires took 32 minutes and ended with congestion (GRT-0115): 2,079 gcells over, 2,156 tracks in all, nine tenths of them inside x 2,208 to 3,374 um and y 1,311 to 2,470 um, the context engine's region;
- detailed routing stopped after 10 minutes with DRT-1231 at ``u_slot/gen_queue[24].source[0]$_DFFE_PN0P_/RESET_B``, a register that no repair had touched. The recovery of 8633708 dropped the wires of the 6 nets on that cell and routed again; after 15 minutes the router stopped at ``u_slot/gen_queue[31].adapter[1]$_DFFE_PN0P_/RESET_B``, and the run was stopped during the third attempt.

``flow/eco.tcl`` now drops every wire after the first DRT-1231 and routes from the guides (a full detailed route, about 65 minutes), keeps the legalized and globally routed database as ``eco/5_2_route_global.odb`` for diagnosis, and repairs antennas for up to two rounds after the route. A third ECO run with these changes was started at 8 threads and had not ended at this record.

Sign-off read of the route without ECO
--------------------------------------

To read the layout by every sign-off check while the ECO is open, the detailed route was taken through fill, the final report and GDS unchanged, in a separate build folder (ORFS's ``do-5_3_fillcell``, ``do-5_route.sdc``, ``do-finish`` and ``do-gds``, the commands of ``make final``), and ``signoff run signoff/tas.toml`` read it. Its figures are below.

Three ``signoff run --only`` runs, each with its own ``--out``, read the final database and GDS at commit 906eb22; a fourth, with the other layout and timing groups, was stopped by the kernel's out-of-memory killer at 13:46 (with the ECO's session at 18 GB beside it) after its antenna and gate-simulation groups, and was repeated with the ECO stopped.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lvs
     - pass (2,565 s); the SRAMs are the kit's black boxes. The pending row ``tas:lvs`` had to go, since nothing failed under it
   * - drc
     - pass (4,379 s), the kit deck finding nothing; density not checked, and the SRAMs black boxes. The row ``tas:drc`` is gone too
   * - antenna
     - open: 1,144 nets over the limit, worst ratio 1,599.72 against 400 on met2
   * - gatesim
     - pass, 24 of 24 (the bench on the synthesized and the final netlist)
   * - size, structure, equiv, lock, placement, grid
     - pass
   * - slack at tt and ff
     - func: setup +6.964 ns at tt, hold +0.198 ns at tt; shift at ff: hold -0.030 ns on a scan shift path (``u_ctx/g_tunnel[12].reserve_q[5]`` to ``u_ctx/g_tunnel[44].reserve_q[2]``), -0.011 ns between two link ports' record registers and -0.003 ns from ``eth_in_tdata[31]``
   * - electrical at tt
     - 3,043 pins over the slew limit, 3 over capacitance, 744 over the fanout limit of 20
   * - slack and electrical at ss
     - not read: the timing run had not reached the slow corner's extraction when it was stopped for this record. The ECO stage's extraction in the flow's mode gave -1.728 ns (TNS -93.1 ns) and 28,688 pins over the slew limit (above). OpenSTA in ``func`` mode on the same maximum-RC extraction of the route, outside signoff, gives setup -1.728 ns (TNS -92.0 ns) and hold -0.034 ns (the scan shift path above); the failing setup paths are all in the context engine, from ``lookup_stage_tunnel[1]`` to ``lookup_released_q`` (-1.728 and -1.574 ns) and from ``fin_tunnel_in_q[23]`` to the tunnels' ``record_hit_q`` (-1.20 ns), where the detours are

The project's clock report on the final report's one SPEF (``runs/excerpts/run28_clock_report.txt``): core_clk 5.710 ns of insertion and 1.251 ns of skew at ss, 3.295 and 0.707 at tt, 2.297 and 0.511 at ff, with clock-pin slews up to 1.261 ns at ss. The routed skew is 0.35 ns above the tree stage's at ss, and over the limit at tt too; the clock nets in the context engine's region were not examined.

What run 28 decided
-------------------

- The floorplan, the SRAM obstructions and the route give a layout that the kit's DRC deck and LVS pass, which no earlier run did.
- The global-route stage's antenna rounds leave nets routed far round the context engine, and detailed routing raises the antenna count from 86 to 1,144 nets: both need work at the global-route stage, not only in the ECO.
- The ECO must repair on extracted parasitics, and its per-cell recovery from DRT-1231 does not converge on this layout.
