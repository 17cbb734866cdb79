.. ===========================================================================
.. r09_eco_signoff.rst : ECO stage and the recorded sign-off run
.. ===========================================================================

=======================================
R9 ECO stage and recorded sign-off
=======================================

The ECO stage read the final database of R7 with its parasitics at both
corners and found nothing to repair, so it passed the layout through into
the flow variant ``eco``::

    [INFO FLW-0981] eco before slow  setup    92.63 ps  hold    45.19 ps
    [INFO FLW-0981] eco before fast  setup   573.29 ps  hold    14.27 ps
    [INFO FLW-0983] eco: nothing violates, 6_final passed through unchanged

Its figures equal sign-off's to within 0.01 ps. As a test of the repair
path, the stage was also run on the database of R5 with its hold margin
raised to 20 ps, where 904 endpoints at the fast corner lay below the margin
and its repair guard of 5 ps. It added 885 cells, raised the fast-corner
hold from +16.6 to +22.1 ps, and routed the change incrementally in 30
minutes with no router marker::

    [INFO FLW-0981] eco after  fast  setup   544.63 ps  hold    22.12 ps
    [INFO FLW-0991] eco: cells 61784 to 62669 (+885), route 30.4 min, 0 DRC markers, 0 antenna nets, 34.0 min in all

An earlier version of the stage, at a margin of 30 ps with 2,141 endpoints
below it, added 1,992 buffers and did not route clean (DRT-1231 twice, then
482 markers after 64 iterations). The full reroute along the guides that
the stage now falls back to was added after it and has not run yet.

The sign-off configuration then read the ECO variant, and the whole run
with ``--record`` ended::

    SIGNOFF PASS eq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote runs/signoff.csv. A second run without ``--record`` compared the
figures with that table and ended::

    SIGNOFF PASS eq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off views were built from the same
database (``make views``, all eight). The project's own checks of
``make signoff`` passed on this layout in R7, except the proof of the tap
write mutant, which fails on the reset handshake fault F-1 of the design
review and stands in signoff/pending. The block is therefore not signed off.

======================  ============
Figure                  R9
======================  ============
Setup slack (ps)        +92.6
Hold slack (ps)         +14.3
IR drop, VDD            1.86%
Power (mW)              19.63
Cells                   59,883
Cell area (um2)         7,401
======================  ============

Figures that rest on the memories' typical-only views are estimates.
