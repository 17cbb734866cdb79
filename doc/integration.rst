.. ===========================================================================
.. integration.rst : eq_slice integration notes
.. ===========================================================================

============================
eq_slice integration notes
============================

1 Block
=======

The eq_slice block is a flat ASAP7 hard macro. Signals are routed on M1 to
M7, and M8 and M9 carry only power. The signal pins lie on M4 on the east
and west edges and on M5 on the north and south edges, and the supply pins
are straps on M9. This document describes release 2.1, which is ECO 1
(section 11) on the layout of release 2.0, the 1.0 GHz grade. Release 2.0
was built by run R22, the ``make signoff`` of its release inputs (commit
5b9a463), whose final database is identical to that of the working build
R19, and ECO 1 starts from that database. The figures of release 2.0 in this
document come from run R22 and those of ECO 1 from run R29, the
``make signoff`` of release 2.1, unless a section names another run.

=================  ==========================================================
Item               Value
=================  ==========================================================
Die                144.18 x 102.06 um, origin at the lower left
Core               142.02 x 99.90 um, 1.08 um margin on every side
Keep-out           15 x 15 um at the northeast corner of the die
Memories           fakeram7_128x64, 3 x fakeram7_64x21
Cells              59,502 placed, tap, filler and decap cells excluded,
                   503 spare cells among them, 29 of them used by ECO 1
Supplies           VDD and VSS, straps on M9
Clocks             clk 1.0 GHz, hclk 250 MHz, asynchronous
=================  ==========================================================

The functional behaviour at the ports and registers is given in the eq_slice
interface document, and the plan, floorplan and timing budgets in the eq_slice
specification.

2 Pins
======

Every signal pin is a single shape on the edge of the die, as shown in the
following table, which is written from the abstract by ``make pin-table``.
Coordinates are the centres of the pin shapes, from the lower left corner of
the die.

.. include:: integration_pins.rst

The sample pins lie on the west edge below the coefficient memory and the
phase pins on the north edge just east of the coefficient memory, about 100 um
west of the keep-out. The decision pins are on the east edge below the
survivor memories. The AHB, clock, reset and scan pins are on the south edge,
with ``clk`` at its centre. Scan chain ``n`` uses ``scan_in[n]`` and
``scan_out[n]``.

Every port is timed with a BUFx2_ASAP7_75t_R driver and a 4 fF load. Input
and output delays count from the mean clock arrival at the block's port
registers. The budgets outside the block are shown in the following table.

=================================  ======  ===============  ==============
Ports                              Edge    Clock            Budget outside
=================================  ======  ===============  ==============
smp_valid, smp_start, smp_data     west    clk              450 ps
phase                              north   clk              550 ps
dec_*                              east    clk              450 ps
ahb_*, hresetn                     south   hclk             2.0 ns
scan_in[6:0], scan_out[6:0]        south   clk              30% of period
scan_in[7], scan_out[7]            south   hclk             30% of period
rst_n                              south   none             asynchronous
scan_en, test_mode                 south   none             held by mode
=================================  ======  ===============  ==============

3 Keep-out
==========

The 15 x 15 um square at the northeast corner of the die, from (129.18,
87.06) to (144.18, 102.06), holds no cells of the block and no block wiring
on M1 to M3. It is left for the process and voltage monitor that the chip
places in every slice group. The monitor may place cells there and route on
M1 to M3, and it is reached from the north or east edge of the die, since
the block surrounds it on the other two sides.

The block may route M4 to M7 across the keep-out, and its M8 and M9 supply
mesh runs over it, so the abstract obstructs M4 to M9 there.

4 Supplies
==========

VDD and VSS are the only supplies. The grid has rails on M1 and M2, straps on
M5, M6 and M7, and a mesh on M8 and M9 at a pitch of 10.8 um. The supply pins
are the 13 VDD and 13 VSS straps on M9, each 1.6 um wide and running the
height of the core.

The block expects its supply from bumps above it: 16 um pads on a 21.6 um
checkerboard of VDD and VSS, with rows at multiples of 21.6 um from the
lower edge of the die and the VDD pads centred on the block's VDD straps, the
westmost of which is centred 10.75 um from the west edge. Slices placed at
multiples of 21.6 um in both directions all see the same pads. The block's
static drop was judged with exactly these feed points. It is 14.2 mV (2.26%)
at the slow corner with 24.37 mW of power, against a budget of 3% of 0.63 V,
which is 18.9 mV on each rail inside the block. The drop in the chip's bumps,
package and upper grid comes on top of it, so the chip's own budget must
leave that share to the block.

The power includes the memories at the specification's assumed 1.5 mW for
the 128x64 and 0.6 mW for each 64x21 at 800 MHz, scaled to 1.875 and
0.75 mW at 1.0 GHz, since their views carry no power data.

5 Clocks
========

``clk`` is the 1.0 GHz core clock and ``hclk`` the 250 MHz fabric clock.
The block also runs with ``clk`` at 800 MHz, the grade of releases 1.0 and
1.1, since every budget is absolute.
They are asynchronous, and every crossing between them is inside the block,
so the chip must not time a path between them. ``clk`` must run at least
three times as fast as ``hclk`` whenever either reset can be asserted,
because the reset handshake between the domains relies on it. A slower core
clock, a bypassed PLL for example, must be held with both domains in reset.

The clock trees are built inside the block, from the pins on the south edge.
Their insertion delays at the slow corner with extracted parasitics are
shown in the following table. The chip must balance its own clock tree to
the block's pins with these delays.

======  =======  ==================  =========  ======
Clock   Sinks    Insertion (ps)      Mean (ps)  Skew
======  =======  ==================  =========  ======
clk     3,491    224.3 to 289.1      266.3      64.8 ps
hclk    116      101.6 to 109.1      105.1      7.5 ps
======  =======  ==================  =========  ======

Scan shift runs both clocks at 100 MHz with ``scan_en`` and ``test_mode``
at 1.

6 Resets
========

``rst_n`` resets the core domain. It can be asserted at any time and for as
little as 1 ns, and it is released through the block's own two-flop
synchronizer, so the chip needs no timing on it in func. The block bounds the
path from the pin to the synchronizer to one ``clk`` period, so that a
release reaches both of its flops in the same cycle.

``hresetn`` resets the AHB slave. It must be released on a rising edge of
``hclk``, as AHB requires of HRESETn, because the fabric flops use it as a
synchronous reset. It is timed as an ``hclk`` input with the AHB budget, and
the first transfer after its release is taken.

At power-up both resets must be asserted together for at least 8 cycles of
each clock, with both clocks running. They may be released in either order,
and a four-state simulation of each order leaves no control output unknown
(``make xcheck``).

A reset of either domain alone is allowed. A core reset clears the data path
and the core registers, and the memories keep their contents. Software must
then rewrite the registers and set CTRL.run again. STATUS bit 3 tells it that
a core reset happened, and is cleared by writing 1. From a core reset until
the handshake that reports it has completed (STATUS.core in reset reads 0),
every access but STATUS gets ERROR. A fabric reset alone clears the AHB slave
and STATUS.core reset seen, and the data path keeps running.

In test mode ``rst_n`` bypasses the synchronizer and acts as a synchronous
reset of the core domain. The block then bounds the path from the pin to
every core flop to one ``clk`` period, and the timing of ``rst_n`` against
``clk`` is left to the tester.

7 Scan
======

The flow swaps every flop but the two of the core reset synchronizer for a
scan flop and stitches the chains by location, with the spare flops of
section 10 among them. No chain mixes clocks. The chains are shown in the
following table (``make scan-shift``, run R19).

=====  ======  ===========  ============  =====  ==========
Chain  Clock   Input        Output        Flops  Data
=====  ======  ===========  ============  =====  ==========
0      clk     scan_in[0]   scan_out[0]   498    true
1      clk     scan_in[1]   scan_out[1]   498    true
2      clk     scan_in[2]   scan_out[2]   498    true
3      clk     scan_in[3]   scan_out[3]   498    true
4      clk     scan_in[4]   scan_out[4]   498    true
5      clk     scan_in[5]   scan_out[5]   498    true
6      clk     scan_in[6]   scan_out[6]   497    inverted
7      hclk    scan_in[7]   scan_out[7]   116    true
=====  ======  ===========  ============  =====  ==========

The ASAP7 scan flops have only an inverted output, so every flop of a chain
inverts the data, and a chain of odd length delivers it inverted. The test
program must allow for it. Every clock gate takes ``scan_en`` as its test
enable.

Shift is timed as its own mode, with ``scan_en`` and ``test_mode`` held at 1
by case analysis and both clocks at 10 ns. The scan ports get 30% of their
chain clock's period each way outside the block, which is 3 ns in shift and
300 ps for chains 0 to 6 and 1.2 ns for chain 7 in func. Capture is not
timed as a mode of its own. With ``scan_en`` at 0 and ``test_mode`` at 1 the
block differs from func only in the reset bypass.

8 Constraints
=============

The chip times the block through its Liberty models, which hold the
block's timing in func mode, or flat from the netlist, the parasitics and
the SDC views. In either case it must carry the following constraints.

========================================  ====================================
Constraint                                Reason
========================================  ====================================
clk and hclk in asynchronous groups       every crossing is inside the block
propagated clocks at the block's pins     the models' arcs include the
                                          block's clock insertion
hresetn as an hclk input, 2.0 ns budget   it is a synchronous reset
scan_en = 0, test_mode = 0 in func        the block's models assume them
scan_en = 1, test_mode = 1 in shift       the shift SDC view assumes them
========================================  ====================================

The block's own exceptions are all inside it: a delay bound of one period and
a hold false path on each direction of the configuration handshake, and the
delay bound on ``rst_n``. The exceptions table in the eq_slice specification,
section 7.1, gives each with its endpoints and reason, and its section 10.7
the endpoints after ECO 1. A flat timing run of the chip reads them from the
SDC views and needs none of its own for the block. No exception touches a
path of the state metric loop.

9 Views
=======

The hand-off views are built by ``make views`` from the final database of the
ECO stage, as shown in the following table, and ``make views-check`` reads
each of them back with the tool that consumes it. The abstract and the four
timing models are also kept in ``views/``, and sign-off's rebuilt check
compares each run's views with them. The views of release 2.1 are built in
the same way from the database of ECO 1 by ``make eco1-views``, and their
abstract and timing models are kept in ``views/eco1/``.

=====================  ======================================================
View                   Contents
=====================  ======================================================
eq_slice.gds           the routed layout, streamed with the platform's map
eq_slice.lef           abstract with pins on M4, M5 and M9
eq_slice_ss.lib        timing model at SS, 0.63 V, 100 C, func mode, late arcs
eq_slice_ss_early.lib  the same model with the early clock-to-output arcs
eq_slice_ff.lib        timing model at FF, func mode, late arcs
eq_slice_ff_early.lib  the same model with the early clock-to-output arcs
eq_slice.v             netlist without physical-only cells
eq_slice.pg.v          netlist with supply pins and every instance, for LVS
eq_slice_ss.spef       parasitics of the final layout
eq_slice_ff.spef       the same extraction, since ASAP7 has one set of rules
eq_slice_func.sdc      the func constraints as read on the final layout
eq_slice_shift.sdc     the shift constraints as read on the final layout
=====================  ======================================================

The abstract obstructs every layer over the block except M1 to M3 and the
implant layers over the northeast keep-out, which are left to the chip's
monitor. Each timing model is written in a session with only its own corner
loaded and from constraints without the port drivers, because the model
writer would count a driver into every arc. The models cover the func mode
only. Their setup and hold values include the block's 5% derates, which the
model writer leaves out, while their delays do not, so the chip's own derates
apply to those. The chip must time the models with propagated clocks, since
with ideal clocks the block's clock latency is subtracted from every arc.

The model writer gives each output one clock-to-output arc, from the late
paths. The early model of each corner is the late one with every
clock-to-output table moved by the early less the late arrival at its
output, written in the same session by ``flow/scripts/write_early_model.tcl``,
and it holds the same cell, ``eq_slice``. The chip reads both for a corner,
the late model with ``read_liberty -max`` and the early one with
``read_liberty -min``, so that its hold checks at ``dec_*`` rest on the
block's early arrival. Read alone, the late model makes that arrival up to
16 ps late at SS. ``make views-check`` holds both models to flat timing
within 2 ps. It compares the setup and hold of ``smp_*`` and ``phase`` and
the early and late clock-to-output of ``dec_*`` and of the ``ahb_*``
outputs (``hclk``) with flat timing in func, and the early and late
clock-to-output of ``scan_out`` with flat timing in shift. On the database
of run R19, ``smp_*``, ``phase`` and ``dec_*`` agreed within 0.6 ps. The
output transition tables of the early models are the late ones.

The memories have typical views only. Every figure of a path that starts or
ends at a memory pin is therefore an estimate, and the block derates those
cells by 10% to cover it. In the views, this concerns the timing of the
coefficient and tap memory reads and of the survivor memory writes and
reads, which are all inside the block and reach no port, and the power and
drop of section 4, which take the memories at assumed figures.

10 Spare cells
==============

The layout carries 503 spare cells for metal-only ECOs in 62 groups
on a grid over the core, each group with a NAND2, a NOR2, an inverter, two
buffers, an AOI21, an OAI21, a scan flop on ``clk`` and a tie cell, and the
7 groups over the AHB slave also a scan flop on ``hclk``. Every data
input of a free spare is tied low and its output is open. The gates and tie
cells are dont_touch. The flops are in the scan chains of their clock and on
the clock trees, so an ECO that takes one only rewires its D input and its
output. A cell is named ``spare_cNN_rNN_KIND`` by its group's column and row
from the southwest. ``flow/scripts/spares.tcl`` finds the nearest free spare
of a kind to a point and releases it. ECO 1 uses 29 of the spare gates
(section 11). The spares are listed in the following table, written from
the database of ECO 1 by ``make eco1-spare-table``, which gives the free
spares of each group after ECO 1.

.. include:: integration_spares.rst

11 ECO 1
========

Release 2.1 is release 2.0 with ECO 1, a metal-only change that adds the
write-only register ABORT at 0x020. A write of 1 to its bit 0 aborts the
open block, so that software can stop a slice whose block stays open
because its beats have stopped. The register is described in the eq_slice
interface, sections 3.3, 7.2 and 7.3, and the stop sequence, a write of CTRL
with run at 0 followed by a write to ABORT, in section 6.1. Release 2.0
answered ERROR at 0x020, where release 2.1 answers OKAY (interface, section
7.4), so a driver or test program of release 2.0 that accesses that address
sees the new responses. Every other register and every port behaves as in
release 2.0.

ECO 1 uses 29 spare gates from 7 groups in the south middle of the core and
rewires 62 nets, and its layout is signed off as the level eq_slice_eco1
(run R29). It adds, removes, moves or resizes no cell. The LEF, the
pins, the outline, the supplies and the clocks are those of release 2.0,
and the clock trees and scan chains are unchanged. Only metal and via masks
change. ECO 1 changes the masks of M1 to M5 and V1 to V4 (run R29), and
every other mask, the base layers among them, is that of release 2.0.

The chip must time the block with the models of release 2.1 in place of
those of release 2.0, because the ECO adds two gates to the fabric decode of
``ahb_haddr[5]``. The block's worst setup and hold slack are those of
release 2.0, +37.7 and +12.7 ps. The crossing exceptions of the fabric words
reach 41 more endpoints, all inside the block (eq_slice specification,
section 10.7). The spare table of section 10 gives the free spares of each
group after ECO 1.

12 Not checked
==============

The following items were not checked for this release.

==========================================  ==================================
Item                                        Reason
==========================================  ==================================
Memory timing at SS and FF                  the memory views are typical only
Memory power and drop from the macros       the views carry no power data
Transistor-level LVS                        ASAP7 has no LVS deck, so sign-off
                                            traces the metal to the cell pins
eq_slice.pg.v read by an LVS tool           no chip-level LVS flow is installed
Antenna rules                               the kit has none
Capture as a timing mode                    only func and shift are modes of
                                            the specification
Dynamic drop and electromigration           not targets of the specification
ahb_* input setup and hold in the models    views-check compares the ahb_*
                                            outputs only
Scan port budgets against the chip          the specification sets none, so
                                            30% of the period is assumed
==========================================  ==================================
