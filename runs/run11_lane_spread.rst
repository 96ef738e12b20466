Run 11: spreading the link lanes evenly
=======================================

Run 11 takes run 10's netlist and floorplan (same RTL, synthesised again at the same content) and changes only how the link lanes are packed into the west band, judged on a three-iteration global route of the global placement (``flow/grt_probe.tcl``, the probe of ``make route-probe`` with three iterations, as for run 9). ``NUM_CORES=8``.

Two settings were tried:

- Commit 18bd7f6: each lane spread over its box by recursive bisection, and the other units' cells that the placer had left in the band moved, in eight rounds, to the centre of the pins that they connect to, kept off the SRAMs (1,971 of 6,967 left the band).
- Commit 5ebf86b: bisection alone, the other cells left where the placer put them.

.. list-table::
   :header-rows: 1

   * - Global placement
     - Overflow, 3 iterations
     - met1 / met2 / met3 / met4
     - Largest gcell overflow, H / V
   * - Run 9, lanes spread by the placer (e895eae)
     - 4,685
     - 1,620 / 2,296 / 381 / 388
     - not recorded
   * - Run 10, lanes mapped by rank (2849a61)
     - 19,995
     - 7,736 / 5,985 / 4,875 / 1,399
     - 39 / 45
   * - Run 11, bisection and moved cells (18bd7f6)
     - 63,320
     - 27,339 / 19,464 / 11,644 / 4,873
     - 62 / 57
   * - Run 11, bisection alone (5ebf86b)
     - 11,275
     - 4,112 / 4,523 / 1,607 / 1,033
     - 13 / 13

The moved cells settled between the lanes and the east region, in the channels of the buffer field, which the floorplan keeps for the capture, write and address registers and the east-west wiring: those 250 um bins overflowed by 500 to 1,600 each. The first setting was stopped in its placement repair. With bisection alone the band's bins overflow by 80 to 660 (run 10: up to 2,755), and the channels of the buffer field by 150 to 840. The total is still 2.4 times run 9's, whose link ports were spread over the buffer field and the east region, which suggests that the band now carries wiring that run 9 spread over a larger area; this was not measured net by net.

The second setting went on to placement repair, which did not end in this session's time and was stopped. No timing was read on either setting.

Next
----

A global route with the flow's 20 iterations on the bisected placement shows whether the band routes. If it does not, the lanes need a larger box (the framers, a quarter of each lane's area, could stand east of the first SRAM column) or a lower placement density inside it, and the lanes' wiring demand per box is the figure to size it from.
