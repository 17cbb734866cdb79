.. ===========================================================================
.. r13_release_repeat.rst : make signoff on the release tag
.. ===========================================================================

======================================
R13 make signoff on the release tag
======================================

Release 1.0 rests on run R12, made on commit 4c09daf. The tag ``v1.0`` is on
commit 80a6cc3, which adds only the release's records and documents. To show
that the tagged checkout itself rebuilds the release, ``make signoff`` ran
again from a clean checkout of ``v1.0`` on an empty build folder. It started
at 18:19 and ended at 20:41, which is 142.0 minutes.

Every step passed, and the final database of the ECO stage is
byte-identical to R12's::

    [INFO FLW-0902] outline: cell area 7482.2 um2 in the frozen core of 142.02 x 101.52 um, 51.9% utilization, die 0 0 144.18 103.68
    SBY [tap_write_engine_proof] DONE (PASS, rc=0)
    SBY [held_address_proof] DONE (PASS, rc=0)
    [INFO FLW-0983] eco: nothing violates, 6_final passed through unchanged
    check_floorplan: pass
    report_loop: loop u_acs/metric[1][14]$_DFFE_PP_/QN to u_acs/metric[0][11]$_DFFE_PP_/D, slack 353.7 ps, 19 cells, LVT 14, RVT 5, SLVT 0
    report_clocks: clk, 3290 sinks, insertion 227.3 to 292.4 ps (mean 267.2), skew 65.2 ps
    scan_shift: PASS (8 chains, 1004 shift cycles)
    views-check: PASS, every view read back
    SIGNOFF PASS eq_slice: 30 passed; not applicable: frozen, antenna, levels, faults

The release run gave the same verdict line, and its report.json carries
``"release": true``.

The figures equal R12's, and so those of the README. The proof
``held_address`` took 74 minutes against 29 in R12, on the same netlist and
engine, while the tap write proof took 34 against 39. The proofs run beside
the flow and did not lengthen the run, but their time is not a fixed figure.
