.. ===========================================================================
.. r03_placement.rst : placement at 7 taps
.. ===========================================================================

=====================================
R3 Placement at 7 taps
=====================================

The slice at FFE_TAPS = 7, synthesized with LVT and RVT only, was placed on
the floorplan derived from its netlist. It meets the placement targets of
the trial netlist.

The floorplan hook derived the outline from the synthesized area::

    [INFO FLW-0902] outline: cell area 7783.0 um2, core 142.020 x 101.520 um (54.0%), die 0.000 0.000 144.180 103.680

Global placement ended with::

    [INFO GPL-0042] Number of overflowed tiles: 29 (0.06%)
    [INFO GPL-0101]    Iter: 375, overflow: 0.195, keep resizer changes at: 1, HPWL: 166709558

and detailed placement with::

    worst slack max 147.76
    tns max 0.00
    Design area 7670 um^2 53% utilization.

The worst endpoint in the flow's timing is reached from ``test_mode``, which
the flow leaves free so that shift paths get hold repair. The hold figure of
-10.2 ps lies at a memory input, before any hold repair.

The project's own scripts gave these figures on the placed database::

    check_floorplan: utilization: cells 7123.3 um2 over 13677.8 um2 free, 52.1%; with memories 53.2% of the core
    check_floorplan: scan: chain 0, 469 flops on clk
    check_floorplan: scan: chain 7, 104 flops on hclk
    check_floorplan: pass
    report_loop: cells 56318, LVT 21071, RVT 35247, SLVT 0 (0.0%, limit 28%)
    report_loop: loop u_acs/metric[1][20]$_DFFE_PP_/QN to u_acs/metric[1][19]$_DFFE_PP_/D, slack 360.0 ps, 18 cells, LVT 14, RVT 4, SLVT 0

The early sign-off run on the globally placed database passed lock,
placement (taps), exceptions, constrained and sdc in both modes.

Before and after the changes of R1 and R2:

=====================  ===========  ===========
Figure                 R1           R3
=====================  ===========  ===========
FFE_TAPS               11           7
Synthesized cells      66,341       59,662
SLVT share             42%          0%
Core (um)              149.4x106.9  142.0x101.5
WNS at placement (ps)  +164.6       +147.8
State metric loop      +498.7       +360.0
=====================  ===========  ===========

The state metric loop lost slack because its cells are now LVT and RVT. It
keeps 360 ps at placement, so SLVT is not needed there yet.

Not run: clock tree, routing, sign-off timing with extracted parasitics.
