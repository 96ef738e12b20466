Run 7: fixed outline
====================

Run 7 took the frozen RTL through ``make cts NUM_CORES=8`` at commit 58a1d12, on the outline fixed from run 6 (core 3,797.30 x 2,532.32 um) and with repair free to resize cells to any footprint. Everything else is as in run 6: placement density 0.32 and the lighter global-route adjustments. The run ended after the clock tree and its repair, and was not taken further in this session.

Global placement
----------------

``make route-probe`` on the global placement, against run 6's settings on the trial outline:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial outline (run 6's settings, placed at 4 threads)
     - Run 7
   * - Utilization after synthesis and scan
     - 45.4%
     - 38.7%
   * - Overflow after 5 iterations
     - 50,650
     - 18,480
   * - Of it on gcells without capacity (over the SRAMs)
     - 18,728 of the 25,408 listed (the router lists at most 20,000 gcells)
     - 11,684
   * - Routing usage, met1 to met4
     - 47.3%
     - 37.3%

The rest of the overflow still lies over the buffer field (west of x = 2,000 um) and at the context engine in the south-east.

Placement and repair
--------------------

::

   [INFO RSZ-0038] Inserted 29547 buffers in 23792 nets.
   Took 4004 seconds: repair_design -verbose
   approved_cells: PASS .../3_place.odb, 216612 instances (10 SRAM macros) all approved
   outline: cells 1708068 um2 (taps included, 0 fill and decap cells left out), macros 2657733 um2
   outline: current core 3796.84 x 2529.60 um, utilization 45.5%

OpenSTA on the detailed placement (ss, ideal clocks, placement parasitics, ``3_place.sdc``) gives WNS -2.93 ns and TNS -224.5 ns, against -6.62 ns and -3,108 ns in run 6. The worst path (``excerpts/run7_place_worst_path.txt``) runs from a link port's command to the slot manager's link address and still passes 29 ``clkbuf_1`` repeaters. Repair_design places its wire repeaters at the smallest drive, and only timing repair after the tree resizes them. Utilization at detailed placement is 45.5%, within half a point of the 45% that fixed the outline.

Clock tree and timing repair
----------------------------

::

   tas: core_clk drives 3 clkbuf_16 stages over 1886 um
   tas: reg_clk drives 1 clkbuf_16 stages over 722 um
   [INFO RSZ-0094] Found 1485 endpoints with setup violations.
          0* | ... | -3.336 | -290.7 | -884.5 | 1485 | u_slot/link_addr\[0\]$_DFFE_PN0P_/D
      final | ... | -0.738 |   -6.2 |   -2.2 |    7 | u_slot/bypass_valid$_DFF_PN0_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1735 endpoints with hold violations.
          0 | ... | -2.351 | -270.603 | u_regs/u_request_sync.sync_stage1$_DFF_PN0_/D
       2470 | ... | -1.881 |  -94.056 | u_regs/u_request_sync.sync_stage1$_DFF_PN0_/D
      final | ... |  0.050 |    0.000 | u_ctx/pool_used[33]$_DFF_PN0_/SCD
   [INFO RSZ-0032] Inserted 5334 hold buffers.
   Took 1872 seconds: repair_timing ...
   approved_cells: PASS .../4_cts.odb, 227879 instances (10 SRAM macros) all approved

After the tree, setup repair starts at -3.34 ns (run 6: -7.97 ns) and ends at -0.74 ns with TNS -6.2 ns and 7 failing endpoints, on placement parasitics. The worst endpoints are in the slot manager, whose cells the placer scatters between the link ports in the west and the slot-link SRAM in the east.

Hold repair then starts at -2.35 ns with 1,735 endpoints and ends at the 0.05 ns margin with 5,334 hold buffers (run 4: 4,457), all on estimated parasitics. The worst endpoint is the first stage of the register port's request synchronizer, which only the crossing from ``reg_clk`` reaches. The constraints drop hold on that crossing between ``reg_clk`` and ``core_clk``. In the flow's own mode, however, ``scan_clk`` also clocks both domains and ``scan_en`` is left free, so the crossing is probably timed as a ``scan_clk`` path there. If so, part of those buffers delay a path that never needs it. This has not been confirmed with a path report.

What follows
------------

- Confirm the hold path at the synchronizer. If it is the crossing timed on ``scan_clk``, drop hold on it in the flow's mode too, since functional data never crosses in shift mode.
- Take the tree stage through global and detailed routing, with the congestion map of the global route.
- Keep the slot manager together near the slot-link SRAM, and repair the repeater chains on long nets with larger buffers before the tree.
- Build the clock spine (see run 4) so that gates and registers are clocked together.

Not run
-------

Routing, GDS, extraction, the whole sign-off run, the clock report, hold-buffer area, scan shift on a final netlist, power and IR drop.
