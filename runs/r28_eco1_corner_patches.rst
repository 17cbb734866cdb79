.. ===========================================================================
.. r28_eco1_corner_patches.rst : corner spacing of ECO 1 cleared by patches
.. ===========================================================================

================================================
R28 corner spacing of ECO 1 cleared by patches
================================================

This run is the development build of ECO 1 on the final database of run
R27, which is byte for byte that of R22. It found the cause of the corner
spacing pairs of record R24 and the stage that clears them
(``flow/scripts/eco1_corners.tcl``).

The detailed router's own checker (``check_drc``), run on the spliced
layout, in which every net is regular again, reports the pairs that
sign-off's routing check reports. Each pair lies between a line end of a
rerouted net and a held line end on the next track, 18 nm across and 8 nm
(three pairs 2 nm) along it. Most of the routed shapes are patches that
the router added to a line end, and the rest via enclosures::

    violation type: Corner Spacing
        srcs: net:u_core_regs/_2241_ net:u_core_regs/_2706_
        bbox = (56.6510, 16.6320) - (56.6590, 16.6500) on Layer M2

The routed shape of that pair is the patch RECT (14 -9 32 9) at the via of
(56619, 16623), which the path iterator of the database does not return,
so record R24 had not seen it.

Two forms of a fix were tried with the checker on a copy of the layout. A
patch shortened by 1 nm, to a gap of 9 nm and 20.1 nm corner to corner,
still failed, so the checker does not take the rule as a distance. A patch
of the routed shape's width that reaches 1 nm past the held corner along
the track cleared every pair, and the checker found no new marker, 117
before and after away from the pairs. That form is the stage. It runs the
checker on the box of the 62 rerouted wires with 1 um around it, extends
each pair, and writes ``6_1_fill.odb``. ``eco1_corners_check.tcl`` runs the
checker again in its own session, since a second run in the same session
still saw the first layout::

    [INFO FLW-1154] eco1_corners: 34 markers at rerouted nets, 32 corner pairs extended on 21 nets, 1.9 min
    [INFO FLW-1158] eco1_corners_check: no corner pair and no new marker at the 62 rerouted nets, 2 older markers of other kinds, 1.9 min

The first version of the stage read the checker's sources as a Tcl list,
which dropped the escapes of names such as ``xfer_addr\[2\]``, and so it
missed three pairs at the address nets. Sign-off's routing check on that
layout found them::

    OPEN  routing      5 of 6 items passed, 759 s
            fail rules/Corner_Spacing/M3: 3 ... u_ahb_slave/_061_ and xfer_addr[2] at 58.815 9.891 um ...
    OPEN  drc          3 of 4 items passed, 778 s
            fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

The sources are now split at blanks. The two markers of other kinds, an
end-of-line keep-out and a minimum width between ``xfer_addr\[6\]`` and
``xfer_addr\[7\]``, come from the scratch route itself. The stage lists them
and leaves them, and sign-off's routing check did not report them on that
layout. The check stage fails on the layout without the patches::

    [ERROR FLW-1157] eco1_corners_check: 32 corner pairs or new markers at rerouted nets, in .../eco1x/7_eco1_corners_after.rpt

On the layout with the first 29 patches, equivalence, slack and [frozen]
passed (6 of 6, 42 of 42 and 15 of 15 items), and ``make eco1-checks``
passed with the same masks, M1 to M5 and V1 to V4, the loop report equal to
that of 2.0 and the scan shift through all eight chains. The patches are
1 to 10 nm long and timing after the splice is that of 2.0, setup +37.7 ps
and hold +12.7 ps.

On the final layout of this run, with 32 patches, sign-off's routing and
drc checks passed::

    PASS  routing      6 of 6 items passed, 474 s
    PASS  drc          3 of 3 items passed, 579 s

The following table compares the layout of run R25 with that of this run.

================================  ==========  ================
Figure                            R25         R28
================================  ==========  ================
Corner pairs, router checker      29          0
Sign-off rules/Corner_Spacing     30          0
Sign-off M2.S.6 and M3.S.6        9           0
Patches added by the stage        --          32 on 21 nets
Nets rerouted                     62          62
================================  ==========  ================

The M2.S.6 and M3.S.6 counts are those of the deck's windows, which are
drawn by seed and cover 36 of the die's 165 windows. The whole sign-off of
both levels on this change is run R29.
