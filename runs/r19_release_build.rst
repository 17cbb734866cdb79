.. ===========================================================================
.. r19_release_build.rst : working build of the release 2.0 inputs
.. ===========================================================================

=============================================
R19 working build of the release 2.0 inputs
=============================================

Run R19 is the working build of commit 3f5f549, from which the inputs of
release 2.0 (commit 31cb329) were taken: the hclk spare flops only over the
fabric logic, the ECO round below 5 ps of setup slack, and the flow at 12
threads. It ran ``make flow-final`` on an empty build folder, then the ECO
stage, the own checks and the views, and sign-off with ``--record``. The
spares::

    [INFO FLW-1004] spare_cells: 62 groups, 503 spares for 55245 logic cells, 7 of them hclk flops, 72.2 um2 with ties
    check_floorplan: outline: 53.5% of the frozen core at synthesis, spares add 72.2 um2 (0.51 points), 54.1% with them, target 54%

The flow took 54.5 minutes, 23.8 of them in detailed routing, which ended
with no violation. Its figures and those of R18 are shown in the following
table. Slack is the flow's own, and the loop and the SLVT count come from
``scripts/report_loop.tcl``.

=====================================  ===============  ===============
Figure                                 R18              R19
=====================================  ===============  ===============
Placement WNS (ideal clocks)           +49.4 ps         +49.7 ps
Global route WNS                       +11.2 ps         +10.7 ps
Global route overflow                  0                0
Final setup, the flow's own            +2.9 ps          +33.5 ps
Final hold at FF, the flow's own       +11.6 ps         +11.8 ps
Loop, final parasitics                 +147.7 ps        +156.6 ps
SLVT cells                             21               19
hclk sinks, insertion, skew            171, 192.0 ps,   116, 105.1 ps,
                                       28.5 ps          7.5 ps
=====================================  ===============  ===============

Global route lost the same margin as in R18, and the worst classes there
were again the front end products (+10.7 ps) and the configuration and
block-start paths (+17.9 and +22.0 ps). Detailed routing came out 23 ps
better than global route, against 8 ps worse in R18. The ECO stage timed
the routed database at +37.7 ps of setup and +12.7 ps of hold at FF and
passed it through.

The own checks passed on the final database::

    check_floorplan: pass
    report_loop: loop u_acs/metric[0][20]$_DFFE_PP_/QN to u_acs/metric[0][3]$_DFFE_PP_/D, slack 156.6 ps, 19 cells, LVT 14, RVT 5, SLVT 0
    report_clocks: clk, 3491 sinks, insertion 224.3 to 289.1 ps (mean 266.3), skew 64.8 ps
    report_clocks: hclk, 116 sinks, insertion 101.6 to 109.1 ps (mean 105.1), skew 7.5 ps
    scan_shift: PASS (8 chains, 1060 shift cycles)
    xcheck: PASS (together release, 248 clk and 74 hclk cycles checked)
    views-check: PASS, every view read back

The feed points that ``make feed-points`` wrote from the final layout equal
those of release 1.0. The views were kept in ``views/``, and sign-off ran
with ``--record`` on the checks that give the recorded figures::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    figures: synth_cells=58315 die_area_um2=14715 core_area_um2=14188 cell_area_um2=7365 wire_length_um=2.2238e+05 power_mw=24.369 period_ns=1 setup_slack_ns=0.037728 hold_slack_ns=0.012726 exceptions=9 excepted_endpoints=2387 max_delays_ns=15
    figures: timed_endpoints=14606

The clock slew that failed R18 is 37.1 ps at most, against 60 ps, and the
static drop is 2.26% (14.2 mV) on VDD at the upper survivor memory. The
first recording read the feed points of release 1.1, which the IR check
rejected (``lies on no wire of VDD``) until ``make feed-points`` had written
the new ones, so the IR and the timed endpoints were recorded in a second
run. The whole sign-off of the R19 database is given in the record of the
release run R20.
