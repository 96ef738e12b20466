Run 3: registered answers and delay mapping
===========================================

Run 2 missed setup by 17.36 ns at detailed placement. Its worst path asked the context engine for ``fin_gap`` and used the answer in the same cycle, crossing the die twice. Commit 56ec39b removes that round trip and two shorter ones, and commit f6ee5c3 changes the synthesis settings. This run takes that RTL through ``make place NUM_CORES=8`` on the same floorplan, with ideal clocks, estimated parasitics and the ``flow`` constraints at the slow corner (ss, 1.60 V, 100 C).

Changes
-------

- The link port checks the sequence of a container that continues an open packet against the entry's own expected number, so the sequence check goes to the context engine as a registered update that needs no answer.
- The context engine registers each link port's events and answers ``rec_abort`` from a register two cycles after ``rec_valid``. It reads record, status and lookup fields through registered one-hot selects and steps each tunnel's downstream sent count in place.
- The scheduler loads its choice into a pop register. The queue state to choice to slot-link read address loop (-4.56 ns in run 2) is cut, and the latency rises from 11 to 12 cycles, the bound.
- Synthesis uses ABC's delay mapping (``ABC_AREA = 1``), no adder map and ``-noabc``. In run 2 the record path spent 9 ns in a ripple chain of ``fa_4`` cells, about 1 ns a bit. Without wires, the new netlist has no failing register-to-register path.

Results
-------

::

   synthesis: 120387 cells, chip area 3595789 um2 (macros included)
   tas: 19875 flops swapped for scan flops
   tas: utilization with taps 46.5% (cells 1151867 um2, macros 2657733 um2, core 3510 x 2336 um)
   [INFO RSZ-0038] Inserted 22002 buffers in 19965 nets.
   Took 2715 seconds: repair_design -verbose -match_cell_footprint
   resizer report_wns: wns max -0.23
   detailed place report_tns: tns max -1.37
   detailed place report_wns: wns max -0.56
   core_clk period_min = 13.89 fmax = 72.01
   max slew violation count 3665
   max cap violation count 3
   setup violation count 5
   Design area 4200574 um^2 51% utilization.
   approved_cells: PASS .../3_place.odb, 215003 instances (10 SRAM macros) all approved

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2 (22543e5)
     - Run 3 (f6ee5c3)
   * - Cells after synthesis
     - 91,997
     - 120,387
   * - WNS at detailed placement
     - -17.36 ns
     - -0.56 ns
   * - TNS at detailed placement
     - -26,435 ns
     - -1.37 ns
   * - Failing setup endpoints
     - thousands
     - 5
   * - Slew misses
     - 2,629
     - 3,665
   * - Utilization
     - 51%
     - 51%

The worst path now runs from the context engine's one-hot record select through the record word to ``rs_record``, whose register is pulled towards the four framers in the west band, so the last 1.9 ns are repeaters. It is inside the 0.67 ns (5% of the period) that placement may leave to timing repair after the clock tree.

Not run
-------

The slew misses are left to repair after the clock tree and global route. Hold, overflow and DRC have no figure yet.
