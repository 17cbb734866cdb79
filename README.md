# eq_slice

eq_slice is the downstream equalizer slice of a dual-rate XGS-PON (10G) and
50G-PON receiver: a polyphase front end that interpolates the samples to the
recovered phase, a folded 7-tap FFE and an 8-state MLSE detector with
per-block traceback. It takes two 8-bit samples per cycle of an 800 MHz
clock, returns two decided symbols per cycle at 50G and one at 10G, and is
configured over a 32-bit AHB-Lite slave on a 250 MHz fabric clock. It is
hardened flat in the ASAP7 kit with four SRAM macros.

![eq_slice after routing, run R7](doc/img/eq_slice_routed.png)

The picture shows run R7 after detailed routing, drawn by the flow's final
report. The M8 and M9 mesh, 1.6 um straps at 10.8 um, covers most of it. The
coefficient memory lies in the northwest corner, the tap memory on the south
edge, the two survivor memories on the east edge below the keep-out in the
northeast corner.

## Status

The RTL is frozen at commit 9e0b816 with a die of 144.18 x 103.68 um
(14,949 um2) and a core of 142.02 x 101.52 um (specification section 8.1).
It passes its testbench bit-exact against the reference model. The routed
block of run R7, passed through the ECO stage, gave SIGNOFF PASS in the
recorded sign-off run R9.

It is not signed off, because one of the project's own checks fails. The
proof of a surviving control mutant found a fault in the core reset
handshake across a fabric reset (design review F-1), which stands in
signoff/pending with the failing proof until the RTL is corrected. The SRAM
views are typical only, so the figures that rest on the memories are
estimates. `make signoff` has not yet run from a clean checkout in one
go. Its steps were run one at a time for runs R7 to R9. The targets and
their measured figures are listed in the following table.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 800 MHz at SS, 0.63 V, 100 C | +92.6 ps worst setup slack, sign-off timing with extracted parasitics, both modes | R9, 1986706 |
| Hold | met at SS and FF | +14.3 ps worst (FF), sign-off timing | R9, 1986706 |
| State metric loop | no exception, slack and Vt mix reported | +330.1 ps, 18 cells: 13 LVT, 5 RVT, 0 SLVT (routed, global-route parasitics) | R7, 5172c6f |
| Throughput, 50G | 2 symbols per cycle | 2.000 (bench, workload run) | R9, 1986706 |
| Throughput, 10G | 1 symbol per cycle | 1.000 (bench, sustained10g run) | R9, 1986706 |
| Decisions against the model | bit for bit | 12 bench runs pass; mutants 30 of 30 and 18 of 20 caught, one more proved equivalent | R9, 1986706 |
| SLVT share | at most 28% | 0% of 59,883 cells | R7, 5172c6f |
| Placed cells | about 50,000 | 56,326 before the clock tree, 59,883 routed | R7, 5172c6f |
| Utilization | 54% at the start | 54.0% of the core by synthesized area; 54.5% of the free area routed | R7, 5172c6f |
| Outline | about 1.4:1 | core 142.02 x 101.52 um, die 144.18 x 103.68 um | R3, 9e0b816 |
| Keep-out | 15 x 15 um, northeast, no cells, no M1 to M3 | held by the floorplan check | R7, 5172c6f |
| Port budgets | 450 / 550 / 450 ps, 2.0 ns on AHB | met in both modes; port skew 20.8 ps | R9, 1986706 |
| Clock tree | insertion below 450 ps, skew below 150 ps | clk 226.8 to 291.6 ps, skew 64.8 ps; hclk skew 8.1 ps | R7, 5172c6f |
| Static IR drop | 3% per rail | 1.86% (11.7 mV) on VDD, fed at the bump points | R9, 1986706 |
| Electrical | slew, load, fanout, a buffer at each port | met | R9, 1986706 |
| Power | at the workload | 19.63 mW at SS (estimate: memories by their Liberty and stated power) | R9, 1986706 |
| Sign-off | SIGNOFF PASS, and the own checks pass | SIGNOFF PASS; not signed off, the proof of design review F-1 fails | R9, 1986706 |

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off, which judges every check of its configuration),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Yosys with read_slang, SymbiYosys with ABC's PDR engine (`make formal`),
Verilator 5, Icarus Verilog (`make xcheck`), KLayout, ImageMagick
(`convert`, for the README picture) and Python 3.11 with its standard
library.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It regenerates the test cases from the model and compares them with the
committed ones, runs the model's own checks, runs `signoff` on the RTL
(lock, design, bench, coverage, mutants), runs the flow through global
placement, holds the placed design to the floorplan and scan targets, and
runs the early sign-off check on the placed database.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs every run that design.json lists |
| `make flow-synth`, `flow-floorplan`, `flow-gp`, `flow-place` | runs the flow into `build/flow` |
| `make floorplan-check` | holds a placed database to the floorplan and scan targets |
| `make scan-shift`, `make xcheck` | shifts a pattern through every scan chain of a netlist, and runs the RTL from power-up in Icarus with no output unknown after reset |
| `make flow-cts`, `flow-grt`, `flow-route`, `flow-final` | the later flow stages, to GDS |
| `make flow-eco` | the scripted ECO stage on the routed database, into the flow variant `eco` |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty at SS and FF, netlists, SPEF and SDC |
| `make feed-points`, `feed-points-check` | writes the supply feed points of the ir check from the final layout, or compares them with the committed table |
| `make signoff` | the whole run from a clean checkout: flow to GDS, the ECO stage, the own checks, the views and `signoff` on every check; it takes hours and runs outside CI |
| `make formal` | the proofs of the surviving control mutants, about 40 minutes |
| `make doc-image` | makes the README picture from the flow's final report |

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
