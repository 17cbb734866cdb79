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
run. The whole sign-off of the final database then ran, from the same checkout,
and gave::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS eq_slice: 30 passed; not applicable: frozen, antenna, levels, faults

The release run, whose report.json carries ``"release": true``, gave the
same lines, with SIGNOFF PASS and 30 checks passed.

Every target of the README is shown for release 1.1 (run R15) and release
2.0 (this run) in the following table.

==============================  ==========================  ==========================
Figure                          Release 1.1, R15            Release 2.0, R19
==============================  ==========================  ==========================
Core clock                      800 MHz                     1.0 GHz
Die (um)                        141.48 x 101.52             144.18 x 102.06
Die area (um2)                  14,363.0                    14,715.0, 352.0 more (2.5%)
Core (um)                       139.32 x 99.36              142.02 x 99.90
Core area (um2)                 13,842.8                    14,187.8
Aspect ratio of the core        1.402                       1.422
Utilization at synthesis        54.1%                       54.1%, spares included
Setup slack, func SS (ps)       +13.3                       +37.7
Setup slack, shift SS (ns)      +6.74                       +6.73
Hold slack, FF (ps)             +13.9                       +12.7
Loop slack (ps)                 +370.0                      +156.6
Loop Vt mix                     14 LVT, 5 RVT, 0 SLVT       14 LVT, 5 RVT, 0 SLVT
SLVT share                      0%                          0.03%, 19 cells
Throughput 50G / 10G            2.000 / 1.000               2.000 / 1.000 at 1.0 ns
Latency, both modes             75 cycles                   75 cycles
Bench runs, mutants, control    12, 30/30, 18/20            12, 30/30, 18/20
Line / branch coverage          99.3 / 99.2%                99.36 / 99.26%
Registers added                                             139, and 69 spare flops
Cells                           58,074                      59,502, 503 spares and 62 ties
Synthesized cells               57,661                      58,315
Cell area (um2)                 7,144                       7,365
Port skew, clk (ps)             22.8                        21.1
clk insertion (ps)              224.5 to 286.1              224.3 to 289.1
clk skew (ps)                   61.6                        64.8
hclk insertion (ps)             92.8 to 98.2                101.6 to 109.1
hclk skew (ps)                  5.4                         7.5
IR drop, VDD                    1.81% (11.4 mV)             2.26% (14.2 mV)
Feed points VDD / VSS           108 / 216                   108 / 216
Power (mW)                      19.61 at 800 MHz            24.37 at 1.0 GHz
Excepted endpoints              2,248 of 13,912             2,387 of 14,606
Wire length (um)                215,752                     222,385
Flow to the final stage (min)   about 100 at 4 threads      54.5 at 12 threads
==============================  ==========================  ==========================

Several figures got worse, each for a reason of the grade. Power rose by
24%, because the clock is 25% faster and the memory powers are scaled with
it, and the static drop rose with that current. The loop lost 213 ps, of
the 250 ps taken off the period. Hold fell by 1.2 ps and is now set by the
coefficient memory's enable. The die grew by 352 um2 for the 115 um2 of
selected-form registers and the 72 um2 of spare cells at 54%. The clk skew
rose by 3.2 ps, and the hclk tree, which now also reaches seven spare flops
over the AHB slave, by 2.1 ps of skew and 10 ps of insertion. The timed and
the excepted endpoints grew with the 139 new registers and the 69 spare
flops.

The worst setup path at SS runs from the registered BM_SHIFT, whose flop
drives an inverter with 30 loads, through the shifter of one branch metric::

    Startpoint: u_core_regs/bm_shift[3]$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_bmu/bm_flat[181]$_SDFF_PP1_ (rising edge-triggered flip-flop clocked by clk)
         2    4.5778    0.0688    0.0859    0.3548 ^ u_core_regs/bm_shift[3]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
        30   37.6060    0.1270    0.0541    0.4089 v u_core_regs/_3219_/Y (INVx4_ASAP7_75t_R)
         9   21.1907    0.1036    0.1353    0.5442 v u_bmu/_16438_/Y (AND3x2_ASAP7_75t_L)
         4    8.5511    0.1470    0.1043    0.6485 ^ u_bmu/_18068_/Y (NAND2x1_ASAP7_75t_R)
                                            1.1514   data arrival time
                                            1.1891   data required time
                                            0.0377   slack (MET)

The next step would be a decoded copy of the shift beside each group of
branch metrics, which takes the decode and the 30-load net off the cycle.

The worst hold path at FF runs from the coefficient memory's enable in the
core registers to the memory, whose typical view gives a 50 ps hold time::

    Startpoint: u_core_regs/coef_ce$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_fe_interp/u_coef_mem/u_macro (rising edge-triggered flip-flop clocked by clk)
         1    6.8395    0.0226    0.0170    0.2226 ^ u_fe_interp/_2939_/Y (OR2x2_ASAP7_75t_L)
                                            0.2249   data arrival time
                              0.0500        0.2121   library hold time
                                            0.0127   slack (MET)

The next step would be a hold margin for the memory pins in the flow's
repair, since the margin of this path rests on a typical view.
