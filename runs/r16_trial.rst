.. ===========================================================================
.. r16_trial.rst : trial of the release 1.1 RTL at 1.0 ns
.. ===========================================================================

=====================================
R16 trial of the 1.1 RTL at 1.0 ns
=====================================

Release 2.0 moves ``clk`` to 1.0 ns. Before any RTL change the release 1.1
RTL was synthesized with the constraints at 1.0 ns and a synthesis target of
1000 ps, then placed, given its clock tree and routed globally in the 1.1
outline, with scan, the clock gates, 5% OCV and 30 ps of setup uncertainty.
Synthesis gave the same cell area as release 1.1::

    [INFO FLW-0902] outline: cell area 7482.2 um2 in the frozen core of 139.32 x 99.36 um, 54.1% utilization, die 0 0 141.48 101.52

``scripts/report_classes.tcl`` counts the setup endpoints at the slow corner
by unit and by path class. At placement, with ideal clocks, 18 endpoints
miss, all in one class::

    report_classes: parasitics: placement estimate, ideal clocks, setup at SS in func mode, endpoints below 0 ps
    report_classes: 18 endpoints below 0.0 ps
      configuration decode       18   worst   -22.9 ps  u_core_regs/mode$_SDFFE_PN0P_/QN -> u_bmu/bm_flat[182]$_SDFF_PP1_/D

Within 100 ps of the limit at placement, and within 50 ps at global route
with the built tree and the flow's repair, the endpoints are these::

    report_classes: 392 endpoints below 100.0 ps                  (placement)
      configuration decode      287   worst   -22.9 ps  u_core_regs/mode$_SDFFE_PN0P_/QN -> u_bmu/bm_flat[182]$_SDFF_PP1_/D
      loop                       80   worst    18.5 ps  u_bmu/bm_first$_DFF_P_/QN -> u_acs/metric[1][12]$_DFFE_PP_/D
      multiplier                 10   worst    78.0 ps  u_fe_interp/sample[5][2]$_SDFFCE_PP0P_/QN -> u_fe_interp/odd_term[5][17]$_DFF_P_/D
      other                      15   worst    46.4 ps  u_bmu/bm_first$_DFF_P_/QN -> u_acs/acs_dec[3]$_DFFE_PP_/D
      u_acs 95, u_bmu 279, u_fe_interp 9, u_ffe 9

    report_classes: 327 endpoints below 50.0 ps                   (global route)
      configuration decode      208   worst     4.6 ps  u_core_regs/mode$_SDFFE_PN0P_/QN -> u_bmu/bm_flat[7]$_SDFF_PP1_/D
      loop                       76   worst     3.6 ps  u_bmu/bm_first$_DFF_P_/QN -> u_acs/metric[1][22]$_DFFE_PP_/D
      multiplier                 30   worst     3.6 ps  u_fe_interp/sample[5][3]$_SDFFCE_PP0P_/QN -> u_fe_interp/even_term[4][17]$_DFF_P_/D
      other                      13   worst    20.7 ps  u_bmu/bm_first$_DFF_P_/QN -> u_acs/acs_dec[6]$_DFFE_PP_/D
      u_acs 89, u_bmu 201, u_fe_interp 30, u_ffe 7

No memory read, port or adder tree path comes within those margins. The
worst configuration path runs from the CTRL mode flop, whose QN drives 12
loads at a 147 ps slew, through the BM_SHIFT select in the core registers
and the shifter of the branch metric stage. The ``loop`` and ``other``
classes start at the block-start bit of the branch metric stage, which
clears the 80 metric inputs of the adders and reaches the decisions. The
state metric loop itself closes as it is, with LVT and RVT only::

    report_loop: loop u_acs/metric[0][22]$_DFFE_PP_/QN to u_acs/metric[1][1]$_DFFE_PP_/D, slack 121.0 ps, 17 cells, LVT 10, RVT 7, SLVT 0

The flow's own figures are shown in the following table.

==================================  ===========
Figure                              R16
==================================  ===========
Placement WNS (ideal clocks)        -22.9 ps
Tree built, before repair           -68.0 ps, 145 endpoints
Global route WNS                    +3.6 ps
Global route hold (FF)              +20.0 ps
Global route overflow               0
M2 / M3 usage                       45.5 / 33.2%
Cells at global route               58,288
==================================  ===========

The trial closes at global route, but three classes are within 5 ps of the
limit, where release 1.1 lost 8 ps from global route to sign-off (R14). The
fixes by class are in specification section 2.3: the levels, the shift and
P registered in their selected form with a registered copy of the mode in
the branch metric unit and the FFE's data path, and SLVT offered to the
repair after the tree for the loop's block-start fan-out and the front end
products. No stage is added, since no multiplier, adder tree or memory read
misses at either stage. The trial did not go on to detailed routing.
