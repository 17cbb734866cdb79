.. ===========================================================================
.. r25_eco1_build.rst : ECO 1 on the development build
.. ===========================================================================

=====================================
R25 ECO 1 on the development build
=====================================

This run is the development build of ECO 1 on the database of run R22, with
the patch and the route of commit fc90f4d except that its 62 nets carried a
20 nm spacing rule on M2 and M3 (record R24). It gave the views of
release 2.1 and the recorded figures of eq_slice_eco1, and the layout checks
of sign-off ran on it in parts.

The patch took 29 spare gates in 2.3 minutes, and 62 nets changed their
pins: the 29 new nets, 26 nets of release 2.0 that gave up or took a pin,
and the tie nets of the seven spare groups used. Timing after the splice,
with the parasitics extracted from the ECO layout, was that of 2.0::

    [INFO FLW-1136] eco1_splice: routes of 62 nets copied, 62 touched by the patch
    [INFO FLW-1137] eco1_splice after slow  setup    37.73 ps  hold    42.50 ps
    [INFO FLW-1137] eco1_splice after fast  setup   322.31 ps  hold    12.73 ps

The worst setup path through an ECO net ends at ``xfer_rdata[1]`` with
+197.8 ps under the crossing bound of the fabric words, and the worst clk
path runs from the request synchronizer through the strobe to
``cnt_aborted[14]`` with +212.8 ps. The worst hold through an ECO net is
+66.3 ps at ``xfer_error``. No repair was needed.

Sign-off of eq_slice_eco1 passed every check that was run except routing
and drc, which failed on the corner spacing of record R24::

    PASS  equiv        6 of 6 items passed, 110 s
    PASS  frozen       15 of 15 items passed, 139 s
    PASS  slack        42 of 42 items passed, 129 s
    PASS  bench        16 of 16 items passed, 279 s
    PASS  power        4 of 4 items passed, 446 s
    FAIL  routing      5 of 7 items passed, 536 s
            fail rules/Corner_Spacing/M2: 12 ...
            fail rules/Corner_Spacing/M3: 18 ...
    FAIL  drc          3 of 5 items passed, 534 s
            fail rule/M2.S.6: 4 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 5 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

Lock, size, structure, crossings, placement, macros, grid, lvs, corners,
parasitics, clocks, electrical, sdc, constrained and exceptions passed on
the first layout of record R24, whose netlist is the same. Coverage and
mutants on the patched RTL passed (lines 99.4% and branches 99.3% by the
patched bench alone). Their two control survivors are the mutants of the
memory engine and of the held address that the proofs settle on the 2.0
RTL. The [frozen] figures were 0 cells added, removed, moved and resized
and 62 nets rerouted.

The own checks passed on the ECO database (``make eco1-checks``): the
floorplan check with 29 spares in use, the loop report equal to that of
2.0 line for line, the clock report (clk skew 64.8 ps, hclk 102.0 to
109.8 ps), both exception reports, the scan shift through all eight chains,
xcheck on the patched RTL in the three release orders, the feed point table
and the mask count::

    report_loop: loop u_acs/metric[0][20]$_DFFE_PP_/QN to u_acs/metric[0][3]$_DFFE_PP_/D, slack 156.6 ps, 19 cells, LVT 14, RVT 5, SLVT 0
    report_exceptions: line 181 set_max_delay 1000.0 -ignore_clock_latency -from 46 cells -to clk, 456 endpoints, 456 with a max path
    report_exceptions: func, 5 path exceptions, 996 endpoints summed, 499 in their union, 7303 timed endpoints
    scan_shift: PASS (8 chains, 1060 shift cycles)
    changed masks: 5 metal (M1 M2 M3 M4 M5), 4 via (V1 V2 V3 V4)
    base layers: 18 compared, 0 changed

The same exception report on the 2.0 database gives 415 endpoints for the
fabric words and 914 summed in func (1,473 and 1,555 in shift). The views of
the ECO database passed views-check. The abstract equals that of 2.0, and
the timing models differ from 2.0's by less than 0.3 ps, at the AHB ports
whose input nets gained the loads of the ECO gates.

The 20 own mutants of the new logic (``make eco1-mutants``) were run on the
patched bench, and 18 were caught. A fabric decode that reads only address
bits 5 to 2 survived, because the other holes that it maps still get ERROR,
from the core after a transfer instead of at once. The strobe without its
refusal term survived as well. By the RTL it is the same logic, since the
core never refuses ABORT, and a Yosys equivalence run of the core registers
against it found no difference. Coverage with both benches (the locked
bench on the patched model's register case) was 99.37% of lines (631 of
635) and 99.27% of branches (272 of 274), and the mutant check caught 30 of
30 general and 18 of 20 control mutants.
