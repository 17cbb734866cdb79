.. ===========================================================================
.. r10_one_go.rst : make signoff in one go on the frozen RTL
.. ===========================================================================

======================================
R10 make signoff in one go, frozen RTL
======================================

``make signoff`` ran once from a clean checkout of commit 7c856a7 on an empty
build folder, with the frozen RTL of commit 9e0b816. It is the first run of
the whole target in one go, and the first with the outline taken from the
flow's settings rather than derived from the netlist. The outline hook
reported::

    [INFO FLW-0902] outline: cell area 7783.0 um2 in the frozen core of 142.02 x 101.52 um, 54.0% utilization, die 0 0 144.18 103.68

The flow, the ECO stage, the own checks, the views and the sign-off command
passed. The target stopped at the proofs, where the tap write proof failed
as expected on design review F-1, so the run is the baseline for the
corrected handshake of R11 and not a sign-off::

    [INFO FLW-0983] eco: nothing violates, 6_final passed through unchanged
    check_floorplan: pass
    report_loop: loop u_acs/metric[1][20]$_DFFE_PP_/QN to u_acs/metric[1][39]$_DFFE_PP_/D, slack 330.1 ps, 18 cells, LVT 13, RVT 5, SLVT 0
    report_clocks: clk, 3288 sinks, insertion 226.8 to 291.6 ps (mean 269.7), skew 64.8 ps
    scan_shift: PASS (8 chains, 1002 shift cycles)
    SIGNOFF PASS eq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SBY [tap_write_engine_proof] summary: failed assertion ... step 99
    SBY [held_address_proof] DONE (PASS, rc=0)

The layout came out identical to R7's in every figure, which shows that the
flow repeats exactly at its pinned thread count. The wall time was 161.7
minutes. The stages that dominate are shown in the following table.

========================  ==========
Step                      Minutes
========================  ==========
Synthesis                 3.3
Global placement          4.9
Clock tree                5.5
Global route              9.2
Detailed route            71.9
Final report              4.3
Sign-off command          17.2
Proofs, run after it      about 30
========================  ==========

Because the proofs took half an hour at the end, ``make signoff`` now runs
them beside the flow. The loop figure above still used global-route
parasitics, and from R11 on the loop report reads the final SPEF.

======================  ============  ============
Figure                  R9            R10
======================  ============  ============
Flow WNS (ps)           +85.9 (R7)    +85.9
Setup slack (ps)        +92.6         +92.6
Hold slack (ps)         +14.3         +14.3
IR drop, VDD            1.86%         1.86%
Power (mW)              19.63         19.63
Cells                   59,883        59,883
Excepted endpoints      2,666         2,666
======================  ============  ============

Figures that rest on the memories' typical-only views are estimates.
