.. ===========================================================================
.. r07_grid_clock_scan.rst : dense grid, memory clocks, scan buffers
.. ===========================================================================

=========================================================
R7 Dense grid, memory clocks on the register tree
=========================================================

The synthesized netlist of R3 was taken again from floorplan to GDS with
three changes that answer the misses of R6 and the clock settings that R4
had left at the flow's defaults.

Grid. In R6 the survivor memories drew their current along M6 from the last
M7 strap at x = 132.8 um, about 5 um west of them, and the mesh had no VDD
strap east of x = 137.1 um. The sign-off solver's current file showed it::

    M6,132.7680,72.1770,M6,138.2820,72.1770,2.318e-03
    M6,132.7680,82.9770,M6,138.2820,82.9770,2.293e-03

Signals used 2.7% of M5, 0.4% of M6 and 0.04% of M7 at global route (R4),
so the straps there were made denser at no routing cost: M6 at 2.7 um, M7 at
5.4 um, and M8 and M9 at 10.8 um, with offsets that put a VDD strap of M7
and of M9 over the survivor memories. The 64x21 memories got M5 straps at
1.08 um. Before the run the new grid was built on the routed database of R5
and solved with R6's instance power, which gave 6.3 mV on VDD with every M9
strap fed, against 33.9 mV in R6.

Scan outputs. The stitch hook now puts a BUFx2 beside each ``scan_out`` pin.
The floorplan check and the early sign-off run passed on the new placement.

Clock tree. The clock wire estimate is M5's, the tree uses BUFx12 only, and
the memories' clock pins join the leaf net of their nearest register after
the tree, instead of a macro tree of their own::

    [INFO CTS-0011]  Clock net "clk" for macros has 2 sinks.
    [INFO FLW-0972] post_cts: u_traceback/u_surv_mem0/u_macro on clknet_leaf_129_clk_regs, 4.6 um from its nearest register
    [INFO RSZ-0032] Inserted 2877 hold buffers.

The two remaining macro sinks are the clock gates. Hold repair after the tree
added 2,877 buffers, against 3,172 in R4. The router converged in seven
iterations (16,564, 2,004, 1,351, 25, 6, 6, 0 violations) in 55 minutes.

==========================  ============  ============
Figure                      R3 to R5      R7
==========================  ============  ============
WNS at placement (ps)       +147.8        +131.8
Hold buffers                3,172         2,877
WNS at global route (ps)    +46.0         +54.1
Overflow                    0             0
WNS final (ps)              +89.8         +85.9
Hold final (ps)             +15.3         +13.8
Router violations           0             0
Cells                       60,024        59,883
==========================  ============  ============

The project's scripts on the final database gave::

    report_loop: loop u_acs/metric[1][20]$_DFFE_PP_/QN to u_acs/metric[1][39]$_DFFE_PP_/D, slack 330.1 ps, 18 cells, LVT 13, RVT 5, SLVT 0
    report_clocks: clk, 3288 sinks, insertion 226.8 to 291.6 ps (mean 269.7), skew 64.8 ps
    report_clocks: hclk, 104 sinks, insertion 105.5 to 113.7 ps (mean 109.2), skew 8.1 ps

The floorplan check failed on its first run on a routed database, because
it counted filler cells as logic (99.0% utilization) and took the hold
buffers after synchronizer first stages for other loads. Both were faults of
the check, which was fixed and then passed (54.5% of the free area). The
scan shift simulation through all eight chains and the four-state run
passed on the final netlist. Sign-off on this database is run R8.
