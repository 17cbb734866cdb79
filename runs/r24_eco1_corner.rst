.. ===========================================================================
.. r24_eco1_corner.rst : corner spacing of the first ECO 1 layout
.. ===========================================================================

==============================================
R24 corner spacing of the first ECO 1 layout
==============================================

The layout of the scratch route (record R23) was given to the layout checks
of sign-off for the level eq_slice_eco1. Equivalence, [frozen], slack,
crossings, clocks, exceptions, grid, lvs and the rest passed, and two checks
failed on the spacing between convex corners::

    FAIL  routing      5 of 7 items passed, 500 s
            fail rules/Corner_Spacing/M2: 13 ... cnt_opened[5] and u_framing/_217_ at 79.047 13.599 um ...
            fail rules/Corner_Spacing/M3: 16 ... eco1_abort_n and net4849 at 64.971 22.617 um ...
    FAIL  drc          3 of 5 items passed, 579 s
            fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 7 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

Each of the 29 pairs has one net that the ECO routed and one held net. The
technology LEF gives M2 and M3 a corner to corner spacing of 20 nm and M4
one of 40 nm (LEF58_CORNERSPACING). The router keeps it between regular
wires, which is why release 2.0 has none, but it does not keep it to the
boxes of special wires, and its own report had no marker.

Two forms of a fix were run on the development build, and neither is in
the flow. The first gave the 62 nets a spacing rule of 20 nm on M2 and M3,
the corner rule, so that the router would keep it to every shape. Sign-off
then found 30 pairs again (12 on M2, 18 on M3), so the router does not
apply that rule to special wires either. The second measured, after the
route, every pair of a routed box and a held box whose convex corners face
each other, released each held net of a pair, and routed it again with the
62 nets in a new session, where it is regular and the router keeps the rule
between them. Each released net then met new held neighbours::

    [INFO FLW-1127] eco1_route: 62 touched and 0 released nets routed, 40 held nets too close at a corner
    [INFO FLW-1127] eco1_route: 62 touched and 40 released nets routed, 80 held nets too close at a corner

A third form added the gap of each pair as a box of the held net and routed
the 62 nets again in the same session. Its first round found 14 such pairs,
and its second round still had one router violation (a short) after 20
iterations, when it was stopped. The place of that short was not read.

The pairs therefore remain. They stand in ``signoff/pending`` under the
routing and drc checks of eq_slice_eco1, whose sign-off is open for them.
The flow routes the 62 nets once, on M2 to M4, since its nets are short and
lie in the south middle of the block. The first layout had changed every
metal mask up to M7, and the layout on M2 to M4 changes M1 to M5 and V1 to
V4.
