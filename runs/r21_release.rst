.. ===========================================================================
.. r21_release.rst : make signoff with the first form of the proof fix
.. ===========================================================================

===================================================
R21 make signoff with the first form of proof fix
===================================================

``make signoff`` ran from a clean checkout of commit a66144c on an empty
build folder, started at 11:47 and ended at 14:05, which is 138 minutes.
The commit differs from 31cb329 (run R20) only under ``formal/``: the proofs
start with the registers that have a synchronous reset at their reset value,
as found by Yosys's ``opt_dff`` (record R20).

Every step passed. The flow reached its final stage in 58 minutes with a
database byte-identical to those of R19 and R20, and both proofs closed
beside it::

    b1e27c86671e58f74e4fcd3ed2f1258a  rel21/.../base/6_final.odb
    SBY 12:07:50 [tap_write_engine_observable] DONE (FAIL, rc=0)
    SBY 12:07:50 [held_address_observable] DONE (FAIL, rc=0)
    SBY 12:35:44 [held_address_proof] summary: Elapsed clock time [H:MM:SS (secs)]: 0:48:17 (2897)
    SBY 12:40:20 [tap_write_engine_proof] summary: Elapsed clock time [H:MM:SS (secs)]: 0:52:53 (3173)
    [INFO FLW-0983] eco: nothing violates, 6_final passed through unchanged
    check_floorplan: pass
    report_loop: loop u_acs/metric[0][20]$_DFFE_PP_/QN to u_acs/metric[0][3]$_DFFE_PP_/D, slack 156.6 ps, 19 cells, LVT 14, RVT 5, SLVT 0
    report_clocks: pass
    scan_shift: PASS (8 chains, 1060 shift cycles)
    xcheck: PASS (fabric_first release, 248 clk and 74 hclk cycles checked)
    views-check: PASS, every view read back

The sign-off run and the release run, whose report.json carries
``"release": true``, both ended with::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS eq_slice: 30 passed; not applicable: frozen, antenna, levels, faults

The run was not taken as the release. Its start values came from every
synchronous clear that ``opt_dff`` finds, which include clears by a
functional signal. The core's reset flag, for one, is cleared while the
fabric's armed bit reads 0, and the power-up reaches that state only by way
of the fabric reset and two synchronizer stages. The proof was therefore
sound for this RTL only by that argument, not by construction. Its pair
also read the level words as registers, 2,698 latches against 2,272 as a
memory. Commit 5b9a463 replaced both (run R22).
