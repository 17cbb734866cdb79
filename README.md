# eq_slice

eq_slice is the downstream equalizer slice of a dual-rate XGS-PON (10G) and
50G-PON receiver: a polyphase front end that interpolates the samples to the
recovered phase, a folded 7-tap FFE and an 8-state MLSE detector with
per-block traceback. It takes two 8-bit samples per cycle of an 800 MHz
clock, returns two decided symbols per cycle at 50G and one at 10G, and is
configured over a 32-bit AHB-Lite slave on a 250 MHz fabric clock. It is
hardened flat in the ASAP7 kit with four SRAM macros.

![eq_slice after routing, run R15, cells coloured by unit](doc/img/eq_slice_units.png)

The picture shows the routed block of release 1.1 (run R15) with its placed
cells coloured by unit, drawn by `flow/scripts/unit_image.py` without the
supply mesh. The data flows from the sample pins on the west edge through
the front end (under the coefficient memory in the northwest corner) and
the FFE (south west, above the tap memory) to the branch metric unit in the
middle and the state metric cluster in the east, beside the two survivor
memories below the keep-out in the northeast corner.

## Release 1.1

Release 1.1 is tagged `v1.1`. It is the netlist of release 1.0 in an
outline derived at the specified 54% starting utilization, with the same
function, RTL, clocks, ports, pin edges, memories and keep-out. The die is
141.48 x 101.52 um (14,363 um2), 586 um2 or 3.9% smaller than that of
release 1.0, and the core is 139.32 x 99.36 um (specification section 6.1).
The floorplan check holds the utilization to one point either side of 54%.

Release 1.1 rests on run R15, one `make signoff` from a clean checkout of
commit 51cf6a9 on an empty build folder, which took 146 minutes and ended
with a final database byte-identical to that of run R14 and SIGNOFF PASS from
both the full and the `--release` sign-off run, with every own check
passing. The commits after 51cf6a9 up to the tag change only `README.md`,
`doc/` and `runs/`, which no step of the build reads. The hand-off views,
their read-back and the integration notes are described in the eq_slice
integration notes.

The targets and the figures of runs R12 and R15 are listed in the following
table. The SRAM views are typical only, so the figures that rest on the
memories are estimates.

| Target | Specification | Release 1.0, R12 at 4c09daf | Release 1.1, R15 at 51cf6a9 |
|---|---|---|---|
| Core clock | 800 MHz at SS, 0.63 V, 100 C | +50.8 ps worst setup slack | +13.3 ps worst setup slack, sign-off timing with extracted parasitics, both modes |
| Hold | met at SS and FF | +15.7 ps worst (FF) | +13.9 ps worst (FF), sign-off timing |
| State metric loop | no exception, slack and Vt mix reported | +353.7 ps, 14 LVT, 5 RVT | +370.0 ps at SS with the final SPEF, 19 cells: 14 LVT, 5 RVT, 0 SLVT |
| Throughput, 50G | 2 symbols per cycle | 2.000 | 2.000 (bench, workload run) |
| Throughput, 10G | 1 symbol per cycle | 1.000 | 1.000 (bench, sustained10g run) |
| Decisions against the model | bit for bit | 12 bench runs pass; mutants 30 of 30, control 18 of 20 | 12 bench runs pass; mutants 30 of 30 caught, control 18 of 20 caught and both survivors proved equivalent by `make formal` |
| SLVT share | at most 28% | 0% | 0% of 58,074 cells |
| Placed cells | about 50,000 | 58,157 | 58,074 routed |
| Utilization | 54% at the start | 51.9%; 52.7% of the free area routed | 54.1% of the core by synthesized area; 54.9% of the free area routed |
| Outline | about 1.4:1 | core 142.02 x 101.52 um, die 144.18 x 103.68 um (14,949 um2) | core 139.32 x 99.36 um (1.402:1), die 141.48 x 101.52 um (14,363 um2) |
| Keep-out | 15 x 15 um, northeast, no cells, no M1 to M3 | held | held by the floorplan check and the LEF read-back |
| Port budgets | 450 / 550 / 450 ps, 2.0 ns on AHB | met, port skew 21.0 ps | met in both modes; port skew 22.8 ps |
| Clock tree | insertion below 450 ps, skew below 150 ps | clk 227.3 to 292.4 ps, skew 65.2 ps; hclk skew 4.1 ps | clk 224.5 to 286.1 ps, skew 61.6 ps; hclk 92.8 to 98.2 ps, skew 5.4 ps |
| Static IR drop | 3% per rail | 1.86% (11.7 mV) | 1.81% (11.4 mV) on VDD, fed at the bump points |
| Electrical | slew, load, fanout, a buffer at each port | met | met |
| Power | at the workload | 19.60 mW | 19.61 mW at SS (estimate: memories by their Liberty and stated power) |
| Sign-off | SIGNOFF PASS, and the own checks pass | PASS | SIGNOFF PASS in the full and the `--release` run; the own checks and proofs pass |

The setup slack fell on the path that set it in release 1.0, from the mode
bit through the BM_SHIFT and level table selects into a branch metric. The
denser placement gave the mode flop a heavier load and the branch metric
unit's select tree a slower driver (run record R14). The other figures
moved by a few picoseconds, as run record R15 explains.

## Open in 1.1

- The worst setup slack is +13.3 ps, on the path from the mode bit into a
  branch metric. The mode, BM_SHIFT and levels change only while the slice
  is stopped, so a register on the selected levels and shift would take
  this path off the branch metric's cycle. That is an RTL change and is not
  made, because the path meets timing.
- The SRAM views are typical only, so memory timing at SS and FF, memory
  power and the IR drop are estimates.
- The timing models give each output one clock-to-output arc from the late
  paths, so their early arrival at `dec_*` is up to 16 ps late at SS.
- ASAP7 has no LVS deck, so sign-off traces the metal to the cell pins, and
  `eq_slice.pg.v` is not read by an LVS tool.

## Release 1.0

Release 1.0 is tagged `v1.0` and rests on run R12, one `make signoff` from
a clean checkout of commit 4c09daf, which gave SIGNOFF PASS in the full and
the `--release` run. Run R13 repeated it on the tag with a byte-identical
final database. Its outline was frozen at RTL freeze (commit 9e0b816), a
die of 144.18 x 103.68 um. The reset handshake change after the freeze
(commit 351815d, design review F-1) made the netlist 3.9% smaller, so the
block started at 51.9% utilization, and the floorplan check of 1.0 allowed
three points below 54%. Release 1.1 corrects that outline.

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
| `make views`, `views-check` | the hand-off views in `build/views` (GDS, LEF, late and early Liberty at SS and FF, netlists, SPEF and SDC of each mode), and their read-back by the tools that consume them |
| `make views-keep`, `pin-table` | copies the abstract and the timing models into `views/`, and writes the pin table of the integration notes from the kept abstract |
| `make spare-table` | writes the list of spare cells of the integration notes from the final database |
| `make feed-points`, `feed-points-check` | writes the supply feed points of the ir check from the final layout, or compares them with the committed table |
| `make signoff` | the whole run from a clean checkout: the bench and the proofs beside the flow to GDS, the ECO stage, the own checks, the views and their read-back, and `signoff` on every check, then again with `--release`; about two hours, outside CI |
| `make formal` | the proofs of the surviving control mutants, about 40 minutes |
| `make doc-image` | draws the README picture from the final database, cells coloured by unit |

`scripts/report_loop.tcl` reports the state metric loop's slack and Vt mix
and the SLVT share of a placed or routed database,
`scripts/report_classes.tcl` counts the setup endpoints below a margin by
unit and path class, and `scripts/report_clocks.tcl` reports the insertion
delay and skew of the built tree. `flow/scripts/spares.tcl` finds the
nearest free spare cell for an ECO.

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
| `views/` | the abstract and the late and early timing models at SS and FF of the release, written by `make views` |
| `runs/` | table and records of the flow runs |
