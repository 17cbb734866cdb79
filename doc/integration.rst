.. ===========================================================================
.. integration.rst : eq_slice integration notes
.. ===========================================================================

============================
eq_slice integration notes
============================

1 Block
=======

The eq_slice block is a flat ASAP7 hard macro with its supply pins on M9 and
its signal pins on M4 (east and west edges) and M5 (north and south edges).
Signals are routed on M1 to M7, and M8 and M9 carry only power. The figures
below are those of run R3 (placement, FFE_TAPS = 7) and are fixed at RTL
freeze.

=================  ==========================================
Item               Value
=================  ==========================================
Die                144.18 x 103.68 um
Core               142.02 x 101.52 um, 1.08 um margin
Keep-out           15 x 15 um at the northeast corner of the die
Memories           fakeram7_128x64, 3 x fakeram7_64x21
Supplies           VDD, VSS on M9
=================  ==========================================

The northeast keep-out holds no cells and no wiring on M1 to M3. It is left
for the process and voltage monitor that the chip places in every slice
group, which may route on M1 to M3 there.

2 Clocks
========

``clk`` is the 800 MHz core clock and ``hclk`` the 250 MHz fabric clock.
They are asynchronous, and every crossing between them is inside the block.
The chip must not time a path between them. Both clock pins lie on the south
edge, ``clk`` at its centre.

Scan shift runs both clocks at 100 MHz with ``scan_en`` and ``test_mode`` at 1.

3 Resets
========

``rst_n`` resets the core domain. It can be asserted at any time and for as
little as 1 ns, and it is released through the block's own synchronizer.
``hresetn`` resets the AHB slave. It must be released on a rising edge of
``hclk``, as AHB requires of HRESETn, and it is timed as an ``hclk`` input
with the AHB budget. At power-up both resets must be asserted together for at
least 8 cycles of each clock, with both clocks running.

A reset of either domain alone is allowed. After a core reset, software must
rewrite the registers (not the memories) and set CTRL.run again. STATUS bit 3
tells it that a core reset happened, and is cleared by writing 1.

4 Ports and budgets
===================

The pins lie on the edges listed in the following table. Input and output
delays count from the mean clock arrival at the block's port registers, and
every port is timed with a BUFx2_ASAP7_75t_R driver and a 4 fF load.

=================================  ==========  ===============  ==============
Ports                              Edge        Clock            Budget outside
=================================  ==========  ===============  ==============
smp_valid, smp_start, smp_data     west        clk              450 ps
phase                              north       clk              550 ps
dec_*                              east        clk              450 ps
ahb_*, hresetn                     south       hclk             2.0 ns
clk, rst_n, scan_en, test_mode     south
hclk, scan_in[7], scan_out[7]      south       hclk (chain 7)
scan_in[6:0], scan_out[6:0]        south       clk (chains 0-6)
=================================  ==========  ===============  ==============

The phase pins lie on the north edge west of the keep-out, next to the
coefficient memory. The sample pins are on the west edge below it.

5 Scan
======

The block has eight scan chains, stitched by location: chains 0 to 6 on
``clk`` (469 flops each, one with 468) and chain 7 on ``hclk`` (104 flops).
No chain mixes clocks. The scan flops have only an inverted output, so every
flop of a chain inverts the data, and a chain of odd length delivers it
inverted. The test program must allow for it. The two asynchronous flops of the core reset
synchronizer are not scanned. Every clock gate takes ``scan_en`` as its test
enable. In test mode ``rst_n`` bypasses the synchronizer and acts as a
synchronous reset.

6 Power
=======

The grid has rails on M1 and M2, straps on M5, M6 and M7, and a mesh on M8
and M9 with the supply pins on M9 at a pitch of 10.8 um. The block expects
its supply from bumps above it: 16 um pads on a 21.6 um checkerboard of VDD
and VSS, with rows at multiples of 21.6 um from the die's lower edge and the
VDD pads centred on the block's VDD straps of M9, the westmost of which lies
10.75 um from the die's west edge. Slices placed at multiples of 21.6 um in
both directions all see the same pads. The block's drop was judged with
exactly these feed points.

The static drop budget on each rail inside the block is 3% of 0.63 V, which
is 18.9 mV at the slow corner. The drop in the chip's bumps and package comes
on top of it, so the chip's own budget must leave that share to the block.

7 Views
=======

The hand-off views are built by ``make views`` from the final database of the
ECO stage, as shown in the following table, and ``make views-check`` reads
each of them back with the tool that consumes it.

=====================  ======================================================
View                   Contents
=====================  ======================================================
eq_slice.gds           the routed layout, streamed with the platform's map
eq_slice.lef           abstract with pins on M4, M5 and M9
eq_slice_ss.lib        timing model at SS, 0.63 V, 100 C, func mode
eq_slice_ff.lib        timing model at FF, func mode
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
Each output has one clock-to-output arc, taken from the late paths, so the
early arrival at ``dec_*`` is later in the model than in the block, by up to
16 ps at SS and 7 ps at FF on the database of run R11, while setup, hold and
the late clock-to-output agree with flat timing within 2.4 ps. The chip's hold
checks on registers that capture ``dec_*`` must keep that margin. Figures
that rest on the SRAM views are estimates, because those views are typical
only.
