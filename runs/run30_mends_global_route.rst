Run 30: the mends of faults F1 to F4 to a clean global route
============================================================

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

Not done
--------

Run 30 was not routed in detail: its global route ended 75 minutes before this session's end, and a detailed route takes about 65 minutes at 14 threads. The layout of these mends, its ECO and its sign-off read are the next run.
