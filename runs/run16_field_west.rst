Runs 16 to 18: buffer field at the west edge, link lanes east of it
====================================================================

Runs 9 to 15 kept the link lanes (port and framer of each link) in a band west of the buffer field, behind their PCS pins. On the synthesized netlist, 1,115 of the lanes' nets run to the context engine, slot manager, downstream ingress and register block in the east region, 308 to the buffer unit and 177 to the PCS pins, so every placement had to carry about 1,100 nets across the field's five channels. Packed behind their pins, the lanes overflowed the field's channels (run 15: 23,548); left to the placer, they spread over the die, and setup was 13.8 ns short before the tree (run 12).

Commit af5d5d8 moves the field to 100 um from the west edge and leaves a band east of it (``flow/setup.tcl``). Only the PCS wires now cross the field, and each runs between two registers: after global placement the hook moves every PCS port's buffer and the register behind it beside the pin (``::tas::place_port_registers`` in ``flow/sram_regs.tcl``), since the PCS ports leave 4.6 ns inside the block. A review of the revision before its first placement found four faults (the design review document, section "Review of the floorplan revision"), and commit 9416419 fixes them. The first attempt of runs 16 and 17 had stopped in the placement hook on the first of them::

    [INFO RSZ-0027] Inserted 258 sky130_fd_sc_hd__buf_1 input buffers.
    [INFO RSZ-0028] Inserted 306 sky130_fd_sc_hd__buf_1 output buffers.
    Error: global_place.tcl, 78 tas: no register found at the pins pcs*

The flow buffers every port before global placement, so the hook now steps through the port buffer and stops with the names of any PCS port that has not exactly one buffer with only registers behind it. Scan chains now run up and down columns at most 150 um wide, so that the chain holding the west strip's registers no longer alternates between them and the lanes.

- Run 16 (commit 9416419 with ``TAS_PACK_LANES = 1``): lanes packed into four boxes in the band, stopping at the two read channels.
- Run 17 (commits 9416419 and e6f38ce, ``TAS_PACK_LANES = 0``): lanes left to the placer.
- Run 18 (branch of run 16): the field and the west strip blocked for global placement only (hard placement blockages lifted in the hook). Stopped during placement repair once run 16's probe showed that packed lanes overflow in the band; its global placement moved the Ethernet adapter out of the field's channels (median x from 808 to 1,786 um).

All three synthesized the same RTL (107,239 instances) and repaired placement at the slow corner with ``NUM_CORES=4``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Run 16, lanes packed
     - Run 17, lanes free
   * - Placement repair
     - 42 min 49 s, 17,420 buffers in 16,646 nets
     - 30 min 55 s, 17,282 buffers in 16,433 nets
   * - Instances after detailed placement
     - 216,583
     - 216,172
   * - Global route of the detailed placement, 20 iterations
     - 13,401 (met1 2,267, met2 6,184, met3 2,908, met4 2,042), 20.42 m of wire, most of it in the band's north half (x = 1,750 to 2,250 um)
     - 0, 17.76 m of wire
   * - Setup at ss before the tree, ``func``, placement parasitics
     - WNS -5.874 ns, TNS -4,715.9 ns
     - WNS -5.795 ns, TNS -5,326.9 ns (run 12, old floorplan: -13.844, -20,636.4)

Run 17's tree stage
-------------------

Run 17 went on with its tree stage (29 min 6 s, ``NUM_CORES=6``). Setup repair stopped in the flow's view at -1.323 ns (RSZ-0062), and hold was met with 703 buffers (222,942 instances). Read with propagated clocks and placement parasitics, setup at ss in ``func`` mode is -1.917 ns, TNS -1,818.1 ns.

.. list-table:: Clocks after run 17's tree stage (``scripts/clock_report.sh``, placement parasitics; ``runs/excerpts/run17_clock_report.txt``)
   :header-rows: 1

   * - Clock, mode
     - ss insertion / skew (ns)
     - tt
     - ff
   * - ``core_clk``, ``func``
     - 5.495 / 1.003
     - 3.187 / 0.584
     - 2.201 / 0.408
   * - ``scan_clk``, ``shift``
     - 5.567 / 1.063
     - 3.232 / 0.623
     - 2.229 / 0.432
   * - ``reg_clk``, ``func``
     - 2.331 / 0.743
     - 1.315 / 0.395
     - 0.893 / 0.255

For the first time ``core_clk`` meets the 3.5 ns and 0.6 ns limits at tt and ff (run 13: 0.840 ns of skew at tt). At ss the insertion stays over the 4.14 ns floor that the specification derives, and ``scan_clk`` misses the skew limit at tt by 23 ps.

The worst paths after the tree all start at the slot manager's command receive queues (``u_slot/gen_link[N].u_cmd_in.count``) and end in the video adapter's descriptor and read registers (-1.917 ns) or the scheduler's ``last_tunnel`` (``runs/excerpts/run17_cts_ss_setup.txt``). Setup repair left a chain of 25 ``buf_1`` cells named ``rebuffer*`` on the worst path (4.5 ns). Removing every chained ``rebuffer`` cell (75) in a separate session made setup worse, -2.040 ns and TNS -2,092.7 ns, so they were kept; the cause is the depth of the command path from those queues into the scheduler and the adapters, an RTL item.

Global routing of the tree stage with the flow's 20 overflow iterations left 53 (met2 1, met3 41, met4 11), with one gcell in the router's report: a vertical edge without capacity at the top edge of bank 2's east SRAM (x = 1,076 um, y = 1,822 um) on a read-data net. The hook therefore left timing and antenna repair out. A route of the same database with 50 iterations allowed was clean after 19, and commit 68ca41d allows 50.

Run 17's global route with 50 iterations allowed
------------------------------------------------

With commit 68ca41d the stage's route was clean after 21 iterations (43.2% of the resources used), so the hook repaired timing and antennas for the first time (the stage took 1 h 15 min, ``NUM_CORES=8``)::

    tas: setup on the global route before repair
    worst slack max -2.477
    tns max -2287.3
    ...
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    tas: setup on the global route after repair
    worst slack max -1.052
    tns max -504.7

.. list-table:: Run 17's global-route stage (commit 68ca41d)
   :header-rows: 1

   * - Quantity
     - Figure
   * - Overflow of the stage's route
     - 0 after 21 iterations
   * - Setup at ss on global-route parasitics, before repair
     - WNS -2.477 ns, TNS -2,287.3 ns (3,540 endpoints)
   * - Timing repair (48 min)
     - 846 cells resized, 189 buffers inserted, 41 removed; hold: 2 buffers
   * - Setup after repair
     - WNS -1.052 ns, TNS -504.7 ns
   * - Overflow after the repair's incremental route (3 iterations)
     - 38 on 19 gcells, in the slot manager's area of the east region
   * - Antenna repair (5 rounds, 30% margin)
     - 5,519 violations before, 8 nets left; 18,247 diodes and 5,531 jumpers

Setup repair on the global route's parasitics gained 1.4 ns where the tree stage's repair on placement parasitics had stopped. The paths that remain run from the slot manager's command queues into the scheduler (``u_sched/last_tunnel``) and the video adapters, as after the tree. The incremental route after the repair overflowed by 38 in the east region, and the stage's log therefore holds GRT-0115, so ``make route`` refuses it. Run 17 was not routed in detail: its setup on the global route is 1.05 ns short, against the 0.1 ns that detailed routing waits for.

The antenna repair's rounds found 5,519, 921, 347, 129 and 57 violating nets before their diodes (with jumpers between), and left 8. Why so many nets break the ratio on this route, whether the 30% margin or the SRAM pins' gate area, was not traced.

Run 19: the start pop and the abort hold
----------------------------------------

Run 17's worst paths ran from the slot manager's command receive queues into the scheduler's pop and round-robin registers and into the video adapters. Commits 87c6feb and 006e007 (merged in f638304) take the queues out of those paths: the scheduler sees only queue registers, a queue that an append has just started is popped from the slot manager's start registers in the next cycle, and a video abort that meets its tail's answer waits one cycle. Latency stays 12 cycles and throughput 16.0 cycles a container; a review of the change found no fault in it (the design review document, section "Review of the start pop"). Run 19 takes the RTL and flow of main at 1438e7a from synthesis (105,830 instances, against 107,239) through the tree stage, with ``NUM_CORES=4`` for placement and 6 for the tree.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Run 17
     - Run 19
   * - Placement repair
     - 30 min 55 s, 17,282 buffers
     - 38 min 12 s, 15,936 buffers in 15,449 nets
   * - Global route of the detailed placement, 20 iterations
     - 0, 17.76 m of wire
     - 0, 16.59 m of wire
   * - Setup at ss before the tree, ``func``, placement parasitics
     - -5.795 ns, TNS -5,326.9 ns
     - -6.469 ns, TNS -10,374.1 ns
   * - Tree stage
     - 29 min 6 s; hold met with 703 buffers
     - 33 min 41 s; hold met with 413 buffers (220,355 instances)
   * - Setup at ss after the tree, ``func``, propagated clocks, placement parasitics
     - -1.917 ns, TNS -1,818.1 ns
     - -1.159 ns, TNS -1,301.3 ns
   * - ``core_clk`` insertion / skew at ss, tt, ff (ns)
     - 5.495 / 1.003, 3.187 / 0.584, 2.201 / 0.408
     - 5.219 / 1.171, 2.966 / 0.578, 2.027 / 0.375
   * - ``scan_clk`` in ``shift`` (ns)
     - 5.567 / 1.063, 3.232 / 0.623, 2.229 / 0.432
     - 5.231 / 1.171, 2.973 / 0.578, 2.031 / 0.375
   * - ``reg_clk`` (ns)
     - 2.331 / 0.743, 1.315 / 0.395, 0.893 / 0.255
     - 1.558 / 0.454, 0.859 / 0.233, 0.581 / 0.152

Before the tree, the slot manager's queue tables were the worst (2,176 of 2,692 failing endpoints in the slot manager, from the pop response's ``pr_tunnel`` to the queue heads' data enables, -6.469 ns, against -3.69 ns on run 17). The tree stage's repair took them down, and after it setup is 0.76 ns better than run 17's: the worst path now runs inside the slot manager from ``pr_tunnel`` to ``bypass_valid`` (-1.159 ns, ``runs/excerpts/run19_cts_ss_setup.txt``), followed by the link ports' entry decisions (-0.90 to -1.06 ns) and the context engine (-1.03 ns). Of the clock limits only ss is now open, for ``core_clk`` and ``scan_clk`` (``runs/excerpts/run19_clock_report.txt``); every clock meets 3.5 ns and 0.6 ns at tt and ff, and ``reg_clk`` at ss too.

Run 19's global-route stage (``NUM_CORES=8``) was clean after 19 of its 50 iterations (40.2% of the resources used), and setup at ss on its parasitics before repair was -1.834 ns, TNS -2,325.5 ns (run 17: -2.477 ns). Its timing repair was stopped after about 45 minutes, at -1.296 ns and TNS -197.1 ns in the flow's view of its worst tenth of endpoints (move 1,325), when the session's time ran out, so the stage has no result after repair and no antenna repair.
