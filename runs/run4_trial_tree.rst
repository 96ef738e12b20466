Run 4: trial clock tree
=======================

Run 3's placement (commit f6ee5c3) was taken through ``make cts NUM_CORES=8`` at commit 01933d0: the tree builder, the clock pin trunks of ``flow/clock.tcl``, the constraints read again with the tree built, and timing repair at the slow (setup) and fast (hold) corners. Parasitics are estimated from placement.

The stock tree first
--------------------

A first tree with the builder's defaults was stopped before repair. Its report gave a setup skew of 3.19 ns and a latest register at 8.12 ns at the slow corner, and WNS -8.36 ns. The clock path to a link port register showed why:

::

     1    0.32    2.38    1.92    1.92 ^ core_clk (in)
     2    0.02    0.31    0.99    2.91 ^ u_core_clock_mux.u_cell/X (sky130_fd_sc_hd__mux2_1)
     1    0.01    0.06    0.33    3.24 ^ delaybuf_135_core_clk/X (sky130_fd_sc_hd__clkbuf_16)
     ... five more delay buffers of 0.21 ns ...
     2    0.17    0.27    0.40    4.70 ^ clkbuf_0_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)
     ... seven levels of 0.40 to 0.54 ns ...
                  0.12    0.00    7.85 ^ u_buffer/gen_bank[3].write_pointer[0]$_DFFE_PN0P_/CLK

- The builder moves each clock mux to the centre of its tree and skips the pin's net, which has one load (CTS-0041), so the input port drove 1.8 mm unbuffered.
- The 635 clock gates are the builder's macro sinks, clustered in fours over up to 1,366 um, and delay buffers then held every ungated register back to match them.

Changes: ``flow/clock_trunk.tcl`` drives each functional clock pin through clkbuf_16 stages about 900 um apart (three for ``core_clk``, one for ``reg_clk``), and ``CTS_ARGS`` clusters the gates in sixteens within 150 um with ``-delay_buffer_derate 0``. On the same placement this took the latest register from 8.12 to 6.35 ns and the setup skew from 3.19 to 2.65 ns.

Results
-------

::

   tas: core_clk drives 3 clkbuf_16 stages over 1818 um
   tas: reg_clk drives 1 clkbuf_16 stages over 832 um
   [INFO RSZ-0094] Found 26 endpoints with setup violations.
   final |  3 | 32 | 7 | 0 | 3 | +0.0% | 0.005 | 0.0 | 0.0 | 0 | u_ctx/rs_record\[6\]$_DFF_PN0_/D
   [INFO RSZ-0046] Found 1632 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4457 hold buffers.
   approved_cells: PASS .../4_cts.odb, 225105 instances (10 SRAM macros) all approved

After repair, setup WNS is +0.005 ns at the slow corner and hold WNS +0.05 ns at the fast corner (the repair margin), both with estimated parasitics in the ``flow`` constraints.

``scripts/clock_report.sh`` on ``4_cts.odb`` (full output in ``excerpts/run4_clock_report.txt``):

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Clock
     - Insertion (ns)
     - Skew (ns)
   * - ss, func
     - core_clk
     - 7.551
     - 3.205
   * - ss, func
     - reg_clk
     - 2.615
     - 1.020
   * - ss, shift
     - scan_clk
     - 8.445
     - 5.144
   * - tt, func
     - core_clk
     - 4.357
     - 1.839
   * - ff, func
     - core_clk
     - 3.009
     - 1.261
   * - ff, shift
     - scan_clk
     - 3.310
     - 2.063

The limits are 3.5 ns of insertion and 0.6 ns of skew at every corner, so the trial tree misses both at the slow corner by about 2.2 times and 5 times. The latest sink is an SRAM read clock (``u_buffer/gen_bank[2].u_ram_lo/u_macro/clk1``) and the earliest a buffer write gate. Among registers and macros alone the skew is 1.94 ns; the clock gates' own clock pins widen it to 3.2 ns. In shift mode ``scan_clk`` enters on the south edge and reaches both muxes through a tree of its own, which adds about 1 ns.

Diagnosis and what follows
--------------------------

The design's budget (0.3 ns mux, 1.0 ns trunk, 1.1 ns distribution, 0.4 ns gate, 0.35 ns leaf) assumes the placed trunk of design-review finding R7 feeding a shallow tree from the centre of the core. The builder instead builds one deep H-tree of eight or nine levels over the whole core from wherever it moved the mux, with the gates as a separate, earlier tree. Timing still closes after repair, because repair works with the skew, but the insertion and skew limits are not met. The next step is the trunk of the plan: place the mux at the pin, run clkbuf_16 stages along the middle channel to the centre, and build the tree from tap nets with ``clock_tree_synthesis -clk_nets``, with the gated branches listed so that they are balanced. The ``scan_clk`` pin should move beside ``core_clk`` on the west edge, which needs a new floorplan.
