Runs 19 to 20: global route and detailed route of run 19, a balanced trunk, and the timing RTL
===============================================================================================

Run 19's global route
---------------------

Run 19 (RTL and flow of main at 1438e7a) was taken through its global-route stage again from its tree database, with commit a3cb045, which gives the incremental route after timing repair 30 overflow iterations (run 17's repair had left 38 overflow after the wrapper's 3). The stage took 60 min 10 s with ``NUM_CORES=8``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Run 17
     - Run 19
   * - First route
     - clean after 21 of 50 iterations
     - clean after 19 of 50, 40.2% of the resources, 17.66 m of wire
   * - Setup at ss on global-route parasitics before repair
     - -2.477 ns, TNS -2,287.3 ns
     - -1.834 ns, TNS -2,325.5 ns
   * - After repair (36 min)
     - -1.052 ns, TNS -504.7 ns
     - -1.137 ns, TNS -1,194.9 ns
   * - Route after repair
     - 38 overflow (GRT-0115)
     - clean
   * - Antennas
     - 5,519 nets, 8 after five rounds
     - 4,721 nets, 5 after five rounds, 14,419 diodes and 4,670 jumpers
   * - Hold buffers inserted by the repair
     - 2
     - 129

The repair could not break the slot manager's path from the pop answer's ``pr_tunnel`` to ``bypass_valid`` and the queue heads, on which it stood at -1.12 ns for most of its 36 minutes. The route was clean, so run 19 was routed in detail (below), although setup was 1.1 ns short of the 0.1 ns at which the flow starts detailed routing. The reason was to measure the routed classes (routing, antenna, DRC, LVS, electrical) with the buffer field at the west edge and the SRAM obstructions, which no routed layout had shown since run 7, while the timing RTL was being written.

A balanced trunk (run 20a)
--------------------------

On run 19's tree the taps' mean arrivals at their gates and leaves lay between 4.269 and 4.870 ns at ss after the trunk's balancing, and the registers' clock arrivals between 4.23 and 5.39 ns, so most of the 1.171 ns of skew came from the trunk and not from the tree builder's subtrees (each tap's own spread was at most 0.27 ns). The balancing of main at 1438e7a padded an arm by whole clkbuf_16 stages from an assumed 0.40 ns a stage and then weakened its driver a size a round, and both steps overshot: a clkbuf_8 or clkbuf_4 on a level's long arm wires moved an arm by up to 0.8 ns. Commit 869356e times every arm of a level at twelve settings (none to three pad stages in front of a clkbuf_16, clkbuf_8 or clkbuf_4 driver), all arms at once, and gives each arm the setting nearest the latest arm's arrival at its fastest setting. Run 20a takes run 19's placement through the tree stage of 869356e (55 min with ``NUM_CORES=6``).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Run 19
     - Run 20a
   * - Taps' mean sink arrival at ss after balancing
     - 4.269 to 4.870 ns
     - 4.641 to 4.855 ns (103 pad stages)
   * - ``core_clk`` insertion / skew at ss, tt, ff (ns)
     - 5.219 / 1.171, 2.966 / 0.578, 2.027 / 0.375
     - 5.250 / 0.815, 3.038 / 0.450, 2.099 / 0.308
   * - Setup at ss after the tree's repair, ``func``, placement parasitics
     - -1.159 ns, TNS -1,301.3 ns, 2,672 failing endpoints
     - -0.688 ns, TNS -507.5 ns, 1,715 failing endpoints
   * - Hold buffers of the tree stage
     - 413
     - 513

The skew at ss is still over 0.6 ns: the gates' clock pins, one stage ahead of their flops, and the tree builder's subtrees account for the rest. The worst path is the same slot-manager path as run 19's, from ``pr_tunnel`` to a queue head's data enable (``runs/excerpts/run20a_cts_ss_setup.txt``), which the timing RTL of run 20 shortens.

Timing RTL (run 20)
-------------------

Run 19's failing endpoints after the tree were spread over the slot manager (1,380, worst -1.16 ns), the link ports (1,143, -0.90 to -1.07 ns), the context engine (113, -1.03 ns), the scheduler, the video adapters and the downstream ingress. Each unit's failing cones were cut at their cause, with the uncontended latency held at 12 cycles and the throughput at 16.0 cycles a container:

- Slot manager (commits 5b84378, 06c8396, 964e2da): commands are decoded against their tunnel's queue beside the round-robin choice, the pop answer's tunnel is decoded into a one-hot register a cycle ahead, ``pop_ready`` is a compare with the tunnel of a pending link write, the receive queues store every arrival, a freed slot enters the free map a cycle after its release, and the control-bus adapter's ``want`` counts a leaving descriptor a cycle late. Worst arrival into the slot manager on the synthesized netlist with ideal wires 11.11 to 7.66 ns.
- Link port (commits 7c969ac, b7a07cb, 6344531, 8af74e0): each entry action is prepared a cycle ahead from registers, the buffer write leaves from an output entry with a spare behind it, and the CRC update is two constant XOR matrices. Worst arrival into a link port register 10.35 to 6.73 ns.
- Context engine, downstream ingress and video adapter (commits 0c06242, cf27a12, 8cb7fdb): registered sequence and reserve compares, pool steps from a delayed copy of each event, a record server decided a cycle ahead, a split statistics increment, a registered downstream lookup answer and a video release register that loads only while empty. Worst arrival into the three units 9.51 to 7.60 ns.

Each change was reviewed from the requirements and the specification (design review document, the sections on the slot manager's, the context engine's and the link port's timing changes). The reviews found no fault in the changes and five older or widened faults (T1, T2, L1, L2, L5 and L4), each with a directed case where one could be written; L2 and the widened part of L1 are fixed on main, T1, T2 and the enable-clear part of L1 still fail in the bench and stand in the pending list.

Run 20 takes the RTL and flow of main at 6fcf7d6 (113,997 synthesized instances, against 105,830) with the balanced trunk, and the SRAM obstructions of 984725c for its global route.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Run 19
     - Run 20
   * - Placement repair
     - 38 min 12 s
     - 43 min 12 s
   * - Setup at ss before the tree, ``func``, placement parasitics
     - -6.469 ns, TNS -10,374.1 ns
     - -5.431 ns, TNS -1,348.4 ns, 628 failing endpoints, 611 of them in the slot manager (free map and queue tails)
   * - Tree stage
     - 33 min 41 s, 413 hold buffers
     - 20 min, 647 hold buffers
   * - Setup at ss after the tree's repair, ``func``, propagated clocks, placement parasitics
     - -1.159 ns, TNS -1,301.3 ns, 2,672 failing endpoints
     - -0.503 ns, TNS -1.8 ns, 17 failing endpoints
   * - ``core_clk`` insertion / skew at ss, tt, ff (ns)
     - 5.219 / 1.171, 2.966 / 0.578, 2.027 / 0.375
     - 5.609 / 0.937, 3.241 / 0.531, 2.236 / 0.364
   * - ``reg_clk`` at ss (ns)
     - 1.558 / 0.454
     - 2.061 / 0.641

After the tree only 17 endpoints fail: the Ethernet adapter's ``want`` (-0.503 ns, from the video adapter's read request through the buffer's read grant and 2.8 ns of wire, ``runs/excerpts/run20_cts_ss_setup.txt``), six of its output data registers (-0.02 to -0.15 ns), seven in the slot manager (-0.17 ns) and three others. Before the tree the slot manager's lowest-free-slot search over its 256-bit free map was the worst path (-5.431 ns), and the tree stage's repair took it down. The clock's insertion at ss grew by 0.39 ns, because the latest tap at its fastest setting was later on this placement, and ``reg_clk``'s skew at ss went over 0.6 ns (``runs/excerpts/run20_clock_report.txt``); tt and ff meet both limits for every clock.

Run 19's detailed route
-----------------------

Detailed routing of run 19 started at 10:02 from the clean global route, with ``NUM_CORES=8`` and the router's own end (64 iterations). Its violations fell from 152,595 after the first iteration to 93,476, 85,999, 15,695, 3,606 and 1,561 after the sixth, and then stayed between 914 and 945 from the ninth on. At the tenth iteration's report, 916 of 922 were met4 spacing violations between the SRAM obstructions and the wires into the buffer SRAMs' top pins (``u_buffer`` write data and address nets), 2 met1 shorts and 4 met1 spacings in the context engine and a link port. The router takes an obstruction as wide metal, which needs 0.4 um on met3 and met4 in the kit's LEF, and the obstructions left 0.3 um windows around the pins. Commit 984725c opens the windows by 0.4 um for later runs. The route took about 40 minutes to the sixth iteration and then 1.5 to 8 minutes an iteration on a loaded machine; it was still running when this record was written (43 iterations at 13:48), so it has no final database, GDS or sign-off run yet.

Run 20's global route
---------------------

Run 20's global route (50 overflow iterations, 54 min) ended with 412 overflow (52.7% of the resources used, 22.73 m of wire against run 19's 17.66 m), so the hook left out timing and antenna repair and the run stops there. 164 of the 174 overflowing gcells lie in the 60 um channel between the context and slot-link SRAMs at the south edge; its congestion report counts 363 overflow on those gcells, 223 of it on gcells without capacity. The nets are the slot manager's (314 in overflowing gcells), top-level nets (341) and the context engine's (130). The placer had filled the channel with the slot manager's logic, which grew with the timing changes (``runs/run20_3_place.png``, the legalized placement: the region east of the slot-link SRAM and the channel are packed, where run 17's left room). Commit 6cceb41 puts a soft blockage over the channel and its north mouth. Commits c9fef43 and 53cf8db (merged in abdd602) split the slot manager's lowest-free-slot search into two registered stages, a register per group of 16 slots and a candidate register, which takes the path into the free map from 7.21 to 4.05 ns on the synthesized netlist with ideal wires. Run 21 takes the RTL and flow of main at abdd602 (with the Ethernet adapter's ``want`` change, the two-stage search and that blockage) from synthesis; it was started at 13:50 and is not part of this record.

What was not run
----------------

No run of the current RTL has been routed in detail, so no GDS, sign-off run or hand-off views exist for it. Run 19's detailed route was not finished, and no sign-off check ran on it. The cell count of run 20's netlist (104,770 without buffers and ties) is over the size check's 102,000, and stands in the pending list. Mutants and coverage were measured on a copy of the bench without the three failing cases (L1, T1, T2), because the checks need every run to pass.
