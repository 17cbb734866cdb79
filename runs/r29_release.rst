.. ===========================================================================
.. r29_release.rst : make signoff of release 2.1
.. ===========================================================================

==================================
R29 make signoff of release 2.1
==================================

Release 2.1 rests on this run. ``make signoff`` ran from a clean checkout of
commit 4fe0c33 on an empty build folder, started at 23:37 and ended at
03:43, which is 246 minutes. That commit holds release 2.0's inputs
unchanged, the patches of ECO 1, its flow with the corner stage of record
R28, its sign-off configuration, and the scan shift check with its own
build limit (record R27). A continuous integration run of the same commit
shared the machine from 23:53 to 00:16 and passed in 23 minutes.

Every step passed. The flow rebuilt release 2.0's final database byte for
byte, the proofs passed beside it, and the ECO stage of 2.0 passed it
through::

    SBY  0:20:45 [held_address_proof] DONE (PASS, rc=0)
    SBY  0:46:05 [tap_write_engine_proof] DONE (PASS, rc=0)
    [INFO FLW-0983] eco: nothing violates, 6_final passed through unchanged
    eco1-start-check: PASS, the rebuilt 2.0 database is R22's (b1e27c86671e58f74e4fcd3ed2f1258a)

The ECO took 29 spare gates, routed 62 nets in the scratch session, and
extended 32 line ends, as in record R28::

    [INFO FLW-1111] eco1: 29 spare gates used
    [INFO FLW-1126] eco1_route: 62 nets routed, 6.4 min in all
    [INFO FLW-1137] eco1_splice after slow  setup    37.73 ps  hold    42.51 ps
    [INFO FLW-1137] eco1_splice after fast  setup   322.31 ps  hold    12.73 ps
    [INFO FLW-1154] eco1_corners: 34 markers at rerouted nets, 32 corner pairs extended on 21 nets, 1.7 min
    [INFO FLW-1158] eco1_corners_check: no corner pair and no new marker at the 62 rerouted nets, 2 older markers of other kinds, 1.7 min

The own checks passed on both databases. Those of the ECO database were::

    check_floorplan: spares: 29 in use by an ECO
    report_loop: loop u_acs/metric[0][20]$_DFFE_PP_/QN to u_acs/metric[0][3]$_DFFE_PP_/D, slack 156.6 ps, 19 cells, LVT 14, RVT 5, SLVT 0
    report_clocks: clk, 3491 sinks, insertion 224.3 to 289.2 ps (mean 266.3), skew 64.9 ps
    report_clocks: hclk, 116 sinks, insertion 101.9 to 109.7 ps (mean 105.4), skew 7.8 ps
    report_exceptions: line 181 set_max_delay 1000.0 -ignore_clock_latency -from 46 cells -to clk, 456 endpoints, 456 with a max path
    report_exceptions: func, 5 path exceptions, 996 endpoints summed, 499 in their union, 7303 timed endpoints
    report_exceptions: shift, 5 path exceptions, 1555 endpoints summed, 738 in their union, 7303 timed endpoints
    scan_shift: PASS (8 chains, 1060 shift cycles)
    xcheck: PASS (fabric_first release, 248 clk and 74 hclk cycles checked)
    feed_points: VDD fed at 108 points
    changed masks: 5 metal (M1 M2 M3 M4 M5), 4 via (V1 V2 V3 V4)
    base layers: 18 compared, 0 changed
    views-check: PASS, every view read back

The loop report of the ECO database equals that of 2.0 line for line. The
insertion delays read up to 0.6 ps more than on the 2.0 database, with the
ECO's parasitics, while the trees themselves are unchanged ([frozen]
clock_tree).

The four sign-off runs, the full and the ``--release`` run of eq_slice and
then of eq_slice_eco1, ended with the following lines, and both report.json
files of the release runs carry ``"release": true``::

    SIGNOFF PASS eq_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS eq_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS eq_slice_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS eq_slice_eco1: 31 passed; not applicable: antenna, levels, faults

In the full run of eq_slice_eco1 the [frozen] check, the goals and the
layout checks gave::

    PASS  frozen       15 of 15 items passed, 414 s
    PASS  routing      6 of 6 items passed, 1234 s
    PASS  drc          3 of 3 items passed, 3024 s
            note: the deck ran on 36 of the die's 165 windows; --seed draws others
    PASS  goals        9 of 9 items passed, 0 s

The mutants of the patched RTL were all caught, and 18 of 20 control
mutants, whose two survivors are those of release 2.0 (README, open in
2.1). The worst paths through the ECO's nets after the splice were
+188.6 ps of setup into ``xfer_rdata[1]`` under the crossing bound,
+206.1 ps in ``clk`` into ``cnt_aborted[14]`` and +67.5 ps of hold into
``xfer_error``. These differ from run R25's, whose route carried a spacing
rule on the 62 nets.

The following table gives the figures of both levels from their sign-off
runs.

======================================  ==================  ==================
Figure                                  eq_slice            eq_slice_eco1
======================================  ==================  ==================
Worst setup slack, SS                   +37.7 ps            +37.7 ps
Worst hold slack, FF                    +12.7 ps            +12.7 ps
State metric loop slack                 +156.6 ps           +156.6 ps
Static IR drop, VDD                     14.2 mV (2.26%)     14.2 mV (2.26%)
Power at the workload                   24.37 mW            24.37 mW
Wire length                             222,385 um          222,997 um
Placed cells                            59,502              59,502
Cells added, removed, moved, resized    --                  0, 0, 0, 0
Nets rerouted                           --                  62
Coverage, lines / branches              99.36 / 99.26%      99.37 / 99.27%
Mutants, all / control                  100 / 90%           100 / 90%
Router and deck violations              0 / 0               0 / 0
======================================  ==================  ==================
