.. ===========================================================================
.. r22_release.rst : make signoff of release 2.0
.. ===========================================================================

==================================
R22 make signoff of release 2.0
==================================

Release 2.0 rests on this run. ``make signoff`` ran from a clean checkout of
commit 5b9a463 on an empty build folder, started at 12:44 and ended at
14:53, which is 129 minutes. That commit holds the RTL, the outline,
the flow and the spare cells of release 2.0, the feed points, views and
recorded figures of run R19, and the proofs that start in the state of one
reset edge (record R20). It ran beside the end of run R21 until 14:05.

Every step passed. The flow reached its final stage with a database
byte-identical to those of R19, R20 and R21, so every figure equals R19's,
and the feed point check found the committed table unchanged. Both proofs
closed beside the flow, which at first ran beside the end of R21::

    b1e27c86671e58f74e4fcd3ed2f1258a  rel22/.../base/6_final.odb
    SBY 13:07:19 [tap_write_engine_observable] DONE (FAIL, rc=0)
    SBY 13:07:19 [held_address_observable] DONE (FAIL, rc=0)
    SBY 13:36:37 [held_address_proof] summary: Elapsed clock time [H:MM:SS (secs)]: 0:52:56 (3176)
    SBY 13:51:17 [tap_write_engine_proof] summary: Elapsed clock time [H:MM:SS (secs)]: 1:07:37 (4057)
    [INFO FLW-0983] eco: nothing violates, 6_final passed through unchanged
    check_floorplan: outline: 53.5% of the frozen core at synthesis, spares add 72.2 um2 (0.51 points), 54.1% with them, target 54%
    check_floorplan: pass
    report_loop: loop u_acs/metric[0][20]$_DFFE_PP_/QN to u_acs/metric[0][3]$_DFFE_PP_/D, slack 156.6 ps, 19 cells, LVT 14, RVT 5, SLVT 0
    report_clocks: clk, 3491 sinks, insertion 224.3 to 289.1 ps (mean 266.3), skew 64.8 ps
    report_clocks: hclk, 116 sinks, insertion 101.6 to 109.1 ps (mean 105.1), skew 7.5 ps
    scan_shift: PASS (8 chains, 1060 shift cycles)
    xcheck: PASS (fabric_first release, 248 clk and 74 hclk cycles checked)
    feed_points: VDD fed at 108 points
    views-check: PASS, every view read back

The sign-off run and the release run, whose report.json carries
``"release": true``, both ended with::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS eq_slice: 30 passed; not applicable: frozen, antenna, levels, faults

A third sign-off run on the same build with ``--record`` wrote
``runs/signoff.csv`` again, and the file came out byte-identical to the
committed table of run R19::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eq_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every target of the README is shown for release 1.1 (run R15) and release
2.0 (this run) in the following table.

==============================  ==========================  ==========================
Figure                          Release 1.1, R15            Release 2.0, R22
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
make signoff (minutes)          146.1                       129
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
