.. ===========================================================================
.. r05_route.rst : detailed routing and final stage at 7 taps
.. ===========================================================================

=======================================
R5 Detailed routing
=======================================

The globally routed database of R4 was routed in detail on M1 to M7 and taken
through the flow's final stage (fill, GDS, final report). The router
converged in four iterations::

    [INFO DRT-0199]   Number of violations = 17097.
    [INFO DRT-0199]   Number of violations = 1906.
    [INFO DRT-0199]   Number of violations = 43.
    [INFO DRT-0199]   Number of violations = 0.

and its DRC report is empty. The flow's final timing, with the parasitics of
the routed layout, gave::

    worst slack max 89.80
    tns max 0.00

with the worst setup endpoint again reached from ``test_mode``, which the
flow leaves free, and the worst hold path at +15.3 ps into the tap memory.
The project's script on the final database gave::

    report_loop: cells 60024, LVT 21397, RVT 38627, SLVT 0 (0.0%, limit 28%)
    report_loop: loop u_acs/metric[1][20]$_DFFE_PP_/QN to u_acs/metric[1][39]$_DFFE_PP_/D, slack 332.0 ps, 18 cells, LVT 13, RVT 5, SLVT 0

The flow's own static drop estimate reported a worst drop of 31.0 mV on VDD
and 16.1 mV on VSS::

    Worstcase IR drop: 3.10e-02 V
    Worstcase IR drop: 1.61e-02 V

The VDD figure is 4.9% of 0.63 V, over the 18.9 mV budget. It rests on the
flow's default activity and feed points, not on the workload's activity that
sign-off uses, so it is a warning rather than a result. If sign-off confirms
it, the next step is a denser M8 and M9 mesh (the straps are 1.6 um wide at a
21.6 um pitch).

=====================  ============  ============
Figure                 R4            R5
=====================  ============  ============
Stage                  global route  final
WNS (ps)               +46.0         +89.8
Worst hold (ps)        +20.0         +15.3
Router violations      --            0
State metric loop      --            +332.0
=====================  ============  ============

Not run yet at this record: the project's sign-off on the final database
(started), the hand-off views and an ECO stage.
