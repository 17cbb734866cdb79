.. ===========================================================================
.. r23_eco1_route.rst : first route of ECO 1, stopped
.. ===========================================================================

=====================================
R23 first route of ECO 1, stopped
=====================================

The first ECO script patched the 2.0 database (the final database of run
R22) with 29 spare gates, removed the wires of the 62 nets whose pins had
changed, and routed them in the same session: ``global_route
-start_incremental`` before the edits, ``-end_incremental`` after them, then
``detailed_route`` with four threads. The netlist of the patch passed
equivalence against the patched RTL resynthesized, in 38 s.

The detailed router did not route the 62 nets alone. Its track assignment
took every net of the block, and its first iteration rerouted the whole
layout, with the memory and the time of a full route::

    [INFO DRT-0184] Done with 244822 vertical wires in 6 frboxes and 161300 horizontal wires in 4 frboxes.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 269 violations.
        elapsed time = 00:09:46, memory = 16815.95 (MB).
    [INFO DRT-0199]   Number of violations = 308.

A result of this kind moves every wire of M1 to M7, so every signal net
counts as rerouted and the ECO would need every metal and via mask up to M7.
The run was stopped in the router's second iteration, after 11 minutes. The
global router gives guides to every net once the incremental state ends, and
the detailed router then routes every net that has guides, whatever wires it
already has.

The route now runs in a scratch session of its own, read from a DEF of the
patched database. Every other signal net is made special there, with each
box of its wire as a special box, so that the router treats it as fixed and
keeps its spacing to it. Only the touched nets have guides. Their routes are
then copied into the patched database by decoding each wire and encoding it
again (``flow/scripts/eco1_splice.tcl``), and every other wire of 2.0 stays
as it was. The first route of that kind took 5.0 minutes for 62 nets::

    [INFO FLW-1123] eco1_route: 58936 nets held as 2213591 special boxes, 62 nets to route, 0.7 min
    [INFO DRT-0184] Done with 334 vertical wires in 6 frboxes and 240 horizontal wires in 4 frboxes.
    [INFO FLW-1126] eco1_route: 62 nets routed, 5.0 min in all

On that database the [frozen] check of sign-off passed with 0 cells added,
removed, moved or resized and 62 nets rerouted, and setup and hold were
those of 2.0. Record R24 gives what the layout checks then found.
