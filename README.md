# eq_slice

eq_slice is the downstream equalizer slice of a dual-rate XGS-PON (10G) and
50G-PON receiver: a polyphase front end that interpolates the samples to the
recovered phase, a folded 7-tap FFE and an 8-state MLSE detector with
per-block traceback. It takes two 8-bit samples per cycle of an 800 MHz
clock, returns two decided symbols per cycle at 50G and one at 10G, and is
configured over a 32-bit AHB-Lite slave on a 250 MHz fabric clock. It is
hardened flat in the ASAP7 kit with four SRAM macros.

![eq_slice after routing, run R12, cells coloured by unit](doc/img/eq_slice_units.png)

The picture shows the routed block of run R12 with its placed cells coloured
by unit, drawn by `flow/scripts/unit_image.py` without the supply mesh. The
data flows from the sample pins on the west edge through the front end
(under the coefficient memory in the northwest corner) and the FFE (south
west, above the tap memory) to the branch metric unit in the middle and the
state metric cluster in the east, beside the two survivor memories below
the keep-out in the northeast corner.

## Release 1.0

Release 1.0 is tagged `v1.0`. It rests on run R12, one `make signoff` from a
clean checkout of commit 4c09daf on an empty build folder, which took
136 minutes and ended with SIGNOFF PASS from both the full and the
`--release` sign-off run, with every own check passing. The commits after
4c09daf up to the tag change only `README.md`, `doc/` and `runs/`, which no
step of the build reads. Run R13 then repeated `make signoff` on a clean
checkout of the tag itself, in 142 minutes, with a byte-identical final
database and the same two verdicts. The hand-off views, their read-back and
the integration notes are described in the eq_slice integration notes.

The RTL was frozen at commit 9e0b816 with a die of 144.18 x 103.68 um
(14,949 um2) and a core of 142.02 x 101.52 um. The reset handshake was
changed after the freeze, at commit 351815d, to correct design review F-1,
and the outline stayed frozen (specification section 8.1).

The targets and the figures of run R12 are listed in the following table.
The SRAM views are typical only, so the figures that rest on the memories
are estimates.

| Target | Specification | Measured in R12, commit 4c09daf |
|---|---|---|
| Core clock | 800 MHz at SS, 0.63 V, 100 C | +50.8 ps worst setup slack, sign-off timing with extracted parasitics, both modes |
| Hold | met at SS and FF | +15.7 ps worst (FF), sign-off timing |
| State metric loop | no exception, slack and Vt mix reported | +353.7 ps at SS with the final SPEF, 19 cells: 14 LVT, 5 RVT, 0 SLVT |
| Throughput, 50G | 2 symbols per cycle | 2.000 (bench, workload run) |
| Throughput, 10G | 1 symbol per cycle | 1.000 (bench, sustained10g run) |
| Decisions against the model | bit for bit | 12 bench runs pass; mutants 30 of 30 caught, control 18 of 20 caught and both survivors proved equivalent by `make formal` |
| SLVT share | at most 28% | 0% of 58,157 cells |
| Placed cells | about 50,000 | 58,157 routed |
| Utilization | 54% at the start | 51.9% of the frozen core by synthesized area (54.0% at the freeze); 52.7% of the free area routed |
| Outline | about 1.4:1 | core 142.02 x 101.52 um, die 144.18 x 103.68 um, frozen at 9e0b816 |
| Keep-out | 15 x 15 um, northeast, no cells, no M1 to M3 | held by the floorplan check and the LEF read-back |
| Port budgets | 450 / 550 / 450 ps, 2.0 ns on AHB | met in both modes; port skew 21.0 ps |
| Clock tree | insertion below 450 ps, skew below 150 ps | clk 227.3 to 292.4 ps, skew 65.2 ps; hclk skew 4.1 ps |
| Static IR drop | 3% per rail | 1.86% (11.7 mV) on VDD, fed at the bump points |
| Electrical | slew, load, fanout, a buffer at each port | met |
| Power | at the workload | 19.60 mW at SS (estimate: memories by their Liberty and stated power) |
| Sign-off | SIGNOFF PASS, and the own checks pass | SIGNOFF PASS in the full and the `--release` run; the own checks and proofs pass |

## Open in 1.0

- The starting utilization is 51.9% of the frozen core, against the 54%
  target, because the netlist came out 3.9% smaller after the handshake
  change (7,482 against 7,783 um2, specification section 6.1). The floorplan
  check allows three points below 54%.
- The worst setup slack is +50.8 ps, from the mode bit through the level
  table select into a branch metric. A register on the selected levels would
  take this path off the branch metric's cycle (run record R11).
- The SRAM views are typical only, so memory timing at SS and FF, memory
  power and the IR drop are estimates.
- The timing models give each output one clock-to-output arc from the late
  paths, so their early arrival at `dec_*` is up to 16 ps late at SS.
- ASAP7 has no LVS deck, so sign-off traces the metal to the cell pins, and
  `eq_slice.pg.v` is not read by an LVS tool.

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
| `make views-keep`, `pin-table` | copies the abstract and the timing models into `views/`, and writes the pin table of the integration notes from the kept abstract |
| `make feed-points`, `feed-points-check` | writes the supply feed points of the ir check from the final layout, or compares them with the committed table |
| `make signoff` | the whole run from a clean checkout: the bench and the proofs beside the flow to GDS, the ECO stage, the own checks, the views and their read-back, and `signoff` on every check, then again with `--release`; about two hours, outside CI |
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
| `views/` | the abstract and the timing models at SS and FF of the release, written by `make views` |
| `runs/` | table and records of the flow runs |
