Runs 21 and 22: a clean global route with setup nearly met, and the fixes of the review round
==============================================================================================

Run 21
------

Run 21 takes the RTL and flow of main at abdd602 from synthesis: the timing RTL of run 20, the Ethernet adapter's ``want`` counted a cycle late (1473760), the slot manager's two-stage free-slot search (c9fef43, 53cf8db), the SRAM obstruction windows opened to 0.4 um (984725c) and the soft blockage over the channel between the context and slot-link SRAMs (6cceb41). Placement and the tree ran with ``NUM_CORES=6``, the global route with 8, and detailed routing with 10, on a machine that was running other jobs at the same time.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Run 20
     - Run 21
   * - Synthesized instances
     - 113,997
     - 113,955
   * - Placement repair (``repair_design``)
     - 43 min 12 s
     - 58 min 4 s (loaded machine)
   * - Setup at ss before the tree, ``func``, placement parasitics
     - -5.431 ns, TNS -1,348.4 ns
     - -3.061 ns, TNS -1,536.6 ns, worst from a command receive queue of the slot manager to the queue tails
   * - Tree stage
     - 20 min, 647 hold buffers
     - 22 min 25 s, 412 hold buffers
   * - Setup at ss after the tree's repair, ``func``, propagated clocks, placement parasitics
     - -0.503 ns, TNS -1.8 ns, 17 endpoints
     - -0.295 ns, 43 endpoints (41 in the slot manager, worst -0.07 ns; ``cbus_out_ready`` to the control-bus FIFO, -0.295 ns)
   * - ``core_clk`` insertion / skew at ss, tt, ff (ns)
     - 5.609 / 0.937, 3.241 / 0.531, 2.236 / 0.364
     - 5.439 / 0.846, 3.124 / 0.436, 2.154 / 0.293
   * - ``reg_clk`` at ss (ns)
     - 2.061 / 0.641
     - 1.776 / 0.491
   * - Global route
     - 412 overflow after 50 iterations
     - clean, 51.6% of the resources, 22.26 m of wire, 20 min 34 s
   * - Setup at ss on global-route parasitics
     - -
     - -0.979 ns, TNS -169.3 ns (574 endpoints) before repair, -0.162 ns, TNS -0.2 ns after it (6 min)
   * - Antennas
     - -
     - 6,578 violations before repair, 10 nets after five rounds (20,542 diodes)

The soft blockage cleared the channel between the small SRAMs, and the global route was clean with room to spare on every layer (``runs/excerpts/run21_grt.txt``). Setup on the global route after repair is 0.16 ns short, within the 0.1 to 0.2 ns that an ECO on the routed database can take, so detailed routing was started. The two endpoints left are the control-bus FIFO's reservation, behind ``cbus_out_ready`` (``runs/excerpts/run21_cts_ss_setup.txt``), where the capture register's clock comes 0.59 ns before the mean of the port registers from which the budget counts, and one in the slot manager. The clock's insertion at ss is still over 3.5 ns and its skew over 0.6 ns (``runs/excerpts/run21_clock_report.txt``); tt and ff meet both limits, and ``reg_clk`` now meets them at every corner.

Detailed routing started at 17:17 with ``NUM_CORES=10``.
Its violations fell from 197,287 after the first iteration (run 19: 152,595) to 120,324, 111,957, 21,786, 3,865, 1,035 and 363 after the seventh: 161 met1 spacings, 164 met1 shorts, 35 on met2, 2 met3 shorts and one cut spacing, and none at the SRAM pin windows, where run 19 had kept about 916 met4 spacings. The route was still running when this record was written, so run 21 has no final database, GDS or sign-off run yet. Its legalized placement is shown in ``runs/run21_3_place.png``: the channel between the context and slot-link SRAMs at the south-east now holds only the SRAMs' own registers.

The review round
----------------

Each RTL change of the timing work was reviewed from the requirements and the specification, and each later fix again (design review document, sections on the link port's prepared decision, the slot manager's timing change, the Ethernet adapter's ``want`` and the context engine's area change). The faults that the bench had listed and those that the reviews found were fixed at their cause, each with a directed case in the bench:

.. list-table::
   :header-rows: 1

   * - Fault
     - Fix
     - Directed case
   * - L1, L4, L5 (link port)
     - timeouts held while a container's last words are due; a dropped later fragment aborts its packet; a last fragment decided after an enable clear aborts its packet
     - ``test=latency``, ``test=entries``, ``test=registers``
   * - N1, N2, N4 (adapters)
     - ``want`` compares with one more descriptor, so the third entry (the fourth in a video adapter, behind a token) is used
     - ``test=store_forward``
   * - T1, T2 (slot manager)
     - the abort token's own start pop, an append that joins it with a close flag, and a tail flagged only by its own link's abort
     - ``test=random_ready``, ``test=review``
   * - T3, T4, T6
     - a context write waits for the close of the tunnel's open video packet; a start pop in the cycle of a token's descriptor; a timeout held in the cycle after a container aborts its own packet
     - ``test=latency``, ``test=review``, ``test=random_ready``
   * - D1, D3 (downstream)
     - the ingress discards a container of a tunnel cleared before its handover, and a context write clears a link's waiting container
     - ``test=registers``
   * - size
     - one-hot link membership and a sequence and epoch compare per port in the context engine
     - every run as before

At 0eae897 (the fixes of L1, L4, L5, N1, N2, T1 and T2 and the area change) every run passed, and the mutant check caught 28 of 30 mutants and 17 of 20 in control with 99.44% of lines and 98.73% of branches covered. On the RTL at 32947f9, with the later fixes, every case passes except the two T4 cases, which stop ``test=latency`` and ``test=random_ready``, so the mutant and coverage checks are open again (``signoff/pending``). The context engine went from about 41,400 to 34,400 cells, and the block from 104,800 to 100,600 cells without buffers and ties (100,567 on the synthesized netlist of 32947f9, the last RTL change). T5 (another link's command winning the slot manager's round robin in the append's cycle) is listed without a fix, and so is the part of T4 in which the other tunnel's abort comes from another link (20 and 19 cycles in its case). The fixes of D3 and of the last part of T6 (the hold while a container's last four words are due) were made after the last review and were not reviewed.

Run 22
------

Run 22 takes the RTL at 0eae897 (the round's fixes of L1, L4, L5, N1, N2, T1 and T2 and the context engine's area change, without D1, D3, T3, T4 and T6) with the flow of run 21. Synthesis and placement took 80 minutes on the loaded machine. Setup at ss before the tree is -1.968 ns, TNS -415.4 ns (run 21: -3.061 ns, TNS -1,536.6 ns), worst in the slot manager's new abort-token paths (``video_token``, 570 endpoints) and the context engine's per-port compares (67 endpoints, -1.44 ns). The tree stage took 22 minutes and inserted 1,286 hold buffers. After its repair, setup at ss on placement parasitics is -0.29 ns with 9 failing endpoints (the context engine's lookup answer ``lk_rsp_occ_ok`` -0.29 ns, the slot manager's ``video_token`` -0.23 ns, the rest within 0.04 ns), against -0.295 ns and 43 endpoints on run 21. The clock's insertion and skew at ss are 5.571 and 0.971 ns, at tt 3.189 and 0.509 ns and at ff 2.208 and 0.351 ns, and ``reg_clk`` meets both limits at every corner (``runs/excerpts/run22_clock_report.txt``). Its global route is clean (0 overflow, 52.1% of the resources), with setup at ss on global-route parasitics of -1.084 ns (TNS -25.8 ns) before repair and -1.134 ns (TNS -3.1 ns) after it. The worst path ends at the control-bus adapter's ``valid``, behind ``cbus_out_ready``, which the repair could not shorten; antenna repair was running when this record was written.

What was not run
----------------

Neither run reached a final database, so no GDS, sign-off run, hand-off views or ECO stage ran on the timing RTL. The ECO stage (``make eco``) was exercised only on a copy of run 7's detailed route, up to the first pass of its detailed routing, so its before-and-after table has not been produced yet.
