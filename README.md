# Staurolite-ROC

Staurolite-ROC is the frame readout and correction processor of a photon-counting X-ray module. One chip serves one
128 x 128-pixel counting chip: it deserializes the 32 column chains, corrects every count for dead time (a
256-segment piecewise-linear table) and flat-field gain (a per-pixel multiplier), flags masked pixels, buffers the
frame in two frame buffers and sends it on a 24-lane link with a frame header and a CRC-32, one frame per 25,600
core cycles. A timing port takes the exposure marker and issues the counter swap, and a daisy-chained register ring
loads the tables and runs the memory self-test. The chip is flat, in IHP SG13G2 at 103 MHz (`core_clk` 9.708 ns),
with a 92-site pad ring, 13 SRAM macros and about 32,000 standard cells.

![Placed layout](runs/roc_chip_place.png)

The picture is the placed trial layout (run P9 in `runs/runs.rst`): pads on all four sides, the six SRAM rows in
facing pairs, the dead-time SRAM west of them, and the empty keep-out square at the southwest core corner.

## Status

The design is **not signed off**. The RTL, the testbench and the flow through detailed placement exist at full size.
Clock tree, routing, GDS and a full `signoff` run are not done yet, and the RTL is not frozen.

Closed: the specification, interface and review documents, the reference model, the full RTL, the eleven-run
testbench with the frame-rate figure, the constraints of all three modes (the early `signoff` run passes its
constraint checks on the placed database), the cell count and `STAGE_DEPTH`, and the trial placement within 5% of the
period. Open: the mutant bar (listed in `signoff/pending`), scan chain stitching (flops are scan flops, the chains
are not stitched, and the floorplan check holds only the flop types so far), the clock tree with the macro clock
lead (a first tree, runs T1 to T3, meets the lead but leaves link output hold, a reset-trunk delay and route
overflow open), routing, GDS, the full sign-off run, and the project's own power, scan-flush and TopMetal2 spacing
scripts. The four-state check runs on the RTL only, not yet on the final netlist.

Targets against measured results are listed below. Figures come from commit `5fcd89d`, and each names the run
that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Frame period, sustained | at most 25,600 core cycles | 24,597 | bench run `throughput` (`signoff --only bench`) |
| Last link word of a frame before the next marker | before 25,600 cycles | 24,809 cycles after its marker | bench run `workload` |
| Bench runs | all pass, under 40 s together | 11 of 11 pass; 34.1 s alone, 45.5 s in the CI run (over the aim, open) | `signoff --only lock,design,bench` |
| RTL coverage | 90% lines and branches | passed | `signoff --only coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | 24 of 30 (80%), control 19 of 20 (95%); open, listed in `signoff/pending` | `signoff --only mutants` |
| Cells (logic, buffers and ties aside) | about 32,000, by `STAGE_DEPTH` | 30,789 at `STAGE_DEPTH` 12 | run S1 |
| Utilization (cells and macros over the core) | 53% at RTL freeze | 54.4% at placement (trial core 2,721.6 um) | run P9, floorplan check |
| Setup slack at placement, slow corner, `func` | at least -0.49 ns (5% of the period) | -0.48 ns (TNS -4.75 ns) | run P9 |
| Setup and hold, every mode, slow and fast, routed | slack at least 0 | not run | - |
| Static IR drop at full load | at most 1.6% on each rail | not run | - |
| Idle standard-cell power | at most 15% of full load | not run | - |
| Partial-load standard-cell power | at most 60% of full load | not run | - |
| Flops behind clock gates | at least 90%, two levels | 99.3% (7,868 of 7,920), 6,720 behind two gates, 9 level-1 and 480 level-2 gates | `make clock-gating-check` on run P9 |
| No control output unknown after reset (four-state) | none unknown | 0 of 401 samples | `make four-state-check` (Icarus, RTL) |
| DRC and LVS | clean | not run | - |

`signoff/pending` lists the open mutant item with its figure. The full sign-off run, whose layout, timing and deck
checks will add their own rows, has not been run yet, because no routed layout exists.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `roc_chip` is the top |
| `tb/` | self-checking testbench (`roc_tb`), eleven runs |
| `model/` | Python reference model and its tests |
| `doc/` | specification, interface, constraints and design review (reStructuredText) |
| `constraints/` | SDC for the modes `func`, `scan_shift` and `mbist` |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks |
| `scripts/` | project checks (floorplan and scan targets) |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records and the layout picture |
| `tests/cases/` | inputs written for the project's own tests |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with its built-in slang front end, Verilator, KLayout and the IHP SG13G2 PDK
(`$PDK_ROOT/ihp-sg13g2`). Python 3 with pytest runs the model tests.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the lock comparison, the model tests, `signoff run signoff/roc_chip.toml --only lock,design,bench,mutants,coverage`,
synthesis and placement of the full chip, `signoff run --early` on the placed database, the floorplan check, the
clock-gating check and the four-state reset simulation. Each of the last three must pass on the design and fail on a
bad input from `tests/cases/`. `make place` builds through detailed
placement, `make place-image` draws the picture, and `make signoff` runs every check of `signoff`.
