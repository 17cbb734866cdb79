.. ===========================================================================
.. r27_release_scan_limit.rst : make signoff of release 2.1, scan build limit
.. ===========================================================================

==================================================
R27 make signoff of release 2.1, scan build limit
==================================================

``make signoff`` ran from a clean checkout of commit f2311d1 on an empty
build folder, started at 21:13. It failed in the own checks of release 2.0,
and it was stopped by hand at 22:48, in the views of the ECO database.

The proofs passed in 28 and 59 minutes, the bench passed its 12 runs, and
the flow rebuilt release 2.0's final database byte for byte::

    SBY 21:41:07 [held_address_proof] DONE (PASS, rc=0)
    SBY 22:12:00 [tap_write_engine_proof] DONE (PASS, rc=0)
    [INFO FLW-0983] eco: nothing violates, 6_final passed through unchanged
    eco1-start-check: PASS, the rebuilt 2.0 database is R22's (b1e27c86671e58f74e4fcd3ed2f1258a)

The scan shift check of release 2.0 then failed, because the build of its
netlist simulation ran into the 300 s limit that the check gives each
step. The ECO route and a development run of ECO 1 shared the machine at
that time::

    make[3]: *** [.../verilated.mk:286: Vscan_shift_tb_vm_classes_Slow_2.o] Terminated
    scan_shift: FAIL: netlist did not build
    make[1]: *** [Makefile:141: signoff-eq_slice] Error 2

The same build had taken less than 300 s in every earlier run. The check
now gives the build 1200 s (``CHECKS_BUILD`` in ``scripts/checks.mk``) and
keeps 300 s for the simulation. A time-out still fails the check.

The ECO part went on beside it and repeated the figures of run R25. The
patch took 29 spare gates, the route took 6.3 minutes, timing after the
splice was that of 2.0, and ``eco1-checks`` passed::

    check_floorplan: spares: 29 in use by an ECO
    report_loop: loop u_acs/metric[0][20]$_DFFE_PP_/QN to u_acs/metric[0][3]$_DFFE_PP_/D, slack 156.6 ps, 19 cells, LVT 14, RVT 5, SLVT 0
    report_exceptions: line 181 set_max_delay 1000.0 -ignore_clock_latency -from 46 cells -to clk, 456 endpoints, 456 with a max path
    scan_shift: PASS (8 chains, 1060 shift cycles)
    changed masks: 5 metal (M1 M2 M3 M4 M5), 4 via (V1 V2 V3 V4)

Since that layout still had the corner spacing pairs of record R24, the run
was stopped before the sign-off of either level. Record R28 gives the
change that clears the pairs.
