# eq_slice

eq_slice is the downstream equalizer slice of a dual-rate XGS-PON (10G) and
50G-PON receiver: a polyphase front end that interpolates the samples to the
recovered phase, a folded 7-tap FFE and an 8-state MLSE detector with
per-block traceback. It takes two 8-bit samples per cycle of a 1.0 GHz
clock, returns two decided symbols per cycle at 50G and one at 10G, and is
configured over a 32-bit AHB-Lite slave on a 250 MHz fabric clock. It is
hardened flat in the ASAP7 kit with four SRAM macros. Release 2.1 adds a
software abort of the open block (the ABORT register at 0x020) to the 2.0
layout as a metal-only ECO.

![eq_slice after routing, run R19, cells coloured by unit](doc/img/eq_slice_units.png)

The picture shows the routed block of release 2.0 (run R19) with its placed
cells coloured by unit, drawn by `flow/scripts/unit_image.py` without the
supply mesh. The data flows from the sample pins on the west edge through
the front end (under the coefficient memory in the northwest corner) and
the FFE (south west, above the tap memory) to the branch metric unit in the
middle and the state metric cluster in the east, beside the two survivor
memories below the keep-out in the northeast corner.

## Release 2.1

Release 2.1 is ECO 1 on the layout of release 2.0. It adds ABORT, a
write-only register at 0x020 that ends the block that is open when the write
takes effect, so that software can stop a slice whose beats have stopped
(eq_slice interface, sections 3.3 and 6.1). The RTL of 2.0 stays as it is,
so `make` rebuilds the 2.0 database byte for byte, and the change is a
patch in `eco/eco1/` that make applies to copies of the RTL, the model and
the testbench under `build/`. The ECO script (`flow/scripts/eco1.tcl`)
takes 29 spare gates into the 2.0 database, moves no cell, and routes the
62 nets whose pins changed in a scratch session on M2 to M4, in which every
other net is held. A last stage extends the line ends of those routes that
meet a held line end corner to corner, since the router keeps the corner
spacing of M2 and M3 only between regular wires (specification section
10.4). The ECO is signed off as its own level, eq_slice_eco1, with the
limits of eq_slice, a [frozen] table whose start is the 2.0 database, and
its own targets.

Release 2.1 rests on run R29, one `make signoff` from a clean checkout of
commit 4fe0c33 on an empty build folder, which rebuilt the 2.0 database
byte-identical to that of run R22, applied the ECO, and gave SIGNOFF PASS
for eq_slice and for eq_slice_eco1, in the full and the `--release` runs,
with every own check passing on both. Its records follow in the commits
after 4fe0c33, which change only README.md, doc/ and runs/.

The figures of release 2.0 and of ECO 1 are listed in the following table.

| Figure | Release 2.0, R22 at 5b9a463 | Release 2.1, R29 at 4fe0c33 |
|---|---|---|
| Function | | ABORT at 0x020, read as 0, writable while busy |
| Sign-off | SIGNOFF PASS, full and `--release` | SIGNOFF PASS for eq_slice and eq_slice_eco1, full and `--release` |
| Cells added, removed, moved, resized | | 0, 0, 0, 0 ([frozen] check) |
| Spare gates used | | 29 of 434 gates, in 7 groups |
| Nets rerouted | | 62: 29 new, 26 of 2.0, 7 tie nets |
| Masks changed | | M1 to M5 and V1 to V4; V5 to M9 and every base layer unchanged |
| Corner spacing, M2 and M3 | none | none: 32 line ends extended on 21 nets |
| Equivalence | RTL against netlist | the ECO netlist against the patched RTL resynthesized |
| Setup slack, func SS | +37.7 ps | +37.7 ps, the same path; +188.6 ps worst through an ECO net |
| Hold slack, FF | +12.7 ps | +12.7 ps; +67.5 ps worst through an ECO net |
| State metric loop | +156.6 ps, 14 LVT, 5 RVT | the same report, compared by `make eco1-checks` |
| Power at the workload | 24.37 mW | 24.37 mW |
| Static IR drop | 14.2 mV (2.26%) | 14.2 mV (2.26%) |
| Crossing bound of the fabric words | 415 endpoints | 456 endpoints, 41 framing registers more |
| Coverage, lines / branches | 99.36 / 99.26% | 99.37 / 99.27% on the patched RTL |
| LEF | | identical to 2.0's |
| Timing models | | within 0.3 ps of 2.0's at the AHB ports (run R25), within 1% of those in R29 |

## Open in 2.1

- The two control mutants of the core registers and the AHB slave that
  survive on the patched RTL are the two that the proofs of `make formal`
  settle on the 2.0 RTL. The proofs were not run on the patched units.
- The own mutants of the new logic (`make eco1-mutants`): 18 of 20 are
  caught. The strobe without its refusal term is the same logic, since the
  core never refuses ABORT, and a Yosys equivalence run of the core
  registers against it found no difference. A fabric decode of ABORT that
  reads only address bits 5 to 2 survives. The other unmapped addresses that
  it passes to the core get their ERROR after the crossing instead of at
  once, and the testbench does not count the wait states of an ERROR.
- The testbench does not check three statements of the interface: the
  ERROR without wait states of section 7.1, `ahb_hrdata` at 0 in wait states
  and ERROR cycles (it is checked in idle cycles only), and a stopped `hclk`
  (section 8.5). No test of them has been added.
- The locked 2.0 testbench runs on the patched RTL with the patched model's
  register case, since 2.0's expects ERROR at 0x020.
- The detailed router's checker reports an end-of-line keep-out and a
  minimum width on M3 between two rerouted address nets (record R28), which
  sign-off's routing and drc checks do not report. They are left as the
  route made them.

## Release 2.0

Release 2.0 is the 1.0 GHz speed grade of the block. Its build inputs are
commit 5b9a463, and its records follow in the commits after it. The flow's
inputs are those of commit 31cb329, and the two commits after it change only
the proofs in `formal/`. Function, formats, FFE_TAPS, throughput per cycle,
memories, ports, pin edges, keep-out, modes, scan and clock gating are those
of release 1.1, and every budget is the same in absolute terms, so the
timing at 1.0 ns covers the 800 MHz grade too, and the bench runs at both
periods. A trial of the 1.1 RTL at 1.0 ns (run R16) found the configuration
selects on the branch metric cycle, so the levels, BM_SHIFT and P are
registered in their selected form and the branch metric unit and the FFE
take registered copies of the mode (specification section 2.3). No stage is
added, so the latency of 75 cycles and the traceback window are unchanged.
SLVT is offered to the timing repairs after the clock tree and after global
route and to the ECO stage. The netlist grew by 115 um2, and the block
carries spare cells for later metal-only ECOs, so the outline was derived
again at 54%: a die of 144.18 x 102.06 um (14,715 um2) with the width of
release 1.0 (specification section 6.1). The timing models now carry the
early clock-to-output beside the late one.

Release 2.0 rests on run R22, one `make signoff` from a clean checkout of
5b9a463 on an empty build folder, which gave SIGNOFF PASS in the full and
the `--release` run with every own check passing. Its final database is
byte-identical to that of run R19, the working build from which the views
and recorded figures were taken. The first `make signoff` of the 2.0 inputs
(run R20, commit 31cb329) was stopped after 98 minutes in the proofs of the
surviving control mutants, since the pair that they compare holds 137 more
registers in 2.0. The proofs now start in the state of one reset edge
(specification section 9, records R20 to R22).

The targets and the figures of releases 1.1 and 2.0 are listed in the
following table. The SRAM views are typical only, so the figures that rest
on the memories are estimates.

| Target | Specification | Release 1.1, R15 at 51cf6a9 | Release 2.0, R22 at 5b9a463 |
|---|---|---|---|
| Core clock | 800 MHz in 1.x, 1.0 GHz in 2.0, at SS, 0.63 V, 100 C | +13.3 ps worst setup slack at 1.25 ns | +37.7 ps worst setup slack at 1.0 ns, sign-off timing with extracted parasitics, both modes |
| Hold | met at SS and FF | +13.9 ps worst (FF) | +12.7 ps worst (FF) |
| State metric loop | no exception, slack and Vt mix reported | +370.0 ps, 19 cells: 14 LVT, 5 RVT | +156.6 ps at SS with the final SPEF, 19 cells: 14 LVT, 5 RVT, 0 SLVT |
| Throughput, 50G | 2 symbols per cycle | 2.000 | 2.000 at 1.0 ns (workload run), and at 1.25 ns |
| Throughput, 10G | 1 symbol per cycle | 1.000 | 1.000 at 1.0 ns (sustained10g run), and at 1.25 ns |
| Latency, last beat to first decision | constant for each mode and P | 75 cycles in both modes | 75 cycles in both modes, at both periods |
| Decisions against the model | bit for bit | 12 bench runs pass; mutants 30 of 30 caught, control 18 of 20 caught and both survivors proved equivalent | 12 bench runs pass, ten at 1.0 ns and two at 1.25 ns; mutants 30 of 30, control 18 of 20 caught, the same two survivors |
| Coverage | lines and branches at least 99.3 / 99.2% in 2.0 | 99.3 / 99.2% | 99.36 / 99.26% (625 of 629 lines, 269 of 271 branches) |
| Flops added | | | 139: the levels (128), BM_SHIFT (4) and P (5) in selected form and two mode copies, and 69 spare flops |
| SLVT share | at most 28% | 0% of 58,074 cells | 19 cells, 0.03% of 58,937 cells without the spares |
| Placed cells | about 50,000 | 58,074 | 59,502, of them 503 spare cells and 62 ties |
| Utilization | 54% at the start, within one point | 54.1% | 54.1%: the netlist 53.5% and the spares 0.51 points |
| Outline | about 1.4:1 | die 141.48 x 101.52 um (14,363 um2), core 139.32 x 99.36 um | die 144.18 x 102.06 um (14,715 um2), core 142.02 x 99.90 um (1.422:1) |
| Keep-out | 15 x 15 um, northeast, no cells, no M1 to M3 | held | held by the floorplan check and the LEF read-back |
| Port budgets | 450 / 550 / 450 ps, 2.0 ns on AHB | met, port skew 22.8 ps | met in both modes, port skew 21.1 ps |
| Clock tree | insertion below 450 ps, skew below 150 ps | clk 224.5 to 286.1 ps, skew 61.6 ps; hclk 92.8 to 98.2 ps, skew 5.4 ps | clk 224.3 to 289.1 ps, skew 64.8 ps; hclk 101.6 to 109.1 ps, skew 7.5 ps; clock slew 37.1 ps at most |
| Static IR drop | 3% per rail | 1.81% (11.4 mV) | 2.26% (14.2 mV) on VDD, fed at the bump points, memories at 1.875 and 0.75 mW |
| Electrical | slew, load, fanout, a buffer at each port | met | met |
| Power | at the workload | 19.61 mW at 800 MHz | 24.37 mW at 1.0 GHz at SS (estimate: 15.40 mW of it the memories, by their Liberty and stated power) |
| Timing models | early and late clock-to-output in 2.0 | late only, early arrival up to 16 ps late | early and late models at SS and FF, within 0.6 ps of flat timing |
| Spare cells | about 1% of the cells in 2.0 | none | 503 in 62 groups, 72.2 um2 |
| Sign-off | SIGNOFF PASS, and the own checks pass | SIGNOFF PASS in the full and the `--release` run | R22: SIGNOFF PASS in the full and the `--release` run from a clean checkout, every own check passes |

Several figures got worse, for reasons that follow from the grade. Power
rose from 19.61 to 24.37 mW, because the clock is 25% faster and the memory
powers are scaled with it. The static drop rose from 1.81 to 2.26% with
that current, still on VDD at the upper survivor memory. The loop's slack
fell from +370.0 to +156.6 ps, which is the 250 ps taken off the period,
less the 36 ps that the tree and repair gave back. Hold fell from +13.9 to
+12.7 ps at FF, now on the enable of the coefficient memory, whose typical
view carries a 50 ps hold time. The die grew by 352 um2 for the 115 um2 of
selected-form registers and the 72 um2 of spare cells. The clk skew rose by
3.2 ps, and hclk insertion by 10 ps, since its tree now also reaches seven
spare flops. The worst setup path is the registered BM_SHIFT through the
branch metric shifter (record R19).

## Open in 2.0

- The worst setup path, +37.7 ps, runs from the registered BM_SHIFT,
  whose flop drives 30 loads through one inverter, into a branch metric.
  A decoded copy of the shift for each group of branches would be next. The
  front end products and the block-start fan-out into the metric clear were
  within 11 to 22 ps at global route, and moving the block-start register
  into the ACS would give the clear margin, an RTL change not made.
- Hold is +12.7 ps at FF on the coefficient memory's enable, whose hold time
  comes from a typical view.
- The SRAM views are typical only, so memory timing at SS and FF, memory
  power and the IR drop are estimates.
- ASAP7 has no LVS deck, so sign-off traces the metal to the cell pins, and
  `eq_slice.pg.v` is not read by an LVS tool.
- The early models move only the clock-to-output tables. In 2.0,
  views-check compared the `smp_*`, `phase` and `dec_*` ports. Since 2.1 it
  also compares the early and late arcs of `ahb_*` and `scan_out`.
- A mutant that takes the registered selects from the register a cycle
  early is the release 1.1 design, which the ports cannot tell apart
  because the settings change only while the slice is stopped. It passed all
  12 bench runs in a hand-made trial, while mutants that freeze the level
  select or either mode copy failed 4 to 8 of them (specification
  section 9).
- Spare flops on hclk exist only over the AHB slave, seven of them.
- Scan port budgets are assumed at 30% of the chain clock's period, and
  capture is not timed as a mode.

## Release 1.1

Release 1.1 is the 800 MHz grade in an outline derived at 54% from the
netlist of release 1.0: a die of 141.48 x 101.52 um (14,363 um2). Its build
inputs are commit 51cf6a9 and its records commit cf51442, and it rests on
run R15, one `make signoff` from a clean checkout of 51cf6a9, which gave
SIGNOFF PASS in the full and the `--release` run with a final database
identical to that of run R14. A local tag `v1.1` may name cf51442, but a
clone does not carry it.

## Release 1.0

Release 1.0 is the first 800 MHz release. Its build inputs are commit
4c09daf and its records commits e5c68ac and 80a6cc3, and it rests on run
R12, one `make signoff` from a clean checkout of 4c09daf, which gave SIGNOFF
PASS in the full and the `--release` run. Run R13 repeated it on 80a6cc3
with a byte-identical final database (records commit ce9cfaf). Its outline
was frozen at RTL freeze (commit 9e0b816), a die of 144.18 x 103.68 um. The
reset handshake change after the freeze (commit 351815d, design review F-1)
made the netlist 3.9% smaller, so the block started at 51.9% utilization,
and the floorplan check of 1.0 allowed three points below 54%.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off, which judges every check of its configuration),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Yosys with read_slang, SymbiYosys with ABC's PDR engine (`make formal`),
Verilator 5, Icarus Verilog (`make xcheck`), KLayout (with its Python
module inside OpenROAD's Python, for the README picture and the count of
changed masks) and Python 3.11 with its standard library, and `patch`.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It regenerates the test cases from the model and compares them with the
committed ones, runs the model's own checks, runs `signoff` on the RTL
(lock, design, bench, coverage, mutants), runs the own build of the bench
with the checks that look inside the design, runs the flow through global
placement, holds the placed design to the floorplan and scan targets, and
runs the early sign-off check on the placed database. For ECO 1 it
patches the copies of the sources, compares the ECO's generated cases with
the committed ones and runs `signoff` on the ECO level (lock, design,
bench).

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
| `make signoff` | the whole run from a clean checkout: the bench, the proofs and the ECO's resynthesis beside the flow to GDS, the ECO stage, then release 2.0's own checks, views and `signoff` (full and `--release`) beside ECO 1's layout, checks, views and `signoff` on eq_slice_eco1; about three hours, outside CI |
| `make eco1-sources`, `eco1-synth` | the patched copies of `rtl/`, `model/`, `tb/` under `build/eco1/src`, and their synthesis by the flow |
| `make flow-eco1` | ECO 1 on the 2.0 database: the md5 check of the start, the patch, the scratch route and the splice, into the flow variant `eco1` |
| `make eco1-checks`, `eco1-views`, `eco1-views-keep`, `eco1-spare-table` | the own checks, the views and their read-back, the kept views in `views/eco1` and the spare table, on the ECO database |
| `make eco1-bench`, `eco1-locked-bench`, `eco1-mutants`, `eco1-cases-check` | the patched bench, the locked 2.0 bench on the patched RTL, 20 mutants of the new logic, and the ECO's generated cases against `tests/cases/eco1` |
| `make formal` | the proofs of the surviving control mutants, 53 and 68 minutes beside the flow in run R22 |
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
| `tests/cases/` | test cases generated by the model, those of ECO 1 in `tests/cases/eco1` |
| `constraints/` | timing constraints of both modes |
| `flow/` | flow settings and Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes and design review |
| `views/` | the abstract and the late and early timing models at SS and FF of release 2.0, written by `make views`, and of release 2.1 in `views/eco1` |
| `eco/` | ECO 1's patches of the RTL, model and testbench, its design file and make targets |
| `runs/` | table and records of the flow runs |
