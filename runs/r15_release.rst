.. ===========================================================================
.. r15_release.rst : make signoff of release 1.1
.. ===========================================================================

==================================
R15 make signoff of release 1.1
==================================

Release 1.1 rests on this run. ``make signoff`` ran from a clean checkout of
commit 51cf6a9 on an empty build folder, started at 01:23 and ended at
03:49, which is 146.1 minutes. That commit holds the outline of release
1.1 and the feed points, views and recorded figures of run R14, and no RTL
or constraint differs from release 1.0.

Every step passed. The final database of the ECO stage is byte-identical to
R14's, so every figure equals R14's, and the feed point check found the
committed table unchanged::

    [INFO FLW-0902] outline: cell area 7482.2 um2 in the frozen core of 139.32 x 99.36 um, 54.1% utilization, die 0 0 141.48 101.52
    SBY [held_address_proof] DONE (PASS, rc=0)
    SBY [tap_write_engine_proof] DONE (PASS, rc=0)
    [INFO FLW-0983] eco: nothing violates, 6_final passed through unchanged
    check_floorplan: utilization: cells 7193.8 um2 over 13102.8 um2 free, 54.9%; with memories 55.9% of the core
    check_floorplan: pass
    report_loop: loop u_acs/metric[0][2]$_DFFE_PP_/QN to u_acs/metric[0][1]$_DFFE_PP_/D, slack 370.0 ps, 19 cells, LVT 14, RVT 5, SLVT 0
    report_clocks: clk, 3290 sinks, insertion 224.5 to 286.1 ps (mean 264.9), skew 61.6 ps
    scan_shift: PASS (8 chains, 1004 shift cycles)
    xcheck: PASS (fabric_first release, 248 clk and 74 hclk cycles checked)
    feed_points: VDD fed at 108 points
    feed_points: VSS fed at 216 points
    views-check: PASS, every view read back

The sign-off run and the release run, whose report.json carries
``"release": true``, then gave the same lines::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS eq_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Every target of the README is shown for release 1.0 (run R12) and release
1.1 (this run) in the following table.

==============================  ==========================  ==========================
Figure                          Release 1.0, R12            Release 1.1, R15
==============================  ==========================  ==========================
Die (um)                        144.18 x 103.68             141.48 x 101.52
Die area (um2)                  14,948.6                    14,363.0, 585.5 less (3.9%)
Core (um)                       142.02 x 101.52             139.32 x 99.36
Core area (um2)                 14,417.9                    13,842.8, 575.0 less (4.0%)
Aspect ratio of the core        1.399                       1.402
Utilization at synthesis        51.9%                       54.1%
Free area filled, routed        52.7%                       54.9%
Setup slack, func SS (ps)       +50.8                       +13.3
Setup slack, shift SS (ns)      +6.76                       +6.74
Hold slack, FF (ps)             +15.7                       +13.9
Loop slack (ps)                 +353.7                      +370.0
Loop Vt mix                     14 LVT, 5 RVT, 0 SLVT       14 LVT, 5 RVT, 0 SLVT
SLVT share                      0%                          0%
Throughput 50G / 10G            2.000 / 1.000               2.000 / 1.000
Bench runs, mutants, control    12, 30/30, 18/20            12, 30/30, 18/20
Line / branch coverage          99.3 / 99.2%                99.3 / 99.2%
Cells                           58,157                      58,074
Synthesized cells               57,661                      57,661
Cell area (um2)                 7,152                       7,144
Port skew, clk (ps)             21.0                        22.8
clk insertion (ps)              227.3 to 292.4              224.5 to 286.1
clk skew (ps)                   65.2                        61.6
hclk insertion (ps)             89.5 to 93.5                92.8 to 98.2
hclk skew (ps)                  4.1                         5.4
IR drop, VDD                    1.86% (11.7 mV)             1.81% (11.4 mV)
Feed points VDD / VSS           108 / 216                   108 / 216
Power (mW)                      19.60                       19.61
Excepted endpoints              2,248 of 13,912             2,248 of 13,912
Wire length (um)                216,321                     215,752
make signoff (minutes)          135.7                       146.1
==============================  ==========================  ==========================

Five figures got worse. Setup slack fell on the path that set it in R12,
from the mode bit through the BM_SHIFT and level table selects into a
branch metric (run record R14 gives the cause). Hold slack fell by 1.8 ps
on the path from ``scan_in[0]`` to the first flop of chain 0, which was
second in R12 at +15.8 ps. That flop sits behind the FFE's tap clock gate.
The input delay counts from the mean clock arrival at the port registers,
which came 1.0 ps earlier, while the gated clock reached the flop 0.6 ps
later. The port skew of clk grew by 1.8 ps for the same reason: the tap
registers behind that gate are the earliest port registers, and their branch
came 4.1 ps earlier while the mean moved by 2.2 ps. The hclk tree's 109 flops of the AHB slave
spread 3 um higher on the denser die (y from 1.1 to 19.2 um, against 1.4 to
16.2 um), so its leaf wires are longer, and its insertion grew by 3.9 ps on
the mean and its skew by 1.3 ps. Power grew by 0.005 mW, or 0.03%, in the
internal power of the cells, which is inside the repeat of an estimate. The
loop, the clk tree and the IR drop improved, the last because the same
power is spread over a smaller grid with the same bumps.

The worst setup path in func at SS is the mode path, from sign-off's
report::

    Startpoint: u_core_regs/mode$_SDFFE_PN0P_
    Endpoint: u_bmu/bm_flat[102]$_SDFF_PP1_
      0.4196 ^ u_core_regs/mode$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)   fanout 15, slew 0.2012
      0.5010 v u_core_regs/_2762_/Y (INVx4_ASAP7_75t_R)                fanout 13
      0.6831 ^ u_bmu/place3483/Y (BUFx5_ASAP7_75t_R)                   fanout 32
      1.0184 ^ u_bmu/_18394_/Y (NAND2x1_ASAP7_75t_R)                   fanout 7, slew 0.1942
      1.4308 v u_bmu/bm_flat[102]$_SDFF_PP1_/D
      1.4441   data required time
      0.0133   slack (MET)

Next would be the register on the selected levels and BM_SHIFT in
core_regs, which would take the mode decode off the branch metric's cycle.
Without an RTL change, an ECO that upsizes the NAND2x1 and splits the mode
flop's load would be tried first.

The worst hold path at FF is a scan input to the first flop of chain 0,
behind one hold buffer::

    Startpoint: scan_in[0] (input port clocked by clk)
    Endpoint: u_ffe/tap_a[5][9]$_DFF_P_
      0.1624 v hold5509/Y (BUFx2_ASAP7_75t_R)
      0.1657   data arrival time
      0.1518   data required time
      0.0139   slack (MET)

Next would be a delay cell at each scan input, or a tester budget with a
minimum input delay, as for the scan input that was worst in R12.

Figures that rest on the memories' typical-only views are estimates.
Nothing in the run was waived or skipped. The checks that no part of the
run makes are listed in the eq_slice integration notes, section 10.
