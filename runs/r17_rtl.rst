.. ===========================================================================
.. r17_rtl.rst : the release 2.0 RTL in the outline of release 1.1
.. ===========================================================================

=============================================
R17 the release 2.0 RTL in the 1.1 outline
=============================================

Run R17 takes the RTL of release 2.0 (commit 834796e: the levels, BM_SHIFT
and P registered in their selected form, and registered copies of the mode
in the branch metric unit and the FFE) through global route in the outline
of release 1.1, with SLVT released to the repair after the clock tree and a
setup margin of 15 ps there. It has no spare cells. Synthesis gave::

    [INFO FLW-0902] outline: cell area 7597.4 um2 in the frozen core of 139.32 x 99.36 um, 54.9% utilization, die 0 0 141.48 101.52

The selected-form registers add 115 um2 to the 7,482.2 um2 of release 1.1.
With about 92 um2 of spare cells the netlist would fill 55.5% of this core,
beyond the one point allowed, so the outline of release 2.0 is derived
again from this netlist (specification 6.1).

The configuration class is fixed at placement: no endpoint misses, and the
worst of the class now starts at the registered shift::

    report_classes: parasitics: placement estimate, ideal clocks, setup at SS in func mode, endpoints below 100 ps
    report_classes: 128 endpoints below 100.0 ps
      configuration decode       26   worst    50.3 ps  u_core_regs/bm_shift[1]$_SDFF_PN1_/QN -> u_bmu/bm_flat[181]$_SDFF_PP1_/D
      loop                       80   worst    36.5 ps  u_bmu/bm_first$_DFF_P_/QN -> u_acs/metric[0][36]$_DFFE_PP_/D
      multiplier                  6   worst    73.2 ps  u_fe_interp/sample[5][5]$_SDFFCE_PP0P_/QN -> u_fe_interp/even_term[4][17]$_DFF_P_/D
      other                      16   worst    35.9 ps  u_bmu/bm_first$_DFF_P_/QN -> u_acs/acs_dec[7]$_DFFE_PP_/D

The repair after the clock tree found 36 endpoints below its 15 ps margin
and reached +15.9 ps by resizing four cells, and the database holds four
SLVT cells afterwards. Hold repair then added 2,818 buffers and left
+12.1 ps, and global route lost another 11.5 ps::

    report_classes: parasitics: global route estimate, propagated clocks, setup at SS in func mode, endpoints below 50 ps
    report_classes: 156 endpoints below 50.0 ps
      configuration decode       35   worst    12.7 ps  u_core_regs/bm_shift[1]$_SDFF_PN1_/QN -> u_bmu/bm_flat[181]$_SDFF_PP1_/D
      loop                       80   worst     0.6 ps  u_bmu/bm_first$_DFF_P_/QN -> u_acs/metric[0][37]$_DFFE_PP_/D
      multiplier                 26   worst     1.5 ps  u_fe_interp/coef[4][8]$_DFF_P_/QN -> u_fe_interp/even_term[4][17]$_DFF_P_/D
      other                      15   worst     7.1 ps  u_bmu/bm_first$_DFF_P_/QN -> u_acs/acs_dec[3]$_DFFE_PP_/D
    report_loop: loop u_acs/metric[0][14]$_DFFE_PP_/QN to u_acs/metric[0][29]$_DFFE_PP_/D, slack 130.3 ps, 18 cells, LVT 13, RVT 5, SLVT 0

The figures of R16 and R17 are shown in the following table.

==================================  ===============  ===============
Figure                              R16 (1.1 RTL)    R17 (2.0 RTL)
==================================  ===============  ===============
Placement WNS (ideal clocks)        -22.9 ps         +35.9 ps
After the tree and its repair       +4.0 ps          +12.1 ps
Global route WNS                    +3.6 ps          +0.6 ps
Global route hold (FF)              +20.0 ps         +20.0 ps
Loop at global route                +121.0 ps        +130.3 ps
SLVT cells                          0                4
Global route overflow               0                0
M2 / M3 usage                       45.5 / 33.2%     46.8 / 33.7%
==================================  ===============  ===============

The 15 ps margin was reached, but from the tree to global route the paths
lost 11.5 ps, more than the 8 ps from global route to sign-off that the
margin was set for. The repair after the tree therefore aims 30 ps beyond
the limit, and the repair that the flow runs after global route may use
SLVT too and aims 10 ps beyond it. The block-start fan-out and the front end
products are left to that repair, as the plan states, and the run on the
outline of release 2.0 shows whether they close with margin. R17 did not
go on to detailed routing.
