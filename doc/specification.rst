.. ===========================================================================
.. specification.rst : eq_slice plan, floorplan and clocking
.. ===========================================================================

=========================
eq_slice specification
=========================

1 Design
========

The eq_slice block is one of 42 identical equalizers in the receive DSP of an
ONU for XGS-PON (10G mode) and 50G-PON (50G mode). The DSP cuts the line into
blocks of 128 symbols that overlap by 16 symbols at each end and hands each
block to one slice. Blocks that reach one slice are unrelated pieces of the
line, so every block is processed from a cleared state, and its decisions
depend only on its own samples, its phases and the configuration.

On each cycle of the 1.0 GHz core clock the slice takes two 8-bit samples and
a 6-bit sampling phase. A polyphase front end interpolates the samples to the
phase, a folded FFE equalizes them, and an 8-state MLSE detector decides two
symbols in each radix-4 step. Decisions are traced back per block and leave on
the east edge as two bits a cycle with a block tag. Configuration is written
over a 32-bit AHB-Lite slave on the 250 MHz fabric clock.

The block is hardened flat in the ASAP7 kit with about 50,000 placed cells
and four SRAM macros. Release 2.0 is the 1.0 GHz speed grade of the block,
and it meets every target of the 800 MHz grade of releases 1.0 and 1.1 as
well, because every budget is absolute and hold does not depend on the
period. Release 2.1 adds a software abort of the open block to release 2.0
as a metal-only ECO on its layout (section 10). The ports, framing,
arithmetic and registers are specified in the eq_slice interface document,
which is the reference for verification. This document gives the plan
behind it: the units, their sizes and latencies, the clocks and resets, the
floorplan and the budgets.

The two modes differ as shown in the following table.

======================  ========================  ==========================
Item                    50G mode                  10G mode
======================  ========================  ==========================
Samples per beat        2, symbol-spaced          2, twice oversampled
Symbols per beat        2                         1
Beats per block         64                        128
Front end               2 outputs of 6 taps       1 output of 6 taps, 2:1
FFE                     2 outputs of T taps       1 output of 2T taps
MLSE                    one step a beat           one step every second beat
======================  ========================  ==========================

T is FFE_TAPS, the number of taps per output, set to 7 (section 8).

2 Units
=======

The units and their memories are listed in the following table in the order
of the data flow.

=============  =======================  =========================================
Unit           Memory                   Function
=============  =======================  =========================================
framing                                 port registers, block rules, tag, counters
fe_interp      128x64 coefficients      polyphase interpolation, 12 multipliers
ffe            64x21 taps               tap loader, 2T multipliers, rounding
bmu                                     32 squarers, branch metrics
acs                                     8 state metrics, one-cycle recursion
traceback      2 x 64x21 survivors      traceback, reversal buffer, output
core_regs                               core side of the handshake, registers
ahb_slave                               AHB-Lite slave, STATUS, fabric side
reset_sync                              core reset synchronizer
=============  =======================  =========================================

Only the delay lines of the front end and the FFE shift on valid beats. Every
later stage moves on every cycle and carries a valid bit, the block-start flag
and the tag, so a gap becomes a bubble and a block drains a fixed number of
cycles after its last beat.

2.1 Pipeline
------------

Each stage holds one multiplier, one adder tree level or one compare, which
fits the 1.0 ns period at the slow corner (section 2.3). The depth of each
unit is shown in the following table, in ``clk`` cycles.

=============  ================================  ======
Unit           From, to                          Cycles
=============  ================================  ======
framing        port to beat register             1
fe_interp      beat to front end output          5
ffe            front end output to FFE output    5
bmu            FFE output to branch metrics      3
acs            branch metrics to state metrics   1
traceback      step 63 to first decision beat    60
=============  ================================  ======

In 10G mode the branch metrics of a step follow the second FFE output of the
pair. The first decision beat of a block leaves 75 cycles after the cycle of
its last beat in both modes (eq_slice interface, section 4.2). The traceback
starts its reads P - 6 cycles after step 63, so that the read of step P, and
with it the first decision, falls at the same cycle for every P.

The mode bit, the level table, BM_SHIFT and PAYLOAD change only while the
slice is stopped, that is while STATUS.busy is 0. A write to the level table,
BM_SHIFT or PAYLOAD while busy, or to CTRL with another mode or profile, gets
ERROR and has no effect, and a PAYLOAD write outside 8 to 16 gets ERROR too.
The units therefore take them in registered form. The core registers hold the
levels, the shift and P of the current mode in registers that load every
cycle, and the branch metric unit and the FFE's data path each hold a copy of
the mode bit. Each of these follows a register write one cycle later and
equals its reset value one cycle into a core reset. The source of the mode bit
in each unit is shown in the following table.

=============  ===============================================================
Unit           Mode bit and selected settings
=============  ===============================================================
framing        CTRL.mode, for the length of a block
fe_interp      CTRL.mode, for the coefficient address, the clock gate of the
               even set and the output select
ffe            CTRL.mode and CTRL.profile in the tap loader, which reads the
               tap memory in the cycle after the write of run; the registered
               copy in the delay line and the fold
bmu            the registered copy, the registered levels and BM_SHIFT
traceback      the registered P
=============  ===============================================================

A block opens only after the tap load has ended, so its first beat reaches
the FFE with every tap in place, and the registered copies are settled from
the cycle after the write of run.

2.2 Configuration access
------------------------

An AHB access to a core register takes five ``hclk`` cycles in its data phase,
and one to the memories five or six, because each crosses to the core domain
and back. STATUS answers with no wait state, and an error decided on the
fabric side takes the two cycles of the ERROR response. STATUS.busy falls four
``clk`` cycles after the last decision beat. The tap load takes T + 1 = 8
cycles.

2.3 Speed grade of release 2.0
------------------------------

The changes for the 1.0 ns period follow a trial of the release 1.1 RTL at
that period, synthesized, placed and routed globally with scan, the clock
gates, 5% OCV and 30 ps of setup uncertainty (run R16). Its setup endpoints
at the slow corner are counted by path class in the following table, at
placement with ideal clocks and at global route with the built tree and the
flow's timing repair. A class that has no endpoint within 100 ps at
placement and within 50 ps at global route is left out.

====================  ===============  ===============  ============================
Class                 Placement,       Global route,    Worst path
                      below 0 / 100    below 0 / 50
====================  ===============  ===============  ============================
Configuration decode  18 / 287         0 / 208          CTRL.mode through the
                                                        BM_SHIFT select into a
                                                        branch metric, -22.9 ps
                                                        placed, +4.6 ps routed
State metric          0 / 80           0 / 76           block-start bit into the
                                                        metric clear, +18.5 ps
                                                        placed, +3.6 ps routed
ACS decision          0 / 15           0 / 13           block-start bit into a
                                                        decision, +46.4 ps placed,
                                                        +20.7 ps routed
Multiplier            0 / 10           0 / 30           front end sample into a
                                                        product, +78.0 ps placed,
                                                        +3.6 ps routed
Memory read, port,    0 / 0            0 / 0
adder tree
====================  ===============  ===============  ============================

Every class closes at global route, but the first three with less margin
than the router and the clock tree take at the 1.25 ns period (8 ps from
global route to sign-off in run R14). The fix for each class is shown in the
following table.

====================  =========================================================
Class                 Fix
====================  =========================================================
Configuration decode  the levels, BM_SHIFT and P of the current mode are
                      registered in their selected form, and the branch metric
                      unit and the FFE's data path take the mode bit from a
                      register of their own (section 2.1)
State metric and ACS  no change to the loop; the timing repair may use SLVT
decision              on the loop and on the fan-out of the block-start bit
Multiplier            no added stage; the timing repair may use SLVT on the
                      products of the front end
Phase port            none needed: as in release 1.1, phase is registered at
                      the port together with the samples, and the beat
                      register holds both before the phase addresses the
                      coefficient memory, so the 420 ps left inside the block
                      reach the port register alone
====================  =========================================================

No stage is added to the data path, because no multiplier, adder tree or
memory read misses the period at either stage of the trial. The latencies of
section 2.1 therefore hold for release 2.0 unchanged: the first decision beat
of a block leaves 75 cycles after its last beat in both modes and for every
P. The survivor bank timing of section 4.3 is unchanged too. At 50G with
back-to-back blocks the traceback of block k starts its reads P - 6 cycles
after step 63, which is 2 cycles at P = 8 and 10 cycles at P = 16, the
largest P that PAYLOAD accepts. The decisions of a step are written in the
cycle after the step, so the reads start within 16 cycles of the bank's
last write and below the bound of 2 + 2P cycles of section 4.3, and they
cover 64 - P steps, at most 56.

Synthesis maps to LVT and RVT cells only, as in release 1.1. SLVT cells are
offered to the timing repair after the clock tree and to the ECO stage,
which swap them in on the paths that miss. The repair after the tree aims
15 ps beyond the limit, which covers the 8 ps lost from global route to
sign-off in run R14, so that the state metric and multiplier paths that the
trial leaves within 4 ps of the limit get their SLVT cells before routing.
The share of SLVT is held to 28% of the cells and reported with the loop's
Vt mix.

3 Payload window
================

A delay line is cleared at the first beat of a block, so the first FFE outputs
of a block reach samples from before it, which read as 0. The first payload
step P must be the first step whose two FFE outputs use no such sample.

In 50G mode the front end output y[m] uses x[m-5] to x[m], and the FFE output
z[m] uses y[m-T+1] to y[m]. So z[m] is free of cleared samples for
m >= T + 4, and step j, which uses z[2j], is free for
j >= ceil((T + 4) / 2). At T = 7 this gives step 6.

In 10G mode y[k] uses x[2k-4] to x[2k+1], which is free for k >= 2, and z[k]
uses y[k-2T+1] to y[k]. So z[k] is free for k >= 2T + 1, and step j is free
for j >= T + 1. At T = 7 this gives step 8.

P is at least 8, which leaves the 16-symbol overlap of the block ahead of the
payload, so the PAYLOAD register resets to 8 in both modes. The check
``model/check_payload.py`` recomputes the reset values from the spans above
as the larger of 8 and the first free step. The payload then ends at step 55,
and the traceback runs over 64 - P steps, at most 56.

4 Detector
==========

4.1 Metric spread
-----------------

Branch metrics are saturated at 127. Every state reaches every other in two
steps, so after any step the spread of the state metrics is at most
2 x 127 = 254, and that of the candidates in one step at most
254 + 127 = 381. This is below 512, so the modulo comparison on 10 bits
orders every pair of candidates correctly, and the metrics never need to be
renormalized.

4.2 Recursion
-------------

The state metric loop closes in one cycle with no timing exception: from the
metric register through a 10-bit add, a four-way modulo compare and the
select back to the register. Its adders and comparators are parallel-prefix
structures. The budget at the slow corner is 1000 ps less 30 ps of
uncertainty, the register's clock-to-output and setup time, with 5% derate on
every cell and net of the loop. The metrics read as zero at the first step of
a block, so the block-start bit of the branch metric stage reaches every
metric input of the adders.

4.3 Survivor banks
------------------

Steps P to 63 of a block are written to one of two 64x21 survivor memories,
and the bank changes when a block completes. At 50G with back-to-back blocks,
block k+2 first writes the bank of block k 65 + P cycles after block k's last
write, and writes address a at 65 + a cycles. The traceback of block k reads
address a at s + 63 - a cycles, where s is its start. Every read comes before
the write to its address when s < 2 + 2P, which is 18 cycles at P = 8.

5 Clocks and resets
===================

5.1 Clocks and modes
--------------------

The core clock ``clk`` and the fabric clock ``hclk`` are asynchronous, and
there are no generated clocks. The two modes are shown in the following table.

======  ==========================  ========  ========
Mode    Case analysis               clk       hclk
======  ==========================  ========  ========
func    scan_en = 0, test_mode = 0  1.0 ns    4.0 ns
shift   scan_en = 1, test_mode = 1  10 ns     10 ns
======  ==========================  ========  ========

5.2 Crossings
-------------

Every access from the AHB slave to the core uses one four-phase request and
acknowledge handshake with two-flop synchronizers. Address, write data, read
data and the error bit are held stable and captured only when the
synchronized request or acknowledge qualifies them. STATUS.busy and
STATUS.taps reach the fabric side through synchronizers.

A core reset is made known to the fabric side by a second four-phase
handshake, of a reset flag and its acknowledge. The core holds a pending bit
from its reset until this handshake has completed, and accepts no request
while it is set. The fabric side reads the flag and the pending bit through
synchronizers. While either reads 1 it drops its request, answers ERROR to
every access but STATUS, sets the sticky STATUS bit and starts no transfer,
and STATUS.core in reset reads 1. A core reset pulse shorter than an ``hclk``
cycle is therefore still seen.

The acknowledge must rise exactly once for each rise of the flag, and only
after the fabric side has seen that rise. If it rose again for a flag that it
had already answered, a second core reset could complete its handshake on the
old acknowledge before the fabric side had seen it, and the core could then
execute a request that the fabric side had dropped and answered with ERROR.
A fabric reset must clear the acknowledge, so that both sides start from a
known state at power-up. The fabric side therefore holds an armed bit, which
is cleared by ``hresetn``. The acknowledge rises only while armed, so after a
fabric reset it stays low until the flag has been seen low and high again.
The core reads the armed bit through a synchronizer and holds its flag low
while the bit reads 0, which lets a freshly reset fabric side see the flag
low, and the handshake then starts again.

The fabric's flag synchronizer is not reset, so in the first cycles after a
fabric reset it still holds samples taken before the core saw armed fall. The
fabric side therefore arms only on a flag read as 0 from the fourth ``hclk``
edge after ``hresetn`` rises. The core lowers its flag within four ``clk``
edges of armed falling, which is within two ``hclk`` cycles while ``clk`` runs
at least three times as fast as ``hclk`` (4 times at 1.0 GHz and 250 MHz), so
that read comes from a sample taken after the core lowered the flag.

The registers of the flag handshake are listed in the following table. The
rules of each register are applied in the order given, and the first that
holds decides. The synchronized values are said to read 0 or 1.

=============  ======  ==============================================================
Register       Clock   Next value
=============  ======  ==============================================================
pending        clk     1 in core reset; 0 when armed reads 1, the flag is 1, the
                       acknowledge reads 1 and the request reads 0; else held
reset flag     clk     0 when armed reads 0; 0 out of core reset when the flag is 1,
                       the acknowledge reads 1 and the request reads 0; 1 when the
                       acknowledge reads 0 and the core is in reset or pending is
                       1; else held
armed          hclk    0 in fabric reset; 1 from the fourth edge after release when
                       the flag reads 0; else held
acknowledge    hclk    0 in fabric reset; 1 when armed, the flag reads 1 and the
                       request is 0; else 0
=============  ======  ==============================================================

At power-up both resets are asserted. pending is 1 and the fabric side drops
its request. armed and the acknowledge are 0, so the flag is held low. The
fabric side arms after ``hresetn`` rises, the core then raises the flag, and
the handshake completes after both resets have ended, in either order of
release. Every register of both handshakes is then known, also in a
four-state simulation, and the sticky bit reads 1.

The request flop and the fabric's acknowledge synchronizer of the access
handshake are not cleared by ``hresetn``. An access that the core has begun
completes on the handshake, and its result is discarded if the fabric side
was reset meanwhile. The fabric side starts a transfer only out of its own
reset and when both handshakes are idle, with its request low, the
synchronized access
acknowledge low, the flag acknowledge low and the flag read as 0. The core
raises its access acknowledge once for each request that it accepts, and
lowers it when it reads the request low. So an old acknowledge can never
answer a new access.

5.3 Resets
----------

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer on ``clk``. The synchronizer's output passes through two more
``clk`` flops, so that the core reset is asserted and released on a clock
edge at every flop, and a memory's address and write enable never leave
reset in different cycles. In test mode ``rst_n`` bypasses the synchronizer.
Every other flop that has a reset uses a synchronous one, because the ASAP7
scan flops have no asynchronous reset. The crossing registers listed in the
following table have no reset, so that a reset of one domain does not
disturb what the other domain is still reading.

=====================================  ======  ==================================
Registers                              Clock   Loaded
=====================================  ======  ==================================
request                                hclk    set at a transfer's start, cleared
                                               on the acknowledge or on a core
                                               reset read on the fabric side
address, direction, write data         hclk    at a transfer's start
read data, error bit                   clk     when the core accepts a request,
                                               and read data again at a memory
                                               read
two-flop synchronizers, both sides     both    every cycle
=====================================  ======  ==================================

``hresetn`` is released on an ``hclk`` edge, as AHB requires of HRESETn, and
the fabric flops use it directly as a synchronous reset. It is timed as an
``hclk`` input with the AHB budget of 2.0 ns.

6 Floorplan
===========

6.1 Outline
-----------

The outline of release 2.0 is derived from its own netlist. Synthesis gives
7,597.4 um2 of cells and memories (run R17), and the 62 groups of spare
cells of section 6.5 add 72.2 um2 (run R19), which is 7,669.6 um2 to be
placed. At 54% utilization the core needs 14,203 um2, which at an aspect
ratio of 1.4 is 141.01 x 100.72 um. The width is taken up to 142.02 um, the
width of release 1.0, because the M7 and M9 straps then keep their proven
offsets over the survivor memories on the east edge (section 6.3). The
height for 54% at that width, 100.01 um, is rounded down to pairs of
0.27 um rows, as in release 1.1, so that utilization does not fall below
54%. This gives a core of 142.02 x 99.90 um (2,630 sites, 370 rows), with
an aspect ratio of 1.422, which holds the netlist and its spares at 54.1%. A margin of 1.08 um on
each side gives a die of 144.18 x 102.06 um, which is 14,715 um2. The 15 x
15 um keep-out at the northeast corner of the die has no rows, a placement
blockage and routing blockages on M1 to M3.

The die is as wide as that of release 1.0 and 1.62 um lower. It is
2.70 um wider and 0.54 um taller than that of release 1.1, and 352 um2
larger. The width change is half the pitch of the M5 and M7 straps and a
quarter of the M9 pitch, and the offsets of the M7 and M9 straps are those
of release 1.0. The horizontal M8 straps keep their offset from the south
edge of the core, and the die holds 9 of VDD and 10 of VSS, as in both
earlier releases. The bump rows count from the south edge of the die, so
the top row of pads fits as before (section 6.3).

Utilization is the area of the cells, the memories and the spare cells over
the whole core rectangle, the keep-out included. The outline is fixed for
the release. The die and core are settings of the flow, and the outline hook
reports the utilization that the netlist gives in the core. The floorplan
check adds the area of the spare cells, prints the sum and allows one point
either side of 54%, which leaves the netlist about 130 um2 of growth. Growth beyond that eats the margin
below the placed ceiling, and a shortfall leaves the outline oversized.

Release 1.1 derived its outline in the same way from the netlist of release
1.0, 7,482.2 um2, which gave a die of 141.48 x 101.52 um (14,363 um2) at
54.1%. Release 1.0 kept the outline frozen at RTL freeze, a die of
144.18 x 103.68 um, derived from 7,783 um2 of cells and memories, which the
reset handshake change after the freeze (section 8.1) left at 51.9%.

6.2 Placement
-------------

The placement follows the data flow from west to east. The memories are found
by their cell names and placed by the floorplan script as shown in the
following table for the outline of release 2.0. Their pins all lie on one
edge, on M4.

=================  ===============  ===========================  ======  ==========
Memory             Instance         Lower left (um)              Orient  Pins face
=================  ===============  ===========================  ======  ==========
fakeram7_128x64    u_coef_mem       (1.080, 79.344)              MY      east
fakeram7_64x21     u_tap_mem        (79.191, 1.104)              R0      west
fakeram7_64x21     u_surv_mem1      (137.590, 73.680)            R0      west
fakeram7_64x21     u_surv_mem0      (137.590, 60.288)            R0      west
=================  ===============  ===========================  ======  ==========

The coefficient memory sits flush with the northwest corner of the core,
mirrored so that its pins face the front end. The tap memory sits on the
south edge under the FFE, with its pins toward the tap loader. A quarter turn
would lay its M4 supply straps parallel to the M5 straps that join them to
the grid, so it faces west and not north. The survivor memories are stacked
on the east edge below the keep-out, with their pins toward the traceback.
A soft blockage of 3.24 um along each pin edge keeps room for the hold
buffers of the memory inputs.

The sample pins lie on the west edge below the coefficient memory, the
phase pins on the north edge just east of it, the decision pins on the east
edge below the survivor memories, and the AHB, clock, reset and scan pins on
the south edge, with ``clk`` at its centre. Pins are on M4 on the east and
west edges and on M5 on the north and south edges, each on the nearest
track to its place. The groups are placed as shown in the following table.

============================  =====  =====  =====  =============================================
Pins                          Count  Edge   Pitch  Place
============================  =====  =====  =====  =============================================
smp_valid, smp_start, smp_*   18     west   1.92   top pin 2.16 um below the coefficient memory
phase                         6      north  0.96   from 3.24 um east of the coefficient memory
dec_*                         13     east   0.96   top pin 2.16 um below the lower survivor memory
clk                           1      south         centre of the edge
rst_n, test_mode, scan_en     3      south  0.96   east of ``clk``
hclk, hresetn, chain 7, ahb   90     south  0.48   east end 1.92 um west of the centre
chains 0 to 6                 14     south  0.96   from 2.16 um east of the tap memory
============================  =====  =====  =====  =============================================

6.3 Power and IR budget
-----------------------

Signals use M1 to M7, and M8 and M9 carry only power. The grid has rails on
M1 and M2, straps on M5 at a pitch of 5.4 um, on M6 at 2.7 um and on M7 at
5.4 um, and a mesh of 1.6 um straps on M8 and M9 at 10.8 um, with the supply
pins on M9. Signals take less than 3% of M5 to M7 (run R4), so the dense
straps there cost no routing. The offsets of M7 and M9 put a VDD strap over
the survivor memories on the east edge. Each memory joins the grid from its
M4 straps through M5 straps of its own, at 2.16 um over the 128x64 memory
and at 1.08 um over each 64x21, which draws its current through a width of
only 5.5 um. The vias from M6 to M7 and from M8 to M9 use a wider cut pitch
than the defaults, which break the kit's spacing rules.

The static drop budget on each rail is 3% of 0.63 V, which is 18.9 mV, with
the slice's power at the slow corner plus the memories' stated power, 1.5 mW
on the 128x64 memory and 0.6 mW on each 64x21 at 800 MHz, which release 2.0
scales to 1.875 and 0.75 mW at 1.0 GHz. The drop is judged with the supply fed where the chip's
bumps meet the M9 straps. The bumps are taken as 16 um pads on a 21.6 um
checkerboard of VDD and VSS, with the rows centred at multiples of 21.6 um
from the south edge of the die and the westmost VDD pad centred on the
westmost VDD strap of M9. Each pad feeds every strap of its own net whose
centre line lies under it, at points 2 um apart along the pad's height. A
VDD pad covers one VDD strap and a VSS pad two VSS straps, one of them
0.8 um inside the pad's edge. Pads that overhang the die are left out, so
the edges are fed less than in the chip. The dies of releases 1.0, 1.1 and
2.0 all hold four rows of six pads, 12 of VDD and 12 of VSS, which feed 108
points on VDD and 216 on VSS, and the feed points of release 2.0 equal
those of release 1.0. The feed points are written from the layout by
``scripts/feed_points.tcl`` into the sign-off configuration.

6.4 Clock tree
--------------

The tree of each clock is built by the flow from its pin on the south edge,
with BUFx12 in LVT at every level. Clock nets route on M4 to M7, so the tree
is sized with the wire resistance of M5, which is 19 ohm/um, in place of the
platform's estimate of 51 ohm/um.

The tree builder gives macros a tree of their own, which clocks them well
ahead of the registers around them. The memories' clock pins are therefore
taken off the clock net before the tree is built, and each joins the leaf
net of the register nearest its clock pin afterwards, so that a memory is
clocked with the registers that feed it and take its data. The two clock
gates head their own subtrees, so their clock pins are reached about 170 ps
before the registers (run R7). The enable paths into them start at
registers of the same clock and keep positive slack.

Insertion delay must stay below 450 ps and skew below 150 ps between the
registers of one clock at the slow corner. The skew limit holds the tree to
15% of the 1000 ps period. ``scripts/report_clocks.tcl`` measures both on the final
database with its parasitics.

6.5 Spare cells
---------------

The layout of release 2.0 is the one that later metal-only ECOs change, so
it carries spare cells, which serve those ECOs: one for every hundred logic
cells of the netlist at global placement, taps and memories aside, rounded
up to whole groups. Right after global placement, ahead of the scan chains,
the groups are put on a regular grid over the core. The grid pitch starts
at the square root of the core area per group and shrinks by 3% until
enough points lie clear of the memories and of every placement blockage by
2.16 um. The blockages are the keep-out and the pin halos, which are the
3.24 um soft blockages along each memory's pin edge, so a spare keeps
5.40 um from a pin edge. Detailed placement then legalizes the spares with
the rest. The contents of a group are shown in the following table.

=========  =========================  ============  ================
Kind       Cell                       Area (um2)    Held
=========  =========================  ============  ================
nand2      NAND2x1_ASAP7_75t_L        0.0875        dont_touch
nor2       NOR2x1_ASAP7_75t_L         0.0875        dont_touch
inv        INVx2_ASAP7_75t_L          0.0583        dont_touch
buf        BUFx2_ASAP7_75t_L          0.0729        dont_touch
aoi21      AOI21x1_ASAP7_75t_L        0.1166        dont_touch
oai21      OAI21x1_ASAP7_75t_L        0.1166        dont_touch
bufx8      BUFx8_ASAP7_75t_L          0.175         dont_touch
dffc       SDFHx1_ASAP7_75t_L, clk    0.3645        free
dffh       SDFHx1_ASAP7_75t_L, hclk   0.3645        free, fabric only
tie        TIELOx1_ASAP7_75t_L        0.0437        dont_touch
=========  =========================  ============  ================

Every data input of a group, the flops' D pins among them, is held low by
the group's tie cell, and every gate output is open. The flops are scan
flops with their scan enable on ``scan_en``. Every group has one on
``clk``, and the groups that lie over the fabric logic, within one grid
pitch of the AHB slave's cells, have one on ``hclk`` as well. An hclk flop
in every group made the hclk tree reach across the core with long leaves,
which broke the clock slew limit (run R18). They are
created before the chains are stitched, so the stitcher takes them into the
chains of their clock like any other flop, and a flop that an ECO takes
stays scanned. They are clocked registers for the timing checks and sinks
of the clock trees, and they are not dont_touch, because the tree builder
must reconnect their clock pins. The memory clock hook of section 6.4 and
the SLVT share pass over them. The spares are not fixed in place, because
the ECO works on the final database, from which their list is written.

A group is named by its column and row on the grid, counted from the
southwest, and a cell by its group and kind (``spare_c05_r03_nand2``).
``flow/scripts/spares.tcl`` finds the nearest free spare of a kind or cell
to a point and releases it for an ECO, and the integration notes list every
spare with its place. The count, the grid and the area of release 2.0 are
given in the record of its flow run.

7 Timing budgets
================

Every target holds at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
30 ps of setup uncertainty, and hold also at the fast corner with 8 ps. The
SRAM views are typical only, so they are derated by 10%, and figures that
rest on them are estimates. Port budgets count from the mean clock arrival at
the port registers. The budgets left inside the block are shown in the
following table.

==========================  ======================  ===========================
Path                        Outside                 Inside
==========================  ======================  ===========================
smp_* to first flop         450 ps                  1000 - 450 - 30 = 520 ps
phase to first flop         550 ps                  1000 - 550 - 30 = 420 ps
last flop to dec_*          450 ps                  1000 - 450 - 30 = 520 ps
ahb_* and hresetn           2000 ps each way        4000 - 2000 - 30 = 1970 ps
State metric loop           none                    970 ps less the flop
Coefficient memory read     none                    218 ps typical, registered
==========================  ======================  ===========================

LVT is the default flavour. SLVT is held to 28% of the cells and spent on the
state metric loop first. The loop's worst slack and its Vt mix are reported
apart from the rest.

7.1 Timing exceptions
---------------------

The two sign-off modes are set by case analysis. In both, the asynchronous
core reset gets a delay bound, and each direction of the configuration
handshake gets a delay bound and a hold false path. Each exception of the
constraints is shown in the following table with its mode and the timing
endpoints that it covers in func and in shift.

=================  =============================  =====  =====  =====  ===============================================
Command            Paths                          Mode   func   shift  Reason
=================  =============================  =====  =====  =====  ===============================================
set_case_analysis  scan_en = 0, test_mode = 0     func   3,395  --     every flop takes its D input, and the core
                                                         420           reset passes the synchronizer
set_case_analysis  scan_en = 1, test_mode = 1     shift  --     3,395  every flop takes its scan input, and rst_n
                                                                420    bypasses the synchronizer
set_false_path     hclk through scan_en to clk    flow   --     --     the delay of scan_en on hclk says nothing
                                                                       about the core flops
set_false_path     clk through scan_en to hclk    flow   --     --     the delay of scan_en on clk says nothing
                                                                       about the fabric flops
set_max_delay      rst_n to clk, one core period  both   2      422    a release reaches the synchronizer, and in
                                                                       test mode every core reset, in one cycle
set_max_delay      fabric words to clk, one core  both   415    415    the words are read at least two core periods
                   period                                              after the request is synchronized
set_false_path     fabric words to clk, hold      both   415    415    the synchronizer resolves the arrival, and
                                                                       the held words stay stable meanwhile
set_max_delay      core words to hclk, one        both   41     41     the response is read at least two fabric
                   fabric period                                       periods after the acknowledge
set_false_path     core words to hclk, hold       both   41     41     as for the fabric words
Path exceptions    sum                                   914    1,334  2,248 excepted endpoints in sign-off
=================  =============================  =====  =====  =====  ===============================================

The fabric words are the 46 hclk flops of the request, the flag acknowledge,
the armed bit and the held address, direction and write data. The core words
are the 38 clk flops of the acknowledge, the reset flag, the pending bit,
busy, the tap load's ready flop and the held read data and error bit. A path
exception covers the timed endpoints in the fanout of its -from objects that
its -to clock captures, counted before any false path is applied, and
sign-off adds them up over both modes, 914 + 1,334 = 2,248 of 6,956 + 6,956 =
13,912 timed endpoints (``scripts/report_exceptions.tcl``, run R11). In
shift, 286 core flops behind the reset bypass also take the fabric words, so
the exceptions reach 458 distinct endpoints in func and 592 in shift. A mode
setting covers the timing checks that its constant reaches, which are the
scan enables of 3,393 flops and both clock gates for scan_en, and the 420
core flops that the core reset clears for test_mode.

Two exceptions were narrowed. The rst_n bound ends at clk registers, since
in func it also ended at the bypass mux input that test_mode stops, and its
hold false path, which covered 422 endpoints in shift but no hold check,
was removed, because rst_n has no clock. Sign-off of run R9 counted 2,666
excepted endpoints with those two. The flow's own mode leaves scan_en free,
and its two false paths cover the scan enables of the clk and of the hclk
flops, which are exactly what their reasons need.

The counts of the table were taken on the database of release 1.0 (run
R11). The final database of release 2.0 (run R22) has 7,303 timed endpoints
in each mode. Its exceptions cover 914 endpoints summed in func, 458 of them
distinct, and 1,473 summed in shift, 731 of them distinct, which sign-off
adds up to 2,387 of 14,606. Each exception on the fabric words covers 415
endpoints in both modes in release 2.0, as in the table, and 456 in release
2.1, whose abort strobe reaches 41 more framing registers (section 10.7).

8 Size
======

The plan assumed about 40,000 synthesized cells. The candidate tap counts
from 7 to 15 synthesized to 59,662 to 73,212 cells, and one trial placement
gave 0.944 placed cells for each synthesized one, so every candidate lies
above the planned 50,000 placed cells. FFE_TAPS is therefore 7, the nearest.
The run record of the choice has the figures of every candidate. At 7 taps
the slice has 56,318 placed cells before the clock tree.

Synthesis uses the LVT and RVT cells only, because with SLVT offered the
mapper took SLVT for 42% of the cells. In release 2.0 the timing repairs
after the clock tree and after global route, and the ECO stage, may use SLVT
on the paths that miss (section 2.3).

8.1 RTL freeze
--------------

The RTL was frozen at commit 9e0b816 with the outline of release 1.0, which
joined the specification's limits as a goal on the die area. After the
freeze an RTL change needs a reason from a report, a review or a failing
test, and comes with a run record. One such change was made for release
1.0, to the reset handshake for design review F-1. Release 1.1 keeps that
RTL in an outline derived at 54%. Release 2.0 changes the core registers,
the branch metric unit and the FFE for the 1.0 GHz grade (section 2.3), and
its outline is derived from that netlist with its spare cells. The goal on
the die area was replaced with each outline. Release 2.1 keeps the RTL of
release 2.0 and applies its change as a patch to a copy (section 10.1). The
figures of each release are shown in the following table.

==============  ========================  ========================  ========================
Item            Release 1.0               Release 1.1               Release 2.0
==============  ========================  ========================  ========================
Core clock      800 MHz                   800 MHz                   1.0 GHz
RTL             commit 351815d, run R11   commit 351815d            commit 834796e, run R17
Release commit  4c09daf, run R12          51cf6a9, run R15          5b9a463, run R22
Die             144.18 x 103.68 um        141.48 x 101.52 um        144.18 x 102.06 um
Core            142.02 x 101.52 um        139.32 x 99.36 um         142.02 x 99.90 um
Die area        14,949 um2                14,363 um2                14,715 um2
Utilization     51.9%                     54.1%                     54.1%, spares included
FFE_TAPS        7                         7                         7
==============  ========================  ========================  ========================

9 Verification
==============

The testbench is self-checking and compares every decision beat with the
reference model. The model generates each case as a script of sample beats
and AHB accesses with its expected decisions, and the testbench adds
directed runs for the resets and the bus. The cases are grouped into twelve
runs of the bench. Ten run at the 1.0 ns period of release 2.0, and two
repeat every case at the 1.25 ns period of releases 1.0 and 1.1, so that the
bench sees both clock ratios to ``hclk``, and the throughput figures come
from the 1.0 ns runs. The cases are listed in the following table.

==============================  ====================================================
Run                             Contents
==============================  ====================================================
workload                        24 back-to-back 50G blocks, throughput, power
sustained10g                    12 back-to-back 10G blocks, throughput
gaps                            gaps inside and between blocks, both modes
abort-runctl                    aborted blocks, stray beats, run cleared and set
modechange-payload10g           mode and profile change, PAYLOAD at 10G
regs-coef-ahb_rules-busy_drain  register map, memory halves, bus rules and errors,
                                busy while the last beat of a block drains
corereset-core_reset            core reset in a block, memories kept
core_reset                      1 ns core reset pulses across accesses
fabric_reset (two runs)         fabric reset across accesses and in traffic
test_mode                       rst_n as a synchronous reset in test mode
stress50-stress10               random samples, phases, coefficients and taps
==============================  ====================================================

The stress cases saturate the front end and the FFE, tie ACS candidates and
wrap the state metrics, so that a fault in the arithmetic changes the
decisions. The sign-off command also runs coverage and mutants on these
runs.

The mutant check caught every one of its 30 general mutants and 18 of its 20
control mutants on the RTL of release 2.0, with line and branch coverage of
99.36 and 99.26%. Its draw put one mutant into the code that release 2.0
changed, a data bit of the early-symbol select that the branch metric unit's
mode copy drives, and it was caught. Four mutants of the new registers were also made by hand and
run on the bench: the level select frozen at 50G, each mode copy frozen at
50G, and the selects taken from the registers a cycle early, as in release
1.1. The first three failed 4, 8 and 7 of the 12 runs. The last passed every
run, as it must, because the selected registers change only while the slice
is stopped, and no port can tell it from the design. Three control mutants
were not caught by the first runs of release 1.0, and they are settled as
follows.

The first is a bit of the count that holds busy across the internal stages of
the front end and the FFE. With the bit inverted, busy falls for two cycles
while the last beat of a block is still in those stages, if a gap came before
that beat and run is already 0. The busy_drain run clears run inside a block
and holds the block's last beat back by a gap that grows by one clk cycle per
point. From then until the decisions leave, STATUS is read in every hclk
cycle, or BM_SHIFT is written back to back. Every read must show busy and
every write must get ERROR. The mutant fails both checks at every hclk phase.

The second is the held transfer address of the AHB slave, captured on every
hclk cycle instead of once per transfer. The address register behind it
changes only when a transfer is taken. At the clock rates of the interface
the core has finished with the held address before a fabric reset can let a
new transfer be taken, so no port shows the change. A formal proof settles
it (make formal). The AHB slave and the core registers are run against a copy
of the pair that contains the mutant, on the same inputs, and every output of
the pair must be equal in every cycle after power-up. The proof is unbounded
(PDR). It rests on the assumptions in the following table, with the sections
of the eq_slice interface that give them.

====================================================  ======================
Assumption                                            Source
====================================================  ======================
At least 3 rising edges of clk in every hclk period   1 (clock rates)
Both resets held 8 cycles of each clock at power-up   8.4
All other inputs free in every cycle after power-up   7 and 8
Memory address and data compared only when enabled    memory macro pins
====================================================  ======================

The proof starts in the state that each unit takes on one edge of its clock
with its reset asserted and every other input unknown. Yosys's sim clocks
each unit and each mutated copy once in this way, formal/reset_state.py
makes the bits that come out 0 or 1 the start values, and every other bit
starts at any value. Seven more edges of each clock then complete the eight
cycles of the power-up, so every power-up of the table is covered. Without
these start values the prover had to learn the equality of each register
pair together with the power-up counters. In release 2.0, whose core
registers hold the levels in their selected form, the proofs from any start
did not end within 98 minutes (run R20).

The same proof fails, as it must, on a mutant that the ports do show: the
held write data captured on every hclk cycle.

The third is the state of the memory engine after an FFE_TAPS write, held at
the read state. On the RTL frozen for release 1.0 its proof failed on a
sequence of resets. A fabric reset while the fabric side acknowledged the
core reset flag cleared that acknowledge, the fabric side raised it again
for the flag that its synchronizer still showed, and a second core reset
took the raised acknowledge as its answer. The core then accepted a
transfer that the fabric side dropped, and after a second fabric reset the
acknowledge of that dropped transfer answered the next transfer with the
held read data of the dropped one. The mutant changes only that held data.
The reset handshake was corrected for design review F-1 and R3-1, and the
same proof now passes on every release from 1.0 on. It fails, as it must,
on a mutant that returns the engine to idle instead of to the read state.

10 ECO 1 (release 2.1)
======================

Release 2.1 lets software end a block that stays open because its beats
have stopped. In release 2.0 only a start beat or a core reset ends such a
block, so STATUS.busy stays at 1 and the slice cannot be reconfigured.
Release 2.1 maps a write-only register, ABORT, at 0x020, which release 2.0
leaves unmapped. A write that gets OKAY with bit 0 at 1 aborts the block
that is open in the core cycle in which the write takes effect, ahead of the
beat of that cycle. The register, the outcome for each beat and the stop
sequence are given in the eq_slice interface, sections 3.3, 6.1 and 7.4.
CTRL is not changed, because software of release 2.0 may write any value to
its unused bits while blocks stream (design review DR-11).

10.1 Change
-----------

The RTL of release 2.0 stays as it is, so that make rebuilds its final
database, and the change is a patch (``eco/eco1/rtl.patch``) that make
applies to a copy of the sources, as it does for the model and the
testbench. The change in each module is shown in the following table. No
register is added, so the strobe acts in the cycle of the accept.

=========  ===================================================================
Module     Change
=========  ===================================================================
ahb_slave  0x020 is mapped (``hit_abort``), so the fabric side starts a
           transfer for it
core_regs  the decode ``hit_abort = xfer_addr == 0x008`` is never refused and
           reads as 0, and the strobe is
           ``abort = write_ok & hit_abort & xfer_wdata[0]``
framing    every block rule reads ``block_live = block_open & ~abort`` in
           place of the open flag, and ABORTED counts
           ``(start_beat | abort) & block_open``
eq_slice   ``abort`` runs from core_regs to framing
=========  ===================================================================

With that substitution the rules of release 2.0, applied in their order,
give every row of the interface's outcome table (design review DR-15). The
output ``block_open`` to the busy logic still reads the register. The locked
testbench of release 2.0 also runs on the patched RTL. Its register case
comes from the patched model, which checks ABORT in place of an unmapped
0x020 (design review DR-17).

10.2 Metal-only change
----------------------

Release 2.0 is the layout that the chip team holds, so ECO 1 is made on its
routed database with the spare cells of section 6.5, and only metal and via
masks change. The change fits this form because it adds no register. The
decode and the strobe are built from nets that release 2.0 already has: the
held address and write data of the crossing, the accept term of the access
engine and the block rules of framing. No flop, clock tree branch or scan
chain is touched, and no cell is added, removed, moved or resized.

10.3 Gates
----------

``flow/scripts/eco1.tcl`` reads the final database of release 2.0, finds
the nets by their register and port names and the 2.0 gates by their
inputs, and builds each function in the free spare that can serve and lies
nearest to the mean position of the cells that it joins. Each function can
be built from the spare kinds shown in the following table. The inputs that a
kind leaves unused stay on its group's tie cell.

========  ============================================================
Function  Spare kinds
========  ============================================================
NAND2     nand2, aoi21 with B on the tie, or oai21 with A2 on the tie
NOR2      nor2, or aoi21 with A1 and A2 joined
INV       inv, or nand2 or nor2 with both inputs joined
OAI21     oai21
========  ============================================================

The 29 gates are shown in the following table, by the name of the net that
each drives (``eco1_`` followed by the name). In the table, ``haddr`` is
``ahb_haddr`` after its input buffer. An input written with ``|`` is the
output of an OR gate of release 2.0, and one written with ``~`` is a
complement that release 2.0 already has, the QN of a register or the output
of an OR gate.

================  =====  ===================================  ====================================
Net               Gate   Inputs                               Drives
================  =====  ===================================  ====================================
upper_low         NOR2   xfer_addr[10] | [9] | [8] (OR3),     part_a_n
                         xfer_addr[4] | [3] (OR2)
low_11_7          NOR2   xfer_addr[11], xfer_addr[7]          part_a_n
low_6_2           NOR2   xfer_addr[6], xfer_addr[2]           part_b_n
part_a_n          NAND2  upper_low, low_11_7                  hit_abort
part_b_n          NAND2  low_6_2, xfer_addr[5]                hit_abort
hit_abort         NOR2   part_a_n, part_b_n                   abort_take_n
accept            INV    ~accept (OR4)                        abort_take_n
abort_take_n      NAND2  accept, hit_abort                    abort_take, response_n0
abort_take        INV    abort_take_n                         read_take_n, abort_n
read_take_n       NAND2  abort_take, ~engine data state       response_n1 to response_n3
response_n0       NAND2  D logic of xfer_error, abort_take_n  response0
response0         INV    response_n0                          D of xfer_error
response_n1       NAND2  D logic of xfer_rdata[0],            response1
                         read_take_n
response1         INV    response_n1                          D of xfer_rdata[0]
response_n2       NAND2  D logic of xfer_rdata[1],            response2
                         read_take_n
response2         INV    response_n2                          D of xfer_rdata[1]
response_n3       NAND2  D logic of xfer_rdata[2],            response3
                         read_take_n
response3         INV    response_n3                          D of xfer_rdata[2]
write_one         NOR2   ~xfer_write, ~xfer_wdata[0]          abort_n
abort_n           NAND2  abort_take, write_one                live_n, start_or_abort
live_n            NAND2  block_open, abort_n                  the 3 block-rule loads of ~block_open
live              INV    live_n                               the D logic load of block_open
start_or_abort    NAND2  ~start_beat, abort_n                 start_or_abort_n
start_or_abort_n  INV    start_or_abort                       the start term of the 3 gates that
                                                              feed only ABORTED
fabric_low_a      NOR2   haddr[11] | [10] | [7] | [6] (OR4),  fabric_other
                         haddr[4] | [3] (OR2)
fabric_low_b      NOR2   haddr[8], haddr[9]                   fabric_other
fabric_other      NAND2  fabric_low_a, fabric_low_b           fabric_bit5_n
fabric_bit5_n     OAI21  A1 fabric_other, A2 haddr[2],        fabric_bit5
                         B haddr[5]
fabric_bit5       INV    fabric_bit5_n                        the decode loads of haddr[5]
================  =====  ===================================  ====================================

The first six gates decode 0x008 from the held word address. An accepted
ABORT access is never refused and reads as 0, so the response gates clear
the error bit and the three read bits that CTRL's value would set. Release
2.0's read mux decodes only address bits 4:2 outside LEVELS, and without
these gates 0x020 would read as CTRL (design review DR-16). The 2.0
netlist's accept term leaves out the engine's data state, which the read
mux gives priority, so the read bits are cleared only outside that state,
through ``read_take_n``. The error bit takes ``abort_take_n`` alone.

The strobe is taken as its complement ``abort_n`` from an accepted write
with bit 0 of the data at 1. ``live_n`` and ``live`` are the two polarities
of ``block_live``. The gates on the open flag that feed only the ABORTED
counter keep the flag and take ``start_or_abort_n`` in place of the start,
which gives the counter's new enable.

On the fabric side the address decode reads bit 5 as 0 for 0x020, so that
the slave takes the access as one to CTRL's address and starts the
handshake. The held address register keeps its own load of ``haddr[5]``,
so the core receives the real address.

The spares come from 7 groups in the south middle of the core:
spare_c01_r00, spare_c02_r00, spare_c03_r00, spare_c03_r01, spare_c04_r00,
spare_c04_r01 and spare_c05_r01. The patch changes the pins of 62 nets,
which are the 29 new nets, 26 nets of release 2.0 that gave up or took a
pin, and the tie nets of the 7 groups. Only these nets lose their wires.

Sign-off of the level eq_slice_eco1 proves the ECO netlist equivalent to the
patched RTL, resynthesized by the flow's own synthesis (``make eco1-synth``),
and passes 6 of 6 items.

10.4 Routing
------------

The 62 nets are routed in a scratch session of their own
(``flow/scripts/eco1_route.tcl``), read from a DEF of the patched database.
A route in the same session as the patch rerouted every net of the block
(run R23), because the detailed router routes every net that has guides.
In the scratch session every other signal net is held as a special net,
with each box of its wire and of its vias as a special box, so that the
router keeps its spacing to them and moves none. The 62 nets are short and
lie in the south middle, so they are routed on M2 to M4.

The routes are then copied into the patched database by
``flow/scripts/eco1_splice.tcl``, which decodes each wire and encodes it
again and checks each copy against its route by size. Every other wire of
release 2.0 stays as it is.

The technology LEF gives convex corners a spacing of 20 nm on M2 and M3
(LEF58_CORNERSPACING). The router keeps it between regular wires but not to
special wires, nor with a spacing rule of 20 nm on the 62 nets, so the
scratch route leaves line ends of the 62 nets next to held line ends on the
next track (run R24). Each such pair has a gap of 18 nm across the tracks
and of 8 nm, in three pairs 2 nm, along them. In run R28 there were 32
pairs, 12 on M2 and 20 on M3. The routed shape of most of them is a patch
that the router added to a line end, and that of the others a via
enclosure.

Once the routes are back in the patched database every net is regular, and
the detailed router's checker (``check_drc``) reports the pairs.
``flow/scripts/eco1_corners.tcl`` runs it on the box of the 62 routed wires,
with 1 um around it, and extends the routed shape of each pair along its
track to 1 nm past the held corner, as a patch of the same width. The two
shapes then run side by side at the track spacing of 18 nm and no longer
meet corner to corner. Patches shortened to a gap of 9 nm along the track,
20.1 nm corner to corner, still failed the checker in run R28. No held wire
is changed. Markers of other kinds at the 62 nets are listed and left to
sign-off's routing check. In run R28 there were two, an end-of-line keep-out
and a minimum width on M3 between two rerouted address nets, which sign-off
does not report.

``flow/scripts/eco1_corners_check.tcl`` then runs the checker again in a
session of its own, because the checker keeps the design that it read
first. It fails on any corner pair at the 62 nets, and on any marker at
them that the first run did not report. On the layout without the patches
it failed with 29 pairs (record R28).

10.5 Frozen layout and targets
------------------------------

ECO 1 is signed off as its own level, eq_slice_eco1, with the limits of
eq_slice. Its start is the final database of release 2.0 as run R22 built
it, which ``make eco1-start-check`` checks by its md5 sum. The [frozen]
table of the level is shown in the following table.

======  ========================================================================
Key     Value
======  ========================================================================
start   final database of release 2.0, md5 b1e27c86671e58f74e4fcd3ed2f1258a
keep    ports, pins, pin_order, outline, placement, base_layers, clock_tree
layers  V5, M6, V6, M7, V7, M8, V8, M9, which must not change
======  ========================================================================

The ECO's own targets are goals on the figures of the frozen check, as shown
in the following table.

==============  ========
Figure          Goal
==============  ========
cells_added     0
cells_removed   0
cells_moved     0
cells_resized   0
nets_rerouted   at most 62
==============  ========

10.6 Changed masks
------------------

``scripts/changed_layers.py`` compares the GDS of release 2.0 with that of
ECO 1 by a flat XOR on every layer. It counts the metal and via masks that
changed, and it fails if one of the layers of the [frozen] table or a base
layer changed. The base layers are every layer other than M1 to M9 and V1
to V8, and the pin and label layers are only reported. ``make eco1-checks``
runs it. ECO 1 changes 5 metal and 4 via masks, M1 to M5 and V1 to V4
(run R29). M5 and V4 change only where wires of the touched nets are
removed, since the ECO routes on M2 to M4.

10.7 Timing
-----------

The strobe is built from the held request registers of the crossing and the
accept pulse. Its paths from the held registers fall under the existing
delay bound of one core period on the fabric words and its hold false path
(section 7.1), and its paths from the accept pulse are one-cycle paths in
``clk`` (design review DR-13). These exceptions cover 41 more endpoints,
the framing registers that the strobe reaches, in both modes. The sign-off
slack, the loop report and the exception counts
(``scripts/report_exceptions.tcl``) of both databases are shown in the
following table.

=====================================  =======================  =======================
Figure                                 Release 2.0              Release 2.1
=====================================  =======================  =======================
Worst setup slack                      +37.7 ps                 +37.7 ps
Worst hold slack                       +12.7 ps                 +12.7 ps
State metric loop slack                +156.6 ps                +156.6 ps
State metric loop cells                19                       19
State metric loop Vt mix               14 LVT, 5 RVT, 0 SLVT    14 LVT, 5 RVT, 0 SLVT
Fabric words, each exception and mode  415                      456
Path exceptions in func, summed        914                      996
Path exceptions in shift, summed       1,473                    1,555
=====================================  =======================  =======================

The worst setup path through a net of the ECO has +188.6 ps of slack, from
the held address to ``xfer_rdata[1]`` under the crossing bound. The worst
one timed in ``clk`` alone has +206.1 ps, into ``cnt_aborted[14]``. The
worst hold path through a net of the ECO has +67.5 ps, into
``xfer_error``. These figures are those of the splice in run R29, before
the corner patches of section 10.4. ``make eco1-checks`` runs the loop report on
both databases and fails if the two differ.
