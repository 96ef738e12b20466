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

With the flow's 20 iterations (``PROBE_ITERATIONS=20``, same global placement) the second setting still overflows by 9,080 (met1 3,170, met2 4,142, met3 1,027, met4 741). Of that, 6,402 lies on gcells without capacity, over the buffer SRAMs between x = 500 and 2,000 um, where the SRAM obstructions leave only the pin-access windows, and about 2,000 in the band. The iterations took the total down by a fifth only, so this placement does not route as it stands.

The second setting went on to placement repair, which was stopped at 101,000 of its 109,000 nets after 65 minutes, for the session's time. No timing was read on either setting.

Next
----

Run 9's probe was not split by capacity, so whether the overflow over the SRAMs came with the packed lanes is not known. A likely cause is that the nets from the lanes to the west SRAM column's pins now reach them from the band rather than from the channels. On the 20-iteration report, the nets most often named in overflowing gcells without capacity are the buffer's staged write data to the banks (``write_data_next``, 601 gcells) and write addresses (150), and the interface nets that cross the field (command counts 288, framer data 214, release slots 178, records into the context engine 173). Which SRAM edges they cross is the next thing to read. In the band, the lanes need more room, for example a box reaching closer to the SRAM halo where no channel mouth is, or fewer other cells inside it, and the lanes' wiring demand per box is the figure to size it from.
