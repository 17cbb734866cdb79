.. ===========================================================================
.. r11_reset_handshake.rst : make signoff on the corrected reset handshake
.. ===========================================================================

=================================================
R11 make signoff on the corrected reset handshake
=================================================

The RTL changed after the freeze for design review F-1 (commit 351815d). The
frozen RTL failed the proof ``make formal-tap-write``: its counterexample, at
step 99, let a fabric reset clear the acknowledge of the core reset flag,
which rose again for the old flag, a second core reset completed on it, and
a dropped transfer's late acknowledge answered a later read with OKAY and the
dropped transfer's data. The fabric side now holds an armed bit and the core
a pending bit that crosses to the fabric side (specification 5.2). Two
reviews of the changed sections came before the RTL (R3-1 to R4-4 of the
design review), and the bench gained the sequences of F-1 and the reviews.
The frozen RTL fails the F-1 sweep::

    BENCH FAIL 135900.900 ns: write 008 1 cycles after hresetn at flag edge +1 for 1, core pulse of 1.6 ns at 3.50 ns, then read 418: ERROR, but BM_SHIFT holds the written 00000c05

``make signoff`` then ran from a clean checkout of commit 9aba208 on an empty
build folder, in 102 minutes, with the bench and both proofs beside the flow.
Three earlier starts were stopped. The first was stopped to move the bench's
build beside the flow. The second was stopped after synthesis, whose netlist
took 51.9% of the frozen core, which the floorplan check's bound of one point
would have failed at the end. The third stopped at the power grid stage,
where the flow's constraint check found ``u_core_regs/pending*`` unmatched,
since synthesis names that flop after its port ``core_pending``. In the run
itself every step passed::

    [INFO FLW-0902] outline: cell area 7482.2 um2 in the frozen core of 142.02 x 101.52 um, 51.9% utilization, die 0 0 144.18 103.68
    SBY [tap_write_engine_proof] DONE (PASS, rc=0)
    SBY [held_address_proof] DONE (PASS, rc=0)
    [INFO FLW-0983] eco: nothing violates, 6_final passed through unchanged
    check_floorplan: pass
    report_loop: loop u_acs/metric[1][14]$_DFFE_PP_/QN to u_acs/metric[0][11]$_DFFE_PP_/D, slack 353.7 ps, 19 cells, LVT 14, RVT 5, SLVT 0
    report_clocks: clk, 3290 sinks, insertion 227.3 to 292.4 ps (mean 267.2), skew 65.2 ps
    views-check: PASS, every view read back

except the record check of its sign-off run, since runs/signoff.csv still held
R9's figures::

    fail setup_slack_ns: 0.050841, recorded as 0.092634 (within 0.025)
    fail synth_cells: 57661, recorded as 59658 (within 1.19e+03)
    SIGNOFF FAIL eq_slice (not signed off): 28 passed; failed: record

A run with ``--record`` of its own on the same database then wrote
runs/signoff.csv, and a compared run followed::

    SIGNOFF PASS eq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS eq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The corrected RTL synthesizes 3.9% smaller than the frozen one although
only ahb_slave and core_regs changed (the squarers went from 380 to 322
cells), and both syntheses repeat exactly. The netlist takes 51.9% of the
frozen core, so the floorplan check now allows three points below 54%.
Setup slack fell from +92.6 to +50.8 ps with the new netlist.

The worst paths of the run follow, from sign-off's reports. The worst setup
path in func at SS runs from the mode bit through the level table select
into a branch metric. The mode changes only while the slice is stopped, so
a register on the selected level table in core_regs would take this path
off the branch metric's cycle::

    Startpoint: u_core_regs/mode$_SDFFE_PN0P_
    Endpoint: u_bmu/bm_flat[105]$_SDFF_PP1_
      0.3932 v u_core_regs/mode$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
      0.4980 ^ u_core_regs/_2762_/Y (INVx4_ASAP7_75t_R)       fanout 34
      0.7436 v u_bmu/_15776_/Y (OR2x2_ASAP7_75t_L)
      1.3922 ^ u_bmu/bm_flat[105]$_SDFF_PP1_/D
      1.4430   data required time
      0.0508   slack (MET)

The worst setup path in shift is a scan chain's last flop to its port, with
6.76 ns to spare at the 10 ns shift clock::

    Startpoint: u_ffe/term_a[6][16]$_DFF_P_
    Endpoint: scan_out[0] (output port clocked by clk)
      6.7558   slack (MET)

The worst hold path at FF is a scan input to its first flop with no minimum
input delay. A delay cell at each scan input, or a tester budget with a
minimum delay, would widen it::

    Startpoint: scan_in[6] (input port clocked by clk)
    Endpoint: u_traceback/u_reverse_buffer/entry[1][29]$_DFFE_PP_
      0.1854   data arrival time
      0.1697   data required time
      0.0157   slack (MET)

The worst bounded crossing is a held address word read by the core, well
inside its bound of one core period. A register after the address decode
in core_regs would gain more, though none is needed::

    Startpoint: u_ahb_slave/xfer_addr[2]$_DFFE_PP_
    Endpoint: u_core_regs/level_word[3][31]$_SDFFCE_PN0P_
      1.2500   max_delay
      0.7888   data arrival time
      0.4360   slack (MET)

======================  ============  ============
Figure                  R10           R11
======================  ============  ============
Flow WNS (ps)           +85.9         +50.8
Setup slack (ps)        +92.6         +50.8
Hold slack (ps)         +14.3         +15.7
Loop slack (ps)         +330.1 (GRT)  +353.7 (SPEF)
IR drop, VDD            1.86%         1.86%
Power (mW)              19.63         19.60
Cells                   59,883        58,157
Synthesized cells       59,658        57,661
Cell area (um2)         7,401         7,152
Excepted endpoints      2,666         2,248
Line / branch coverage  98.2 / 98.4%  99.3 / 99.2%
make signoff (minutes)  161.7         102.0
======================  ============  ============

Figures that rest on the memories' typical-only views are estimates.
