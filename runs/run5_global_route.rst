Run 5: global route stopped
===========================

Run 4's database (commit 01933d0, 225,105 instances with 4,457 hold buffers, 4,331 clock nets) was taken into ``make route NUM_CORES=8``. Signals may use met1 to met4 and clocks met3 and met4, with the adjustments of ``flow/route.tcl`` (0.45, 0.35, 0.1 and 0.1).

::

   Took 638 seconds: pin_access
   Layer     Direction    Resources     Resources    Reduction (%)
   met1       Horizontal    1697333        871634          48.65%
   met2       Vertical      1646851        998960          39.34%
   met3       Horizontal    1162831       1031367          11.31%
   met4       Vertical       818669        702185          14.23%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 30/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_ctx\/g_tunnel\[43\].config_clock
   ...  (229 clock nets lost their non-default rule)
   [INFO GRT-0102] Start extra iteration 1/30

The router's first pass left overflow. It ran 30 extra iterations, took the non-default rule off 229 clock nets, ran 30 more, and began a third round about 2 h 20 min after the start, still printing no overflow figure. The run was stopped there as not converging, so no congestion map, routed database or GDS exists from this pass.

Diagnosis
---------

The placement is at 53% after the tree and hold repair, but it is far from even: the context engine (about a third of the cells) sits as one dense cluster in the south-east, and the link ports and write registers crowd the middle channel of the buffer field (``3_place.png``). The adjustments take away half of met1 and 39% of met2 everywhere, and only four layers carry signals. The first fixes are the ones already in the flow for the next pass: the stock ABC script (commit 1b7d8ae) gives about 25,000 fewer cells, and fences or a lower placement density in the context engine's region would spread it. The global route should then be judged on the congestion map that ``global_route -congestion_report_file`` writes before any detailed routing starts.

Not run
-------

Detailed routing, antenna repair, fill, GDS, extraction and the whole sign-off run (``make signoff``) were not reached in this pass. The scan shift simulation, the clock and hold-buffer checks and the power and IR analysis of the final layout therefore have no figures.
