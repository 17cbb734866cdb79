.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

==========================
eq_slice design review
==========================

1 Method
========

The plan was reviewed before any design work, against the requirements alone,
by working concrete cases through it: ordinary operation, limits, errors, mode
changes, resets of each domain and the timing, area and power budgets. Each
fault below was shown with a failing case, and the plan was fixed before the
RTL was written. A second reading of the plan added the cases R2-1 to R2-5.
The fix of F-1 changed the crossing handshake after the RTL freeze. Its
sections of the plan were reviewed twice before the RTL changed, each time by
a reviewer who had only the requirements and those sections, which added the
cases R3-1 to R3-7 and R4-1 to R4-4. The outline of release 1.1 changed the
floorplan sections, which were reviewed in the same way before the flow ran
on it, and this added the cases R5-1 to R5-3. The plan of release 2.0 (the
1.0 GHz grade, specification sections 2 to 4 and 7) was reviewed in the
same way before its RTL changed, which added the cases R6-1 to R6-6, and
its outline and spare cells (specification section 6) before the flow ran
on them, which added R7-1 to R7-8. The metal-only ECO 1 of release 2.1 was
reviewed in the same way (section 3). The last column names the testbench
case or run, model check or flow run that covers the fault. Cases and runs
are named as in their ``+test`` argument, where one run can hold several
cases (``abort-runctl``, for example).

2 Findings
==========

The findings, their severity and their fixes are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One 50G block and then a long gap. With the whole pipeline moving only
       on valid beats, step 63 is never taken, no decision leaves, and busy
       stays 1, so every later configuration write gets ERROR.
     - high
     - Only the delay lines shift on beats. Every later stage moves on every
       cycle with a valid bit, so a block drains a fixed latency after its
       last beat.
     - ``modechange`` (one block and a long gap in each mode, then a mode
       change); ``workload`` and ``sustained10g`` end on a gap.
   * - DR-2
     - A write in flight and a 1 ns ``rst_n`` pulse that falls between two
       ``hclk`` edges. The fabric side never sees the reset, the core waits
       for the request to fall and the fabric side for an acknowledge, and
       HREADYOUT stays low until ``hresetn``.
     - high
     - A core reset flag with its own four-phase handshake, a sticky STATUS
       bit, and STATUS served on the fabric side.
     - ``core_reset`` (1 ns pulses at several phases of a write and of a
       read).
   * - DR-3
     - ``hresetn`` rises, the master issues a write in the next cycle, and a
       fabric reset synchronizer still holds the slave in reset, so the write
       is lost with OKAY.
     - high
     - ``hresetn`` is released on an ``hclk`` edge and used directly as a
       synchronous reset, timed with the AHB budget.
     - ``fabric_reset`` (write in the first cycle after release, read back).
   * - DR-4
     - ``hresetn`` clears the held address and data while the core is still
       capturing them, so the core executes a wrong write. The mirror case
       returns zero read data with OKAY after a core reset.
     - medium
     - Held address, data and response have no reset, and the fabric's
       acknowledge synchronizer is not cleared by ``hresetn``.
     - ``fabric_reset`` and ``core_reset`` (resets swept across the phases of
       an access, every register read back).
   * - DR-5
     - At 50G, run is cleared during a block and set again at beat 40, and a
       start at beat 45 falls in the tap load. If the start is dropped, the old
       block takes beats of the new one under its own tag.
     - medium
     - A start always ends an open block. Run and the tap load only decide
       whether the new block opens. Setting run while busy does no tap load.
     - ``runctl``.
   * - DR-6
     - At 10G with 11 taps, the FFE output is free of cleared samples only
       from index 23, but a payload from step 8 uses outputs 16 and 17.
     - medium
     - The first payload step P is set per mode in PAYLOAD, with reset values
       derived from the FFE fill.
     - ``check_payload`` model check (fails on P = 11 at 10G);
       ``payload10g``.
   * - DR-7
     - Coefficient 3 spans two AHB words of a memory without a write mask, so
       writing one half overwrites coefficients of the other.
     - low
     - Three coefficients in each 32-bit half, and a read-modify-write of the
       64-bit word for each AHB write.
     - ``coef`` (halves in both orders, read back, block run).
   * - DR-8
     - The map's LEVELS window and counter addresses did not match their
       contents, so OKAY and ERROR could not be told apart at 0x01C and 0x120
       to 0x13C.
     - medium
     - LEVELS at 0x100 to 0x11C, counters at 0x010 to 0x018, every other
       address ERROR.
     - ``regs`` (each hole, LEVELS filled and read back).
   * - DR-9
     - FFE_TAPS and the outline were fixed from one synthesis. An outline cut at
       11 taps starts near 59% if the tap count settles at 15.
     - medium
     - The candidate tap counts are synthesized, FFE_TAPS is chosen with the
       placed-to-synthesized ratio of one trial placement, and the outline is
       derived from the netlist at that count.
     - Run record R2, Choice of FFE_TAPS.
   * - DR-10
     - 3% of 0.63 V is 18.9 mV, and a drop of 18.95 mV would have met a
       rounded 19 mV budget.
     - low
     - The budget is 18.9 mV, and the limit is 3%.
     - Sign-off ir check at the slow corner.
   * - R2-1
     - A register read is in flight, ``hresetn`` pulses, and the first new
       access (a memory read) finds the acknowledge synchronizer low and
       starts. The old acknowledge then arrives and is taken as the new
       access's answer, with the old register's data.
     - high
     - ``hresetn`` does not clear the request flop or the handshake state. An
       access in progress completes on the handshake and its result is
       discarded, and a new transfer waits until the handshake is idle.
     - ``fabric_reset`` (read, one-cycle ``hresetn``, read of another
       register).
   * - R2-2
     - The core reset is asserted asynchronously but feeds synchronous resets.
       It reaches a memory's address flops before a clock edge and its write
       enable after it, so a write lands on word 0.
     - medium
     - The reset synchronizer's output passes through two ordinary ``clk``
       flops, so assertion and release are both synchronous. Short pulses are
       still caught by the synchronizer's asynchronous clear.
     - Timed by the sign-off timing check (the reset tree is a synchronous
       path); ``core_reset`` checks memory contents after resets.
   * - R2-3
     - A 1 ns core reset just after an ``hclk`` edge. The fabric side starts a
       CTRL write before it sees the flag, the core accepts it, and the fabric
       side then answers ERROR, although run was set.
     - high
     - The core accepts no request while its reset flag is set. The flag
       clears only after the fabric side has acknowledged it with no request
       pending.
     - ``core_reset`` (CTRL write after a short pulse, read back).
   * - R2-4
     - A CTRL write while busy with run = 1 and a new mode has two readings:
       ERROR, or run written and mode ignored with OKAY.
     - medium
     - A CTRL write while busy gets ERROR and changes nothing if its mode or
       profile differs from the current value. Otherwise run is written and
       the response is OKAY.
     - ``modechange``.
   * - R2-5
     - The sticky core-reset bit is set at every power-up and has no defined
       way to clear.
     - low
     - The bit is write-one-to-clear at any time, and a new reset flag wins
       over a clear in the same cycle. It reads 1 after power-up.
     - ``core_reset`` and ``regs`` (read, clear, read).
   * - F-1
     - Found after the review, by the proof of a surviving mutant. A fabric
       reset while the fabric side acknowledges the core reset flag clears
       the acknowledge, which then rises again for the old flag. A second
       core reset takes that acknowledge as its own, and after a second
       fabric reset a dropped transfer's read data answers a new read with
       OKAY.
     - medium
     - An armed bit on the fabric side, cleared by ``hresetn``. The
       acknowledge rises only while armed, and the core holds its flag low
       while armed reads 0, so the handshake restarts after a fabric reset.
       The core's pending bit is read on the fabric side.
     - ``reset_handshake``, whose sweep of this sequence fails on the frozen
       RTL (a BM_SHIFT write answered ERROR took effect);
       ``formal-tap-write``.
   * - R3-1
     - Review of the F-1 fix. After a one-cycle ``hresetn`` the fabric side
       arms on a flag sample taken before the core lowered its flag, so one
       core reset gets two acknowledges, and the second completes the next
       core reset before the fabric side has seen it. The core then executes
       a write that the fabric side answered with ERROR.
     - high
     - The fabric side arms only from the fourth ``hclk`` edge after
       ``hresetn`` rises, and ``clk`` must run at least three times as fast
       as ``hclk``.
     - ``formal-tap-write``, which allows any clock ratio of 3 or more;
       ``reset_handshake`` (one-cycle fabric reset at the flag's rise, second
       core pulse).
   * - R3-2
     - The rules of the flag and the pending bit could be read so that the
       flag rises in reset while the old acknowledge is high, or pending
       clears on an old acknowledge without the flag having risen. Either
       reading lets the core execute a dropped request.
     - high
     - The rules are given as a table in priority order.
     - ``handshake_pairs`` (two 1 ns core pulses, the second 2 to 40 ns after
       the first handshake); the flag assertion of R4-1. The frozen RTL
       passes these sequences.
   * - R3-3
     - The core's synchronizers of the request, the acknowledge and armed
       were cleared by the core reset, so they read 0 in reset and the core
       completed on the previous acknowledge.
     - medium
     - The synchronizers of both sides have no reset.
     - ``handshake_pairs`` (3 ns core pulses after the acknowledge). A reset
       synchronizer does not show at the ports, because the pending bit
       holds the fabric's request off, so the RTL's synchronizers without
       reset are the cover.
   * - R3-4
     - The core reset cleared the held read data and error bit, so a read cut
       by a core reset could get OKAY with data 0.
     - medium
     - The held response has no reset.
     - ``handshake_read_cut`` (1 ns core pulse swept across a read's
       acknowledge), seen failing on an RTL copy that clears the read
       data.
   * - R3-5
     - ``hresetn`` cleared the held address and write data of a request that
       stays high, so the core could execute it with address 0.
     - medium
     - The held words are loaded only at a transfer's start and have no
       reset.
     - ``fabric_write_cut`` (one-cycle fabric reset after a write's request
       rises, every register read back). A cleared address does not show
       in zero-delay simulation, so the RTL's held words without reset are
       the cover.
   * - R3-6
     - The request flop has no reset, so at power-up its unknown value can
       lock the flag and acknowledge loop in a four-state simulation.
     - medium
     - The request falls while the core is held, which the pending bit
       covers from power-up.
     - ``make xcheck`` (both resets released together and each first, with an
       access in the first cycle after ``hresetn``).
   * - R3-7
     - The interface promised that every core reset near a fabric reset is
       reported again, which fails when the core took the acknowledge just
       before the fabric reset.
     - low
     - The interface states which core resets are handshaked again.
     - ``handshake_window`` (fabric reset swept across the acknowledge).
   * - R4-1
     - Second review. The flag rule "1 in core reset" could still be read as
       unconditional, which brings back the executed dropped read.
     - medium
     - The rule reads "1 when the acknowledge reads 0 and the core is in
       reset or pending". A bench assertion checks that the flag never
       rises while the acknowledge reads 1.
     - The flag assertion of the own bench (``make bench``), seen failing
       on an RTL copy with the unconditional reading. ``handshake_pairs``
       passes on that copy, because the pending bit holds the fabric's
       request off.
   * - R4-2
     - The start of a transfer was not stated as gated by ``hresetn``, so a
       write whose data phase meets a fabric reset could start with unknown
       data.
     - medium
     - The start is gated by ``hresetn``, as the RTL does, and the interface
       says that such an access has no effect.
     - ``fabric_write_cut`` (writes, CTRL among them, with a one-cycle fabric
       reset in the data phase: none took effect).
   * - R4-3
     - The line of interface 8.3 between reported and not reported core
       resets is blurred by the synchronizers by about two ``hclk`` cycles.
     - low
     - The interface gives the window in which either outcome is correct.
     - ``handshake_window``.
   * - R4-4
     - The fourth-edge rule needs ``clk`` at least three times ``hclk``, and
       the interface did not say so.
     - low
     - Interface 8.5 states the ratio as an operating condition, and the
       bench asserts it.
     - The clock ratio check of the bench in every run, seen failing at a
       1.5 ns core clock.

   * - R5-1
     - The plan gave the bump pads' pitch but not the origin of their rows.
       Read with the first row flush on the south edge of the die, the fifth
       row spans 86.4 to 102.4 um and overhangs the 101.52 um die of release
       1.1, so it is left out, and the pads fall from 12 VDD and 13 VSS to
       10 and 10, and the plan did not say whether the northmost M8 strap
       still fits the lower die. A sheet estimate put the VSS drop at the
       coefficient memory at up to 17.2 mV against 18.9 mV.
     - medium
     - Specification 6.3 states the rule of the feed point script: rows
       centred at multiples of 21.6 um from the south edge of the die. The
       top row then spans 78.4 to 94.4 um and fits both dies, and no pad is
       lost: both hold 12 VDD and 12 VSS pads. Specification 6.1 states that
       the lower die still holds every M8 strap (the floorplan of R14 has the
       same 9 VDD and 10 VSS straps as R12). The taller core proposed with
       the case would exceed the die area goal of 14,500 um2.
     - The feed point counts of runs R14 and R15 against R12, and sign-off's
       ir check on each rail in R15.
   * - R5-2
     - A VSS pad lies over two VSS straps of M9, and the outer edge of one
       coincides with the pad's edge. Whether that strap is fed depended on
       a strict or an inclusive comparison, which halves or doubles the VSS
       feed points.
     - low
     - Specification 6.3 states that a strap is fed when its centre line
       lies under the pad, which puts the second strap 0.8 um inside the
       pad, as the feed point script does.
     - ``make feed-points-check`` in R15, and the counts in its record.
   * - R5-3
     - Specification 6.1 gave the core width as 1,290 sites, which is the
       count of 0.108 um pairs of 0.054 um sites, and the area saved as
       584 um2 where it is 586 um2.
     - low
     - Both figures corrected: 2,580 sites, 586 um2.
     - ``make floorplan-check`` on the placed database of R14 and R15.
   * - R6-1
     - The trial at 1.0 ns (run R16) leaves the state metric paths from the
       block-start bit and the front end products at +3.6 ps at global
       route, and release 1.1 lost 8 ps from global route to sign-off, so
       both would land near -4 ps. SLVT offered to a repair that fixes only
       failing paths would not reach them, because they pass after the tree.
     - high
     - The repair after the clock tree aims 15 ps beyond the limit with SLVT
       released, so the paths within that of the limit get faster cells
       before routing (specification 2.3). The ECO stage also has SLVT. No
       stage is added, and the loop itself is unchanged.
     - ``scripts/report_classes.tcl`` at global route of the 2.0 flow run,
       and sign-off's slack check with the loop's slack and Vt mix from
       ``scripts/report_loop.tcl``.
   * - R6-2
     - The fix table said that phase passes the port and beat registers
       before the memory, which read as a register that the samples lack:
       a phase step would then meet the sample of the beat before.
     - low
     - The row now states that phase and the samples share both registers,
       as in release 1.1, and that no change is made, since the trial shows
       no port endpoint within 50 ps.
     - The stress runs, which change the phase on every beat, at 1.0 and
       1.25 ns.
   * - R6-3
     - With the framing on CTRL directly, a start in the cycle after run
       seemed to open a block whose first outputs meet the FFE before the
       tap load ends.
     - low
     - None needed in the RTL: a block opens only after the tap load has
       ended. Section 2.1 now says so beside the mode sources.
     - ``abort-runctl``, which sends starts inside and after the load
       window.
   * - R6-4
     - The changed sections did not define stopped, so a CTRL write that
       clears run and changes the mode inside the last block seemed to
       switch the registered copies while the block drains.
     - low
     - None needed in the RTL: such a write gets ERROR while busy. Section
       2.1 now defines stopped as STATUS.busy = 0 and states the ERROR.
     - ``modechange-payload10g``, whose CTRL writes that change the mode or
       the profile while busy get ERROR, and ``busy_drain``, which writes
       BM_SHIFT while the last beat drains.
   * - R6-5
     - The traceback window was shown for P of 8 and 16 without the range of
       P or the delay of the survivor write, and at P = 23 the reads would
       start 17 cycles after step 63.
     - low
     - Section 2.3 gives the range (8 to 16, ERROR outside) and the write in
       the cycle after the step, which keeps the reads within the bound.
     - ``modechange-payload10g`` with P of 14 and 9, and ``regs`` with
       PAYLOAD values outside the range.
   * - R6-6
     - The mode source was not given for every unit, and the configuration
       class was judged by its worst path alone.
     - low
     - Section 2.1 has a table of the mode source of each unit. The figures
       of the class after the fix are in the record of the 2.0 flow run.
     - ``scripts/report_classes.tcl`` at placement and global route of the
       2.0 flow run.
   * - R7-1
     - The spare flops were plain flops on no scan chain. About 124 flops
       would be left off the chains, and a flop that an ECO takes would be
       unscanned, against full scan.
     - medium
     - The spare flops are scan flops with their scan enable on ``scan_en``,
       created before the chains are stitched, so the stitcher takes them
       in and an ECO's flop stays scanned.
     - ``make floorplan-check``, which traces every chain and fails a spare
       flop that is on none, and ``make scan-shift`` through all chains, in
       the 2.0 flow run.
   * - R7-2
     - Every spare flop was on ``clk``. An ECO in the AHB slave or the fabric
       side would get a core flop and an unplanned crossing.
     - medium
     - Each group has one spare flop on ``clk`` (``dffc``), and the groups
       over the fabric logic one on ``hclk`` (``dffh``), and the finder
       picks by kind. An hclk flop in every group stretched the hclk leaves
       across the core beyond the clock slew limit (run R18). No spare has
       an asynchronous reset, because no scan flop of the kit has one and
       the block uses synchronous resets only.
     - ``make floorplan-check``, which fails a spare flop on the wrong clock.
   * - R7-3
     - Utilization was not defined. Over the whole core the netlist with its
       spares is 54.1%. Without the keep-out in the denominator it would be
       54.9%, which leaves 15 um2 of growth instead of about 120 (figures of
       the section as reviewed, with 84 um2 of spares).
     - medium
     - Section 6.1 defines it as cells, memories and spares over the whole
       core rectangle, as the outline hook and the floorplan check count it.
     - ``make floorplan-check`` in the 2.0 flow run, and its failing run on
       the 2.0 netlist with spares in the outline of release 1.1.
   * - R7-4
     - The 2.16 um clearance was read from the memory edge, which let a group
       stand in the 3.24 um pin-edge halo kept for hold buffers, where its
       flop would be the register nearest the memory's clock pin.
     - low
     - Section 6.5 defines the pin halos and measures the clearance from
       their outer edge, as the spare hook does (5.40 um from a pin edge).
       The memory clock hook passes over spare flops.
     - The spare hook's placement in the 2.0 flow run, and the memory clock
       hook's log lines there.
   * - R7-5
     - The spares are not fixed, so legalization and repair can move them
       and the list depends on the stage it is read from.
     - low
     - None in the flow: legalization moves them by about a site, and the
       list in the integration notes is written from the final database,
       which is the one that an ECO changes.
     - ``make spare-table`` on the final database of the release run.
   * - R7-6
     - The count of spares could not be derived from the section, and its
       area did not give a whole number of groups.
     - low
     - Section 6.5 states the rule, and the record of the 2.0 flow run gives
       the count, grid and area.
     - The spare hook's log line in the 2.0 flow run.
   * - R7-7
     - About 620 LVT spares would dilute the SLVT share by 1% of itself, so
       28.28% would read as 28.00%.
     - low
     - ``scripts/report_loop.tcl`` leaves the spares out of the share.
     - ``scripts/report_loop.tcl`` on the final database.
   * - R7-8
     - The spares serve no function of the block, and the section gave no
       reason for them.
     - low
     - Section 6.5 gives the reason: they serve the metal-only ECOs of the
       released layout.
     - None needed.

3 ECO 1 of release 2.1
======================

ECO 1 was reviewed before its patch was cut, by one reviewer who had the
requirements, the plan and the interface specification of release 2.0, which
gave DR-11 to DR-14. A second reading, by one reviewer with the same documents
and the rows DR-1 to DR-14 but without the RTL or the patch, gave DR-15 to
DR-17. The cases named in the last column are runs of the patched testbench
unless stated otherwise. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-11
     - The abort was first planned as a bit of CTRL. Blocks stream in 50G
       mode with run = 1, and software that relies on the rule of release
       2.0 that unused CTRL bits are ignored writes CTRL = 0x3C7A1E09 with
       the current mode and profile, which gets OKAY. With the abort at bit
       3 the open block is aborted and its decisions never leave. The locked
       bench writes such values in its background traffic, so it would fail
       on the ECO.
     - high
     - CTRL is unchanged. ABORT is a write-only register at 0x020, which
       release 2.0 leaves unmapped.
     - ``ctrl_unused`` (CTRL written with every unused bit set during
       traffic aborts nothing); the locked 2.0 bench run unchanged on the
       patched RTL as an extra bench of the ``eq_slice_eco1`` sign-off level.
   * - DR-12
     - Block A is open and stalled with run = 1. A single write that clears
       run and aborts takes effect in the cycle of a start beat, which still
       sees run = 1, so A is aborted and block B opens. From the next cycle
       run is 0, but B is open and busy stays 1.
     - medium
     - The stop takes two writes, CTRL with run = 0 and the current mode and
       profile, then ABORT. No block can open after the second, which also
       aborts a block that opened during the first (interface 6.1).
     - ``abort_stop`` (the stop sequence with a start beat in the cycle of
       the run write, then busy falling, a mode change and checked
       decisions).
   * - DR-13
     - The abort path was called free of timing exceptions, but its strobe is
       decoded from the held address and data of the AHB crossing, which are
       launched on ``hclk``. About 40 new framing endpoints then fall under
       the existing crossing constraint of those registers, and the endpoint
       count of the exception report no longer matches the specification.
     - low
     - These paths use the existing crossing constraint, and its endpoints
       are recounted. The strobe is taken from an accepted write that is not
       refused, not from the accept pulse alone, so a refused access aborts
       nothing.
     - ``scripts/report_exceptions.tcl`` on the ECO database;
       ``abort_refused`` (ABORT refused while the core is in reset aborts
       nothing, and a non-word access gets ERROR).
   * - DR-14
     - The plan asked sign-off for a count of changed masks, but the figures
       of its frozen check are cells added, removed, resized and moved and
       nets rerouted, so a goal on masks would fail as a missing figure.
     - low
     - The layers that must not change are listed in the [frozen] table, and
       a script of the project counts the metal and via layers that changed.
     - Equivalence and [frozen] of the ``eq_slice_eco1`` level, with its
       goals; ``scripts/changed_layers.py`` on the 2.0 and ECO layouts.
   * - DR-15
     - The plan gated three points with the strobe: the next-beat term, the
       open flag and the enable of the abort count. Built as written, three
       rows of the outcome table fail. An ordinary beat in the cycle of the
       abort is neither taken nor counted as dropped, because the drop term
       of 2.0 still sees the open flag. With the last beat, a valid bit
       taken from the beat and the flag still carries step 63, so the
       aborted block gives decisions as well. A start with run = 1 opens
       block B, whose flag is cleared in the same cycle, so B never closes,
       gives nothing and is never counted in ABORTED. An abort count enable
       without the open flag counts an abort with no block open.
     - medium
     - One substitution. Every block rule reads ``block_live =
       block_open & ~abort`` in place of the open flag, and the enable of
       ABORTED takes ``(start | abort) & block_open``. The four rows then
       follow from the rules of 2.0 in their order. The patched RTL is built
       so.
     - ``abort_table`` (the rows of the table in both modes, with the abort
       swept across the start, the middle and the last beat of a block and
       a stopped block, then counters, tags and decisions checked);
       ``abortwrites`` (sustained run with random ABORT writes checked
       against the patched model).
   * - DR-16
     - Release 2.0 answers ERROR at 0x020 on the fabric side and starts no
       transfer, so the core's decode was never asked about that word. Its
       write enables compare the whole word address, but its read mux
       decodes only address bits 4:2 outside LEVELS, so once the core
       accepts 0x020 a read of ABORT returns CTRL (0x1 with run at 1 in 50G
       mode). Neither the 2.0 bench, its mutants nor equivalence against the
       patched RTL can see such an alias.
     - medium
     - The patch gives 0x020 its own term in the core's decode, which never
       refuses it, and returns 0 for it in the read mux. The write enables
       need no change.
     - ``ctrl_unused`` and ``abort_table`` (ABORT read as 0 with run at 1,
       where the alias would return CTRL).
   * - DR-17
     - The plan argued that the locked bench passes on the ECO because it
       never writes 0x020. A read of 0x020 also changes, from ERROR in
       release 2.0 to OKAY with 0, and a write of random data now aborts
       the open block whenever bit 0 is 1. A bench or driver of release 2.0
       that checks the unmapped addresses fails there, as the locked bench's
       own ``regs`` case does, which reads and writes 0x020 and expects
       ERROR.
     - low
     - No change of the design. The condition is that a bench or driver of
       release 2.0 never accesses 0x020, by read or by write, and interface
       7.4 lists the change in both directions. The locked bench runs with
       the ``regs`` case of the patched model, whose unmapped accesses leave
       out 0x020 and which checks ABORT in its place.
     - The locked 2.0 bench run unchanged on the patched RTL as an extra
       bench of the ``eq_slice_eco1`` sign-off level; ``regs``.

For ECO 1 the following also held: the stop sequence with beats resuming
between the two writes, with a start in the cycle of the ABORT while run is
0, and with a fabric reset during either write; busy after an abort, which
falls through the drain count as after a start with run at 0, and an ABORT
during a tap load, which finds no block open; a core reset or a fabric reset
alone during an ABORT; the access rules, since size, alignment and core
reset errors are decided on the fabric side; the tag, which the strobe never
touches; the survivor banks, whose next writer comes later after an abort;
the crossing timing of the held words; about 25 to 30 spare gates against the
62 spare groups; and the one-cycle paths from the strobe at 1.0 ns.

4 Cases that held
=================

The trellis, level indexing and traceback numbering, the metric spread bound
(381 against 512), the multiplier and squarer counts, the survivor bank
timing, the double reversal buffer, the pin counts per edge, the macro
orientations, the port budgets and an estimate of about 820 ps for the state
metric loop at the slow corner were worked through and held.

For the outline of release 1.1 the following held: the utilization of
54.05% with 131 um2 of growth left below 55%; the sample pins from 44.0 to
76.7 um on the west edge, below the coefficient memory; the phase pins from
21.0 to 25.8 um on the north edge, 100.7 um west of the keep-out; the
decision pins from 46.1 to 57.6 um on the east edge, 2.16 um below the
survivor memories; the south groups without overlap; the gaps of 2.19 um
between the survivor memories and of 2.17 um below the keep-out; the M7 and
M9 straps over the survivor memories; the same bump columns on both dies;
the state metric cluster 2.7 um nearer the branch metric unit; and a routed
density near 55% of the free area, against the placed ceiling of 65%.

For the plan of release 2.0 the following held: a gap at each registered
select, which carries no data; 10G with a gap on the odd cycle, since the
steps pair FFE outputs and not cycles; back-to-back 50G blocks against the
survivor banks for P from 8 to 16; a write of the mode, the levels,
BM_SHIFT or PAYLOAD while stopped and then run, and one CTRL write that sets
run and changes the mode, with the copies settled from the cycle after the
write; a core reset, after which the copies hold their reset values; run
cleared and rst_n asserted in mid-block, on the survivor side; the payload
spans of section 3; the metric spread; the latency of 75 cycles; and the
budgets of 520, 420, 520, 1970 and 970 ps.

For the outline of release 2.0 the following held: the derivation (2,630
sites, 370 rows, a die of 144.18 x 102.06 um, 14,715 um2, within the limit);
the memory positions, orientations and stacking; the pin groups on every
edge, clear of the tap memory's halo; the 9 VDD and 10 VSS straps of M8; and
four rows of six bump pads, 12 of VDD and 12 of VSS, which give 108 feed
points on VDD and 216 on VSS.
