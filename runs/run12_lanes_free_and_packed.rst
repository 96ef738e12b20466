Runs 12 and 13: link lanes free and packed, judged after legalization and the tree
=================================================================================

Runs 9 to 11 judged placements by a global route of the global placement, whose cells still overlap. Runs 12 and 13 take the same RTL and floorplan as run 11 (synthesis and floorplan at the same content) through placement repair, detailed placement and the tree stage, and judge them by a 20-iteration global route of the legalized placement (``flow/grt_probe.tcl`` with ``PROBE_ITERATIONS=20``) and by setup at ss in ``func`` mode.

- Run 12 (commit adb5ffc for placement, 24d6747 for global routing): link lanes left where the placer puts them (``TAS_PACK_LANES = 0``), as in run 9.
- Run 13 (commit ded6af0, branch of adb5ffc with ``TAS_PACK_LANES = 1``): each lane packed into its box in the west band by recursive bisection, as in run 11.

Both repair placement at the slow corner only (``make place`` runs ``do-3_4_place_resized`` with ``CORNERS=slow``): the Liberty slew limits are equal at both corners, the slow corner's capacitance limits are the tighter ones (0.199 pF against 0.417 pF for ``buf_2``) and its slews the larger, and with both corners loaded each repaired net's delay update is done twice. ``NUM_CORES=4`` for placement, 8 for the tree stage and global routing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Run 12, lanes free
     - Run 13, lanes packed
   * - Placement repair
     - 46 min 15 s, 20,998 buffers in 18,280 nets, 20,113 cells resized
     - 54 min 23 s
   * - Instances after detailed placement
     - 219,982
     - 220,471
   * - Global route of the global placement, 20 iterations
     - 5,577 (5,450 on gcells without capacity)
     - not run (run 11, same setting: 9,080)
   * - Global route of the detailed placement, 20 iterations
     - 161 (met1 3, met2 110, met3 22, met4 26)
     - 54,718 (met1 20,237, met2 27,830, met3 3,432, met4 3,219)
   * - Setup at ss before the tree, ``func``, placement parasitics
     - WNS -13.844 ns, TNS -20,636.4 ns
     - WNS -6.165 ns, TNS -5,871.0 ns
   * - Tree stage
     - 40 min 27 s; setup repair stopped at -10.645 ns in the flow's view (RSZ-0062); hold met with 1,339 buffers
     - 40 min 59 s; setup repair stopped at -1.037 ns in the flow's view; hold met with 1,291 buffers
   * - Setup at ss after the tree, ``func``, propagated clocks, placement parasitics
     - WNS -10.644 ns, TNS -21,056.7 ns
     - WNS -1.167 ns, TNS -1,294.9 ns
   * - Global route of the tree stage, the flow's 20 iterations
     - 1,566 (met1 418, met2 461, met3 552, met4 135); 567 with 50 iterations (probe)
     - not run
   * - ``core_clk`` insertion / skew at ss, tt, ff (ns)
     - 5.613 / 1.314, 3.251 / 0.755, 2.239 / 0.514
     - 5.692 / 1.465, 3.295 / 0.840, 2.271 / 0.571
   * - ``scan_clk`` in ``shift`` at ss, tt, ff (ns)
     - 5.866 / 1.555, 3.400 / 0.898, 2.343 / 0.615
     - 5.839 / 1.600, 3.384 / 0.923, 2.331 / 0.627
   * - ``reg_clk`` at ss (ns)
     - 2.647 / 0.669
     - 2.638 / 0.657

Timing was read by ``openroad`` with the ss Liberty, the SRAM views, the flow's wire estimate and ``constraints/tas.sdc`` in ``func`` mode; after the tree the clocks are propagated and the port budgets count from the mean clock arrival. The clock figures are from ``scripts/clock_report.sh`` on each tree-stage database with placement parasitics (run 13: ``runs/excerpts/run13_clock_report.txt``).

What the runs show
------------------

The global route of a global placement overstates the overflow: run 12's fell from 5,577 to 161 once its cells were repaired and legalized. Run 11's judgement of the packed lanes was made on that overstated figure, but the legalized placement of run 13 confirms it: 54,718, nearly all on gcells over the SRAMs of the buffer field's north half (y = 1,250 to 2,500 um). Only 914 distinct nets carry that overflow; the most frequent are two-pin nets from the placement repair's long-wire buffers (``buf_16``) into the buffer unit's capture, staged-write and adapter-data registers, the context engine's record input registers and the control-bus queue, each crossing about a hundred gcells over the macros. A likely cause, not measured channel by channel: with the lanes in the band, their write data and records all enter the field's channels from the west and fill them, and the router pushes the longer nets across the macros.

With the lanes free, the placer spreads each link port over the die again, and its paths become wires: run 12's worst path before the tree runs from ``gen_link[1].u_link_rx/container_bad[1]`` through five logic stages and about 75 ``buf_6`` repeaters in three long wires to ``match_key[0]`` (26.1 ns arrival). Repair at the tree could not mend it (-10.645 ns).

With the lanes packed, run 13's timing is the best so far on this RTL: -1.167 ns after the tree (run 10: -2.996 ns). Its worst path runs from the video adapter's ``rd_bank`` through the buffer unit's read grant to ``u_cbus.want`` with a chain of 13 repeaters (``runs/excerpts/run13_cts_ss_setup.txt``). Before the tree, the worst was logic depth, not wire: from the slot manager's command-queue count (``u_slot/gen_link[3].u_cmd_in.count``) through about 30 cells into the egress scheduler's ``last_tunnel`` register (18.4 ns of arrival, -6.165 ns), which the tree stage's repair took down to about -1 ns; that path is one for the RTL.

Global routing of run 12's tree stage ended with 1,566 overflow after the flow's 20 iterations; the hook then left timing and antenna repair out (``flow/route_post.tcl``), and ``make route`` refuses the route. A probe of the same database with 50 iterations left 567, most of it horizontal (met3 288) in the channel between rows 0 and 1 of the field, which carries both rows' read data. Run 12 was not routed in detail: its overflow was not zero and its setup was 10.6 ns short. Run 13 was not routed either.

Cause found for part of the field's overflow
--------------------------------------------

The floorplan places each SRAM's write, address and capture registers in the channel that its pins face, but nothing in the flow held them there. In both runs the placer left some on the far side of their macro: bank 3's staged write data bit 28 stood at y = 1,972 um, in the read channel below its SRAM, while the mirrored macro has its write pins on its top edge at y = 2,409 um; the global route's hot spots at the top channel's west end and over bank 3's west SRAM carry those nets. Commit 8be08f8 adds ``flow/sram_regs.tcl``, which moves each register that drives only SRAM pins, or that a single SRAM output drives, beside the nearest of its pins after global placement (642 registers on this netlist). Runs 14 (lanes free) and 15 (lanes packed) measure it.
