.. ===========================================================================
.. r14_outline.rst : flow on the outline of release 1.1
.. ===========================================================================

======================================
R14 flow on the outline of release 1.1
======================================

Release 1.1 keeps the netlist of release 1.0 and places it in an outline
derived at 54% utilization (specification section 6.1): a core of
139.32 x 99.36 um and a die of 141.48 x 101.52 um, against 142.02 x 101.52
and 144.18 x 103.68 um. The offsets of the M7 and M9 straps moved by the
same 2.70 um as the east edge. The review of the changed floorplan sections
came before the flow and added R5-1 to R5-3 to the design review. Synthesis
gave the netlist of release 1.0 again, identical but for the source paths
of its attributes, and the outline hook reported::

    [INFO FLW-0902] outline: cell area 7482.2 um2 in the frozen core of 139.32 x 99.36 um, 54.1% utilization, die 0 0 141.48 101.52

The floorplan check now allows one point either side of 54%. Run from a
checkout of v1.0 with only that bound changed, on R12's placed database, it
failed as it must::

    check_floorplan: outline: 51.9% of the frozen core at synthesis, target 54%
    check_floorplan: FAIL: outline: 51.9% of the core at synthesis, the target is 54%, from 53% to 55% allowed

On R14's placed database it passed::

    check_floorplan: outline: 54.1% of the frozen core at synthesis, target 54%
    check_floorplan: utilization: cells 6863.6 um2 over 13102.8 um2 free, 52.4%; with memories 53.5% of the core
    check_floorplan: pass

The outline was judged at placement and global route against R12 before
detailed routing, as shown in the following table. Slack is the flow's own
at the slow corner with OCV and 30 ps of uncertainty. The loop's slack is
from ``scripts/report_loop.tcl`` on the global route estimate.

==============================  =============  =============
Figure                          R12            R14
==============================  =============  =============
Placement WNS (ps)              +122.9         +88.2
Tree built, before repair (ps)  +98.4          +56.2
Global route WNS (ps)           +36.3          +21.5
Global route overflow           0              0
Wire length, global route (um)  303,772        303,470
M2 / M3 usage                   43.5 / 32.0%   45.6 / 33.3%
Loop slack at global route      +326.4 ps      +340.8 ps
Free area filled at placement   50.2%          52.4%
==============================  =============  =============

Every stage's worst path is the one that set R12's sign-off figure, from the
mode bit in core_regs through the BM_SHIFT and level table selects into a
branch metric. The mode flop is an SDFHx1 whose QN drives 15 loads with a
slew of 195 ps, and the path crosses from the core registers, which the
placer puts between the FFE and the branch metric unit, into the unit. The
smaller die packs the cells closer, and this path lost 15 ps at global
route. The congestion map shows no overflow, with M2 and M3 at most two
points fuller than in R12, and the layout picture has the units where R12
has them, with less white space. Detailed routing therefore went ahead.

Detailed routing ended with no violation after the same number of passes
as in R12. The ECO stage found nothing to repair, and the own checks passed
on the final database::

    [INFO FLW-0981] eco before slow  setup    13.31 ps  hold    36.62 ps
    [INFO FLW-0981] eco before fast  setup   573.50 ps  hold    13.87 ps
    [INFO FLW-0983] eco: nothing violates, 6_final passed through unchanged
    check_floorplan: utilization: cells 7193.8 um2 over 13102.8 um2 free, 54.9%; with memories 55.9% of the core
    check_floorplan: pass
    report_loop: loop u_acs/metric[0][2]$_DFFE_PP_/QN to u_acs/metric[0][1]$_DFFE_PP_/D, slack 370.0 ps, 19 cells, LVT 14, RVT 5, SLVT 0
    report_clocks: clk, 3290 sinks, insertion 224.5 to 286.1 ps (mean 264.9), skew 61.6 ps
    report_clocks: hclk, 109 sinks, insertion 92.8 to 98.2 ps (mean 95.0), skew 5.4 ps
    scan_shift: PASS (8 chains, 1004 shift cycles)
    xcheck: PASS (fabric_first release, 248 clk and 74 hclk cycles checked)
    feed_points: VDD fed at 108 points
    feed_points: VSS fed at 216 points
    views-check: PASS, every view read back

The feed points are those of R12 moved 2.70 um west, 12 VDD and 12 VSS pads
as specification 6.3 gives. They were written from the final database into
``signoff/eq_slice.feed.toml``, and the views were kept in ``views/``
(``make views-keep``). Sign-off then ran with ``--record`` on this database
and wrote ``runs/signoff.csv``::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eq_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

These inputs were committed as 51cf6a9, from which run R15 rebuilt every
result. The proofs of ``make formal`` did not run in R14, since they read
only the RTL, which is that of release 1.0.

Setup slack fell from +50.8 to +13.3 ps on the same path as in R12, from
the mode bit to a branch metric. Its launch is 26 ps later: the mode flop's
QN now rises through 15.9 fF with a slew of 201 ps and takes 148 ps, where
in R12 it fell through 13.5 fF in 125 ps. The placement buffering of the
decoded select in the branch metric unit also came out differently. A
NAND2x1 (``u_bmu/_18394_``) drives seven loads with a slew of 194 ps and
takes 146 ps, where R12 had two BUFx2 after it. Together the data arrive
39 ps later at a required time 1 ps later. Hold slack fell from +15.7 to
+13.9 ps at a scan input, as the table of run R15 shows with the rest of
the figures.
