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

SIGNOFF_RESULTS
