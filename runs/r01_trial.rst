.. ===========================================================================
.. r01_trial.rst : first full-size placement at 11 taps
.. ===========================================================================

=====================================
R1 First full-size placement
=====================================

The first synthesis of the whole slice at FFE_TAPS = 11, with the flow's
speed script for ABC and LVT, RVT and SLVT libraries, was placed on the
designed floorplan at 54% utilization. Timing closed at placement, but the
netlist did not meet two targets of the specification.

The synthesis report gave::

    66341 8.57E+03 cells
    Chip area for top module '\eq_slice': 8569.614800

and 27,704 of the 66,337 standard cells were SLVT, which is 42% against a
limit of 28%. ABC takes the fastest flavour wherever it is offered.

After detailed placement the flow reported::

    worst slack max 164.60
    Design area 8487 um^2 53% utilization.

The core was 149.4 x 106.9 um. The ten worst setup endpoints ran from the
mode register in core_regs to the branch metric registers, at +164.6 to
+179.0 ps, and the state metric loop had +498.7 ps.

The cell count was 66,341 against the plan's 40,000 synthesized cells. The
multipliers and squarers are larger than the plan assumed, which the tap
count choice of R2 takes up.

Fix for the next runs: SLVT is left out of synthesis (``ASAP7_USE_VT = LVT
RVT``), since the slack at placement leaves room for it, and FFE_TAPS is
chosen by the procedure of the design review (DR-9).

Not checked in this run: clock tree, routing, scan shift.
