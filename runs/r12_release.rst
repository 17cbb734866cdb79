.. ===========================================================================
.. r12_release.rst : make signoff of release 1.0
.. ===========================================================================

==================================
R12 make signoff of release 1.0
==================================

Release 1.0 rests on this run. ``make signoff`` ran from a clean checkout of
commit 4c09daf on an empty build folder, started at 15:57 and ended at
18:13, which is 135.7 minutes. Since run R11, that commit adds three things
and changes no RTL, constraint or flow setting:

- the abstract and both timing models are kept in ``views/``, and sign-off's
  rebuilt check compares each run's views with them,
- each of those views begins with a line that names its generator,
- ``make signoff`` ends with a second sign-off run with ``--release``.

Every step passed. Synthesis differs from R11's netlist only in the source
paths of its attributes, and the final database of the ECO stage is
byte-identical to R11's, as is the layout picture drawn from it::

    [INFO FLW-0902] outline: cell area 7482.2 um2 in the frozen core of 142.02 x 101.52 um, 51.9% utilization, die 0 0 144.18 103.68
    SBY [held_address_proof] DONE (PASS, rc=0)
    SBY [tap_write_engine_proof] DONE (PASS, rc=0)
    [INFO FLW-0983] eco: nothing violates, 6_final passed through unchanged
    check_floorplan: pass
    report_loop: loop u_acs/metric[1][14]$_DFFE_PP_/QN to u_acs/metric[0][11]$_DFFE_PP_/D, slack 353.7 ps, 19 cells, LVT 14, RVT 5, SLVT 0
    report_clocks: clk, 3290 sinks, insertion 227.3 to 292.4 ps (mean 267.2), skew 65.2 ps
    scan_shift: PASS (8 chains, 1004 shift cycles)
    xcheck: PASS (fabric_first release, 248 clk and 74 hclk cycles checked)
    views-check: PASS, every view read back

The sign-off run and the release run, whose report.json carries
``"release": true``, then gave the same lines::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS eq_slice: 30 passed; not applicable: frozen, antenna, levels, faults

The figures of the run against those of R11, which the README gave before
the release, are shown in the following table.

======================  ==============  ==============
Figure                  R11             R12
======================  ==============  ==============
Setup slack (ps)        +50.8           +50.8
Hold slack (ps)         +15.7           +15.7
Loop slack (ps)         +353.7          +353.7
Loop Vt mix             14 LVT, 5 RVT   14 LVT, 5 RVT
IR drop, VDD            1.86%           1.86%
Power (mW)              19.60           19.60
Port skew, clk (ps)     21.0            21.0
Cells                   58,157          58,157
Synthesized cells       57,661          57,661
Cell area (um2)         7,152           7,152
Excepted endpoints      2,248           2,248
Line / branch coverage  99.3 / 99.2%    99.3 / 99.2%
Mutants, control        30/30, 18/20    30/30, 18/20
make signoff (minutes)  102.0           135.7
======================  ==============  ==============

R12 took longer than R11 because it runs sign-off twice, and a CI run took
17 minutes of the same machine during its flow. Figures that rest on the memories'
typical-only views are estimates. Nothing in the run was waived or skipped.
The checks that no part of the run makes are listed in the eq_slice
integration notes, section 10.
