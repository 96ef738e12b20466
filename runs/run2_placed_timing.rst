Run 2: repair and detailed placement
====================================

Run 1's global placement (commit 22543e5) was taken on through ``make place NUM_CORES=6``: ``repair_design`` at the slow and fast corners, then detailed placement. Clocks are ideal and parasitics are estimated from placement, with the 0.4 ns setup uncertainty and 5% derates of the ``func`` constraints.

::

   Instance count before 164554, after 186623
   Design area 4199269 um^2 51% utilization.
   approved_cells: PASS .../3_place.odb, 186623 instances (10 SRAM macros) all approved
   tns max -26435.21
   wns max -17.36
   core_clk period_min = 30.69 fmax = 32.59
   max slew violation count 2629
   max cap violation count 3

Repair added 22,069 buffers and took about 50 minutes. Utilization rose from 46.4% to 51%.

Cause
-----

The worst path runs from a link port's header register in the west band to the context engine in the south-east, through the engine's per-tunnel sequence compare and its 64-way OR to ``fin_gap[3]``, back across the die into the link port's outcome logic and on to an open-entry register (``gen_link[3].u_link_rx/match_key[4]``). It arrives at 29.62 ns against a required time of 12.26 ns. The same-cycle answers ``fin_gap`` and ``rec_abort`` were known to be long before placement, and the picture (``3_place.png``) shows why they cannot close as they stand: the link ports sit in the channels of the buffer field, the context engine is a cluster of about 35,000 cells in the south-east, and the path crosses that distance twice within one cycle. The slew violations are in the context engine's wide tunnel-select multiplexers.

Fix for the next run
--------------------

- Register the sequence-check and record answers: the context engine answers ``fin_gap`` and ``rec_abort`` one cycle after the request, and the link port holds the container's outcome one cycle longer. The uncontended latency rises from 11 to 12 cycles, which is still within the bound.
- Take the sequence check and record updates through one shared, arbitrated port instead of letting every tunnel listen to all four link ports, which removes most of the context engine's per-tunnel multiplexers.
- Fence the four link lanes in the west band behind their pins.

Not run
-------

No clock tree, global route or hold analysis was run on this placement, so hold, overflow and DRC have no figure yet. The trial clock tree of design-review finding R7 waits for a placement whose setup is near closure.
