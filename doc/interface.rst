.. ===========================================================================
.. interface.rst : eq_slice ports, framing and registers
.. ===========================================================================

=====================
eq_slice interface
=====================

1 Overview
==========

The eq_slice block takes a stream of sample beats on the 1.0 GHz core clock
``clk`` and returns the detected symbols of each 128-symbol block as 48 beats
of two bits. Configuration and status are reached through a 32-bit AHB-Lite
slave on the 250 MHz fabric clock ``hclk``. The two clocks are asynchronous.
Everything stated here is visible at the ports and is what the testbench
checks. This issue describes release 2.1, which adds the write-only register
ABORT to release 2.0 (section 7.4).

2 Ports
=======

The ports are listed in the following table. Every data input is captured in a
register at the port, and every output comes straight from a register.

=================  ====  =====  ========  ==========================================
Port               Dir   Width  Clock     Function
=================  ====  =====  ========  ==========================================
clk                in    1                core clock, 1.0 GHz
rst_n              in    1      async     core reset, active low
hclk               in    1                fabric clock, 250 MHz
hresetn            in    1      hclk      fabric reset, active low
smp_valid          in    1      clk       beat valid
smp_start          in    1      clk       first beat of a block, read only with smp_valid
smp_data           in    16     clk       [7:0] earlier sample, [15:8] later sample
phase              in    6      clk       sampling phase of the beat
dec_valid          out   1      clk       decision beat valid
dec_bits           out   2      clk       [0] earlier symbol, [1] later symbol
dec_first          out   1      clk       first payload beat of a block
dec_last           out   1      clk       last payload beat of a block
dec_tag            out   8      clk       block tag
ahb_hsel           in    1      hclk      slave select
ahb_haddr          in    12     hclk      byte address
ahb_htrans         in    2      hclk      transfer type
ahb_hwrite         in    1      hclk      write
ahb_hsize          in    3      hclk      transfer size
ahb_hwdata         in    32     hclk      write data
ahb_hready         in    1      hclk      previous transfer done
ahb_hrdata         out   32     hclk      read data
ahb_hreadyout      out   1      hclk      transfer done
ahb_hresp          out   1      hclk      0 OKAY, 1 ERROR
scan_en            in    1                scan shift enable
test_mode          in    1                test mode
scan_in            in    8                scan chain inputs, chains 0 to 6 on clk, 7 on hclk
scan_out           out   8                scan chain outputs
=================  ====  =====  ========  ==========================================

In functional operation ``scan_en`` and ``test_mode`` are held at 0.

3 Sample input
==============

3.1 Beats
---------

A beat is a cycle of ``clk`` with ``smp_valid`` high. Cycles with
``smp_valid`` low are gaps and can fall anywhere, inside a block or between
blocks. A gap has no effect on the decisions. ``smp_start`` and ``phase`` are
read only on a beat.

In 50G mode the two samples of a beat are symbol-spaced, and each beat carries
two symbols. In 10G mode the samples are twice oversampled, and each beat
carries one symbol. The sample stream of a block is numbered x[0], x[1], ...
from ``smp_data[7:0]`` of its first beat, so beat k carries x[2k] in
``smp_data[7:0]`` and x[2k+1] in ``smp_data[15:8]``. ``phase`` selects the
front-end coefficient set used for both outputs of its beat.

3.2 Blocks
----------

A block is 128 symbols, which is 64 beats in 50G mode and 128 beats in 10G
mode. The rules below are applied to every beat, in order.

* A beat with ``smp_start`` first ends the open block, if there is one. That
  block is aborted, counted in ABORTED, and gives no decisions.
* The beat then opens a new block if CTRL.run is 1 and the tap load of
  section 6.2 has finished. The beat is beat 0 of the new block, which is
  counted in OPENED. Otherwise the start is dropped and counted in
  DROPPED[31:16].
* A beat without ``smp_start`` is the next beat of the open block. After its
  last beat (63 or 127) the block is closed and runs to its decisions.
* A beat without ``smp_start`` and with no open block is dropped and counted
  in DROPPED[15:0].

The tag of a block is bits 7:0 of OPENED before the block opens, so the first
block after a core reset has tag 0. An aborted block leaves its tag unused.

A block that stays open because its beats stop holds STATUS.busy at 1. It is
ended by a beat with ``smp_start``, which aborts it and opens nothing while
CTRL.run is 0, or by a write to ABORT (section 3.3).

3.3 Abort
---------

A write to ABORT that gets OKAY with bit 0 at 1 aborts the block that is open
in the core cycle in which the write takes effect. The block is counted in
ABORTED, gives no decisions and leaves its tag unused, as a block ended by a
start. The abort opens no block. With no block open, or with bit 0 at 0, the
write has no effect. An access to ABORT that is refused with ERROR aborts
nothing. ABORT was added in release 2.1.

The cycle of a beat is the core cycle in which the rules of section 3.2 are
applied to it. The abort is applied ahead of the beat of its own cycle, so
those rules see no open block for that beat. The outcome for each beat is
given in the following table, where the first three rows have a block open.

==============================  ==================================================
Beat in the cycle of the abort  Outcome
==============================  ==================================================
none                            The open block is aborted.
beat without ``smp_start``      The open block is aborted. The beat, the last
                                beat of the block (63 or 127) included, is dropped
                                and counted in DROPPED[15:0].
beat with ``smp_start``         The open block is aborted and counted once in
                                ABORTED. The beat opens a new block if CTRL.run is
                                1 and the tap load has finished, and is otherwise
                                dropped and counted in DROPPED[31:16].
any beat, no block open         The abort has no effect, and the beat follows
                                section 3.2.
==============================  ==================================================

The write crosses to the core domain (section 7.1), so the core cycle in
which it takes effect is not known to software. Beats before that cycle
follow section 3.2 alone. Beats without ``smp_start`` that arrive after the
abort are dropped and counted in DROPPED[15:0], up to the next start. A
block that has closed after its last beat, and whose decisions are still
inside the slice, is not touched by an abort, and its decisions leave.

4 Decision output
=================

4.1 Payload
-----------

The detector takes one radix-4 step for every two symbols, which is 64 steps
per block, numbered 0 to 63. Step j decides symbols 2j and 2j+1 of the block.
The payload of a block is the 48 steps P to P+47, which carry symbols 2P to
2P+95. P is set for each mode in the PAYLOAD register.

The payload leaves as 48 beats on consecutive cycles, in order. Beat i carries
step P+i, with the earlier symbol in ``dec_bits[0]`` and the later symbol in
``dec_bits[1]``. ``dec_first`` is 1 on beat 0 and ``dec_last`` on beat 47.
``dec_tag`` carries the block tag on every beat. While ``dec_valid`` is 0,
``dec_bits``, ``dec_first``, ``dec_last`` and ``dec_tag`` are 0.

4.2 Order and latency
---------------------

Blocks leave in the order in which they opened, less the aborted ones. The
first decision beat of a block leaves 75 cycles after the cycle of its last
beat (section 3.3), which is 76 cycles after that beat is on ``smp_*``, in
both modes and independent of gaps. With back-to-back blocks the decisions of
one block leave every 64 cycles in 50G mode and every 128 cycles in 10G mode,
which is two symbols per cycle and one symbol per cycle.

5 Data path
===========

5.1 Number formats
------------------

Samples, front-end outputs and FFE outputs are 8-bit two's complement.
Front-end coefficients and FFE taps are 10-bit two's complement with 8
fractional bits. Each rounding adds 128 to the sum of products, shifts it
right by 8 with sign extension, and saturates the result to -128 to 127. Every
delay line is cleared at the first beat of a block, so samples and front-end
outputs from before a block's first beat read as 0.

5.2 Front end
-------------

With c[0] to c[5] the coefficients at address {mode, phase} of the
coefficient memory (section 7.3), and x the block's samples:

* 50G mode: two outputs per beat, y[2k] = R(sum c[i] x[2k-i]) and
  y[2k+1] = R(sum c[i] x[2k+1-i]), for i = 0 to 5.
* 10G mode: one output per beat, y[k] = R(sum c[i] x[2k+1-i]), for i = 0
  to 5.

R() is the rounding of section 5.1.

5.3 FFE
-------

With T = 7 taps per output (FFE_TAPS) and w[0] to w[2T-1] the taps loaded
for the current mode and profile (section 6.2):

* 50G mode: z[m] = R(sum w[t] y[m-t]) for t = 0 to T-1, two outputs per beat.
* 10G mode: z[m] = R(sum w[t] y[m-t]) for t = 0 to 2T-1, one output per beat.

5.4 Branch metrics
------------------

Step j takes the FFE outputs z[2j] and z[2j+1]. A state s holds the last three
decided symbols, b[n-1] in bit 2 down to b[n-3] in bit 0, where n = 2j. The
candidate symbols of the step are u0 = b[n] and u1 = b[n+1]. With L[0] to
L[15] the levels of the current mode, the expected levels are
L[8 u0 + s] for z[2j] and L[8 u1 + 4 u0 + (s >> 1)] for z[2j+1]. The branch
metric of (s, u0, u1) is

    BM = min(127, (e0^2 + e1^2 + h) >> S)

where e0 and e1 are the differences between each FFE output and its expected
level, S is BM_SHIFT of the current mode, and h is 2^(S-1) for S > 0 and 0 for
S = 0.

5.5 Add-compare-select
----------------------

The next state is s' = 4 u1 + 2 u0 + (s >> 2). Its four predecessors are
s = 4 (s' mod 2) + j for j = 0 to 3. Each candidate is SM[s] + BM modulo 1024,
and the new SM[s'] is the smallest candidate, where a is smaller than b when
bit 9 of (a - b) modulo 1024 is 1. A tie goes to the lowest j, and j is the
decision d[s'] of the step. Before step 0 every SM is 0.

5.6 Traceback
-------------

After step 63 the traceback starts from the state with the smallest SM, with
ties going to the lowest state, using the same comparison. At step j from 63
down to P, the state s gives u1 = bit 2 and u0 = bit 1 of s as the decisions of
symbols 2j+1 and 2j, and the state before step j is 4 (s mod 2) + d[s] of step
j. Steps 63 down to P+48 are traced but give no output.

6 Operation
===========

6.1 Starting and stopping
-------------------------

The slice is stopped after a core reset, with CTRL.run at 0. Software writes
the memories and registers while STATUS.busy is 0, then writes CTRL with
run = 1 and the mode and profile. Blocks open from the end of the tap load.

Writing run = 0 refuses new blocks. A block that is open completes, if its
beats arrive, and its decisions leave. STATUS.busy is 1 while run is 1, while
a block is open, and while any block's data or decisions are inside the slice.
It falls 4 cycles after the last decision beat has left, measured at the
``dec_valid`` port.

A block whose beats have stopped stays open, so STATUS.busy stays 1 and the
mode and profile cannot be changed. Software stops such a slice with two
writes, in this order:

1. CTRL with run = 0 and the current mode and profile;
2. ABORT with bit 0 at 1.

Software checks that each write gets OKAY, because a refused write changes
nothing. A start beat in the core cycle in which the first write takes effect
still sees run at 1 and can open a block. The second write aborts that block,
or the block left open, and no block can open after it. STATUS.busy then
falls once the aborted block's beats have drained, as after a start beat with
run at 0. If either write meets a fabric reset (section 8.3), software
repeats both, which is safe because no block opens while run is 0.

STATUS.busy is read from a busy flag in the core domain. With run at 0, that
flag falls 2 core cycles after the cycle in which the ABORT write takes
effect, when the block's last beat came at least 18 core cycles before that
cycle and no decisions of an earlier block are leaving. STATUS.busy follows
through a two-flop synchronizer on ``hclk``, whose output is 0 from the
second rising edge of ``hclk`` after the fall, or from the third when the
first edge comes too close to the fall to capture it. A STATUS read whose
address phase is sampled after that edge reads busy at 0. The flag falls one
core cycle after the acknowledge of the ABORT write rises, and both cross
through synchronizers of the same depth, so a STATUS read issued after the
write's OKAY already reads busy at 0 in this case.

When beats of the aborted block are still in the data path, the flag falls
at most 20 core cycles after the cycle of the block's last beat. That beat is
at the latest in the cycle before the abort, so the flag falls at most 19
core cycles after the cycle in which the ABORT write takes effect. Decisions
of a block that closed earlier still hold busy until 4 cycles after their
last beat has left, as above, and the flag falls at the later of the two.

6.2 Tap load
------------

Writing CTRL with run = 1 while STATUS.busy is 0 starts a tap load. The tap
registers are loaded from the words of the tap memory at {mode, profile} that
hold taps 0 to T-1 in 50G mode and taps 0 to 2T-1 in 10G mode, and the load
ends at most 16 core cycles after the write is executed. In 50G mode taps T to
2T-1 are not used. STATUS.taps is 0 after a core reset and from the start of a
load to its end, and 1 after it. Writing run = 1 while STATUS.busy is 1 starts
no load, because the mode, profile and memories cannot have changed.

7 Registers
===========

7.1 Access rules
----------------

The slave decodes ``ahb_haddr[11:0]``. A transfer is taken when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are 1. Every access is answered by exactly
one of OKAY and ERROR. ERROR takes two cycles, the first with
``ahb_hreadyout`` 0 and ``ahb_hresp`` 1, the second with both at 1.
``ahb_hrdata`` is 0 in every ``hclk`` cycle but the last one of an OKAY read.
An access gets ERROR, and has no effect, in each of the following cases:

* ``ahb_hsize`` is not 2 (32 bits), or ``ahb_haddr[1:0]`` is not 0;
* the address is not in the map of section 7.2;
* the core domain is in reset, or its reset has not yet been made known to
  the fabric side and acknowledged (sections 8.2 and 8.3), except for STATUS;
* a write to a read-only register (OPENED, ABORTED, DROPPED);
* a write to BM_SHIFT, PAYLOAD or LEVELS, or any access to FE_COEF or
  FFE_TAPS, while STATUS.busy is 1;
* a write to CTRL while STATUS.busy is 1 whose mode or profile differs from
  the current value;
* a write to PAYLOAD with a field outside 8 to 16.

An ERROR for the size, the alignment, an unmapped address or a core reset
that the fabric side already sees has no wait state before its two cycles.
The others follow the crossing. The busy rules use the core's busy flag in
the core cycle in which the access takes effect, which STATUS.busy shows up
to three ``hclk`` cycles later.

A write to CTRL while busy with the current mode and profile updates run and
gets OKAY. ABORT has no busy rule and can be written while STATUS.busy is 1.
Registers can be read at any time but from a core reset until its handshake
has completed, and ABORT reads as 0. STATUS can be read and written at any
time. Accesses are executed one at a time, in order, so two accesses to one
address take effect in the order issued.

An access that goes to the core takes several ``hclk`` cycles of wait
states, because it crosses to the core domain and back.

7.2 Map
-------

The register map is given in the following table. Reset values are those
after a core reset, except for STATUS, whose bit 3 the fabric reset clears
and whose bits 0 to 2 show the core's state.

=============  ===========  ====  ==============================================
Address        Name         Type  Contents
=============  ===========  ====  ==============================================
0x000          CTRL         RW    [0] run, [1] mode (0 = 50G, 1 = 10G), [2] profile
0x004          STATUS       RW1C  [0] busy, [1] taps, [2] core in reset, [3] core reset seen
0x008          BM_SHIFT     RW    [3:0] S for 50G, [11:8] S for 10G, reset 0x0606
0x00C          PAYLOAD      RW    [4:0] P for 50G, [12:8] P for 10G, reset 0x0808
0x010          OPENED       RO    [15:0] blocks opened
0x014          ABORTED      RO    [15:0] blocks aborted
0x018          DROPPED      RO    [15:0] beats dropped, [31:16] starts dropped
0x020          ABORT        WO    [0] abort the open block, release 2.1
0x100-0x11C    LEVELS       RW    four 8-bit levels a word, reset 0
0x400-0x7FC    FE_COEF      RW    front-end coefficient memory
0x800-0x8FC    FFE_TAPS     RW    FFE tap memory
=============  ===========  ====  ==============================================

Unused bits read as 0 and are ignored on a write. Every other address,
0x01C and 0x120 to 0x13C among them, is unmapped.

The counters are 16 bits wide and wrap. They count in the cycle of the beat
or the abort that they count.

7.3 Fields
----------

**CTRL.** ``run`` enables blocks to open. ``mode`` and ``profile`` select the
coefficient and tap sets.

**STATUS.** ``busy`` and ``taps`` are the core's state, passed through a
synchronizer, so they lag it by up to three ``hclk`` cycles. ``core in reset``
is 1 from the time that the fabric side sees a core reset until the handshake
of section 8.2 has completed, read through a synchronizer. ``core reset seen``
is set when the fabric side sees a core reset, and is cleared by writing 1 to
it. A core reset seen in the same cycle as such a write leaves the bit set.
The bit reads 1 after power-up, since both domains start in reset.

**BM_SHIFT.** S, the branch-metric shift of each mode, from 0 to 15.

**PAYLOAD.** P, the first payload step of each mode, from 8 to 16. The reset
values are derived in the eq_slice specification, section 3 (Payload
window), from FFE_TAPS = 7.

**ABORT.** Added in release 2.1. Writing 1 to bit 0 aborts the open block as
described in section 3.3, and writing 0 has no effect. The register holds no
state and reads as 0.

**LEVELS.** The word at 0x100 + 4i holds, for mode i / 4, levels 4 (i mod 4)
to 4 (i mod 4) + 3, level 4 (i mod 4) + b in bits 8b+7 to 8b. Levels are 8-bit
two's complement.

**FE_COEF.** The coefficient memory has 128 words of 64 bits, addressed by
{mode, phase}. Word a is at 0x400 + 8a (bits 31:0) and 0x404 + 8a (bits
63:32). Coefficient i of the set lies in bits 10i+9 to 10i for i = 0 to 2,
and in bits 10i+11 to 10i+2 for i = 3 to 5, so that bits 31:30 and 63:62 are
unused. Each AHB write changes only its own half, and the two halves can be
written in either order. A read returns the half as last written, all 32
bits.

**FFE_TAPS.** The tap memory has 64 words of 21 bits, addressed by
{mode, profile, word[3:0]}, at 0x800 + 4a. Word w of a set holds tap 2w in
bits 9:0 and tap 2w+1 in bits 19:10. Bit 20 is unused, but is stored and read
back. Reads return bits 31:21 as 0. A memory word that has never been written
reads as an unknown value.

7.4 Changes in release 2.1
--------------------------

Release 2.1 maps ABORT at 0x020, which release 2.0 left unmapped. The
responses at that address are compared in the following table.

==============  ======================  ==========================================
Access          Release 2.0             Release 2.1
==============  ======================  ==========================================
read            ERROR                   OKAY with 0
write           ERROR, no effect        OKAY, and bit 0 at 1 aborts the open block
==============  ======================  ==========================================

Both releases answer ERROR at 0x020 to a non-word access and while the core
domain is in reset, as section 7.1 states for every address. Software or a
testbench written for release 2.0 that accesses 0x020, to check an unmapped
address for example, sees the new responses. Every other address answers as
in release 2.0. CTRL is unchanged, so writes to its unused bits still have no
effect.

8 Resets
========

8.1 Core reset alone
--------------------

``rst_n`` is asserted asynchronously and can be a pulse as short as 1 ns. The
core domain enters reset within three ``clk`` cycles of the falling edge and
leaves it four ``clk`` cycles after ``rst_n`` rises. A core reset clears the
data path, the open block, the tag count and the registers CTRL, BM_SHIFT,
PAYLOAD, LEVELS and the counters. The memories keep their contents. Decision
beats in progress are cut off, and the decision outputs are 0 in reset. No
beat is accepted in reset, and after it none opens a block until software sets
run again.

On the AHB side, every access other than to STATUS gets ERROR until the
fabric side has seen the reset and the core has seen that acknowledged
(section 8.2). An access that is in progress when the core is reset ends with
either OKAY or ERROR and never hangs. After ERROR a register write has no
effect, since the register is cleared. A write to ABORT that ends in ERROR
has no visible effect either, since the reset also clears the open block and
the counters. A memory write that ends in ERROR may or may not have been
done, so software repeats it.

8.2 Core reset to the fabric side
---------------------------------

The core raises a reset flag in its reset, once the acknowledge of an earlier
flag has fallen, and holds it until the fabric side has acknowledged it with
no request pending. It accepts no access from its reset until the flag has
been acknowledged and has fallen. From the time that the fabric side sees the
core reset until that handshake has completed, it answers ERROR to every
access but STATUS, reads STATUS.core in reset as 1, sets STATUS.core reset
seen, and starts no access to the core. A core reset pulse shorter than an
``hclk`` cycle is therefore still seen on the fabric side. Each rise of the
flag is acknowledged once, after the fabric side has seen it, also across a
fabric reset.

8.3 Fabric reset alone
----------------------

``hresetn`` is released on a rising edge of ``hclk``, as AHB requires of
HRESETn, and is sampled synchronously. It clears the AHB slave and STATUS.core
reset seen, and the data path keeps running. The first transfer after
``hresetn`` rises is taken. An access to the core that is in progress when
``hresetn`` is asserted is completed on the handshake and its result is
discarded. It may or may not take effect, and no other register changes. A
transfer whose address phase, or the first ``hclk`` edge of whose data phase,
meets ``hresetn`` is not started and has no effect. A transfer after the reset
waits until that handshake has finished, then proceeds normally.

A core reset whose flag the core has not yet seen acknowledged when
``hresetn`` is asserted, or that falls inside a fabric reset, is handshaked
again after the fabric reset. The fabric side then sees it, so STATUS.core
reset seen reads 1 and accesses get ERROR until the handshake completes. A
core reset that the core had already seen acknowledged was reported before the
fabric reset, and the fabric reset clears that report in STATUS.core reset
seen. The synchronizers blur this line by up to two ``hclk`` cycles on either
side of the edge that first samples ``hresetn`` low. A handshake that
completes in that window may or may not be reported again, and while it is,
accesses get ERROR as in section 7.1.

8.4 Power-up
------------

Both resets must be asserted together at power-up, for at least 8 cycles of
each clock, with both clocks running. They may be released in either order.

8.5 Clock ratio
---------------

The reset handshake of section 8.2 relies on ``clk`` running at least three
times as fast as ``hclk`` whenever either reset can be asserted, which the
1.0 GHz and 250 MHz clocks meet with a ratio of 4, and the 800 MHz grade
of releases 1.0 and 1.1 with a ratio of 3.2. A slower core clock, a
bypassed core PLL for example, must be held with both domains in reset.
``hclk`` may stop and restart at any time, also during an access, and the
core domain runs on.

8.6 Test mode
-------------

With ``test_mode`` at 1, ``rst_n`` bypasses the core reset synchronizer and
acts directly as a synchronous reset of the core domain, sampled on each
rising edge of ``clk``. A pulse of ``rst_n`` that covers no rising edge of
``clk`` then has no effect. With ``scan_en`` at 0 the slice otherwise works
as in functional operation.
