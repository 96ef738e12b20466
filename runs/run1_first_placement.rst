Run 1: first synthesis and global placement
===========================================

The full RTL at commit 22543e5 was synthesized and placed with ``make place-ci NUM_CORES=6`` on the outline of 3,510 x 2,340 um.

Synthesis
---------

The first synthesis, with ``OPEN_ENTRIES`` at 8 and the ABC settings that map for delay (``SYNTH_ARGS = -noabc``, ``ABC_AREA = 1``), gave 126,332 kit cells, over the 102,000 that the size check allows (1.5 times the locked setting of 68,000). The context engine alone was 49,730 cells, against the plan's estimate of 2,500, because every one of the 64 tunnels carries its own counters and comparators for updates from any of the four link ports in one cycle. The stock ABC script gave 96,665 cells on the same RTL.

``OPEN_ENTRIES`` was then set to 4, the smallest value that the plan accepts, and synthesis uses the stock ABC script. This run counts 91,997 cells, of which 6,694 are buffers and ties, and about 20,000 registers. That is 2.7 times the planned 34,000, with every function in place and no cell added to reach a size.

.. list-table:: Cells by unit (synthesis report, ``-noabc`` run at 8 entries)
   :header-rows: 1

   * - Unit
     - Area (um2)
   * - ``tas_ctx_engine``
     - 338,690
   * - ``tas_link_rx`` (each of 4)
     - 64,500
   * - ``tas_slot_mgr``
     - 94,476
   * - ``tas_regs``
     - 42,188
   * - ``tas_buffer``
     - 34,770
   * - ``tas_egress_vid`` (each of 2)
     - 24,000
   * - ``tas_rev_framer`` (each of 4)
     - 19,600

Placement
---------

::

   approved_cells: PASS .../1_2_yosys.v, 91997 instances (10 SRAM macros) all approved
   approved_cells: PASS .../3_3_place_gp.odb, 164101 instances (10 SRAM macros) all approved
   check_place: PASS (modes flow, func, shift)
   check_floorplan: ok core 3509.8 x 2336.5 um, aspect 1.502
   check_floorplan: ok utilization 46.4% against the planned 45%
   check_floorplan: ok 8 scan chains hold all 19365 scan flops
   [INFO GPL-1014] Final placement area: 1106178.91 (+0.00%)

Global placement ended at an overflow of 0.0997 after 495 iterations. ``signoff run --early`` on the placed database passed lock, sdc, constrained, exceptions and the tap rule in both modes.

The picture of run 2 (``3_place.png``), whose legalized placement keeps the same arrangement, shows what to fix next. The placer pulled most of the four link ports out of the west band into the channel between bank-pair rows 1 and 2 and next to the buffer field, and the context engine forms one large cluster in the south-east. The west band is nearly empty, so the PCS port registers will lie far from their pins. Region constraints for the four link lanes, and placement with timing on, follow in the next run.

Not run or not measured
-----------------------

Timing repair, detailed placement, the placed WNS and TNS, the trial clock tree and global routing were not reached in this run. Timing-driven and routability-driven global placement are off (``GPL_TIMING_DRIVEN = 0``), because the first repair pass stalled on the high-fanout reset and scan-enable nets.
