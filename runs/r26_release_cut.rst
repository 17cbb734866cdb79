.. ===========================================================================
.. r26_release_cut.rst : make signoff of release 2.1, cut off
.. ===========================================================================

========================================
R26 make signoff of release 2.1, cut off
========================================

``make signoff`` ran from a clean checkout of commit 113a642 on an empty
build folder, started at 19:46. A first start on commit fc90f4d, at 19:14,
had stopped in ``eco1-synth``, whose file list was empty on a clean
checkout. Commit 113a642 takes that list when the recipe runs.

The machine was shut down at about 21:05, with both sign-off runs of the
last step in progress, and its build folder and log were lost with it. No
verdict of sign-off exists for this run. What had been read from the log
before the stop was:

- both proofs passed, in 46 and 48 minutes, and the bench built and passed
  its 12 runs
- the flow reached its final stage, and the ECO stage of release 2.0 passed
  the database through unchanged
- ``eco1-start-check`` passed, with the md5 of run R22's database
- the ECO route took 3.5 minutes, and timing after the splice was that of
  2.0
- ``eco1-checks`` passed, with M1 to M5 and V1 to V4 as the changed masks
- views-check passed on the views of both databases
- sign-off of eq_slice_eco1 had passed lock, rebuilt, placement,
  coverage, size, structure, frozen (15 of 15), equiv, crossings, design
  and grid

The tool lines themselves were not kept, so this record quotes none. Run
R27 repeats the run on the next commit.
