Run 31: the pool term of the sum rule, routed and read by sign-off
=================================================================

Run 31 is the RTL with the mend of fault F5 of the design review (each link's pool counts in the sum rule at its ``POOL`` size or at the slots that it has in use, whichever is larger), at 343d9d6, with the flow of run 30. It ran from an empty build folder to the detailed route at 14 threads. The route without ECO was then taken through fill and GDS by ``make signoff ECO_REPAIR=0`` at 69eb4bb (the same RTL and flow, with the bench case of F5 and the ``ECO_REPAIR`` setting), while the ECO ran on a copy of the route in another build folder at 6 and then 11 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Figures
   * - synthesis
     - 5
     - 109,828 instances, 101,660 cells without buffers and ties (the size check allows 102,000), 26,195 registers
   * - placement repair
     - 12.5
     - 7,106 long nets given a ``buf_8``; repair_design found 11,573 slew, 670 fanout and 184 capacitance violations, resized 13,180 cells and inserted 10,109 buffers
   * - tree stage
     - 12
     - 1,519 hold buffers
   * - global route
     - 37.5
     - 50.68% of the resources, no overflow, verdict clean; setup at ss -0.439 ns (TNS -46.7 ns) before repair and -0.112 ns (TNS -0.2 ns) after it in the flow's view; repair_design found 597 slew and 8 capacitance violations and inserted 291 buffers; 38,626 diodes and 9,564 jumpers in five antenna rounds, from 7,411 nets over the limit to 217
   * - detailed route
     - 70
     - 0 violations after 17 iterations (186,999 after the first); 265,815 instances, 18.6 m of wire; the router's antenna check counts 1,097 nets (1,635 pins) over the limit

The detour report lists 9 nets after the first global route and 3 after the repairs, all in the context engine's region (x 2,000 to 3,000 um, y 2,000 to 2,500 um), against 43 and 42 in run 30.

Antenna diodes and long-net slew
--------------------------------

The slow corner's worst path in run 30 ended through a ``buf_8`` that drove 1.218 pF to a single register input, with 8.06 ns of slew at the load. That net, ``u_ctx/g_tunnel[59].own_released[2]``, has 35 pins in run 30's global-route database, and 33 of them are antenna diodes strung along its 934 um. In run 31's global-route database 4,366 nets carry the 38,626 diodes, 1,256 of them ten or more, and up to 55 (``u_buffer/gen_bank[3].write_data_next[2]``, ``u_slot/read_addr[4]``). The stage's antenna rounds run after its timing repair and its last timing report, so no repair sees the load of the diodes or the wire that reaches them. A later run should repair slew and timing after the antenna rounds, or hold the diodes on a net to a few with jumpers and layer changes. These figures come from one-off OpenROAD sessions on the two databases, not from a project script.

The ECO
-------

``make eco`` at 6 threads read the route's extraction at each corner and repaired on it (``flow/eco.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After repair, on the same extraction
   * - Setup WNS at ss, tt, ff (ns)
     - -1.245 (TNS -87.1), +2.635, +3.269
     - +0.002 at ss
   * - Hold WNS at ss, tt, ff (ns)
     - +0.056, -0.078, -0.056
     - at least +0.050 (margin)
   * - Slew, capacitance, fanout violations
     - 22,321, 2, 725
     - repair_design found 1,822 slew, 725 fanout and 1 capacitance violation, resized 1,105 cells and inserted 2,156 buffers

Setup repair worked on all 458 failing endpoints and ended at +0.002 ns. Hold repair inserted 213 buffers. Legalization moved only the 3,640 changed cells (largest displacement 237.5 um), and the wires of 4,916 nets were dropped. The global route of the 7,288 nets without wires took 24 minutes and ended with congestion (GRT-0115): an overflow of 1,256 on 1,237 gcells, in x 2,000 to 3,500 um and y 1,500 to 2,750 um, the context engine's region, as in run 30.

The detailed route with the kept wires stopped after 19 minutes with DRT-1231 at ``u_ctx/g_tunnel[28].occupancy_q[6]$_DFF_PN0_/RESET_B``, a register that the repair did not touch, as in runs 24, 28 and 30. ``flow/eco_route.tcl`` then started its new session with every wire dropped, at the stage's 6 threads. That session was stopped after 3 minutes and started again by hand with the same script, inputs and ``ECO_DROP_WIRES=1`` at 11 threads, followed by ``flow/eco_measure.tcl``, to use the cores that the sign-off read left free.

The new session counted 179,650 violations after its first iteration, 130,294 after its second and 119,944 after its third, against 186,999, 139,121 and 130,457 in the stage's own route, and ended with no violation after 14 iterations (76 minutes, 19.9 m of wire). This is the first ECO route on this block to end clean. The antenna check then found 1,653 nets over the limit, and the first antenna round inserted 6,015 diodes and called the router again in the same session. That call counted 116,014 violations at 60% of its first iteration, the pattern of run 30's stalled second call. The router's copy of the design from the first call is kept within a session, so a second call there does not start from the routes in the database.

``flow/eco_route.tcl`` writes its database only after the antenna rounds, so the clean route exists in no file. The session was stopped when this record was written, and the ECO has not yet given a layout or a sign-off read. The next change to the stage is to write the routed database before the antenna rounds, and to run each round's route in a session of its own, as the drop-all route already does.

Sign-off read of the route without ECO
--------------------------------------

``make signoff ECO_REPAIR=0 NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_RECORD=1`` at 69eb4bb passed the route to fill unchanged, took it through the final report and GDS, and ran ``scripts/signoff_all.sh``. The ``signoff`` verdict is SIGNOFF OPEN in 93 minutes: 24 groups pass, and rtl, antenna, slack, clocks and electrical fail only on items of their pending rows (``runs/excerpts/run31_signoff_summary.txt``). ``runs/signoff.csv`` holds this read's 16 recorded figures. The script itself ends with a failure, from the floorplan check and the clock report.

.. list-table::
   :header-rows: 1

   * - Group or script
     - Run 31
     - Run 30
   * - lock, design, size, structure, equiv, placement, grid, parasitics, corners, sdc, constrained, exceptions, macros, goals
     - pass
     - pass
   * - bench, mutants, coverage, crossings, gatesim
     - pass (17 of 17 bench items, mutant survivors 14, 16, 90 and 110 as before, gatesim 24 of 24)
     - pass
   * - lvs, drc, routing
     - pass (2,780 s, 4,458 s and 5,468 s)
     - pass (3,703 s, 5,643 s and 6,968 s)
   * - ir, power
     - 0.76% on VDD and 0.72% on VSS; 277.6 mW at tt on ``test=workload``
     - 0.75% and 0.71%; 278.1 mW
   * - slack
     - setup at ss in func -1.248 ns (385 of 61,061 endpoints, TNS -87.16 ns); hold met at ss, -0.079 ns at tt and -0.056 ns at ff; every port budget met
     - -1.651 ns (165 endpoints, TNS -53.94 ns); hold -0.043, -0.154 and -0.090 ns; two input budgets missed
   * - electrical
     - 22,382 pins over the slew limit at ss, 1,231 at tt, 310 at ff; 2 over capacitance at ss
     - 22,977, 2,149 and 813; 2
   * - antenna
     - 1,097 nets
     - 1,102 nets
   * - clocks
     - clock-pin slew at tt 166.37 ps on 93 pins
     - 158.51 ps on 81 pins
   * - rtl
     - 735 of 26,199 registers, 56 of 586 SRAM inputs
     - the same
   * - record
     - written (``--record``)
     - failed on run 7's file
   * - approved cells, hold buffers, scan shift, hand-off read-back, four-state, the checkers' bad-input cases
     - pass; 1,579 hold buffers, 0.40% of the cell area
     - pass; 1,249, 0.31%
   * - floorplan check
     - fail: utilization 48.5%
     - fail: 48.6%
   * - clock report
     - fail: core_clk 5.692 ns of insertion and 1.341 ns of skew at ss, 3.204 and 0.772 at tt, 2.080 and 0.468 at ff (``runs/excerpts/run31_clock_report.txt``)
     - fail: 5.659 and 1.424, 3.201 and 0.825, 2.067 and 0.505

The worst setup path starts at link 2's ``wr_bank[0]``, runs through the buffer's write grant and five long-net ``buf_8`` across the buffer field, and ends at link 3's ``container_words[3]``, which counts the written words (``runs/excerpts/run31_signoff_ss_setup.txt``).

The rtl check
-------------

The rtl check fails as on run 30. Its cause was found on run 30's synthesized netlist, which gives the same failure: Yosys's fsm pass recoded nine state machines to one-hot (``u_regs.core_state`` from 2 to 4 bits, ``u_regs.reg_state``, ``u_slot.walk_state``, ``u_ctx.access_state``, ``u_ctx.lookup_last`` and each link port's ``lookup_state``). Their registers find no partner in the RTL, and every register that reads them is then counted as unmatched, including the buffer SRAMs' ``addr1``. The hierarchical synthesis runs a first ``synth`` pass without ``SYNTH_ARGS``, so the canonicalize hook ``flow/synth_encoding.tcl`` sets ``fsm_encoding`` to ``none`` on every wire as the RTL is read (6546834). On that synthesis the check passes every item: 26,182 of 26,206 next states and all 586 SRAM inputs proved, the other 24 with no difference in 64 random runs. The synthesis has 101,823 cells without buffers and ties against 101,597 before, within the 102,000 of the size check. Run 31 was synthesized before the change, and no layout has been built from it yet.

What run 31 decided
-------------------

- The mended RTL routes in detail with no violation, and its route without ECO passes DRC, LVS and the routing check again.
- Every port budget is met and the misses left to the ECO are setup at ss, hold at tt and ff, slew and antennas. The ECO's repair closes setup and hold on the extraction, and its detailed route has to start with every wire dropped.
- The ECO's route with every wire dropped ends clean in a new session, and its antenna rounds must route in new sessions too.
- The global-route stage's antenna rounds are the next flow change to make, because their diodes add load after the last timing repair.
