# eq_slice

eq_slice is the downstream equalizer slice of a dual-rate XGS-PON (10G) and
50G-PON receiver: a polyphase front end that interpolates the samples to the
recovered phase, a folded 7-tap FFE and an 8-state MLSE detector with
per-block traceback. It takes two 8-bit samples per cycle of an 800 MHz
clock, returns two decided symbols per cycle at 50G and one at 10G, and is
configured over a 32-bit AHB-Lite slave on a 250 MHz fabric clock. It is
hardened flat in the ASAP7 kit with four SRAM macros.

![eq_slice after routing, run R11, cells coloured by unit](doc/img/eq_slice_units.png)

The picture shows the routed block of run R11 with its placed cells coloured
by unit, drawn by `flow/scripts/unit_image.py` without the supply mesh. The
data flows from the sample pins on the west edge through the front end
(under the coefficient memory in the northwest corner) and the FFE (south
west, above the tap memory) to the branch metric unit in the middle and the
state metric cluster in the east, beside the two survivor memories below
the keep-out in the northeast corner.

## Status

The RTL was frozen at commit 9e0b816 with a die of 144.18 x 103.68 um
(14,949 um2) and a core of 142.02 x 101.52 um. The reset handshake was
changed after the freeze, at commit 351815d, to correct design review F-1,
and the outline stayed frozen (specification section 8.1). The testbench
passes bit-exact against the reference model, and both proofs of surviving
control mutants pass.

`make signoff` ran from a clean checkout of commit 9aba208 on an empty build
folder in run R11: the flow to GDS, the ECO stage (nothing to repair), the
bench, the proofs, the floorplan check, report_loop, report_clocks, the
exception reports, scan-shift, xcheck, feed-points-check, the views and
views-check all passed. Its sign-off run passed every check except record,
because runs/signoff.csv still held the figures of R9's layout and the
corrected netlist moved them by more than 2%. A run with `--record` of its
own then wrote the new table, and a compared run gave SIGNOFF PASS. The
targets and their measured figures are listed in the following table. The
SRAM views are typical only, so the figures that rest on the memories are
estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 800 MHz at SS, 0.63 V, 100 C | +50.8 ps worst setup slack, sign-off timing with extracted parasitics, both modes | R11, 9aba208 |
| Hold | met at SS and FF | +15.7 ps worst (FF), sign-off timing | R11, 9aba208 |
| State metric loop | no exception, slack and Vt mix reported | +353.7 ps at SS with the final SPEF, 19 cells: 14 LVT, 5 RVT, 0 SLVT | R11, 9aba208 |
| Throughput, 50G | 2 symbols per cycle | 2.000 (bench, workload run) | R11, 9aba208 |
| Throughput, 10G | 1 symbol per cycle | 1.000 (bench, sustained10g run) | R11, 9aba208 |
| Decisions against the model | bit for bit | 12 bench runs pass; mutants 30 of 30 caught, control 18 of 20 caught and both survivors proved equivalent by `make formal` | R11, 9aba208 |
| SLVT share | at most 28% | 0% of 58,157 cells | R11, 9aba208 |
| Placed cells | about 50,000 | 58,157 routed | R11, 9aba208 |
| Utilization | 54% at the start | 51.9% of the frozen core by synthesized area (54.0% at the freeze); 52.7% of the free area routed | R11, 9aba208 |
| Outline | about 1.4:1 | core 142.02 x 101.52 um, die 144.18 x 103.68 um, frozen | R3, 9e0b816 |
| Keep-out | 15 x 15 um, northeast, no cells, no M1 to M3 | held by the floorplan check and the LEF read-back | R11, 9aba208 |
| Port budgets | 450 / 550 / 450 ps, 2.0 ns on AHB | met in both modes; port skew 21.0 ps | R11, 9aba208 |
| Clock tree | insertion below 450 ps, skew below 150 ps | clk 227.3 to 292.4 ps, skew 65.2 ps; hclk skew 4.1 ps | R11, 9aba208 |
| Static IR drop | 3% per rail | 1.86% (11.7 mV) on VDD, fed at the bump points | R11, 9aba208 |
| Electrical | slew, load, fanout, a buffer at each port | met | R11, 9aba208 |
| Power | at the workload | 19.60 mW at SS (estimate: memories by their Liberty and stated power) | R11, 9aba208 |
| Sign-off | SIGNOFF PASS, and the own checks pass | SIGNOFF PASS in the compared run after the record; the own checks and proofs pass | R11, 9aba208 |

What is open: the starting utilization of the corrected netlist in the
frozen outline is 51.9% against the 54% target, because synthesis gave a
netlist 3.9% smaller after the handshake change (specification 6.1), and the
record of R11 was made in a run after its `make signoff` rather than within
it.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off, which judges every check of its configuration),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Yosys with read_slang, SymbiYosys with ABC's PDR engine (`make formal`),
Verilator 5, Icarus Verilog (`make xcheck`), KLayout (with its Python
module inside OpenROAD's Python, for the README picture) and Python 3.11
with its standard library.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It regenerates the test cases from the model and compares them with the
committed ones, runs the model's own checks, runs `signoff` on the RTL
(lock, design, bench, coverage, mutants), runs the own build of the bench
with the checks that look inside the design, runs the flow through global
placement, holds the placed design to the floorplan and scan targets, and
runs the early sign-off check on the placed database.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator, with the internal busy and flag assertions, and runs every run that design.json lists |
| `make flow-synth`, `flow-floorplan`, `flow-gp`, `flow-place` | runs the flow into `build/flow` |
| `make floorplan-check` | holds a placed database to the floorplan and scan targets |
| `make scan-shift`, `make xcheck` | shifts a pattern through every scan chain of a netlist, and runs the RTL from power-up in Icarus with no output unknown after reset |
| `make flow-cts`, `flow-grt`, `flow-route`, `flow-final` | the later flow stages, to GDS |
| `make flow-eco` | the scripted ECO stage on the routed database, into the flow variant `eco` |
| `make views`, `views-check` | the hand-off views in `build/views` (GDS, LEF, Liberty at SS and FF, netlists, SPEF and SDC of each mode), and their read-back by the tools that consume them |
| `make feed-points`, `feed-points-check` | writes the supply feed points of the ir check from the final layout, or compares them with the committed table |
| `make signoff` | the whole run from a clean checkout: the bench and the proofs beside the flow to GDS, the ECO stage, the own checks, the views and their read-back, and `signoff` on every check; about 2.5 hours, outside CI |
| `make formal` | the proofs of the surviving control mutants, about 40 minutes |
| `make doc-image` | draws the README picture from the final database, cells coloured by unit |

`scripts/report_loop.tcl` reports the state metric loop's slack and Vt mix
and the SLVT share of a placed or routed database, and
`scripts/report_clocks.tcl` the insertion delay and skew of the built tree.

The flow keeps a stage's results while the content of its inputs is
unchanged, whatever the files' dates, so a fresh checkout beside an old
`build/` folder redoes only the stages whose inputs changed
(`flow/scripts/stage_stamps.sh`).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | behavioural models of the SRAM macros and the clock gate cell |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, the case generator and the payload check |
| `tests/cases/` | test cases generated by the model |
| `constraints/` | timing constraints of both modes |
| `flow/` | flow settings and Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table and records of the flow runs |
