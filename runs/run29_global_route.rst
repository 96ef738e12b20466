Run 29: where the context engine's detours come from, and repair at the global route
=====================================================================================

Run 29 is the RTL of run 28 with the flow of a83fc8f: the trunk keeps its double-width rule through routing, the tree builder's clusters take up to 20 sinks, and the ECO repairs setup on every failing endpoint. It ran from an empty build folder to the global route at 8 threads (synthesis to the tree stage in 34 minutes, the global-route stage in 42). A second global-route stage (run 29b) started from run 29's tree database with two changes, one at a time, and was judged at the global route.

Tree and trunk
--------------

The global-route hook took the tree builder's rules off 130 nets and kept the trunk's ``clock_trunk`` rule on 10 nets. The tree builder's log shows clusters of up to 20 sinks, and the tree came out as run 27's: ``scripts/clock_report.sh`` on the tree database (placement parasitics) gives core_clk 5.520 ns of insertion and 0.899 ns of skew at ss, 3.224 and 0.534 at tt, 2.238 and 0.375 at ff, and reg_clk 1.790 and 0.476 at ss. Below the taps the sinks are the clock gates and leaves that ``flow/clock_leaves.tcl`` builds, 10 to 37 a tap, and no cluster reached 30 with the old setting either.

Detours
-------

``scripts/detours.tcl`` lists the nets whose guides run over three times their pin box plus 200 um. On the guides of the stage's first route (``route.guide``, written before the hook's repairs) it finds 78 such nets, and after timing repair and five antenna rounds 52:

.. code-block:: text

   detours route_first.guide: 78 of 130254 signal nets with guides over 3.0 times their pin box plus 200 um
   detours route_first.guide: 45 in x 2000 to 2500 um, y 2000 to 2500 um
   detours route_first.guide: 14 in x 2500 to 3000 um, y 2000 to 2500 um
   detours route_first.guide:    6596 um of guides, pin box  1097 um,  11 pins, centre (2476, 2352) u_ctx/_05673_
   detours route_first.guide:    6020 um of guides, pin box  1217 um,   2 pins, centre (2393, 2258) gen_link\[2\].u_framer/_0038_

The detours are made by the first route's overflow iterations (29 of 50 to a clean route), not by the repairs' incremental routes, which the run 28 record had suspected from counts. They gather north-west of the context engine, where the global-route probe of the placement (5 iterations) also overflows most outside the SRAMs (169 and 111 tracks in the 250 um bins at x 2,250 to 2,750 um, y 2,250 to 2,500 um; 8,600 of the nets in overflowing gcells belong to the context engine). That region is not dense: its cells fill 23.6% of x 2,000 to 2,750 um, y 1,750 to 2,542 um (80,000 um2 of the context engine, 20,000 of link 0's framer), against 36.3% east of it. The nets that cross it are the context engine's tunnel selects (11 pins over about 1.1 mm), the record bus to the framers and the framers' nets to the link pins at the west edge. Horizontal room binds: met1 and met3 carry 62% and 54% of their resources after the route, met4 33%.

Run 29b
-------

- ``-critical_nets_percentage 10`` on the first route changed nothing: the route's demand, layer by layer, equalled run 29's to the track, and the trial was stopped.
- ``repair_design`` inside the hook's incremental route, before timing repair, on the global route's parasitics: run 29's route read 13,236 pins over the 1.0 ns slew limit (up to 5.04 ns on context-engine ``a22oi`` inputs) that the placement and tree repairs, timed on placement parasitics, had left. The repair found 792 slew and 8 capacitance violations by its own count, resized 686 cells and inserted 446 buffers in 7 minutes, and left 24 detoured nets after the antenna rounds, against 52. Setup after timing repair was -0.097 ns (TNS -0.2 ns), as in run 29. It is now part of ``flow/route_post.tcl``.

.. list-table::
   :header-rows: 1

   * - Figure
     - run 29
     - run 29b
   * - setup before and after timing repair (ns, flow's view)
     - -0.637 and -0.097
     - -0.637 and -0.097
   * - detoured nets after the repairs
     - 52
     - 24
   * - diodes and jumpers inserted
     - 38,293 and 10,160
     - 37,847 diodes
   * - nets over the antenna limit after the stage
     - 84
     - not counted
   * - drivers of more than 20 loads
     - 766, none without the antenna diodes
     - 733, none without the antenna diodes

The fanout
----------

Every driver over the SDC's fanout limit on run 29's global route is there because of antenna diodes: 766 nets have more than 20 loads with the diodes and none without them. After placement and after the tree there is at most one. Repair at the global route runs before the antenna rounds and cannot see them; the ECO's ``repair_design`` on the extraction sees them (798 on run 28's route).

Run 29b routed in detail
------------------------

Run 29b's global route (clean, -0.097 ns in the flow's view) was routed in detail by ORFS's ``do-5_2_route`` at 9 threads: no violation after 98 minutes (215,828 violations after the first iteration, 146,007, 135,872, 29,234, then 247, 166, 3 and 0), against 64.5 minutes at 14 threads for run 28. The router's antenna check after the route counts 1,139 nets (1,638 pins), as run 28's 1,144.

The maximum-RC extraction (OpenRCX through ``flow/handoff_spef.tcl``, 77 s) timed by OpenSTA at ss in ``func``, with ``scan_en`` and ``scan_mode`` held at 0, outside signoff:

.. code-block:: text

   u_ctx/event_differs_q[0]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   17.32   19.54   -2.22 (VIOLATED)
   u_ctx/lookup_released_q[3]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   16.92   18.04   -1.12 (VIOLATED)
   u_ctx/cx_rdata[0]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_2)   16.87   17.94   -1.07 (VIOLATED)
   u_ctx/g_tunnel[21].record_hit_q$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_2)   17.41   18.35   -0.94 (VIOLATED)

The worst register path runs from ``u_ctx/rec_data_in_q[30]`` through ``u_ctx/long_net_47745427``, a ``buf_8`` that drives 14 loads on a routed net of 1.065 pF with a slew of 2.17 ns, so the detours still set the slow corner after detailed routing. Setup over all paths in this session reads -2.725 ns (TNS -208.5 ns) with the output ports' budgets, and hold -4.432 ns at the ``eth_in`` port registers. The port budgets in ``constraints/tas.sdc`` name a port register's clock pin as their reference, chosen from the propagated clock arrivals when the SDC is read. This session read the SDC before it propagated the clocks, so its port delays fell back to the ideal clock, and its port figures are not taken as results. Picture of the route: ``runs/run29b_5_2_route.png``.

The ECO stage (``flow/eco.tcl`` with setup repair on every failing endpoint) was started on this route at 8 threads. On its own extraction in the flow's mode it read, before repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - tt
     - ff
   * - Setup WNS (ns)
     - -2.219 (TNS -66.9)
     - +3.214
     - +3.585
   * - Hold WNS (ns)
     - -0.044
     - -0.089
     - -0.068

with 24,332 pins over the slew limit, 8 over capacitance and 735 drivers over the fanout limit. Its repair_design found 2,013 slew, 735 fanout and 9 capacitance violations by its own count, resized 1,155 cells and inserted 2,069 buffers in 2,439 nets; setup repair then took all 270 failing endpoints from -1.562 ns to -0.209 ns (TNS -0.4 ns, 6 endpoints left, the worst ``u_ctx/event_differs_q[0]``), with the repaired nets on estimates; hold repair inserted 347 buffers. Legalization moved only the 3,721 new, resized or moved cells and dropped the wires of 5,182 nets. The stage's route of those nets had not ended when the run was stopped at the end of the session, so the ECO again has no layout.

Not done
--------

Run 29 was not routed in detail, because the RTL changed after it (run 30). The congested region north-west of the context engine has no fix in the flow: it is set by the floorplan (horizontal room across the east region's west edge) and by the context engine's wide selects.
