.. ===========================================================================
.. r02_ffe_taps.rst : choice of FFE_TAPS from trial synthesis
.. ===========================================================================

=====================================
R2 Choice of FFE_TAPS
=====================================

FFE_TAPS is set to the candidate whose placed cell count comes nearest
50,000, with the ratio of placed to synthesized cells from one trial
placement. Each candidate was synthesized with the final settings of the flow
(LVT and RVT, ABC's speed script, hierarchy kept), from a copy of the package
with only FFE_TAPS changed. The ratio comes from R3, the placement at
FFE_TAPS = 7: 56,318 placed standard cells (taps left out) against 59,662
synthesized, which is 0.944. The results are shown in the following table.

========  ===========  ==============  ================
FFE_TAPS  Synthesized  Area um2        Placed, at 0.944
========  ===========  ==============  ================
7         59,662       7,750           56,300
9         64,691       8,327           61,100
11        65,631       8,488           62,000
13        69,424       8,945           65,500
15        73,212       9,388           69,100
========  ===========  ==============  ================

Every candidate is above 50,000, so FFE_TAPS = 7 is the nearest. The count
rises by about 1,700 cells a tap, less between 9 and 11, where ABC mapped
the adder trees differently. At 7 taps the FFE equalizes the model's
channels nearly as well as at 11 (an error of 9.19 against 9.05 LSB rms at
50G, 5.20 against 5.21 at 10G), and the payload reset becomes 8 in both
modes.

Two other settings were synthesized at 11 taps and rejected. ABC's area
script gave 84,365 cells, since it maps for delay with more buffering.
Flattening modules under 2,000 cells gave 61,730 cells, but renames the
registers that the constraints and the scan hook find by their hierarchical
names.

The clock tree adds hold buffers (about 3,500 in a trial tree at 11 taps),
so the final count will lie above the placed figure. The outline is derived
from the netlist at 7 taps (R3).
