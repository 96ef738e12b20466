Run 10: link lanes packed into the west band
===========================================

Run 9's global placement spread each link port over most of the die's width: the 10th to 90th percentile of a port's cells ran from x = 100 to 2,300 um, and the reverse framers stood along the north edge of the east region, while the floorplan keeps each link lane (port and framer) in the west band behind its pins. The placer's wire-length pull toward the buffer SRAMs and the east region, at a target density of 0.32, moved them there. The link port's one-cycle entry decision crossed that spread, which gave run 9's worst setup path (-7.167 ns at ss before repair).

Run 10 (commit 2849a61, ``NUM_CORES=8``, the RTL of main at that commit, with the S1/C3 fix) adds ``flow/lanes.tcl`` to the global-placement hook. After global placement it maps each lane's cells into a box of 428 x 615 um beside its pins, by rank along each axis, at 0.42 of the box. Two other ways were tried first and left out: the placer's own regions, for which ``global_placement`` counted 1.16 mm2 of fixed area in a 0.28 mm2 lane and set a negative target density (GPL-0302), and placing the rest of the design again around the packed lanes held in place, whose overflow stayed at 0.42 from iteration 400 while the wire length grew sixteenfold. The run went through placement and the tree stage with its repair. It was judged there and not routed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Run 9 (commit e895eae)
     - Run 10 (commit 2849a61)
   * - Synthesised instances, macros included
     - 106,716
     - 107,239
   * - Link port cells, x from 10th to 90th percentile
     - 100 to 2,300 um
     - 43 to 400 um (framers 44 to 423 um)
   * - Buffers inserted by repair at placement
     - 20,542 in 1 h 53 min
     - 20,128 in 1 h 46 min (18,332 cells resized)
   * - Setup at ss, ``func``, placement parasitics, before timing repair
     - WNS -7.167 ns, TNS -13,883.6 ns
     - WNS -6.812 ns, TNS -7,743.3 ns
   * - Failing endpoints in the link ports (of the first 5,000), worst
     - 3,324, -7.17 ns
     - 2,725, -4.79 ns
   * - Failing endpoints in the slot manager, worst
     - 1,387, -3.99 ns
     - 1,843, -4.05 ns
   * - Global-route probe of the global placement, 3 iterations
     - 4,685
     - 19,995 (met1 7,736, met2 5,985, met3 4,875, met4 1,399)
   * - Global route of the detailed placement, 5 iterations
     - not run
     - 82,971 overflow (met1 22,821, met2 34,832, met3 15,788, met4 9,530)
   * - Setup after the tree stage's repair, flow's view
     - not reached
     - WNS -1.558 ns, 3,097 endpoints
   * - Setup after the tree stage, ``func``, ss, placement parasitics
     - not reached
     - WNS -2.996 ns, TNS -3,305.4 ns
   * - Hold after the tree stage's repair, flow's view
     - not reached
     - met with 0.05 ns margin, 613 hold buffers

Timing on placement parasitics was read by ``openroad`` with the ss Liberty, the SRAM views, the flow's wire estimate and the constraints in ``func`` mode, as for run 9; after the tree the clocks are propagated and the port budgets count from the mean clock arrival.

What the packing did
--------------------

The link port's own paths improved (worst -4.79 ns against -7.17 ns, total negative slack nearly halved), but the rank map made the lanes uneven. Each axis was spread evenly, not the cells: before legalization, 20 um bins in the band held up to seven times their area (90th percentile 1.23). Legalized, the lanes stand in solid blocks beside the SRAMs with gaps between them (``runs/run10_3_place.png``). The five-iteration global route of the detailed placement overflowed by 82,971, most of it in the band's two 250 um columns (up to 5,855 a bin), so the run was not routed.

Cells of other units that the placer had put in the band between the lanes' old places stayed there, stranded. The worst path before repair runs from the slot manager's ``pr_valid`` at x = 3,262 um to control-bus logic at x = 93 to 146 um and back to ``u_cbus.want`` at x = 3,300 um through 26 ``buf_6`` repeaters (-6.812 ns). 6,957 such cells were in the band.

After the tree stage the worst ``func`` path is the link port's CRC update (``gen_link[1].u_link_rx/crc_state``), eleven ``xnor2`` stages with an ``xnor2_1`` at a slew of 2.0 ns, and the capture clock 0.52 ns earlier than the launch (``runs/excerpts/run10_cts_ss_setup.txt``). The flow's repair saw -1.558 ns before the stage's last legalization. Cells moved by that legalization out of the solid blocks are the likely cause of the difference, which was not traced further.

Clock tree
----------

``scripts/clock_report.sh`` on the tree stage's database (``runs/excerpts/run10_clock_report.txt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` insertion / skew (ns)
     - ``scan_clk`` in ``shift`` (ns)
     - ``reg_clk`` (ns)
   * - ss
     - 5.769 / 1.637
     - 5.826 / 1.683
     - 2.634 / 0.661
   * - tt
     - 3.301 / 0.901
     - 3.377 / 0.970
     - 1.487 / 0.351
   * - ff
     - 2.261 / 0.598
     - 2.326 / 0.659
     - 1.011 / 0.225

Skew grew against run 9's tree on placement parasitics before repair (1.304 ns at ss). The tree stage's log shows taps up to 1,220 um from the centre of their sinks, so the fixed tap points do not follow where the sinks now are.

Fixes for the next run
----------------------

Commit 18bd7f6 spreads each lane over its box by recursive bisection, which keeps each cell's neighbours and makes the density even (on run 9's netlist the band's 20 um bins reach at most 1.19, 90th percentile 0.70, against 7.0 and 1.23 for the rank map). It also moved the stranded cells to the centre of the pins they connect to, which run 11 showed to be harmful and commit 5ebf86b took out again (``runs/run11_lane_spread.rst``).

Not done
--------

Global route with the flow's 20 iterations, detailed route and sign-off were not run on this placement, since the probe already showed the band unroutable. The placement repair's time is still that of run 9. Profiling it showed that each net repaired near the registers recomputes the delays of its whole fan-out cone (``findDelays`` from ``repairNet``), so the last 10,000 of 109,000 nets take most of the time with 1, 4 or 8 threads alike; with 8 threads the waiting threads add the kernel time.
