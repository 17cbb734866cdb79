.. ===========================================================================
.. r04_clock_tree.rst : clock tree and global route at 7 taps
.. ===========================================================================

=======================================
R4 Clock tree and global route
=======================================

The placed database of R3 was taken through the flow's clock tree stage,
with the constraints read again on the built tree and timing repaired at the
slow and fast corners in the post-tree hook, and then through global routing.
The tree settings are still the flow's own: the clock wire estimate, the
buffer choice and the memories' clock pins have not been set from the data
flow yet.

The repair after the tree reported::

    [INFO RSZ-0046] Found 2310 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3172 hold buffers.

which brought the cell count from 56,318 to 60,024. Global routing on M1 to
M7 ended with no overflow on any layer::

    M2              366048        166796           45.57%             0 /  0 /  0
    M3              486663        166871           34.29%             0 /  0 /  0
    M4              379828         44499           11.72%             0 /  0 /  0
    Total          2088593        389262           18.64%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 320447 um

The flow's timing with global-route parasitics gave::

    worst slack max 45.97
    tns max 0.00

with the worst hold path at +20.0 ps (the hold margin that repair keeps).
The clock tree shows 225 ps of setup skew on ``clk``, between the earliest
leaf (the front end's clock gate) and the latest register.

=====================  ===========  ============
Figure                 R3           R4
=====================  ===========  ============
Stage                  placement    global route
Cells                  56,318       60,024
WNS (ps)               +147.8       +46.0
Worst hold (ps)        -10.2        +20.0
Overflow               0.195 (gpl)  0
=====================  ===========  ============

The setup slack fell by about 100 ps from placement, most of it to the tree's
skew and to wire on the longer nets. With no overflow and positive slack
the database was taken on to detailed routing.

Not checked: clock slew and port skew as the sign-off command judges them,
and timing with extracted parasitics.
