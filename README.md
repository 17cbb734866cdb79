# eq_slice

eq_slice is the downstream equalizer slice of a dual-rate XGS-PON (10G) and
50G-PON receiver: a polyphase front end that interpolates the samples to the
recovered phase, a folded 7-tap FFE and an 8-state MLSE detector with
per-block traceback. It takes two 8-bit samples per cycle of an 800 MHz
clock, returns two decided symbols per cycle at 50G and one at 10G, and is
configured over a 32-bit AHB-Lite slave on a 250 MHz fabric clock. It is
hardened flat in the ASAP7 kit with four SRAM macros.

![eq_slice after routing, run R5](doc/img/eq_slice_routed.png)

The picture shows run R5 after detailed routing, drawn by the flow's final
report: the coefficient memory in the northwest corner, the tap memory on the
south edge, the two survivor memories on the east edge, the keep-out in the
northeast corner, and the M8 and M9 mesh over all of it.

## Status

The RTL passes its testbench bit-exact against the reference model, and the
routed block meets timing in sign-off at both corners in both modes. It is
not signed off: the first whole sign-off run (R6) failed on the static drop
at a survivor memory and on the missing buffers of the scan outputs, which
stand in signoff/pending. The ECO stage and the hand-off views are not done,
and `make signoff` has not been run to its end in one go. The targets and what has been measured so far are listed in
the following table.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 800 MHz at SS, 0.63 V, 100 C | +100.0 ps worst setup slack, sign-off timing with extracted parasitics, both modes | R6, 9e0b816 |
| State metric loop | no exception, slack and Vt mix reported | +332.0 ps, 18 cells: 13 LVT, 5 RVT, 0 SLVT (routed, global-route parasitics) | R5, 9e0b816 |
| Throughput, 50G | 2 symbols per cycle | 2.000 (bench, workload run) | bench, cd32b82 |
| Throughput, 10G | 1 symbol per cycle | 1.000 (bench, sustained10g run) | bench, cd32b82 |
| Decisions against the model | bit for bit | 12 bench runs pass; mutants 30 of 30 and 17 of 20 caught | sign-off function checks, cd32b82 |
| SLVT share | at most 28% | 0% of 60,024 cells | R5, 9e0b816 |
| Placed cells | about 50,000 | 56,318 before the clock tree, 60,024 with it | R3, R4, 9e0b816 |
| Utilization | 54% at the start | 54.0% of the core by synthesized area, 53.2% placed | R3, 9e0b816 |
| Outline | about 1.4:1 | core 142.0 x 101.5 um, die 144.2 x 103.7 um | R3, 9e0b816 |
| Keep-out | 15 x 15 um, northeast, no cells, no M1 to M3 | held by the floorplan check | R3, 9e0b816 |
| Hold | met at SS and FF | +16.6 ps worst, sign-off timing | R6, 9e0b816 |
| Port budgets | 450 / 550 / 450 ps, 2.0 ns on AHB | constrained; the early sign-off run passes in both modes | R3, a580300 |
| Static IR drop | 3% per rail | 5.38% (33.9 mV) on VDD at a survivor memory: missed, in signoff/pending | R6, 9e0b816 |
| Electrical | slew, load, fanout, a buffer at each port | scan_out ports have no buffer: missed, in signoff/pending | R6, 9e0b816 |
| Power | at the workload | 20.18 mW at SS (estimate: memories by their stated power) | R6, 9e0b816 |
| Sign-off | SIGNOFF PASS | not signed off: 26 checks pass, ir and electrical fail | R6, 9e0b816 |

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off, which judges every check of its configuration),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Yosys with read_slang, Verilator 5, KLayout, ImageMagick (`convert`, for the
README picture) and Python 3.11 with its standard library.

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
