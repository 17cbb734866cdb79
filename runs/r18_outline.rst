.. ===========================================================================
.. r18_outline.rst : the release 2.0 outline with spare cells, routed
.. ===========================================================================

==============================================
R18 the release 2.0 outline with spare cells
==============================================

Run R18 is the working build of commit f7a6d00: the release 2.0 RTL in the
outline derived from it (a core of 142.02 x 99.90 um), with 62 groups of
spare cells, the spare flops in the scan chains on clk and hclk, the repair
after the tree at a 30 ps margin and the repair after global route with
SLVT at 10 ps. The flow ran at 8 threads. Its spares and outline::

    [INFO FLW-1004] spare_cells: 62 groups of 9 cells (558 spares for 55245 logic cells), 92.2 um2 with ties
    check_floorplan: outline: 53.5% of the frozen core at synthesis, spares add 92.2 um2 (0.65 points), 54.2% with them, target 54%

The floorplan check was first run on the same netlist and spares in the
outline of release 1.1, with the outline settings of that release, where it
failed as it must::

    check_floorplan: FAIL: outline: 55.5% of the core at synthesis with the spares, the target is 54%, from 53% to 55% allowed

and on two damaged copies of this run's placed database, with a spare flop
moved to the other clock, a spare gate left without dont_touch, a plain
spare flop and one left off the chains::

    check_floorplan: FAIL: spares: gate spare_c04_r03_inv is not dont_touch
    check_floorplan: FAIL: spares: flop spare_c03_r02_dffh is not clocked from hclk
    check_floorplan: FAIL: spares: flop spare_c98_r98_dffc is not a scan flop (DFFHQNx1_ASAP7_75t_L)
    check_floorplan: FAIL: spares: flop spare_c99_r99_dffc is on no scan chain

The run's figures are shown in the following table, from the flow's own
timing and ``scripts/report_classes.tcl`` and ``scripts/report_loop.tcl``.

=====================================  ===============
Figure                                 R18
=====================================  ===============
Placement WNS (ideal clocks)           +49.4 ps
After the tree and its repair          +31.3 ps
Global route WNS                       +11.2 ps
Global route overflow                  0
M2 / M3 usage                          45.9 / 33.0%
Loop at global route                   +131.7 ps, 19 cells, LVT 14, RVT 5
Detailed route                         0 violations after 30 min
Final setup, the flow's own            +2.9 ps
Final hold at FF, the ECO stage's      +5.8 ps
SLVT cells                             21
=====================================  ===============

At global route the worst path of each class was::

    configuration decode       42   worst    12.2 ps  u_core_regs/bm_shift[1]$_SDFF_PN1_/QN -> u_bmu/bm_flat[45]$_SDFF_PP1_/D
    loop                       59   worst    18.4 ps  u_bmu/bm_first$_DFF_P_/QN -> u_acs/metric[1][27]$_DFFE_PP_/D
    multiplier                 37   worst    11.2 ps  u_fe_interp/sample[2][6]$_SDFFCE_PP0P_/QN -> u_fe_interp/even_term[1][16]$_DFF_P_/D

The ECO stage found no slack below zero and passed the database through.
The own checks passed: the floorplan check, the loop (+147.7 ps with the
final parasitics, 19 cells, 14 LVT and 5 RVT), scan shift through the eight
chains (498, 498, 498, 498, 498, 498, 497 and 171 flops), the four-state
start, the views and their read-back with the early models within 0.7 ps
of flat timing. The feed points of the final layout are those of release
1.0, since the width and the M9 offset are.

Sign-off's slack check passed at +2.9 ps of setup and +5.4 ps of hold, but
its clock check failed::

    fail slew/func/TT: 75.534 ps (at most 60), spare_c04_r06_dffh/CLK; 6 of 3658 pins over

The hclk tree reached 171 sinks, 62 of them spare flops spread over the
core, with 16 leaves of one BUFx12 each. Leaf nets spanned up to 70 x 15 um
and 28 x 83 um, and its insertion rose from 95.0 ps in release 1.1 to 192.0
ps (183.1 to 211.6 ps, skew 28.5 ps). The hclk spare flops are therefore
kept to the groups over the fabric logic, which an ECO on the AHB side needs,
and the ECO stage now also runs when setup slack is below 5 ps, so that a
routed slack as thin as this one gets a round with SLVT. R18 went no
further, and its database is not released.
