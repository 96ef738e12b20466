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

Timing was read as for runs 12 and 13. The layout picture of run 14's detailed placement is ``runs/run14_3_place.png``.

What the runs show
------------------

With the lanes packed, moving the SRAM registers halved the overflow of the legalized placement's global route (54,718 to 23,548), but 18,947 of the 22,122 that the congestion map sums still lie on gcells without capacity over the SRAMs of the field's north half (y = 1,000 to 2,500 um), so the packed lanes still do not route. With the lanes free the change is small (161 to 150), since the long nets there were few. Setup before the tree is unchanged in both: the SRAM registers are not on the worst paths.
