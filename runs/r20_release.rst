.. ===========================================================================
.. r20_release.rst : make signoff of release 2.0, not ended
.. ===========================================================================

===========================================
R20 make signoff of release 2.0, not ended
===========================================

``make signoff`` was started at 08:34 from a clean checkout of commit
31cb329, the build inputs of release 2.0, on an empty build folder. The flow
ran beside the bench and the proofs and reached its final stage at 09:38,
after 60.7 minutes at 12 threads. Its final database is byte-identical to
that of run R19, from which the commit took its views and recorded
figures::

    b1e27c86671e58f74e4fcd3ed2f1258a  rel20/.../base/6_final.odb
    b1e27c86671e58f74e4fcd3ed2f1258a  w22/.../base/6_final.odb   (run R19)

The GDS files differ, as the stream writer stamps them with the time.

The two proofs of the surviving control mutants had not ended 95 minutes
after they started, where both ended within 40 minutes in release 1.1 (run
R15). Both checks that the proofs can see a difference failed as they must
within 23 minutes::

    SBY  8:53:29 [tap_write_engine_observable] DONE (FAIL, rc=0)
    SBY  8:57:04 [held_address_observable] DONE (FAIL, rc=0)

while the proofs went on past the 107 and 115 frames of the PDR engine at
which they closed in R15. At 10:10, after 95 minutes, the held-address
proof was at frame 130 of its second pass, and the tap-write proof had
left 120 frames with outputs undecided and begun its second pass::

    SBY  9:31:15 [held_address_proof] engine_0: All outputs solved or timed out in frame 98.
    SBY 10:06:19 [tap_write_engine_proof] engine_0: All outputs solved or timed out in frame 120.
    SBY 10:10:12 [held_address_proof] engine_0: 130 : ...

The pair of core registers and AHB slave that they compare holds 137 more
registers in each copy in release 2.0, the levels, BM_SHIFT and P in their
selected form, and the first frame of the held-address proof has twice
the clauses of R15 (20,599 against 10,537). The proofs stop at 7,000 seconds, at about 10:32, and a
proof that stops undecided fails ``make signoff``.

The run had not ended when the records of release 2.0 were written, so no
verdict of its own checks or of its two sign-off runs is recorded here. Its
log and build folder are kept outside the repository. If the proofs close,
the rest of the run repeats the sign-off of the identical database of R19.
If they stop undecided, the proofs need a smaller model, for example the
pair without the selected-form registers, whose next state the proofs do
not need.
