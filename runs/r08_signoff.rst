.. ===========================================================================
.. r08_signoff.rst : whole sign-off run on the layout of R7
.. ===========================================================================

=======================================
R8 Sign-off on the layout of R7
=======================================

The sign-off command ran every check on the final database and GDS of R7,
with the supply fed at the chip's bump pattern (108 points on VDD and 216 on
VSS, written by ``scripts/feed_points.tcl``). Both misses of R6 were gone::

    PASS  slack        42 of 42 items passed, 135 s
    PASS  clocks       16 of 16 items passed, 367 s
    PASS  power        4 of 4 items passed, 693 s
    PASS  drc          3 of 3 items passed, 793 s
    FAIL  ir           2 of 3 items passed, 796 s
            fail pending/drop/VDD: nothing fails under the pending row eq_slice:ir:drop/VDD: remove the row
    FAIL  electrical   13 of 14 items passed, 134 s
            fail pending/port_buffers: nothing fails under the pending row eq_slice:electrical:port_buffers: remove the row
    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 19.629, recorded as 20.178 (within 0.404)

The two pending rows were removed. The record check compares the run with
runs/signoff.csv, which still held R6's figures, and power moved by 2.7%.
The control mutants rose to 90% because the bench of this run already held
the new run for the busy drain. Paths that touch the memories and the
memories' power rest on typical-only views, so those figures are estimates.

=========================  ============  ============
Figure                     R6            R8
=========================  ============  ============
Setup slack (ps)           +100.0        +92.6
Hold slack (ps)            +16.6         +14.3
IR drop, VDD               5.38%         1.86% (11.7 mV)
Power (mW)                 20.18         19.63
Clock skew (ps)            --            58.3
Clock latency (ps)         --            251.7
Port skew (ps)             --            20.8
Cell area (um2)            7,454         7,401
Router violations          0             0
=========================  ============  ============

R6 fed the grid over every M9 strap and R8 only at the bump points, so the
drop figures differ in their feed as well as in the grid.
