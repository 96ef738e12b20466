Runs 14 and 15: SRAM registers beside their pins
================================================

Runs 12 and 13 (``runs/run12_lanes_free_and_packed.rst``) showed registers of the buffer SRAMs placed on the far side of their macros. Commit 8be08f8 adds ``flow/sram_regs.tcl`` to the global-placement hook: each register that drives only SRAM pins, or that a single SRAM output drives, is moved beside the nearest of its pins, just outside the macro's halo, before the scan chains are stitched by location. Both runs start from a fresh synthesis of the same RTL (107,239 instances, as before) and repair placement at the slow corner, ``NUM_CORES=4`` for placement and 6 for the tree stage.

- Run 14 (commit 8be08f8): link lanes free, as in run 12.
- Run 15 (commit fe44ca9, a branch of 8be08f8 with ``TAS_PACK_LANES = 1``): lanes packed, as in run 13.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Run 14, lanes free
     - Run 15, lanes packed
   * - Registers moved beside their SRAM pins
     - 643
     - 643
   * - Placement repair
     - 46 min 21 s
     - 52 min 31 s
   * - Instances after detailed placement
     - 218,937
     - 219,201
   * - Global route of the detailed placement, 20 iterations
     - 150 (met1 5, met2 125, met3 9, met4 11); run 12: 161
     - 23,548 (met1 7,794, met2 13,324, met3 1,317, met4 1,113); run 13: 54,718
   * - Setup at ss before the tree, ``func``, placement parasitics
     - WNS -13.851 ns, TNS -20,825.2 ns (run 12: -13.844, -20,636.4)
     - WNS -6.340 ns, TNS -5,753.5 ns (run 13: -6.165, -5,871.0)
   * - Tree stage
     - 42 min 29 s, 226,040 instances; setup repair stopped at -10.750 ns in the flow's view; hold met with 1,641 buffers
     - 41 min 4 s, 225,548 instances; setup repair stopped at -1.457 ns in the flow's view; hold met with 1,426 buffers
   * - Setup at ss after the tree, ``func``, propagated clocks, placement parasitics
     - WNS -10.767 ns, TNS -21,531.9 ns (run 12: -10.644, -21,056.7)
     - WNS -1.502 ns, TNS -2,686.2 ns (run 13: -1.167, -1,294.9)
   * - Global route of the tree stage, the flow's 20 iterations
     - 1,787 (met1 636, met2 413, met3 667, met4 71), 28 min 16 s; run 12: 1,566
     - not run

Timing was read as for runs 12 and 13. The layout picture of run 14's detailed placement is ``runs/run14_3_place.png``.

What the runs show
------------------

With the lanes packed, moving the SRAM registers halved the overflow of the legalized placement's global route (54,718 to 23,548), but 18,947 of the 22,122 that the congestion map sums still lie on gcells without capacity over the SRAMs of the field's north half (y = 1,000 to 2,500 um), so the packed lanes still do not route. With the lanes free the change is small (161 to 150), since the long nets there were few. Setup before the tree is unchanged in both, since the SRAM registers are not on the worst paths; after the tree, run 15 ended 0.3 ns worse than run 13, within what the tree stage's repair varies between placements (not traced further).

Run 14's tree stage overflowed the global route by 1,787 after the flow's 20 iterations (run 12: 1,566), 929 of the 1,690 that the congestion map sums on gcells without capacity. The overflow moved: it now gathers at the west edge of the field's west column (x = 250 to 750 um; 235 and 210 in the 250 um bins at y = 1,000 to 1,500 um, 221 at the top of row 2, 174 at the top channel's west end), where the left-edge pins of port 0 (address, clock, select and write enable) face the band. The write-address registers that now stand beside those pins, together with the band's own traffic, are the likely load there; this was not traced net by net. The hook left timing and antenna repair out, and the run was not routed in detail.
