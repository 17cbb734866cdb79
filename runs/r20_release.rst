.. ===========================================================================
.. r20_release.rst : make signoff of release 2.0, stopped in the proofs
.. ===========================================================================

===================================================
R20 make signoff of release 2.0, stopped in proofs
===================================================

``make signoff`` was started at 08:34 from a clean checkout of commit
31cb329 on an empty build folder. The flow ran beside the bench and the
proofs and reached its final stage at 09:38, after 60.7 minutes at 12
threads. Its final database is byte-identical to that of run R19::

    b1e27c86671e58f74e4fcd3ed2f1258a  rel20/.../base/6_final.odb
    b1e27c86671e58f74e4fcd3ed2f1258a  w22/.../base/6_final.odb   (run R19)

The GDS files differ, as the stream writer stamps them with the time.

Both checks that the proofs can see a difference failed as they must within
23 minutes::

    SBY  8:53:29 [tap_write_engine_observable] DONE (FAIL, rc=0)
    SBY  8:57:04 [held_address_observable] DONE (FAIL, rc=0)

The two proofs of the surviving control mutants had not ended when the run
was stopped at 10:12, after 98 minutes. In release 1.1 both closed within
40 minutes (run R15). Each had proved 17 of its 19 outputs, and the two
left open in both were HRDATA and the selected levels::

    SBY 10:10:18 [held_address_proof] engine_0: 130 : ... -2868 ~11062   32   839   2658.32 sec  T/O =  1  PRV = 17
    SBY 10:10:23 [tap_write_engine_proof] engine_0: 33 : ... 11311 ~11579  0     0    467.45 sec  T/O =  0  PRV = 17

The run reached no sign-off step, so it has no verdict.

Cause
=====

Both open outputs hold only if the 256 bits of the level words are equal in
the two copies, and in release 2.0 the selected levels add 128 registers
behind them. The two copies started from any state, so that each equality
held only after the power-up reset, and the engine had to learn it bit by
bit together with the power-up counters, across about 100 frames. The
engine's own equivalence pass (``scorr``) removed only 105 of the 2,281
latches of the held-address model, for the same reason.

The following trials ran ABC on the models that R20 had built, one thread
each. They are taken from the logs of these trials, which are not kept.

=============================================  ===============  ===============
Model                                          Tap write        Held address
=============================================  ===============  ===============
As in R20                                      open at 60 min   open at 60 min
Cone of the levels output alone                17.4 min         40.4 min
Cone of HRDATA alone                           41.8 min         open at 60 min
Registers with a reset start at their value    17.5 min         27.2 min
=============================================  ===============  ===============

Fix
===

The proofs now start in the state that each unit takes on one edge of its
clock with its reset asserted and every other input unknown. Yosys's sim
clocks each unit and each mutated copy once in this way, and
``formal/reset_state.py`` makes the bits that come out 0 or 1 the start
values, 942 in each proof with the eight level words. Every other bit
starts at any value, as before, and seven more edges of each clock complete
the eight reset cycles of the power-up. The script fails on a file without
one top module, on a unit without a known bit, and on a name that the proof
does not elaborate, and each of these was seen once.

A first form of the fix, in commit a66144c and run R21, took the start
values from the synchronous resets that Yosys's ``opt_dff`` finds and read
the level words as registers. It also gave a start value to registers that
a functional signal clears, such as the core's reset flag, which the
power-up clears only by way of the fabric's armed bit, and its pair held
2,698 latches against 2,272. Commit 5b9a463 holds the second form, and run
R22 is its ``make signoff``. Both commits change only files under
``formal/``.
