.. ===========================================================================
.. r06_signoff.rst : first whole sign-off run on the routed block
.. ===========================================================================

=======================================
R6 First whole sign-off run
=======================================

The sign-off command ran every check on the routed database and GDS of R5,
in both modes at the slow and fast corners, with its own extraction. Of its
checks, 26 passed, five had nothing to judge, and three failed::

    FAIL  electrical   12 of 13 items passed, 111 s
            fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    FAIL  ir           1 of 2 items passed, 544 s
            fail drop/VDD: 5.3779 % (at most 3), 33.9 mV at u_traceback/u_surv_mem1/u_macro (140.345, 80.736)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for eq_slice: run once with --record, and commit it

The main figures were::

    setup_slack_ns=0.10002 hold_slack_ns=0.016644 power_mw=20.178
    die_area_um2=14949 core_area_um2=14418 cell_area_um2=7454 synth_cells=59658

Timing (slack, clocks, corners, parasitics, sdc, constrained, exceptions),
function (bench, gatesim, coverage, mutants), logic (equiv, rtl, structure,
crossings, size) and layout (placement, macros, grid, routing, power, drc,
lvs) all passed. Paths that touch the memories rest on their typical-only
views, so those figures are estimates.

Diagnosis:

* electrical: the scan stitch connects each chain's last flop straight to
  its ``scan_out`` port, and the flow buffers ports before the chains exist.
  The fix is an output buffer per chain, added by the stitch hook.
* ir: the worst drop lies at the upper survivor memory, beside the east edge
  under the keep-out. Each memory's 0.6 mW enters the grid through its M4
  straps and the memory grid's M5 straps only. From the grid script's offset
  and 21.6 um pitch, the last M9 strap lies at about x = 132 um, while the
  survivor memories start at x = 137.6 um, and the supply pins are the M9
  straps. The fix to try is a denser memory grid and a mesh strap placed over
  the memories.
* record: a second whole run with ``--record`` wrote runs/signoff.csv with
  the same figures. It ended with ``failed: record; open: ir, electrical``,
  because the pending list still held a row for the record check, which was
  then removed. No run has been made since.

The misses stand in signoff/pending with these figures until a run with the
fixes passes.
